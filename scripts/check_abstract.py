#!/usr/bin/env python3
# Reserved track check of a block abstract
import argparse
import re
import sys


class TrackError(Exception):
    pass


def read_rules(settings_path, tech_lef):
    """Reserved layers, their period, and direction, width and spacing of each."""
    try:
        settings = open(settings_path).read()
    except OSError as error:
        raise TrackError(error)
    found = re.search(r"^set reserved_layers \{([^}]*)\}", settings, re.M), \
        re.search(r"^set reserved_period (\d+)", settings, re.M)
    if not all(found):
        raise TrackError(f"{settings_path} sets no reserved_layers or reserved_period")
    reserved_layers = found[0].group(1).split()
    period = int(found[1].group(1))

    rules = {}
    layer = None
    try:
        for line in open(tech_lef):
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"] and not line.startswith(" "):
                layer = words[1]
            elif words[:1] == ["END"]:
                layer = None
            elif layer in reserved_layers and len(words) == 3 and words[2] == ";":
                rules.setdefault(layer, {}).setdefault(words[0], words[1])
    except OSError as error:
        raise TrackError(error)
    for layer in reserved_layers:
        if not {"DIRECTION", "WIDTH", "SPACING"} <= rules.get(layer, {}).keys():
            raise TrackError(f"{tech_lef} gives no direction, width and spacing for {layer}")
    return reserved_layers, period, rules


def read_grid(def_file):
    """Units, die and track centres from the DEF header."""
    units = die = None
    tracks = {}
    try:
        for line in open(def_file):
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
        raise TrackError(error)
    if units is None or die is None:
        raise TrackError(f"{def_file} has no units or die area before COMPONENTS")
    return units, die, tracks


def read_obstructions(lef, units):
    """Obstruction boxes in DEF units and the design rule width of each layer."""
    obstructions = {}
    rule_widths = {}
    in_obstruction = False
    layer = None
    try:
        lines = open(lef).read().splitlines()
    except OSError as error:
        raise TrackError(error)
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
                raise TrackError(f"unread obstruction line: {line.strip()}")
            box = [round(float(value) * units) for value in words[1:5]]
            obstructions.setdefault(layer, []).append(box)
        elif in_obstruction and words and words[0] not in ("LAYER", "RECT"):
            raise TrackError(f"unread obstruction line: {line.strip()}")
    if not obstructions:
        raise TrackError(f"{lef} has no obstructions")
    return obstructions, rule_widths


def analyse(lef, def_file, tech_lef, settings):
    """Reserved tracks of each reserved layer and the obstructions that reach into them."""
    reserved_layers, period, rules = read_rules(settings, tech_lef)
    units, die, tracks = read_grid(def_file)
    obstructions, rule_widths = read_obstructions(lef, units)
    layers = []
    for layer in reserved_layers:
        horizontal = rules[layer]["DIRECTION"] == "HORIZONTAL"
        centres = sorted(tracks.get((layer, "Y" if horizontal else "X"), ()))
        if not centres:
            raise TrackError(f"{def_file} has no tracks across {layer}")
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

        # Wide obstructions would need the wide-metal spacing, which closes the tracks to the router
        wide = bool(obstructions.get(layer)) and rule_widths.get(layer) != rules[layer]["WIDTH"]
        layers.append({"layer": layer, "reserved": reserved, "obstructions": len(obstructions.get(layer, [])),
                       "reach": reach, "hits": hits, "wide": wide, "width": rules[layer]["WIDTH"]})
    return units, sum(map(len, obstructions.values())), layers


def main():
    parser = argparse.ArgumentParser(description="Fail when an obstruction of the abstract lies on a reserved track.")
    parser.add_argument("lef", help="block abstract")
    parser.add_argument("def_file", help="routed DEF, for the die area and the tracks")
    parser.add_argument("tech_lef", help="technology LEF, for widths and spacings")
    parser.add_argument("settings", help="flow settings with reserved_layers and reserved_period")
    args = parser.parse_args()

    try:
        units, shapes, layers = analyse(args.lef, args.def_file, args.tech_lef, args.settings)
    except TrackError as error:
        print(f"track check: ERROR {error}", flush=True)
        print("track check: FAIL", flush=True)
        sys.exit(1)
    print(f"track check: {args.lef}, {shapes} obstruction shapes", flush=True)

    # Report obstructions within a wire's width and spacing of a reserved track, inside the die
    failures = 0
    for result in layers:
        hits = result["hits"]
        print(f"track check: {result['layer']} {len(result['reserved'])} reserved tracks, {result['obstructions']} "
              f"obstructions, {len(hits)} within {result['reach'] / units:.3f} um of a reserved track's centre",
              flush=True)
        for centre, box in hits[:10]:
            print(f"track check:   track at {centre / units:.3f} um under "
                  f"({box[0] / units:.3f} {box[1] / units:.3f}) ({box[2] / units:.3f} {box[3] / units:.3f})")
        failures += len(hits)
        if result["wide"]:
            print(f"track check: {result['layer']} obstructions have no design rule width of {result['width']} um, "
                  "so they count as wide metal", flush=True)
            failures += 1

    if failures:
        print(f"track check: FAIL, {failures} faults", flush=True)
        sys.exit(1)
    print("track check: PASS", flush=True)


if __name__ == "__main__":
    main()
