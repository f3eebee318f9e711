#!/usr/bin/env python3
# cfr_stage abstract with supply pins on M7 and open feedthrough tracks
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from abstract_lef import fail, notched, read_layers, read_settings, read_tracks, reserved_tracks, strips  # noqa: E402

OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M7"


def subtract(box, holes):
    """Rectangles that cover a box less the holes."""
    pieces = [box]
    for hole in holes:
        kept = []
        for x0, y0, x1, y1 in pieces:
            hx0, hy0, hx1, hy1 = hole
            if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
                kept.append((x0, y0, x1, y1))
                continue
            if hy0 > y0:
                kept.append((x0, y0, x1, hy0))
            if hy1 < y1:
                kept.append((x0, hy1, x1, y1))
            if hx0 > x0:
                kept.append((x0, max(y0, hy0), hx0, min(y1, hy1)))
            if hx1 < x1:
                kept.append((hx1, max(y0, hy0), x1, min(y1, hy1)))
        pieces = kept
    return pieces


def pin_notches(die, pins, spacing):
    """A notch from the die's edge around each pin, as deep as the pin reaches in and its spacing."""
    x0, y0, x1, y1 = die
    notches = []
    for box in pins:
        depth = max(box[2] - box[0], box[3] - box[1]) + spacing
        if box[0] <= x0:
            notches.append((x0, box[1] - spacing, x0 + depth, box[3] + spacing))
        elif box[2] >= x1:
            notches.append((x1 - depth, box[1] - spacing, x1, box[3] + spacing))
        elif box[1] <= y0:
            notches.append((box[0] - spacing, y0, box[2] + spacing, y0 + depth))
        elif box[3] >= y1:
            notches.append((box[0] - spacing, y1 - depth, box[2] + spacing, y1))
        else:
            fail(f"a pin at {box} lies on no edge")
    return notches


def main():
    parser = argparse.ArgumentParser(description="Write the stage block's abstract with its M7 supply pins.")
    parser.add_argument("occupied", help="abstract with every used layer blocked over the die")
    parser.add_argument("def_file", help="DEF of the block, for the die area and the tracks")
    parser.add_argument("tech_lef", help="technology LEF, for widths and spacings")
    parser.add_argument("settings", help="flow settings with reserved_layers and reserved_period")
    parser.add_argument("output", help="abstract to write")
    args = parser.parse_args()

    reserved_layers, period = read_settings(args.settings)
    layers = read_layers(args.tech_lef)
    units, die, tracks = read_tracks(args.def_file)
    print(f"abstract: reserving one track in {period} on {' '.join(reserved_layers)}", flush=True)

    lines = open(args.occupied).read().splitlines()
    try:
        start = lines.index("  OBS")
        stop = lines.index("  END", start)
    except ValueError:
        fail(f"{args.occupied} has no OBS block")
    head = lines[:start]
    tail = lines[stop + 1:]

    # Keep the supply pins on M7 alone, and note every pin shape
    kept = []
    supply = None
    layer = None
    supply_shapes = {}
    supply_boxes = []
    signal_shapes = []
    for line in head:
        words = line.split()
        if words[:1] == ["PIN"]:
            supply = None
            name = words[1]
        if words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
            supply = name
            supply_shapes[name] = 0
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if supply and layer != SUPPLY_LAYER:
                continue
        if words[:1] == ["RECT"]:
            if supply and layer != SUPPLY_LAYER:
                continue
            box = [round(float(value) * units) for value in words[1:5]]
            if supply:
                supply_shapes[supply] += 1
                supply_boxes.append(box)
            else:
                signal_shapes.append((layer, box))
        if words[:1] == ["END"]:
            layer = None
        kept.append(line)
    if sorted(supply_shapes) != ["VDD", "VSS"] or not all(supply_shapes.values()):
        fail(f"supply pins on {SUPPLY_LAYER}: {supply_shapes}")
    if not signal_shapes:
        fail(f"{args.occupied} has no signal pins")
    print(f"abstract: {len(supply_boxes)} supply pin shapes on {SUPPLY_LAYER}", flush=True)

    # Block each layer over the die, less the reserved tracks on M6 and M7, the supply pins on M7
    # and a notch around every signal pin, with minimum-width design rules as in the abstract of
    # irbis_cfr
    x0, y0, x1, y1 = die
    micron = lambda value: f"{value / units:.3f}"
    obstruction = ["  OBS"]
    for name in OBSTRUCTED_LAYERS:
        if "width" not in layers.get(name, {}):
            fail(f"the technology LEF gives no width for {name}")
        obstruction.append(f"    LAYER {name} DESIGNRULEWIDTH {layers[name]['width']} ;")
        spacing = round(float(layers[name].get("spacing", 0)) * units)
        if name in reserved_layers:
            horizontal, centres, _ = reserved_tracks(name, layers, tracks, period)
            clear = round((float(layers[name]["width"]) / 2 + float(layers[name]["spacing"])) * units)
            openings = [(centre - clear, centre + clear) for centre in centres]
            if name == SUPPLY_LAYER:
                for box in supply_boxes:
                    low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
                    openings.append((low - spacing, high + spacing))
            low, high = (y0, y1) if horizontal else (x0, x1)
            pieces = strips(low, high, sorted(openings))
            boxes = [(x0, begin, x1, end) if horizontal else (begin, y0, end, y1) for begin, end in pieces]
            pins = [box for layer, box in signal_shapes if layer == name]
            notches = pin_notches(die, pins, spacing)
            boxes = [piece for box in boxes for piece in subtract(box, notches)]
            print(f"abstract: {name} {len(centres)} reserved tracks, {len(pieces)} strips, "
                  f"{len(pins)} pins notched", flush=True)
        else:
            pins = [box for layer, box in signal_shapes if layer == name]
            boxes = notched(die, pins, spacing)
        for box in boxes:
            obstruction.append("     RECT  " + " ".join(micron(value) for value in box) + " ;")
    obstruction.append("  END")

    with open(args.output, "w") as out:
        out.write("\n".join(kept + obstruction + tail) + "\n")
    print(f"abstract: wrote {args.output}", flush=True)


if __name__ == "__main__":
    main()
