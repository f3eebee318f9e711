#!/usr/bin/env bash
# Scan reorder fault demonstration
set -u -o pipefail
cd "$(dirname "$0")/../../.."

OUT=build/scan_reorder_fault
MAKE_RUN=(make -f Makefile -f tests/cases/scan_reorder_fault/fault.mk THREADS=${THREADS:-8})
rm -rf "$OUT"
mkdir -p "$OUT"
verdicts=()

# Run the reorder again on the built tree, unchanged
echo "== reorder, unchanged"
"${MAKE_RUN[@]}" reorder-fault REORDER_FAULT=none > "$OUT/none.log" 2>&1
status=$?
grep '^reorder fault' "$OUT/none.log"
if [ $status -eq 0 ]; then
  verdicts+=("unchanged reorder: passed")
else
  verdicts+=("unchanged reorder: FAILED (exit $status)")
fi

# Run it with a D pin moved, and keep the netlist
echo "== reorder that swaps two D inputs"
"${MAKE_RUN[@]}" reorder-fault REORDER_FAULT=d_pin REORDER_NETLIST=$OUT/d_pin.v > "$OUT/d_pin.log" 2>&1
status=$?
grep '^reorder fault\|^scan reorder' "$OUT/d_pin.log" | head -n 8
if [ $status -ne 0 ] && grep -q 'pins other than scan inputs changed' "$OUT/d_pin.log"; then
  verdicts+=("reorder with a moved D pin: stopped by the reorder's pin check")
else
  verdicts+=("reorder with a moved D pin: NOT STOPPED (exit $status)")
fi

# Run the routed equivalence on the faulty netlist, which must end in a difference (exit 1)
if [ -f "$OUT/d_pin.v" ]; then
  echo "== routed equivalence on the faulty netlist"
  "${MAKE_RUN[@]}" reorder-fault-equiv > "$OUT/equiv.log" 2>&1
  status=$(sed -n 's/^equivalence exit \([0-9]*\)$/\1/p' "$OUT/equiv.log" | tail -n 1)
  grep -i 'verdict' "$OUT/equiv.log" | tail -n 2
  case ${status:-none} in
    1) verdicts+=("routed equivalence on the faulty netlist: failed with a difference (exit 1)") ;;
    2) verdicts+=("routed equivalence on the faulty netlist: NO ANSWER (exit 2)") ;;
    *) verdicts+=("routed equivalence on the faulty netlist: DID NOT FAIL (exit ${status:-none})") ;;
  esac
fi

echo
printf '%s\n' "${verdicts[@]}"
if printf '%s\n' "${verdicts[@]}" | grep -q 'FAILED\|NOT STOPPED\|NO ANSWER\|DID NOT FAIL'; then
  echo "scan reorder fault: FAIL"
  exit 1
fi
echo "scan reorder fault: PASS"
