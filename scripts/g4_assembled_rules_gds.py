#!/usr/bin/env python3
"""Reserved tracks on the merged GDS of the assembled die."""

import argparse
import re
import sys

import klayout.db as db


def layer_map(technology):
    with open(technology) as handle:
        text = handle.read()
    return {name: (int(number), int(datatype))
            for name, number, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="merged GDS of the top")
    parser.add_argument("tracks", help="reserved tracks written by the rule report: layer, axis, first, period, width in um")
    parser.add_argument("technology", help="layout technology file with the layer map")
    parser.add_argument("report", help="report to write")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.bbox()
    layers = layer_map(args.technology)
    lines = [f"Reserved tracks on the merged GDS {args.gds} (top cell {top.name})"]
    print(f"read {args.gds}: top cell {top.name}, {len(list(top.each_child_cell()))} child cells")

    # Cut the drawn metal of each reserved layer, flattened through the merged blocks, with bands
    # one wire wide centred on the reserved tracks
    total = 0
    with open(args.tracks) as handle:
        tracks = [line.split() for line in handle if line.strip()]
    for name, axis, first, period, width in tracks:
        number, datatype = layers[name]
        metal = db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
        first, period, half = (round(float(value) / layout.dbu) for value in (first, period, float(width) / 2))
        bands = db.Region()
        low, high = (die.bottom, die.top) if axis == "y" else (die.left, die.right)
        centre = first + max(0, (low - first) // period) * period
        while centre < high:
            if axis == "y":
                bands.insert(db.Box(die.left, centre - half, die.right, centre + half))
            else:
                bands.insert(db.Box(centre - half, die.bottom, centre + half, die.top))
            centre += period
        pieces = sorted((metal & bands).each(), key=lambda polygon: -polygon.area())
        total += len(pieces)
        lines.append(f"  {name} ({number}/{datatype}): {metal.count()} polygons, {bands.count()} reserved tracks, "
                     f"{len(pieces)} pieces of metal on them")
        for polygon in pieces[:20]:
            box = polygon.bbox().to_dtype(layout.dbu)
            lines.append(f"    {name} ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})")

    lines.append(f"merged GDS: {total} pieces of metal on reserved tracks")
    lines.append("FAIL: metal on reserved tracks in the merged GDS" if total else "PASS: no metal on reserved tracks in the merged GDS")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
