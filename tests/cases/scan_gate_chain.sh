#!/usr/bin/env bash
# Two scan flops behind one clock gate (scan_gate_chain.sv), timed in shift as plain
# OpenSTA reads the SDC (CLOCK_GATES=held) and as the scripts read it, with the bad
# inputs of the clock-gate check and of the arc rule of views-compare. Run from the
# project's root; fails unless every outcome is the expected one.

set -u -o pipefail

cases=tests/cases
work=$(realpath -m "${CASE_DIR:-build/scan_gate}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
nldm=$flow_home/platforms/asap7/lib/NLDM
mkdir -p "$work"
rm -rf "$work"/views_* "$work"/compare_* "$work"/checks_*

# synthesis and layout
tt_libs="$nldm/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $nldm/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz $nldm/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
yosys -q -l "$work/synth.log" -p "read_liberty -lib $nldm/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
  read_liberty -lib $nldm/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz; \
  read_liberty -lib $nldm/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz; \
  read_slang $cases/scan_gate_chain.sv --top coniston_lfu; synth -top coniston_lfu -flatten; \
  abc -liberty $nldm/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz -liberty $nldm/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz; \
  opt_clean; write_verilog -noattr $work/netlist.v" || { echo "FAIL: synthesis, see $work/synth.log"; exit 1; }
LIBS_TT=$tt_libs FLOW_HOME=$flow_home CASE_DIR=$work \
  openroad -no_init -no_splash -exit -threads 2 $cases/scan_gate_chain_layout.tcl > "$work/layout.log" 2>&1 \
  || { echo "FAIL: layout, see $work/layout.log"; exit 1; }

# outcome NAME EXPECTED(pass|fail) PATTERNS COMMAND...: runs the command into NAME.log and
# checks its status, and that each of PATTERNS (extended regexes, split at ;) is in the log
outcomes=0
failed=0
outcome() {
  local name=$1 expected=$2 patterns=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local got=pass
  [ $status -eq 0 ] || got=fail
  outcomes=$((outcomes + 1))
  grep -E "^[A-Za-z_0-9]+: |^MISS|^FAIL" "$work/$name.log" | grep -v "^\[" | sed "s/^/  /" | head -24
  local found=1 each pattern
  IFS=';' read -ra each <<< "$patterns"
  for pattern in "${each[@]}"; do
    grep -qE "$pattern" "$work/$name.log" || found=0
  done
  if [ "$got" = "$expected" ] && [ $found -eq 1 ]; then
    echo "scan_gate_chain_$name: $got as expected"
  else
    echo "FAIL: scan_gate_chain_$name: $got, expected $expected with /$patterns/ in $work/$name.log"
    failed=$((failed + 1))
  fi
}

# arcs of the scan ports in a Liberty model, as a figure line
scan_arcs() {
  python3 - "$1" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
for name in ("scan_in", "scan_out"):
    start = text.find('pin("%s")' % name)
    if start < 0:
        sys.exit("no pin %s in %s" % (name, sys.argv[1]))
    depth, end = 0, text.index("{", start)
    for end in range(end, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[start:end]
    types = re.findall(r"timing_type\s*:\s*(\w+)", body)
    print("%s_arcs: %d %s" % (name, len(types), " ".join(sorted(set(types)))))
PYTHON
}

checks() {
  local gates=$1
  shift
  env CLOCK_GATES=$gates make --no-print-directory checks CHECK_ODB=$work/6_final.odb CORNERS=TT \
    CHECK_FUNC_SDC=$PWD/$cases/scan_gate_chain_func.sdc CHECK_SHIFT_SDC=$PWD/$cases/scan_gate_chain_shift.sdc \
    CHECK_DIR=$work/checks_$gates "$@"
}

hop() {
  env CLOCK_GATES=$1 ODB=$work/6_final.odb SHIFT_SDC=$PWD/$cases/scan_gate_chain_shift.sdc LIBS_TT="$tt_libs" \
    FLOW_HOME=$flow_home CHECK_WORK_DIR=$work/checks_$1 openroad -no_init -no_splash -exit $cases/scan_gate_chain_hop.tcl
}

views() {
  env CLOCK_GATES=$1 make --no-print-directory VIEWS=$work/views_$1 VIEWS_ODB=$work/6_final.odb \
    VIEWS_FUNC_SDC=$cases/scan_gate_chain_func.sdc VIEWS_SHIFT_SDC=$cases/scan_gate_chain_shift.sdc \
    $work/views_$1/coniston_lfu_shift_ss_max.lib && scan_arcs $work/views_$1/coniston_lfu_shift_ss_max.lib
}

compare() {
  make --no-print-directory views-compare VIEWS_NETLIST=$work/coniston_lfu.v VIEWS_SPEF=$work/6_final.spef \
    VIEWS_SDC_DIR=$work/views_$1 VIEWS_LIB_DIR=$work/views_$2 VIEWS_COMPARE_SETS=shift_ss \
    VIEWS_COMPARE_WORK=$work/compare_$1_$2
}

# (a) plain OpenSTA: the gate stops the clock, the hop is untimed, the model has no scan arcs
outcome held_checks pass "tt_hold_shift_timed_endpoints: 3 of 8" checks held ONLY="tt_hold clock_slew"
outcome held_hop pass "scan_gate_chain_hop_hold_ps: INF" hop held
outcome held_views pass "scan_in_arcs: 0;scan_out_arcs: 0" views held

# (b) the scripts: the gate passes the clock, the hop is timed, both scan ports have arcs
outcome open_checks pass "tt_hold_shift_timed_endpoints: 8 of 9" checks open ONLY="tt_hold clock_slew"
outcome open_hop pass "scan_gate_chain_hop_hold_ps: [0-9]" hop open
outcome open_views pass "scan_in_arcs: 2 hold_rising setup_rising;scan_out_arcs: 1 rising_edge" views open
outcome open_compare pass "views_compare_shift_ss: 6 ports compared.*PASS" compare open open

# (c) the bad inputs: the plain model against flat timing with the gate open, flat timing
# with the gate stopped, and a gate enabled in a way that the scripts do not move
outcome held_model_compare fail "scan_in hold is timed in the block .* no arc in the early model" compare open held
outcome held_flat_compare fail "1 clock gates pass no rising clock edge" compare held held
export BASE_SDC=$PWD/$cases/scan_gate_chain_shift.sdc
outcome logic_one_checks fail "1 clock gates pass no rising clock edge" \
  checks open ONLY=tt_hold CHECK_SHIFT_SDC=$PWD/$cases/scan_gate_chain_logic_one.sdc CHECK_DIR=$work/checks_logic_one

echo "scan_gate_chain: $((outcomes - failed)) of $outcomes outcomes as expected"
[ $failed -eq 0 ]
