# ------------------------------------------------------------------------------
# Liberty model pairs against flat timing of the routed block. The views are read from
# VIEWS (and VIEWS_NETLIST, VIEWS_SPEF, VIEWS_SDC_DIR, VIEWS_LIB_DIR as for
# views-check), and nothing is rebuilt.
# ------------------------------------------------------------------------------

VIEWS_COMPARE_WORK ?= $(BUILD)/views-compare
VIEWS_COMPARE_SETS ?= $(VIEWS_SETS)

# The models are calibrated under the same conditions as this comparison (ideal
# input edges, the SDC's 10 fF at every output, the instance kept out of the SDC's
# derates), so only their five-decimal values and the calibration's own tolerance
# may differ.
VIEWS_COMPARE_TOLERANCE ?= 1.0

.PHONY: views-compare $(addprefix views-compare-,$(VIEWS_SETS))

# Two sets at a time, four threads each
views-compare:
	@mkdir -p $(VIEWS_COMPARE_WORK)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j2 $(addprefix views-compare-,$(VIEWS_COMPARE_SETS)); then \
		echo "views-compare: $(VIEWS_COMPARE_SETS) match flat timing"; \
	else \
		echo "views-compare: FAILED, logs in $(VIEWS_COMPARE_WORK)"; exit 1; \
	fi

$(addprefix views-compare-,$(VIEWS_SETS)): views-compare-%:
	@mkdir -p $(VIEWS_COMPARE_WORK)
	@start=$$(date +%s); \
	env VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEWS_NETLIST=$(abspath $(VIEWS_NETLIST)) VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) \
		VIEWS_SDC=$(abspath $(VIEWS_SDC_DIR))/coniston_lfu_$*.sdc \
		VIEWS_LIB_MAX=$(abspath $(VIEWS_LIB_DIR))/coniston_lfu_$*_max.lib VIEWS_LIB_MIN=$(abspath $(VIEWS_LIB_DIR))/coniston_lfu_$*_min.lib \
		LIBS_SS='$(call corner_libs,SS)' LIBS_FF='$(call corner_libs,FF)' \
		VIEWS_COMPARE_WORK=$(abspath $(VIEWS_COMPARE_WORK)) VIEWS_COMPARE_TOLERANCE=$(VIEWS_COMPARE_TOLERANCE) \
		VIEWS_COMPARE_SIDE=flat $(VIEWS_STA) $(VIEWS_SCRIPTS)/compare_flat.tcl > $(VIEWS_COMPARE_WORK)/compare_$*_flat.log 2>&1 \
		|| { grep -E "^MISS|^FAIL|^Error" $(VIEWS_COMPARE_WORK)/compare_$*_flat.log; echo "FAIL: flat timing of $* did not run"; exit 1; }; \
	middle=$$(date +%s); \
	env VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEWS_SDC=$(abspath $(VIEWS_SDC_DIR))/coniston_lfu_$*.sdc \
		VIEWS_LIB_MAX=$(abspath $(VIEWS_LIB_DIR))/coniston_lfu_$*_max.lib VIEWS_LIB_MIN=$(abspath $(VIEWS_LIB_DIR))/coniston_lfu_$*_min.lib \
		VIEWS_COMPARE_WORK=$(abspath $(VIEWS_COMPARE_WORK)) VIEWS_COMPARE_TOLERANCE=$(VIEWS_COMPARE_TOLERANCE) \
		VIEWS_COMPARE_SIDE=model $(VIEWS_STA) $(VIEWS_SCRIPTS)/compare_flat.tcl > $(VIEWS_COMPARE_WORK)/compare_$*_model.log 2>&1; \
	status=$$?; \
	grep -E "^[A-Za-z_0-9]+: |^MISS|^FAIL|^Error" $(VIEWS_COMPARE_WORK)/compare_$*_model.log; \
	echo "views_compare_$*_seconds: $$(( middle - start )) flat, $$(( $$(date +%s) - middle )) model"; \
	exit $$status

# ------------------------------------------------------------------------------
# The scan_gate_chain case of tests/cases: shift timing and views of two scan flops
# behind a clock gate, as plain OpenSTA and as the scripts read the SDC (under two
# minutes, outside CI)
# ------------------------------------------------------------------------------

.PHONY: scan-gate-case
scan-gate-case:
	CASE_DIR=$(abspath $(BUILD))/scan_gate FLOW_HOME=$(FLOW_HOME) tests/cases/scan_gate_chain.sh
