#!/usr/bin/env bash
# Surviving mutants against the unit benches
set -uo pipefail
cd "$(dirname "$0")/../../.."

scratch=build/unit_mutants
passed=0
failed=0

# Apply one change to a fresh copy of rtl/ and run its bench, which must fail with the message.
# Arguments: mutant number, bench, file, lines changed, expected message, sed expressions.
mutant() {
  local number=$1 bench=$2 file=$3 lines=$4 message=$5
  shift 5
  local folder=$scratch/$number
  echo "mutant $number: $file, bench $bench"

  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  local expressions=()
  for expression in "$@"; do expressions+=(-e "$expression"); done
  sed -i "${expressions[@]}" "$folder/$file"

  # Refuse a change that did not apply exactly
  diff "$file" "$folder/$file" > "$folder/change.diff"
  local changed
  changed=$(grep -c '^>' "$folder/change.diff")
  if [ "$changed" -ne "$lines" ]; then
    echo "  ERROR: $changed lines changed, $lines expected"
    failed=$((failed + 1))
    return
  fi
  sed -n 's/^>  */  changed: /p' "$folder/change.diff"

  # Run the bench on the copy
  if make --no-print-directory unit-tests UNIT_RTL="$folder/rtl" UNIT_DIR="$folder" UNIT_BENCHES="$bench" \
      > "$folder/make.log" 2>&1; then
    echo "  FAIL: the bench passed with the mutant"
    failed=$((failed + 1))
  elif grep -q -F "$message" "$folder/$bench.log"; then
    echo "  caught:"
    grep -E '^ERROR' "$folder/$bench.log" | head -n 2 | sed 's/^/    /'
    passed=$((passed + 1))
  else
    echo "  FAIL: the bench failed, but without '$message'"
    grep -E '^(ERROR|FATAL)|%Error' "$folder/make.log" "$folder/$bench.log" | head -n 4 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# Gate enable held open
mutant 1 capture rtl/cfr_capture.sv 1 "GATE OPEN WHILE IDLE" \
  "46,54s/| read_late;\$/| 1'b1;/"

# Core acknowledges the ring reset two cycles early
mutant 9 ring_cdc rtl/cfr_ring_cdc.sv 2 "ACKNOWLEDGE BEFORE CLEAR" \
  "115s/{ring_request_held\[0\], ring_request_seen}/{1'b1, ring_request_seen}/" \
  "116s/(&ring_request_held)/(\&{ring_request_held[1], 1'b1})/"

# Ping bank read on every read
mutant 24 capture rtl/cfr_capture.sv 1 "BANK READ UNUSED" \
  "179s/(read_valid & ~read_source)/(read_valid \& ~1'b0)/"

# Response FIFO never full
mutant 99 ring_cdc rtl/cfr_ring_cdc.sv 1 "RESPONSE FULL" \
  "221s/^\(  assign response_full = \).*;\$/\11'b0;/"

echo "unit mutants: $passed passed, $failed failed"
test "$failed" -eq 0
