#!/usr/bin/env bash
# Surviving mutants against the unit benches
set -uo pipefail
cd "$(dirname "$0")/../../.."

scratch=build/unit_mutants
passed=0
failed=0

# Apply one change to a fresh copy of rtl/ and run its bench, which must fail with the message.
# Arguments: level of the sign-off run, mutant number, bench, file, lines changed, expected
# message, sed expressions.
mutant() {
  local level=$1 number=$2 bench=$3 file=$4 lines=$5 message=$6
  shift 6
  local folder=$scratch/$level.$number
  echo "mutant $number of $level: $file, bench $bench"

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
mutant irbis_cfr 1 capture rtl/cfr_capture.sv 1 "GATE OPEN WHILE IDLE" \
  "46,54s/| read_late;\$/| 1'b1;/"

# Core acknowledges the ring reset two cycles early
mutant irbis_cfr 9 ring_cdc rtl/cfr_ring_cdc.sv 2 "ACKNOWLEDGE BEFORE CLEAR" \
  "115s/{ring_request_held\[0\], ring_request_seen}/{1'b1, ring_request_seen}/" \
  "116s/(&ring_request_held)/(\&{ring_request_held[1], 1'b1})/"

# Ping bank read on every read
mutant irbis_cfr 24 capture rtl/cfr_capture.sv 1 "BANK READ UNUSED" \
  "179s/(read_valid & ~read_source)/(read_valid \& ~1'b0)/"

# Response FIFO never full
mutant irbis_cfr 99 ring_cdc rtl/cfr_ring_cdc.sv 1 "RESPONSE FULL" \
  "221s/^\(  assign response_full = \).*;\$/\11'b0;/"

# Generator SRAM address bit 7 stuck at 1, so both banks share the upper half
mutant cfr_stage 8 pulse_gen rtl/cfr_sram_256x32.sv 1 "PRODUCT" \
  "18s/\.addr_in (address),/.addr_in ({1'b1, address[6:0]}),/"

# Valid bit of the antenna's fourth earlier sample stuck at 1 out of reset
mutant cfr_stage 9 peak rtl/cfr_peak.sv 1 "PEAK MISSED" \
  "121s/valid\[age\] <= valid\[age - 1\];/valid[age] <= age == 20 ? 1'b1 : valid[age - 1];/"

# Reset clears candidate[9] twice and leaves candidate[13] as it was
mutant cfr_stage 28 peak rtl/cfr_peak.sv 1 "PEAK THROUGH RESET" \
  "225s/candidate\[age\] <= 1'b0;/candidate[age == 13 ? 9 : age] <= 1'b0;/"

# Generator clock held open
mutant cfr_stage 99 pulse_gen rtl/cfr_pulse_gen.sv 1 "GATE OPEN WHILE IDLE" \
  "53s/| read_issued\$/| 1'b1/"

# Generator product_valid set by the reset
mutant irbis_cfr_g4 27 pulse_gen rtl/cfr_pulse_gen.sv 1 "GATE OPEN WHILE IDLE" \
  "143s/product_valid <= 1'b0;/product_valid <= 1'b1;/"

echo "unit mutants: $passed passed, $failed failed"
test "$failed" -eq 0
