# Coniston-LFU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD ?= build

# ==============================================================================
# Physical flow: synthesis, floorplan, placement (OpenROAD-flow-scripts)
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(BUILD)/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_WORK := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/coniston_lfu/base
FLOW_STAMPS := $(FLOW_WORK)/stamps

# Yosys maps flops to DFFHQx4, which has no scan twin, so it is barred here. The
# platform overwrites DONT_USE_CELLS, so it must be given on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	VERILOG_FILES='$(abspath $(FLOW_RTL))'

FLOW_SYNTH := flow/synth.mk flow/coniston_lfu.sdc constraints/coniston_lfu_func.sdc
FLOW_FLOORPLAN := flow/config.mk flow/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/netlist.tcl flow/tapcell.tcl flow/pdn.tcl
FLOW_GLOBAL_PLACE := flow/scan_stitch.tcl flow/netlist.tcl
FLOW_PLACE := flow/place.tcl

# A stage runs again only when the hash of its inputs (files, the previous stage's
# hash and the ORFS command line) differs from the one in its stamp.
# $(1) stage, $(2) input files, $(3) previous stage, $(4) ORFS targets
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@sum=$$( { echo "$(ORFS) $(4)"; cat $(2) $(if $(3),$(FLOW_STAMPS)/$(3)); } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$sum" ]; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(FLOW_STAMPS)/$(1) && $(ORFS) $(4) && echo "$$sum" > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan global-place place ci-flow floorplan-check

synth:
	$(call flow_stage,synth,$(FLOW_RTL) $(FLOW_SYNTH),,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN),synth,do-floorplan)

global-place: floorplan
	$(call flow_stage,global-place,$(FLOW_GLOBAL_PLACE),floorplan,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# through detailed placement
place: global-place
	$(call flow_stage,place,$(FLOW_PLACE),global-place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# CI: the flow through global placement, then each mode's constraints against the
# placed netlist, the macros and the supplies, and the floorplan targets
FLOW_MODES := flow:flow/coniston_lfu.sdc:1 func:constraints/coniston_lfu_func.sdc:1 shift:constraints/coniston_lfu_shift.sdc:0

ci-flow: global-place
	@for mode in $(FLOW_MODES); do \
		IFS=: read name sdc setup <<< "$$mode"; \
		ODB=$(FLOW_RESULTS)/3_3_place_gp.odb SDC=$(CURDIR)/$$sdc SETUP_CHECK=$$setup \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_ci.tcl RUN_LOG_NAME_STEM=ci_check_$$name || exit 1; \
	done
	LEGALISE=1 $(MAKE) --no-print-directory floorplan-check FLOORPLAN_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

# floorplan and scan targets on the placed block; FLOORPLAN_SETTINGS may name another
# settings file, as the cases in tests/cases do
FLOORPLAN_ODB ?= $(FLOW_RESULTS)/3_place.odb
FLOORPLAN_SETTINGS ?= flow/config.mk

floorplan-check: $(if $(filter $(FLOW_RESULTS)/3_place.odb,$(FLOORPLAN_ODB)),place)
	ODB=$(FLOORPLAN_ODB) SETTINGS=$(FLOORPLAN_SETTINGS) FLOW_DIR=$(CURDIR)/flow LEGALISE=$(LEGALISE) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
