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
FLOW_CTS := flow/cts_pre.tcl flow/cts_post.tcl
FLOW_GLOBAL_ROUTE :=
FLOW_ROUTE :=
FLOW_FINAL := flow/final_report.tcl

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

.PHONY: synth floorplan global-place place cts global-route route final flow-results ci-flow floorplan-check

synth:
	$(call flow_stage,synth,$(FLOW_RTL) $(FLOW_SYNTH),,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN),synth,do-floorplan)

global-place: floorplan
	$(call flow_stage,global-place,$(FLOW_GLOBAL_PLACE),floorplan,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# through detailed placement
place: global-place
	$(call flow_stage,place,$(FLOW_PLACE),global-place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call flow_stage,cts,$(FLOW_CTS),place,do-4_1_cts do-4_cts)

global-route: cts
	$(call flow_stage,global-route,$(FLOW_GLOBAL_ROUTE),cts,do-5_1_grt)

# detailed route and filler cells
route: global-route
	$(call flow_stage,route,$(FLOW_ROUTE),global-route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# final report and GDS
final: route
	$(call flow_stage,final,$(FLOW_FINAL),route,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# the files that signoff/coniston_lfu.toml reads
SIGNOFF_FILES := $(BUILD)/coniston_lfu

flow-results: final
	@mkdir -p $(SIGNOFF_FILES)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(SIGNOFF_FILES)/synth.v
	cp $(FLOW_RESULTS)/6_final.odb $(SIGNOFF_FILES)/final.odb
	cp $(FLOW_RESULTS)/6_final.gds $(SIGNOFF_FILES)/final.gds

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

.PHONY: bench model early ci

# bench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-bench

# protocol models (rumur), outside CI
model:
	$(MAKE) -C murphi

# constraints and taps on the globally placed, stitched block
early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-early

# landing checks, the README's test command
ci: bench ci-flow early
	@echo "ci: 4 passed, 0 failed (bench with coverage and mutants, flow to global placement, early sign-off, floorplan check)"
