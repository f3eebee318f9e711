#!/usr/bin/env python3
# Reserved track check of a block abstract
import argparse
import re
import sys


def fail(message):
    print(f"track check: ERROR {message}", flush=True)
    print("track check: FAIL", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Fail when an obstruction of the abstract lies on a reserved track.")
    parser.add_argument("lef", help="block abstract")
    parser.add_argument("def_file", help="routed DEF, for the die area and the tracks")
    parser.add_argument("tech_lef", help="technology LEF, for widths and spacings")
    parser.add_argument("settings", help="flow settings with reserved_layers and reserved_period")
    args = parser.parse_args()

    # Read the reserved layers and their period
    try:
        settings = open(args.settings).read()
    except OSError as error:
        fail(error)
    found = re.search(r"^set reserved_layers \{([^}]*)\}", settings, re.M), \
        re.search(r"^set reserved_period (\d+)", settings, re.M)
    if not all(found):
        fail(f"{args.settings} sets no reserved_layers or reserved_period")
    reserved_layers = found[0].group(1).split()
    period = int(found[1].group(1))

    # Read direction, width and spacing of those layers
    rules = {}
    layer = None
    try:
        for line in open(args.tech_lef):
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"] and not line.startswith(" "):
                layer = words[1]
            elif words[:1] == ["END"]:
                layer = None
            elif layer in reserved_layers and len(words) == 3 and words[2] == ";":
                rules.setdefault(layer, {}).setdefault(words[0], words[1])
    except OSError as error:
        fail(error)
    for layer in reserved_layers:
        if not {"DIRECTION", "WIDTH", "SPACING"} <= rules.get(layer, {}).keys():
            fail(f"{args.tech_lef} gives no direction, width and spacing for {layer}")

    # Read the die and the track centres from the DEF header
    units = die = None
    tracks = {}
    try:
        for line in open(args.def_file):
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
            if match:
                axis, first, count, step, layer = match.groups()
                tracks.setdefault((layer, axis), set()).update(
                    int(first) + index * int(step) for index in range(int(count)))
    except OSError as error:
        fail(error)
    if units is None or die is None:
        fail(f"{args.def_file} has no units or die area before COMPONENTS")

    # Read the obstructions of the abstract, in DEF units
    obstructions = {}
    rule_widths = {}
    in_obstruction = False
    layer = None
    try:
        lines = open(args.lef).read().splitlines()
    except OSError as error:
        fail(error)
    for line in lines:
        words = line.split()
        if words == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
            if len(words) == 5 and words[2] == "DESIGNRULEWIDTH":
                rule_widths[layer] = words[3]
        elif in_obstruction and words[:1] == ["RECT"]:
            if len(words) != 6 or words[5] != ";":
                fail(f"unread obstruction line: {line.strip()}")
            box = [round(float(value) * units) for value in words[1:5]]
            obstructions.setdefault(layer, []).append(box)
        elif in_obstruction and words and words[0] not in ("LAYER", "RECT"):
            fail(f"unread obstruction line: {line.strip()}")
    if not obstructions:
        fail(f"{args.lef} has no obstructions")
    print(f"track check: {args.lef}, {sum(map(len, obstructions.values()))} obstruction shapes", flush=True)

    # Find obstructions within a wire's width and spacing of a reserved track, inside the die
    failures = 0
    for layer in reserved_layers:
        horizontal = rules[layer]["DIRECTION"] == "HORIZONTAL"
        centres = sorted(tracks.get((layer, "Y" if horizontal else "X"), ()))
        if not centres:
            fail(f"{args.def_file} has no tracks across {layer}")
        reserved = centres[::period]
        reach = round((float(rules[layer]["WIDTH"]) / 2 + float(rules[layer]["SPACING"])) * units)
        low, high = (die[1], die[3]) if horizontal else (die[0], die[2])
        along_low, along_high = (die[0], die[2]) if horizontal else (die[1], die[3])
        hits = []
        for box in obstructions.get(layer, []):
            across = (box[1], box[3]) if horizontal else (box[0], box[2])
            along = (box[0], box[2]) if horizontal else (box[1], box[3])
            if along[1] <= along_low or along[0] >= along_high:
                continue
            for centre in reserved:
                if low <= centre <= high and across[0] < centre + reach and across[1] > centre - reach:
                    hits.append((centre, box))
        print(f"track check: {layer} {len(reserved)} reserved tracks, {len(obstructions.get(layer, []))} "
              f"obstructions, {len(hits)} within {reach / units:.3f} um of a reserved track's centre", flush=True)
        for centre, box in hits[:10]:
            print(f"track check:   track at {centre / units:.3f} um under "
                  f"({box[0] / units:.3f} {box[1] / units:.3f}) ({box[2] / units:.3f} {box[3] / units:.3f})")
        failures += len(hits)

        # Wide obstructions would need the wide-metal spacing, which closes the tracks to the router
        if obstructions.get(layer) and rule_widths.get(layer) != rules[layer]["WIDTH"]:
            print(f"track check: {layer} obstructions have no design rule width of {rules[layer]['WIDTH']} um, "
                  "so they count as wide metal", flush=True)
            failures += 1

    if failures:
        print(f"track check: FAIL, {failures} faults", flush=True)
        sys.exit(1)
    print("track check: PASS", flush=True)


if __name__ == "__main__":
    main()
