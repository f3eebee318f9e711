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
    if not centres:
        fail(f"the DEF has no tracks across {layer}")
    return horizontal, centres[::period]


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

    # Keep the supply pins on M9 alone
    kept = []
    supply = None
    layer = None
    supply_shapes = {}
    for line in head:
        words = line.split()
        if words[:1] == ["PIN"]:
            supply = None
            name = words[1]
        if words[:2] == ["USE", "POWER"] or words[:2] == ["USE", "GROUND"]:
            supply = name
            supply_shapes[name] = 0
        if supply and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer != SUPPLY_LAYER:
                continue
        if supply and words[:1] == ["RECT"]:
            if layer != SUPPLY_LAYER:
                continue
            supply_shapes[supply] += 1
        if words[:1] == ["END"]:
            layer = None
        kept.append(line)
    if sorted(supply_shapes) != ["VDD", "VSS"] or not all(supply_shapes.values()):
        fail(f"supply pins on {SUPPLY_LAYER}: {supply_shapes}")

    # Block each layer over the die, and the reserved layers in strips that leave each reserved
    # track open by its width and spacing
    x0, y0, x1, y1 = die
    micron = lambda value: f"{value / units:.3f}"
    obstruction = ["  OBS"]
    for name in OBSTRUCTED_LAYERS:
        obstruction.append(f"    LAYER {name} ;")
        if name not in reserved_layers:
            obstruction.append(f"     RECT  {micron(x0)} {micron(y0)} {micron(x1)} {micron(y1)} ;")
            continue
        horizontal, centres = reserved_tracks(name, layers, tracks, period)
        clear = round((float(layers[name]["width"]) / 2 + float(layers[name]["spacing"])) * units)
        low, high = (y0, y1) if horizontal else (x0, x1)
        strips = []
        edge = low
        for centre in centres:
            if centre - clear > edge:
                strips.append((edge, centre - clear))
            edge = max(edge, centre + clear)
        if edge < high:
            strips.append((edge, high))
        for begin, end in strips:
            box = (x0, begin, x1, end) if horizontal else (begin, y0, end, y1)
            obstruction.append("     RECT  " + " ".join(micron(value) for value in box) + " ;")
        print(f"abstract: {name} {len(centres)} reserved tracks, {len(strips)} strips, "
              f"{2 * clear / units:.3f} um open at each", flush=True)
    obstruction.append("  END")

    with open(args.output, "w") as out:
        out.write("\n".join(kept + obstruction + tail) + "\n")
    print(f"abstract: wrote {args.output}", flush=True)


if __name__ == "__main__":
    main()
