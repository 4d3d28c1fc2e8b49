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
FLOW_CTS := flow/cts_pre.tcl flow/cts_post.tcl flow/cts_relocate.tcl
FLOW_GLOBAL_ROUTE := flow/grt_pre.tcl
FLOW_ROUTE :=
FLOW_FINAL := flow/final_report.tcl

# A stage runs again only when the hash of its inputs (files, the previous stage's
# hash and the ORFS command line) differs from the one in its stamp.
# The stage also runs when its last result file ($(5), in the results folder) is gone.
# $(1) stage, $(2) input files, $(3) previous stage, $(4) ORFS targets, $(5) result
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@sum=$$( { echo "$(ORFS) $(4)"; cat $(2) $(if $(3),$(FLOW_STAMPS)/$(3)); } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$sum" ] && [ -f $(FLOW_RESULTS)/$(5) ]; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(FLOW_STAMPS)/$(1) && $(ORFS) $(4) && echo "$$sum" > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan global-place place cts global-route route final eco flow-results ci-flow floorplan-check

synth:
	$(call flow_stage,synth,$(FLOW_RTL) $(FLOW_SYNTH),,do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN),synth,do-floorplan,2_floorplan.odb)

global-place: floorplan
	$(call flow_stage,global-place,$(FLOW_GLOBAL_PLACE),floorplan,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb)

# through detailed placement
place: global-place
	$(call flow_stage,place,$(FLOW_PLACE),global-place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb)

cts: place
	$(call flow_stage,cts,$(FLOW_CTS),place,do-4_1_cts do-4_cts,4_cts.odb)

global-route: cts
	$(call flow_stage,global-route,$(FLOW_GLOBAL_ROUTE),cts,do-5_1_grt,5_1_grt.odb)

# detailed route and filler cells
route: global-route
	$(call flow_stage,route,$(FLOW_ROUTE),global-route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb)

# final report and GDS
final: route
	$(call flow_stage,final,$(FLOW_FINAL),route,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,6_final.gds)

# ECO on the routed block, in a flow variant of its own, from the change list
# flow/eco_changes.txt (swaps, sizes and buffers; see runs/route-2.rst)
FLOW_ECO_FILES := flow/eco.tcl flow/eco_route.tcl flow/eco_check.tcl flow/eco_patch.tcl flow/eco_repair.tcl
ECO_RESULTS := $(FLOW_WORK)/results/asap7/coniston_lfu/eco
ECO_CHANGES := flow/eco_changes.txt
# ECO_CHANGES may be given on make's command line, relative or absolute. It is passed
# to the ORFS make as an absolute path, because a command-line value reaches that make
# through MAKEFLAGS and would otherwise override the environment with a relative path.
ECO_ENV := ECO_CHANGES=$(abspath $(ECO_CHANGES))

# The ECO stage: the edits and the route of their nets, then a check of the
# rerouted areas, line-end patches for its corner-spacing markers, and a repair
# route of the markers' nets when no marker can be patched, in turn: up to sixteen
# checks and eight repair routes, and the final report and GDS. A list of swaps
# alone writes 6_1_fill.odb at once.
# $(1) flow variant, $(2) its results folder, $(3) ECO_CHANGES=list
define eco_steps
	rm -f $(2)/6_eco_routed.odb $(2)/6_eco_repaired.nets $(2)/6_eco_markers.nets $(2)/6_eco_markers.boxes $(2)/6_eco_markers.list $(2)/6_eco_earlier.nets $(2)/6_eco_round.nets $(2)/6_eco_round.boxes $(2)/6_eco_patched.boxes $(2)/6_eco_patch.none $(2)/6_1_fill.odb && \
	$(3) $(ORFS) FLOW_VARIANT=$(1) $(3) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	repairs=0; for round in $$(seq 1 16); do \
		test -f $(2)/6_1_fill.odb && break; \
		$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=6_0_eco_check$$round || exit 1; \
		test -f $(2)/6_1_fill.odb && break; \
		test $$round -lt 16 || { echo "$(1): markers left after sixteen checks"; exit 1; }; \
		$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=6_0_eco_patch$$round || exit 1; \
		test -f $(2)/6_eco_patch.none || continue; \
		test $$repairs -lt 8 || { echo "$(1): markers left after eight repair routes"; exit 1; }; \
		repairs=$$((repairs + 1)); \
		$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair$$round || exit 1; \
	done && \
	test -f $(2)/6_1_fill.odb && \
	$(ORFS) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report do-gds
endef

eco: final
	@mkdir -p $(ECO_RESULTS)
	@sum=$$( { echo "$(ORFS) $(ECO_ENV)"; cat $(FLOW_ECO_FILES) $(ECO_CHANGES) $(FLOW_STAMPS)/final; } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(FLOW_STAMPS)/eco 2>/dev/null)" = "$$sum" ] && [ -f $(ECO_RESULTS)/6_final.gds ]; then \
		echo "eco: up to date"; \
	else \
		rm -f $(FLOW_STAMPS)/eco && \
		cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_in.odb && \
		cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_in.sdc && \
		cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
		$(call eco_steps,eco,$(ECO_RESULTS),$(ECO_ENV)) && \
		echo "$$sum" > $(FLOW_STAMPS)/eco; \
	fi

# the files that signoff/coniston_lfu.toml reads
SIGNOFF_FILES := $(BUILD)/coniston_lfu

flow-results: eco
	@mkdir -p $(SIGNOFF_FILES)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(SIGNOFF_FILES)/synth.v
	cp $(ECO_RESULTS)/6_final.odb $(SIGNOFF_FILES)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(SIGNOFF_FILES)/final.gds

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

# ==============================================================================
# Function, models and sign-off
# ==============================================================================

SIGNOFF_CONFIG := signoff/coniston_lfu.toml
SIGNOFF_JOBS ?= 8

.PHONY: bench model formal early ci

# bench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-bench

# protocol models (rumur), outside CI
model:
	$(MAKE) -C murphi

# proof that a surviving control mutant changes no output (SymbiYosys), outside CI
formal:
	$(MAKE) -C formal BUILD=$(abspath $(BUILD))/formal

# constraints and taps on the globally placed, stitched block
early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-early

# ==============================================================================
# Sign-off: the command on the final layout, then the project's own checks
# ==============================================================================

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# $(1) corner tag in the file names (SS, TT, FF)
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz)) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(LIB_DIR)/fakeram_256x128.lib

CHECK_DIR ?= $(abspath $(BUILD))/checks
CHECK_ODB ?= $(abspath $(SIGNOFF_FILES))/final.odb
CHECK_NETLIST ?= $(abspath $(SIGNOFF_FILES))/synth.v
CHECK_FUNC_SDC ?= $(CURDIR)/constraints/coniston_lfu_func.sdc
CHECK_SHIFT_SDC ?= $(CURDIR)/constraints/coniston_lfu_shift.sdc
CHECK_ENV := ODB=$(CHECK_ODB) FUNC_SDC=$(CHECK_FUNC_SDC) SHIFT_SDC=$(CHECK_SHIFT_SDC) \
	LIBS_SS='$(call corner_libs,SS)' LIBS_TT='$(call corner_libs,TT)' LIBS_FF='$(call corner_libs,FF)' \
	FLOW_HOME=$(FLOW_HOME) CHECK_WORK_DIR=$(CHECK_DIR) CHECK_THREADS=4 \
	UTILIZATION_TARGET=54 UTILIZATION_TOLERANCE=1
# ONLY names a subset of the checks, as the cases in tests/cases do
ONLY ?=
OPENROAD_CHECK := openroad@-no_init@-no_splash@-exit@-threads@4

# name:command pairs, run in this order; each writes its log to $(CHECK_DIR)/NAME.log
OWN_CHECKS := \
	hold_buffers:$(OPENROAD_CHECK)@scripts/hold_buffers.tcl \
	tt_hold:$(OPENROAD_CHECK)@scripts/tt_hold.tcl \
	slvt_share:$(OPENROAD_CHECK)@scripts/slvt_share.tcl \
	utilization:$(OPENROAD_CHECK)@scripts/utilization.tcl \
	clock_tree:$(OPENROAD_CHECK)@scripts/clock_tree.tcl \
	clock_slew:$(OPENROAD_CHECK)@scripts/clock_slew.tcl \
	sim_x:python3@scripts/sim_x.py@$(CHECK_NETLIST) \
	scan_shift:python3@scripts/scan_shift.py@--odb@$(CHECK_ODB)@--chains@16@--work@$(CHECK_DIR)/scan_shift

.PHONY: signoff signoff-run checks power-sources layout-image

# the README's floorplan picture (needs xvfb-run)
layout-image:
	ODB=$(abspath $(SIGNOFF_FILES))/final.odb IMAGE=$(CURDIR)/doc/img/floorplan.png \
		xvfb-run -a openroad -no_init -no_splash -exit -threads 2 scripts/layout_image.tcl

# IR-drop feed points where the switch's M8 straps cross the block's M7 straps
power-sources: floorplan
	ODB=$(FLOW_RESULTS)/2_floorplan.odb SOURCE_PITCH=21.6 SOURCE_OFFSET=5.4 \
		SOURCES_TOML=signoff/coniston_lfu.power.toml $(subst @, ,$(OPENROAD_CHECK)) scripts/power_sources.tcl

# The block signed off by the command and by the own checks, side by side, each
# into a log of its own that is printed when both have ended, then the hand-off
# views; each part runs even when another fails, and the target fails if any did.
SIGNOFF_LOGS := $(abspath $(BUILD))/signoff-logs
SIGNOFF_PARTS := signoff-run checks

signoff: flow-results
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*; \
	for part in $(SIGNOFF_PARTS); do \
		{ $(MAKE) --no-print-directory $$part > $(SIGNOFF_LOGS)/$$part.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$part.status; } & \
	done; wait; \
	failed=""; \
	for part in $(SIGNOFF_PARTS); do \
		echo "== $$part"; cat $(SIGNOFF_LOGS)/$$part.log; \
		test "$$(cat $(SIGNOFF_LOGS)/$$part.status 2>/dev/null)" = 0 || failed="$$failed $$part"; \
	done; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: command, own checks and views passed"

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff $(SIGNOFF_FLAGS)

# the project's own checks on the files that flow-results copied
checks:
	@mkdir -p $(CHECK_DIR); failed=""; passed=0; \
	for check in $(OWN_CHECKS); do \
		name=$${check%%:*}; command=$$(echo "$${check#*:}" | tr @ ' '); \
		if [ -n "$(ONLY)" ] && ! echo " $(ONLY) " | grep -q " $$name "; then continue; fi; \
		echo "== $$name: $$command"; \
		if env $(CHECK_ENV) $$command > $(CHECK_DIR)/$$name.log 2>&1; then \
			passed=$$((passed + 1)); \
		else \
			failed="$$failed $$name"; \
		fi; \
		grep -E "^[a-zA-Z_0-9]+: |^MISS|^FAIL" $(CHECK_DIR)/$$name.log | grep -v "^\[" || echo "$$name: no figures in $(CHECK_DIR)/$$name.log"; \
	done; \
	echo "checks: $$passed passed, failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# Spacing to the clock nets' non-default rule on the final database, which the
# command's routing check does not judge (pending row routing_ndr_spacing); every
# pair nearer than the rule counts, and the target fails on any.
.PHONY: ndr-spacing
ndr-spacing:
	ODB=$(CHECK_ODB) $(subst @, ,$(OPENROAD_CHECK)) scripts/eco/ndr_spacing.tcl

# landing checks, the README's test command
# The bench runs beside the flow, which needs a serial make of its own.
ci:
	@mkdir -p $(BUILD); start=$$(date +%s); \
	$(MAKE) --no-print-directory bench > $(BUILD)/ci-bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory scale-long SIGNOFF_JOBS=2 > $(BUILD)/ci-scale-long.log 2>&1 & long=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	echo "ci: flow to global placement and its checks ended after $$(( $$(date +%s) - start )) s"; \
	if [ $$flow -eq 0 ]; then $(MAKE) --no-print-directory early; early=$$?; else early=1; fi; \
	echo "ci: early sign-off ended after $$(( $$(date +%s) - start )) s"; \
	wait $$bench; bench_status=$$?; cat $(BUILD)/ci-bench.log; \
	echo "ci: bench ended, $$(( $$(date +%s) - start )) s in all"; \
	wait $$long; long_status=$$?; cat $(BUILD)/ci-scale-long.log; \
	echo "ci: long timeout run ended, $$(( $$(date +%s) - start )) s in all"; \
	failed=$$(( (bench_status != 0) + (long_status != 0) + (flow != 0) + (early != 0) )); \
	echo "ci: bench $$bench_status, long timeout run $$long_status, flow and floorplan checks $$flow, early sign-off $$early (0 is a pass)"; \
	[ $$failed -eq 0 ] && echo "ci: 5 passed, 0 failed (bench with coverage and mutants, long timeout run, flow to global placement, early sign-off, floorplan check)"

# Timeout cases that need over 4.19 M cycles (a saturated 64-cycle count), in a
# bench run of their own: the command allows 12 runs in the design's bench and
# times them at 40 s each.
SCALE_LONG := $(BUILD)/scale_long

.PHONY: scale-long
scale-long:
	@mkdir -p $(SCALE_LONG)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"].update(plusargs=["+test=scale_long"], seconds=180); json.dump(design, open(sys.argv[2], "w"), indent=1)' \
		design.json $(SCALE_LONG)/design.json
	sed -i 's#"\(rtl\|tb\|model\)/#"$(CURDIR)/\1/#g' $(SCALE_LONG)/design.json
	printf 'include = ["signoff/coniston_lfu.limits.toml", "signoff/coniston_lfu.common.toml"]\ndesign = "$(SCALE_LONG)/design.json"\n' > $(SCALE_LONG)/scale_long.toml
	signoff run $(SCALE_LONG)/scale_long.toml --only design,bench -j $(SIGNOFF_JOBS) --out $(SCALE_LONG)/signoff

include mk/views.mk
include mk/views-compare.mk
