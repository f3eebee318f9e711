#!/usr/bin/env python3
"""Routed flow gate"""
import argparse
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

# The derivative's levels keep the routed figures. The block holds no metal revision field, and the
# placed cell bound of release 1.1 belongs to irbis_cfr alone. Their pending rows carry the level's
# name in front of the figure's, as in irbis_cfr_g4.routed_setup_wns.
ROUTED = FIGURES[:5]
LEVEL_FIGURES = {
    "irbis_cfr": FIGURES,
    "cfr_stage": ROUTED + [FIGURES[6]],
    "irbis_cfr_g4": ROUTED + FIGURES[6:],
}


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports")
    parser.add_argument("pending")
    parser.add_argument("--level", default="irbis_cfr", choices=sorted(LEVEL_FIGURES))
    args = parser.parse_args()
    reports = args.reports
    pending = pending_keys(args.pending)
    figures = LEVEL_FIGURES[args.level]
    prefix = "" if args.level == "irbis_cfr" else f"{args.level}."
    failed = 0

    # Check each figure against its bound and the pending list
    for name, report, pattern, meets in figures:
        key = prefix + name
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

    print(f"{len(figures) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
