#!/usr/bin/env python3
# Block abstract with open feedthrough tracks
import argparse
import re
import sys

OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8")
SUPPLY_LAYER = "M9"


def fail(message):
    print(f"abstract: ERROR {message}", flush=True)
    sys.exit(1)


def read_settings(path):
    text = open(path).read()
    layers = re.search(r"^set reserved_layers \{([^}]*)\}", text, re.M)
    period = re.search(r"^set reserved_period (\d+)", text, re.M)
    if not layers or not period:
        fail(f"{path} sets no reserved_layers or reserved_period")
    return layers.group(1).split(), int(period.group(1))


def read_layers(path):
    """Direction, width and spacing in microns of each routing layer of the technology LEF."""
    layers = {}
    name = None
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            name = words[1]
            layers[name] = {}
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and len(words) >= 3 and words[0] in ("DIRECTION", "WIDTH", "SPACING") and words[2] == ";":
            layers[name].setdefault(words[0].lower(), words[1])
    return layers


def read_tracks(path):
    """Die box and track centres of each layer and axis, in DEF units, from the DEF header."""
    units = None
    die = None
    tracks = {}
    for line in open(path):
        if line.startswith("COMPONENTS"):
            break
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = tuple(int(value) for value in match.groups())
        match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
        if match:
            axis, first, count, step, layer = match.groups()
            centres = tracks.setdefault((layer, axis), set())
            centres.update(int(first) + index * int(step) for index in range(int(count)))
    if units is None or die is None or not tracks:
        fail(f"{path} has no units, die area or tracks before COMPONENTS")
    return units, die, {key: sorted(values) for key, values in tracks.items()}


def reserved_tracks(layer, layers, tracks, period):
    if layer not in layers or not {"direction", "width", "spacing"} <= layers[layer].keys():
        fail(f"the technology LEF gives no direction, width and spacing for {layer}")
    horizontal = layers[layer]["direction"] == "HORIZONTAL"
    centres = tracks.get((layer, "Y" if horizontal else "X"))
    if not centres or len(centres) < 2:
        fail(f"the DEF has no tracks across {layer}")
    return horizontal, centres[::period], centres[1] - centres[0]


def strips(low, high, openings):
    """Intervals of low to high outside the sorted, open intervals."""
    result = []
    edge = low
    for begin, end in openings:
        if begin > edge:
            result.append((edge, min(begin, high)))
        edge = max(edge, end)
    if edge < high:
        result.append((edge, high))
    return result


def reserved_strips(name, layers, tracks, period, die, units):
    """Obstruction strips of a reserved layer between its reserved tracks."""
    horizontal, centres, _ = reserved_tracks(name, layers, tracks, period)
    clear = round((float(layers[name]["width"]) / 2 + float(layers[name]["spacing"])) * units)
    x0, y0, x1, y1 = die
    low, high = (y0, y1) if horizontal else (x0, x1)
    pieces = strips(low, high, [(centre - clear, centre + clear) for centre in centres])
    print(f"abstract: {name} {len(centres)} reserved tracks, {len(pieces)} strips, "
          f"{2 * clear / units:.3f} um open at each", flush=True)
    return [(x0, begin, x1, end) if horizontal else (begin, y0, end, y1) for begin, end in pieces]


def notched(die, pins, spacing):
    """The die less a notch around each pin on the die's edge, as rectangles."""
    x0, y0, x1, y1 = die
    if not pins:
        return [die]
    depth = max(max(box[2] - box[0], box[3] - box[1]) for box in pins) + spacing
    openings = {"west": [], "east": [], "south": [], "north": []}
    for box in pins:
        if box[0] <= x0:
            openings["west"].append((box[1] - spacing, box[3] + spacing))
        elif box[2] >= x1:
            openings["east"].append((box[1] - spacing, box[3] + spacing))
        elif box[1] <= y0:
            openings["south"].append((box[0] - spacing, box[2] + spacing))
        elif box[3] >= y1:
            openings["north"].append((box[0] - spacing, box[2] + spacing))
        else:
            fail(f"a pin at {box} lies on no edge")
    boxes = [(x0 + depth, y0 + depth, x1 - depth, y1 - depth)]
    boxes += [(x0, low, x0 + depth, high) for low, high in strips(y0, y1, sorted(openings["west"]))]
    boxes += [(x1 - depth, low, x1, high) for low, high in strips(y0, y1, sorted(openings["east"]))]
    boxes += [(low, y0, high, y0 + depth) for low, high in strips(x0 + depth, x1 - depth, sorted(openings["south"]))]
    boxes += [(low, y1 - depth, high, y1) for low, high in strips(x0 + depth, x1 - depth, sorted(openings["north"]))]
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Write a block abstract that keeps the reserved tracks open.")
    parser.add_argument("occupied", help="abstract with every used layer blocked over the die")
    parser.add_argument("def_file", help="routed DEF, for the die area and the tracks")
    parser.add_argument("tech_lef", help="technology LEF, for widths and spacings")
    parser.add_argument("settings", help="flow settings with reserved_layers and reserved_period")
    parser.add_argument("output", help="abstract to write")
    args = parser.parse_args()

    reserved_layers, period = read_settings(args.settings)
    layers = read_layers(args.tech_lef)
    units, die, tracks = read_tracks(args.def_file)
    print(f"abstract: reserving one track in {period} on {' '.join(reserved_layers)}", flush=True)

    # Split the occupied abstract into the part before its obstructions and the end
    lines = open(args.occupied).read().splitlines()
    try:
        start = lines.index("  OBS")
        stop = lines.index("  END", start)
    except ValueError:
        fail(f"{args.occupied} has no OBS block")
    head = lines[:start]
    tail = lines[stop + 1:]

    # Keep the supply pins on M9 alone, and note the signal pin shapes
    kept = []
    supply = None
    layer = None
    supply_shapes = {}
    signal_shapes = []
    for line in head:
        words = line.split()
        if words[:1] == ["PIN"]:
            supply = None
            name = words[1]
        if words[:2] == ["USE", "POWER"] or words[:2] == ["USE", "GROUND"]:
            supply = name
            supply_shapes[name] = 0
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if supply and layer != SUPPLY_LAYER:
                continue
        if words[:1] == ["RECT"]:
            if supply and layer != SUPPLY_LAYER:
                continue
            if supply:
                supply_shapes[supply] += 1
            else:
                signal_shapes.append((layer, [round(float(value) * units) for value in words[1:5]]))
        if words[:1] == ["END"]:
            layer = None
        kept.append(line)
    if sorted(supply_shapes) != ["VDD", "VSS"] or not all(supply_shapes.values()):
        fail(f"supply pins on {SUPPLY_LAYER}: {supply_shapes}")
    if not signal_shapes:
        fail(f"{args.occupied} has no signal pins")

    # Block each layer over the die, less a notch around every pin of the layer so that the top
    # can reach the pin along its track, and less the reserved tracks. The obstructions take the
    # layer's minimum width as their design rule width, because the block's metal beside a pin or
    # a reserved track is minimum-width wiring. As wide metal they would need 0.072 um of spacing,
    # which shuts every pin and reserved track to the router.
    x0, y0, x1, y1 = die
    micron = lambda value: f"{value / units:.3f}"
    obstruction = ["  OBS"]
    for name in OBSTRUCTED_LAYERS:
        if "width" not in layers.get(name, {}):
            fail(f"the technology LEF gives no width for {name}")
        obstruction.append(f"    LAYER {name} DESIGNRULEWIDTH {layers[name]['width']} ;")
        if name in reserved_layers:
            boxes = reserved_strips(name, layers, tracks, period, die, units)
        else:
            spacing = round(float(layers.get(name, {}).get("spacing", 0)) * units)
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
