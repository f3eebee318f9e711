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

# The derivative's levels take their slack from the final timing report, which times each mode and
# corner as sign-off does, since the layout tool's own reading of the top's DPD threshold inputs was
# 5 ps apart from sign-off's. The block holds no metal revision field, and the placed cell bound of
# release 1.1 belongs to irbis_cfr alone. Their pending rows carry the level's name in front of the
# figure's, as in irbis_cfr_g4.routed_setup_wns.
ROUTED = [
    ("routed_setup_wns", "6_final.func.slow.rpt", r"^setup WNS\s+(-?[\d.]+)", lambda v: v >= 0.0),
    ("routed_hold_wns", "6_final.func.fast.rpt", r"^hold WNS\s+(-?[\d.]+)", lambda v: v >= 0.0),
    ("routed_shift_setup_wns", "6_final.shift.slow.rpt", r"^setup WNS\s+(-?[\d.]+)", lambda v: v >= 0.0),
    ("routed_shift_hold_wns", "6_final.shift.fast.rpt", r"^hold WNS\s+(-?[\d.]+)", lambda v: v >= 0.0),
] + FIGURES[2:5]
LEVEL_FIGURES = {
    "irbis_cfr": FIGURES,
    "cfr_stage": ROUTED + [FIGURES[6]],
    "irbis_cfr_g4": ROUTED + FIGURES[6:],
}

# Flat timing across the levels, from the reports of the project's own flat timing in --flat
FLAT_FIGURES = [
    ("flat_setup_wns", "flat.slow.rpt", r"^setup WNS\s+(-?[\d.]+)", lambda v: v >= 0.0),
    ("flat_hold_wns", "flat.fast.rpt", r"^hold WNS\s+(-?[\d.]+)", lambda v: v >= 0.0),
    ("flat_skew_slow", "flat.slow.rpt", r"^all registers .* skew\s+(-?[\d.]+)", lambda v: v <= 60.0),
    ("flat_skew_fast", "flat.fast.rpt", r"^all registers .* skew\s+(-?[\d.]+)", lambda v: v <= 60.0),
    ("flat_port_offset_slow", "flat.slow.rpt", r"^port registers .* largest offset\s+(-?[\d.]+)", lambda v: v <= 30.0),
    ("flat_port_offset_fast", "flat.fast.rpt", r"^port registers .* largest offset\s+(-?[\d.]+)", lambda v: v <= 30.0),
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
    parser = argparse.ArgumentParser()
    parser.add_argument("reports")
    parser.add_argument("pending")
    parser.add_argument("--level", default="irbis_cfr", choices=sorted(LEVEL_FIGURES))
    parser.add_argument("--flat", help="folder of the flat timing reports across the levels")
    args = parser.parse_args()
    pending = pending_keys(args.pending)
    figures = [(args.reports, *figure) for figure in LEVEL_FIGURES[args.level]]
    if args.flat:
        figures += [(args.flat, *figure) for figure in FLAT_FIGURES]
    prefix = "" if args.level == "irbis_cfr" else f"{args.level}."
    failed = 0

    # Check each figure against its bound and the pending list
    for reports, name, report, pattern, meets in figures:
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
