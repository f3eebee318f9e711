#!/usr/bin/env python3
# Utilization of a routed top over the whole die, with its blocks' own cells
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"(FILLER|DECAP)")


def read_lefs(paths):
    """Size in um and class of every macro, and the size of every site."""
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                kind_class = re.search(r"\bCLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
                masters[name] = (width, height, " ".join(part for part in kind_class.groups() if part)
                                 if kind_class else "CORE")
    return masters, sites


def read_def(path, masters, sites):
    """Areas in um2 by kind and the core area of a routed DEF."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # Core: the box around the rows
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+))?", text, re.M):
        width, height = sites[site]
        x, y = float(x) / units, float(y) / units
        span = (int(count_x) - 1) * float(step_x or 0) / units + width
        left, bottom = min(left, x), min(bottom, y)
        right, top = max(right, x + span), max(top, y + int(count_y) * height)
    core = (right - left) * (top - bottom)

    # Components by kind
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    areas = collections.Counter()
    counts = collections.Counter()
    instances = collections.Counter()
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        if master not in masters:
            instances[master] += 1
            continue
        width, height, kind_class = masters[master]
        if kind_class.startswith("BLOCK"):
            kind = "macros"
        elif kind_class == "CORE WELLTAP":
            kind = "taps"
        elif kind_class in ("CORE SPACER", "CORE ANTENNACELL") or PHYSICAL.match(master):
            continue
        else:
            kind = "cells"
        areas[kind] += width * height
        counts[kind] += 1
    return {"areas": areas, "counts": counts, "core": core, "unknown": instances}


def main():
    parser = argparse.ArgumentParser(description="Utilization over the whole die of a top with hardened blocks.")
    parser.add_argument("top", help="routed DEF of the top")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=DEF",
                        help="routed DEF of a block that the top places")
    parser.add_argument("--lef", action="append", default=[], help="cell and SRAM LEF files")
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    print(f"utilization: {len(masters)} masters from {len(args.lef)} LEF files", flush=True)
    top = read_def(args.top, masters, sites)
    blocks = {}
    for item in args.block:
        name, _, path = item.partition("=")
        blocks[name] = read_def(path, masters, sites)
    unknown = {master: count for master, count in top["unknown"].items() if master not in blocks}
    for level in blocks.values():
        unknown.update(level["unknown"])
    if unknown:
        sys.exit(f"utilization: FAIL, no LEF for {', '.join(sorted(unknown)[:4])}")

    # Sum the top's own figures and each block's times its copies
    columns = [("top", top["areas"], top["counts"])]
    for name, level in blocks.items():
        copies = top["unknown"][name]
        if copies == 0:
            sys.exit(f"utilization: FAIL, the top places no {name}")
        columns.append((f"{name} x {copies}", collections.Counter({kind: copies * area for kind, area in level["areas"].items()}),
                        collections.Counter({kind: copies * count for kind, count in level["counts"].items()})))
    print(f"{'item':<16}" + "".join(f"{label:>18}" for label, _, _ in columns) + f"{'die':>14}")
    total = 0.0
    for kind, label in (("cells", "cells um2"), ("taps", "taps um2"), ("macros", "SRAMs um2")):
        values = [areas[kind] for _, areas, _ in columns]
        total += sum(values)
        print(f"{label:<16}" + "".join(f"{value:18.1f}" for value in values) + f"{sum(values):14.1f}")
    counts = [counts["cells"] for _, _, counts in columns]
    print(f"{'cells':<16}" + "".join(f"{count:18d}" for count in counts) + f"{sum(counts):14d}")
    print(f"{'total um2':<16}" + " " * 18 * len(columns) + f"{total:14.1f}")
    print(f"{'core um2':<16}" + " " * 18 * len(columns) + f"{top['core']:14.1f}")
    print(f"utilization over the whole die {100.0 * total / top['core']:.2f} %")
    for name, level in blocks.items():
        own = sum(level["areas"].values())
        print(f"utilization of {name} alone {100.0 * own / level['core']:.2f} % of {level['core']:.1f} um2")


if __name__ == "__main__":
    main()
