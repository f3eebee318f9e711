#!/usr/bin/env bash
# Check fault demonstration
set -u -o pipefail
cd "$(dirname "$0")/../../.."

HERE=tests/cases/check_faults
FLOW=build/flow/irbis_cfr
REPORTS=$FLOW/reports
OUT=build/check_faults
LEF_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/lef
MAKE_ARGS=(THREADS=4)
CELLS=$OUT/cells/asap7_cells.v

# Stop unless the built layout and its reports are there
for file in $FLOW/6_final.def $FLOW/6_final.odb $FLOW/6_final.v $FLOW/4_cts.odb $FLOW/3_place.odb \
    $REPORTS/6_final.rpt $REPORTS/5_2_route.rpt $LEF_DIR/asap7sc7p5t_28_L_1x_220121a.lef; do
  if [ ! -f "$file" ]; then
    echo "check faults: $file is missing, build the layout with make back-end first"
    exit 1
  fi
done
LEF=("$LEF_DIR"/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef)
rm -rf "$OUT"
mkdir -p "$OUT"

clean_passed=0
clean_runs=0
faults_caught=0
fault_runs=0
missed=()

# Run one check: name, expected result (pass or fail), pattern of the planted cause, pattern of
# the lines to show, then the command. The log is $OUT/NAME/check.log.
run_check() {
  local name=$1 expect=$2 cause=$3 show=$4
  shift 4
  mkdir -p "$OUT/$name"
  local log=$OUT/$name/check.log
  echo "== $name: $*"
  "$@" > "$log" 2>&1
  local status=$?
  grep -E "$show" "$log" | head -n 12 | sed 's/^/   | /'
  if [ "$expect" = pass ]; then
    clean_runs=$((clean_runs + 1))
    if [ $status -eq 0 ]; then
      clean_passed=$((clean_passed + 1))
      echo "== $name: passed on the unchanged input"
    else
      echo "== $name: FAILED on the unchanged input (exit $status), see $log"
      missed+=("$name")
    fi
    return
  fi
  fault_runs=$((fault_runs + 1))
  if [ $status -eq 0 ]; then
    echo "== $name: DID NOT FAIL on the faulty copy"
    missed+=("$name")
  elif grep -qE "$cause" "$log"; then
    faults_caught=$((faults_caught + 1))
    echo "== $name: failed for the planted reason (exit $status)"
  else
    echo "== $name: failed (exit $status), but not for the planted reason, see $log"
    missed+=("$name")
  fi
}

# Make one faulty copy, printing what was changed, and stop if the copy cannot be made
make_copy() {
  local name=$1
  shift
  mkdir -p "$OUT/$name"
  if ! "$@" > "$OUT/$name/copy.log" 2>&1; then
    echo "check faults: the copy for $name could not be made, see $OUT/$name/copy.log"
    tail -n 3 "$OUT/$name/copy.log"
    exit 1
  fi
  grep -E "^(def|database|netlist|report) fault: " "$OUT/$name/copy.log" | grep -v "reading\|written to\|wrote\|on a copy" |
    sed 's/^/   + /'
}

database_copy() {
  make -f Makefile -f $HERE/faults.mk fault-database "${MAKE_ARGS[@]}" FAULT_CASE=$1 FAULT_IN=$2 FAULT_OUT=$3
}

RULE_SHOW='^  [0-9]+ (trunk nets|cells under|signal and clock)|^  [^ 0-9]|^(trunk wire|PASS|FAIL)'
FLOORPLAN_SHOW='^FAIL|checks failed'
CLOCK_SHOW='^clk:|^  (slow|typical|fast) |FAIL|^PASS'
SLVT_SHOW='^(L|R|SL) |SLVT share'
GATE_SHOW='^(FAIL|pass|open)|passed,'
SCAN_SHOW='scan chains: (ERROR|FAIL|PASS|[0-9]+ of)|mismatches|^scan-shift:'
RESET_SHOW='unknown at|^  reset check: [0-9.]+ ns|^reset-check:'

# Clean runs
echo "check faults: clean runs"
run_check clean_rule_report pass '' "$RULE_SHOW" \
  make rule-report "${MAKE_ARGS[@]}" RULE_LAYOUT=$FLOW/6_final.def FLOW_REPORTS=$OUT/clean_rule_report
run_check clean_check_floorplan pass '' "$FLOORPLAN_SHOW" \
  make check-floorplan "${MAKE_ARGS[@]}" CHECK_LAYOUT=$FLOW/3_place.odb FLOW_REPORTS=$OUT/clean_check_floorplan
run_check clean_clock_report pass '' "$CLOCK_SHOW" \
  make clock-report "${MAKE_ARGS[@]}" CLOCK_LAYOUT=$FLOW/4_cts.odb FLOW_REPORTS=$OUT/clean_clock_report
run_check clean_slvt_share pass '' "$SLVT_SHOW" python3 scripts/slvt_share.py $FLOW/6_final.v
run_check clean_flow_gate pass '' "$GATE_SHOW" python3 scripts/flow_gate.py $REPORTS signoff/pending
run_check clean_scan_shift pass '' "$SCAN_SHOW" \
  make scan-shift "${MAKE_ARGS[@]}" VERIFY_DIR=$OUT/clean_scan_shift VERIFY_CELLS=$CELLS
run_check clean_reset_check pass '' "$RESET_SHOW" \
  make reset-check "${MAKE_ARGS[@]}" VERIFY_DIR=$OUT/clean_reset_check VERIFY_CELLS=$CELLS

# Rule report on DEF copies
echo "check faults: rule report"
for fault in trunk_low padding reserved_track; do
  make_copy rule_$fault python3 $HERE/def_fault.py $fault $FLOW/6_final.def $OUT/rule_$fault/copy.def --lef "${LEF[@]}"
done
run_check rule_trunk_low fail '^trunk wire below M5 [1-9]' "$RULE_SHOW" \
  make rule-report "${MAKE_ARGS[@]}" RULE_LAYOUT=$OUT/rule_trunk_low/copy.def FLOW_REPORTS=$OUT/rule_trunk_low
run_check rule_padding fail 'padding violations [1-9]' "$RULE_SHOW" \
  make rule-report "${MAKE_ARGS[@]}" RULE_LAYOUT=$OUT/rule_padding/copy.def FLOW_REPORTS=$OUT/rule_padding
run_check rule_reserved_track fail 'shapes on reserved tracks [1-9]' "$RULE_SHOW" \
  make rule-report "${MAKE_ARGS[@]}" RULE_LAYOUT=$OUT/rule_reserved_track/copy.def FLOW_REPORTS=$OUT/rule_reserved_track

# Rule report on a routed database with a clock gate beside the registers of a leaf net, which
# makes that net a trunk
make_copy rule_gate_on_leaf database_copy gate_on_leaf $FLOW/6_final.odb $OUT/rule_gate_on_leaf/copy.odb
leaf=$(sed -n 's/^database fault: .* to leaf net \([^ ]*\) .*/\1/p' $OUT/rule_gate_on_leaf/copy.log)
run_check rule_gate_on_leaf fail "^  $leaf M[1-4] " "$RULE_SHOW" \
  make rule-report "${MAKE_ARGS[@]}" RULE_LAYOUT=$OUT/rule_gate_on_leaf/copy.odb FLOW_REPORTS=$OUT/rule_gate_on_leaf

# Floorplan check on database copies
echo "check faults: floorplan check"
make_copy floorplan_pin_edge database_copy pin_edge $FLOW/3_place.odb $OUT/floorplan_pin_edge/copy.odb
run_check floorplan_pin_edge fail '^FAIL  .* signal pins where .*dpd_valid \(east M4 [0-9.]* wanted, west' "$FLOORPLAN_SHOW" \
  make check-floorplan "${MAKE_ARGS[@]}" CHECK_LAYOUT=$OUT/floorplan_pin_edge/copy.odb FLOW_REPORTS=$OUT/floorplan_pin_edge
make_copy floorplan_macro_shift database_copy macro_shift $FLOW/3_place.odb $OUT/floorplan_macro_shift/copy.odb
run_check floorplan_macro_shift fail '^FAIL  rows clear of .* halos' "$FLOORPLAN_SHOW" \
  make check-floorplan "${MAKE_ARGS[@]}" CHECK_LAYOUT=$OUT/floorplan_macro_shift/copy.odb FLOW_REPORTS=$OUT/floorplan_macro_shift

make_copy floorplan_overfull database_copy overfull $FLOW/3_place.odb $OUT/floorplan_overfull/copy.odb
run_check floorplan_overfull fail '^FAIL  utilization [0-9.]+% \(at most' "$FLOORPLAN_SHOW" \
  make check-floorplan "${MAKE_ARGS[@]}" CHECK_LAYOUT=$OUT/floorplan_overfull/copy.odb FLOW_REPORTS=$OUT/floorplan_overfull

# Clock report on a copy of the clock tree stage
echo "check faults: clock report"
make_copy clock_weak database_copy clock_weak $FLOW/4_cts.odb $OUT/clock_weak/copy.odb
run_check clock_weak fail 'FAIL at [a-z]+: skew limit' "$CLOCK_SHOW" \
  make clock-report "${MAKE_ARGS[@]}" CLOCK_LAYOUT=$OUT/clock_weak/copy.odb FLOW_REPORTS=$OUT/clock_weak

# SLVT share on a netlist copy
echo "check faults: SLVT share"
make_copy slvt_over python3 $HERE/netlist_fault.py slvt_over $FLOW/6_final.v $OUT/slvt_over/copy.v
run_check slvt_over fail '^FAIL SLVT share' "$SLVT_SHOW" python3 scripts/slvt_share.py $OUT/slvt_over/copy.v

# Flow gate on report copies
echo "check faults: flow gate"
for fault in setup_wns router_drc; do
  make_copy gate_$fault python3 $HERE/report_fault.py $fault $REPORTS $OUT/gate_$fault/reports
done
run_check gate_setup_wns fail '^FAIL +routed_setup_wns' "$GATE_SHOW" \
  python3 scripts/flow_gate.py $OUT/gate_setup_wns/reports signoff/pending
run_check gate_router_drc fail '^FAIL +router_drc' "$GATE_SHOW" \
  python3 scripts/flow_gate.py $OUT/gate_router_drc/reports signoff/pending

# Scan shift on a cut chain, ordered by the clean run's trace
echo "check faults: scan shift"
make_copy scan_chain_cut python3 $HERE/netlist_fault.py chain_cut $FLOW/6_final.v $OUT/scan_chain_cut/copy.v \
  --order $OUT/clean_scan_shift/scan_shift/chains.order --chain 3 --position 1000
run_check scan_chain_cut fail 'ERROR chain 3 ends after' "$SCAN_SHOW" \
  make scan-shift "${MAKE_ARGS[@]}" VERIFY_NETLIST=$OUT/scan_chain_cut/copy.v VERIFY_DIR=$OUT/scan_chain_cut VERIFY_CELLS=$CELLS

# Reset check on two reset cuts: the core reset register, and the dpd_valid register alone
echo "check faults: reset check"
make_copy reset_idle python3 $HERE/netlist_fault.py reset_idle $FLOW/6_final.v $OUT/reset_idle/copy.v
run_check reset_idle fail 'dpd_valid unknown at [1-9]' "$RESET_SHOW" \
  make reset-check "${MAKE_ARGS[@]}" VERIFY_NETLIST=$OUT/reset_idle/copy.v VERIFY_DIR=$OUT/reset_idle VERIFY_CELLS=$CELLS
make_copy reset_flop python3 $HERE/netlist_fault.py reset_cut $FLOW/6_final.v $OUT/reset_flop/copy.v \
  --flop 'u_output.dpd_valid$_SDFF_PP0_'
run_check reset_flop fail 'dpd_valid unknown at [1-9]' "$RESET_SHOW" \
  make reset-check "${MAKE_ARGS[@]}" VERIFY_NETLIST=$OUT/reset_flop/copy.v VERIFY_DIR=$OUT/reset_flop VERIFY_CELLS=$CELLS

echo "check faults: $clean_passed of $clean_runs clean runs passed, $faults_caught of $fault_runs faulty copies failed for the planted reason"
if [ ${#missed[@]} -gt 0 ]; then
  echo "check faults: not as expected: ${missed[*]}"
  exit 1
fi
