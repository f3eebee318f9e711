#!/usr/bin/env bash
# Level fault demonstration
set -u -o pipefail
cd "$(dirname "$0")/../../.."

OUT=${TMPDIR:-/tmp}/irbis_cfr_level_faults
G4_DESIGN=designs/irbis_cfr_g4.json
G4_SETTINGS=rtl/cfr_level_irbis_cfr_g4.sv
PERIOD_NS=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
rm -rf "$OUT"
mkdir -p "$OUT"

expected=0
unexpected=0

# Record one outcome: name, expected result (pass or fail), exit code, log
judge() {
  local name=$1 expect=$2 code=$3 log=$4 got=pass
  [ "$code" -ne 0 ] && got=fail
  if [ "$got" = "$expect" ]; then
    expected=$((expected + 1))
    echo "  $name: $got, as expected"
  else
    unexpected=$((unexpected + 1))
    echo "  $name: $got, expected $expect (see $log)"
  fi
}

# Check each level's vectors, then each level's check on the other level's vectors
echo "== vector checks"
for pair in "design.json:tests/cases:pass" "$G4_DESIGN:tests/cases/g4:pass" \
    "design.json:tests/cases/g4:fail" "$G4_DESIGN:tests/cases:fail"; do
  IFS=: read -r design cases expect <<< "$pair"
  log=$OUT/check_$(basename "$design" .json)_$(echo "$cases" | tr / _).log
  python3 model/gen_cases.py --check --design "$design" --cases "$cases" > "$log" 2>&1
  judge "$design on $cases" "$expect" $? "$log"
  grep -E 'passed, .* failed' "$log" | sed 's/^/    /'
done

# Write a level package with three generators outside the repository
echo "== bench at GENERATORS = 3"
settings=$OUT/cfr_level_g3.sv
sed -E 's/(parameter int GENERATORS = )[0-9]+;/\13;/' "$G4_SETTINGS" > "$settings"
grep -q 'GENERATORS = 3;' "$settings" || { echo "level faults: GENERATORS not set in $settings"; exit 1; }
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$G4_DESIGN")
files=${files/$G4_SETTINGS/$settings}

# Build the derivative's bench on that package
make --no-print-directory bench-build LEVEL=irbis_cfr_g4 BENCH_DIR="$OUT/g3" \
    BENCH_RTL_FILES="$files" > "$OUT/g3_build.log" 2>&1 || {
  echo "level faults: the bench did not build, see $OUT/g3_build.log"; exit 1; }

# Run overlap, which must fail, and the other runs for the record
while read -r args; do
  name=$(echo "$args" | sed -e 's/^+test=g4\///' -e 's/ .*//')
  log=$OUT/g3/$name.log
  "$OUT/g3/verilator/irbis_cfr_tb" $args +period_ns="$PERIOD_NS" > "$log" 2>&1 < /dev/null
  code=$?
  if grep -v -E '^(- |FIGURE |\s*$)' "$log" | tail -n 1 | grep -qx 'BENCH PASS' && \
      ! grep -q -E 'BENCH FAIL|%Error|^ERROR|Assertion failed' "$log"; then
    code=0
  else
    code=1
  fi
  if [ "$name" = overlap ]; then
    judge "g4/overlap at GENERATORS = 3" fail $code "$log"
    grep -m 2 MISMATCH "$log" | sed 's/^/    /'
    grep -E '^segment .* mismatches$|^BENCH FAIL' "$log" | sed 's/^/    /'
  else
    echo "  g4/$name at GENERATORS = 3: $([ $code -eq 0 ] && echo pass || echo fail)"
  fi
done < <(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")' "$G4_DESIGN")

echo "$expected as expected, $unexpected not"
test "$unexpected" -eq 0
