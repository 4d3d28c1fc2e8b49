# ==============================================================================
# Hand-off views for chip integration
# ==============================================================================

VIEWS := $(BUILD)/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_SCRIPTS := scripts/views

# The views are those of the final database. VIEWS_ODB may name the
# final database of an existing build; the flow's GDS and SPEF are taken from the
# same folder.
VIEWS_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_FROM_FLOW := $(if $(filter $(ECO_RESULTS)/6_final.odb,$(VIEWS_ODB)),eco)
VIEWS_GDS_IN := $(dir $(VIEWS_ODB))6_final.gds
VIEWS_SPEF_IN := $(dir $(VIEWS_ODB))6_final.spef

VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_TECH_LEF := $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_CELL_LEFS := $(foreach vt,R L SL,$(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(VIEWS_PLATFORM)/lef/fakeram_256x128.lef

VIEWS_OPENROAD := openroad -no_init -no_splash -exit -threads 4
VIEWS_STA := sta -no_init -no_splash -exit -threads 4
VIEWS_FIGURES := grep -E "^[A-Za-z_0-9]+: |^MISS|^FAIL"

# mode_corner pairs; each Liberty model and SDC comes from a session of its own
VIEWS_SETS := func_ss func_ff shift_ss shift_ff
VIEWS_FILES := $(VIEWS)/coniston_lfu.gds $(VIEWS)/coniston_lfu.lef $(VIEWS)/coniston_lfu.v \
	$(VIEWS)/coniston_lfu_pwr.v $(VIEWS)/coniston_lfu.spef \
	$(foreach set,$(VIEWS_SETS),$(VIEWS)/coniston_lfu_$(set).sdc $(VIEWS)/coniston_lfu_$(set)_max.lib \
		$(VIEWS)/coniston_lfu_$(set)_min.lib)

# VIEWS_FUNC_SDC and VIEWS_SHIFT_SDC replace the project SDCs, as tests/cases does.
VIEWS_FUNC_SDC ?= constraints/coniston_lfu_func.sdc
VIEWS_SHIFT_SDC ?= constraints/coniston_lfu_shift.sdc
VIEWS_ENV := ODB=$(abspath $(VIEWS_ODB)) SPEF=$(abspath $(VIEWS_SPEF_IN)) \
	FUNC_SDC=$(abspath $(VIEWS_FUNC_SDC)) SHIFT_SDC=$(abspath $(VIEWS_SHIFT_SDC)) \
	LIBS_SS='$(call corner_libs,SS)' LIBS_FF='$(call corner_libs,FF)' FLOW_HOME=$(FLOW_HOME) \
	CHECK_WORK_DIR=$(abspath $(VIEWS_WORK)) VIEWS_WORK=$(abspath $(VIEWS_WORK))

.PHONY: views views-files views-check hold-buffers

# Two tool runs at a time, four threads each
views: $(VIEWS_FROM_FLOW)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j2 views-files && \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check && \
	ls -l $(VIEWS_FILES) && \
	echo "views: written to $(VIEWS) and read back in $$(( $$(date +%s) - start )) s"

views-files: $(VIEWS_FILES)

# GDS
# The platform has no layout for the SRAM, so the top must merge fakeram_256x128 itself.
$(VIEWS)/coniston_lfu.gds: $(VIEWS_GDS_IN) $(VIEWS_SCRIPTS)/gds_cells.py
	@mkdir -p $(VIEWS_WORK)
	python3 $(VIEWS_SCRIPTS)/gds_cells.py $< --allow-empty fakeram_256x128 | tee $(VIEWS_WORK)/gds_cells.txt
	cp $< $@

# SPEF of the flow's final extraction
$(VIEWS)/coniston_lfu.spef: $(VIEWS_SPEF_IN)
	@mkdir -p $(VIEWS)
	cp $< $@

# abstract and netlists
$(VIEWS)/coniston_lfu.lef $(VIEWS)/coniston_lfu.v $(VIEWS)/coniston_lfu_pwr.v &: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/physical.tcl
	@mkdir -p $(VIEWS_WORK)
	env $(VIEWS_ENV) VIEWS_DIR=$(abspath $(VIEWS)) \
		$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/physical.tcl > $(VIEWS_WORK)/physical.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/physical.log; exit 1; }
	@$(VIEWS_FIGURES) $(VIEWS_WORK)/physical.log

# integrator SDC, port budgets resolved at the corner
$(VIEWS)/coniston_lfu_%.sdc: $(VIEWS_ODB) $(VIEWS_SPEF_IN) $(VIEWS_SCRIPTS)/sdc.tcl scripts/check_session.tcl \
		$(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC)
	@mkdir -p $(VIEWS_WORK)
	env $(VIEWS_ENV) VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEWS_SDC_OUT=$(abspath $@) \
		$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	@$(VIEWS_FIGURES) $(VIEWS_WORK)/sdc_$*.log

# Nominal Liberty model from that SDC, with the flat port slacks of the same session
$(VIEWS_WORK)/coniston_lfu_%.nominal.lib $(VIEWS_WORK)/coniston_lfu_%.flat.slack: $(VIEWS)/coniston_lfu_%.sdc \
		$(VIEWS_SCRIPTS)/liberty.tcl
	env $(VIEWS_ENV) VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEWS_SDC=$(abspath $<) VIEWS_NOMINAL_OUT=$(abspath $(VIEWS_WORK))/coniston_lfu_$*.nominal.lib \
		VIEWS_FLAT_SLACK=$(abspath $(VIEWS_WORK))/coniston_lfu_$*.flat.slack \
		$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }
	@$(VIEWS_FIGURES) $(VIEWS_WORK)/liberty_$*.log

.SECONDARY: $(foreach set,$(VIEWS_SETS),$(VIEWS_WORK)/coniston_lfu_$(set).nominal.lib $(VIEWS_WORK)/coniston_lfu_$(set).flat.slack)

# Late and early models, calibrated to the flat slacks with the SDC's derates. Every
# port must land within half the tolerance of views-compare.
VIEWS_CALIBRATE_TOLERANCE ?= 0.5

$(VIEWS)/coniston_lfu_%_max.lib $(VIEWS)/coniston_lfu_%_min.lib: $(VIEWS_WORK)/coniston_lfu_%.nominal.lib \
		$(VIEWS_WORK)/coniston_lfu_%.flat.slack $(VIEWS)/coniston_lfu_%.sdc $(VIEWS_SCRIPTS)/calibrate.tcl
	env VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEWS_NOMINAL=$(abspath $<) VIEWS_FLAT_SLACK=$(abspath $(word 2,$^)) VIEWS_SDC=$(abspath $(word 3,$^)) \
		VIEWS_LIB_MAX=$(abspath $(VIEWS))/coniston_lfu_$*_max.lib VIEWS_LIB_MIN=$(abspath $(VIEWS))/coniston_lfu_$*_min.lib \
		VIEWS_CALIBRATE_WORK=$(abspath $(VIEWS_WORK))/calibrate_$* VIEWS_CALIBRATE_TOLERANCE=$(VIEWS_CALIBRATE_TOLERANCE) \
		$(VIEWS_STA) $(VIEWS_SCRIPTS)/calibrate.tcl > $(VIEWS_WORK)/calibrate_$*.log 2>&1 \
		|| { grep -E "^MISS|^FAIL|^Error" $(VIEWS_WORK)/calibrate_$*.log | head -30; exit 1; }
	@$(VIEWS_FIGURES) $(VIEWS_WORK)/calibrate_$*.log

# RTL ports: the top as a black box, with the SRAM and clock-gate cells it
# instantiates read from their Liberty
$(VIEWS_WORK)/rtl_ports.v: $(FLOW_RTL)
	@mkdir -p $(VIEWS_WORK)
	yosys -q -l $(VIEWS_WORK)/rtl_ports.log -p "read_liberty -lib $(LIB_DIR)/fakeram_256x128.lib \
		$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib; \
		read_slang -D SYNTHESIS --top coniston_lfu $(FLOW_RTL); hierarchy -top coniston_lfu; \
		blackbox coniston_lfu; select =coniston_lfu; write_verilog -blackboxes -selected $@"

# ------------------------------------------------------------------------------
# Read-back: each view into OpenROAD or OpenSTA against the RTL's ports. The files
# can be replaced, as the views_* cases in tests/cases do, and VIEWS_CHECKS can
# name a subset.
# ------------------------------------------------------------------------------

VIEWS_LEF ?= $(VIEWS)/coniston_lfu.lef
VIEWS_NETLIST ?= $(VIEWS)/coniston_lfu.v
VIEWS_NETLIST_PWR ?= $(VIEWS)/coniston_lfu_pwr.v
VIEWS_SPEF ?= $(VIEWS)/coniston_lfu.spef
VIEWS_SDC_DIR ?= $(VIEWS)
VIEWS_LIB_DIR ?= $(VIEWS)
VIEWS_CHECKS ?= lef netlist $(VIEWS_SETS)

VIEWS_CHECK_ENV := VIEWS_RTL_PORTS=$(abspath $(VIEWS_WORK))/rtl_ports.v VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	LIBS_SS='$(call corner_libs,SS)' LIBS_FF='$(call corner_libs,FF)' FLOW_HOME=$(FLOW_HOME)

views-check: $(VIEWS_WORK)/rtl_ports.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j2 $(addprefix views-check-,$(VIEWS_CHECKS)); then \
		echo "views-check: $(VIEWS_CHECKS) read back cleanly"; \
	else \
		echo "views-check: FAILED, logs in $(VIEWS_WORK)/check_*.log"; exit 1; \
	fi

views-check-lef:
	env $(VIEWS_CHECK_ENV) VIEWS_LEF=$(abspath $(VIEWS_LEF)) \
		$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_lef.tcl 2>&1 | tee $(VIEWS_WORK)/check_lef.log | $(VIEWS_FIGURES)

views-check-netlist:
	env $(VIEWS_CHECK_ENV) VIEWS_NETLIST=$(abspath $(VIEWS_NETLIST_PWR)) VIEWS_CELL_LEFS='$(VIEWS_CELL_LEFS)' \
		$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_netlist.tcl 2>&1 | tee $(VIEWS_WORK)/check_netlist.log | $(VIEWS_FIGURES)

$(addprefix views-check-,$(VIEWS_SETS)): views-check-%:
	env $(VIEWS_CHECK_ENV) VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEWS_NETLIST=$(abspath $(VIEWS_NETLIST)) VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) \
		VIEWS_SDC=$(abspath $(VIEWS_SDC_DIR))/coniston_lfu_$*.sdc \
		VIEWS_LIB_MAX=$(abspath $(VIEWS_LIB_DIR))/coniston_lfu_$*_max.lib VIEWS_LIB_MIN=$(abspath $(VIEWS_LIB_DIR))/coniston_lfu_$*_min.lib \
		VIEWS_SLACK=$(abspath $(VIEWS_WORK))/coniston_lfu_$*.slack \
		$(VIEWS_STA) $(VIEWS_SCRIPTS)/check_timing.tcl 2>&1 | tee $(VIEWS_WORK)/check_$*.log | $(VIEWS_FIGURES)

.PHONY: views-check-lef views-check-netlist $(addprefix views-check-,$(VIEWS_SETS))

# ------------------------------------------------------------------------------
# Hold buffers as a share of cell area on the final database, one line per corner
# ------------------------------------------------------------------------------

hold-buffers: $(VIEWS_FROM_FLOW)
	@mkdir -p $(VIEWS_WORK)/hold_buffers
	@env $(CHECK_ENV) ODB=$(abspath $(VIEWS_ODB)) CHECK_WORK_DIR=$(abspath $(VIEWS_WORK))/hold_buffers \
		$(subst @, ,$(OPENROAD_CHECK)) scripts/hold_buffers.tcl > $(VIEWS_WORK)/hold_buffers.log 2>&1; \
	status=$$?; \
	grep -E "^FAIL|^Error" $(VIEWS_WORK)/hold_buffers.log; \
	grep -E "^hold_buffers_[A-Z]+_pct: " $(VIEWS_WORK)/hold_buffers.log || { echo "hold-buffers: no figures in $(VIEWS_WORK)/hold_buffers.log"; status=1; }; \
	exit $$status
