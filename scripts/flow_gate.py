#!/usr/bin/env python3
"""Routed flow gate"""
import re
import sys

# Figure, report, pattern and the bound it must meet. The placed cells leave out the spare cells and
# the metal revision tie cells, which have figures of their own.
FIGURES = [
    ("routed_setup_wns", "6_final.rpt", r"^setup WNS\s+(-?[\d.]+)", lambda v: v >= 0.0),
    ("routed_hold_wns", "6_final.rpt", r"^hold WNS\s+(-?[\d.]+)", lambda v: v >= 0.0),
    ("router_drc", "5_2_route.rpt", r"^DRC\s+(\d+)", lambda v: v == 0),
    ("router_antennas", "5_2_route.rpt", r"^antennas\s+(\d+)", lambda v: v == 0),
    ("supply_markers", "5_2_route.rpt", r"^markers between supplies and blockages\s+(\d+)", lambda v: v == 0),
    ("release-1.1:placed_cells", "6_final.rpt", r"^cells\s+(\d+)", lambda v: v <= 144000),
    ("spare_cells", "6_final.rpt", r"^spare cells\s+(\d+)", lambda v: v > 0),
    ("revision_ties", "6_final.rpt", r"^revision ties\s+(\d+)", lambda v: v == 8),
]


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    reports, pending_path = sys.argv[1], sys.argv[2]
    pending = pending_keys(pending_path)
    failed = 0

    # Check each figure against its bound and the pending list
    for key, report, pattern, meets in FIGURES:
        try:
            text = open(f"{reports}/{report}").read()
        except OSError as error:
            print(f"FAIL {key}: cannot read {report} ({error})")
            failed += 1
            continue
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            print(f"FAIL {key}: no figure in {report}")
            failed += 1
            continue
        value = float(match.group(1))
        if meets(value):
            state = "pass"
            if key in pending:
                state = "FAIL (met, remove its pending row)"
                failed += 1
        elif key in pending:
            state = "open (pending)"
        else:
            state = "FAIL"
            failed += 1
        print(f"{state:8} {key} = {value:g}")

    print(f"{len(FIGURES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
