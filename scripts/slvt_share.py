#!/usr/bin/env python3
"""SLVT share of a netlist"""
import collections
import re
import sys

LIMIT_PERCENT = 25.0

counts = collections.Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = re.match(r"\s+(\w+)_ASAP7_75t_(SL|L|R)\s", line)
        if not match:
            continue
        # Leave out fill, taps and decap, which are no logic cells
        if re.match(r"(FILLER|TAPCELL|DECAP)", match.group(1)):
            continue
        counts[match.group(2)] += 1

total = sum(counts.values())
if total == 0:
    print("FAIL no ASAP7 cells found")
    sys.exit(1)
share = 100.0 * counts["SL"] / total
for flavour in ("L", "R", "SL"):
    print(f"{flavour:3} {counts[flavour]:8d} {100.0 * counts[flavour] / total:5.1f} %")
state = "pass" if share <= LIMIT_PERCENT else "FAIL"
print(f"{state} SLVT share {share:.1f} % of {total} cells (at most {LIMIT_PERCENT:g} %)")
sys.exit(0 if share <= LIMIT_PERCENT else 1)
