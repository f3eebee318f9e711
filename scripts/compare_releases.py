#!/usr/bin/env python3
# Hand-off views of two releases compared
import argparse
import os
import sys

from check_abstract import TrackError, analyse

LABELS = ("reference", "views")


def fail(message):
    print(f"release compare: ERROR {message}", flush=True)
    print("release compare: FAIL", flush=True)
    sys.exit(1)


def counted(number):
    return f"{number} difference{'' if number == 1 else 's'}"


def number_text(word):
    try:
        return f"{float(word):.3f}"
    except ValueError:
        return word


def read_abstract(path):
    """Outline statements of the macro and every pin with its direction, use and shapes."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(error)
    units = None
    outline = {}
    pins = {}
    pin = layer = None
    for number, line in enumerate(lines, start=1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "DATABASE" and len(words) == 3:
            units = int(words[2])
        elif words[0] == "MACRO":
            outline["MACRO"] = " ".join(words[1:])
        elif words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY") and pin is None and "MACRO" in outline:
            outline[words[0]] = " ".join(map(number_text, words[1:]))
        elif words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                fail(f"{path}:{number}: pin {pin} is given twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0].lower()] = " ".join(words[1:])
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            if len(words) != 5 or units is None:
                fail(f"{path}:{number}: unread shape: {line.strip()}")
            box = tuple(round(float(value) * units) for value in words[1:])
            pins[pin]["shapes"].append((layer, box))
        elif pin and words == ["END", pin]:
            pin = layer = None
        elif words[0] == "OBS":
            break
    if units is None or "MACRO" not in outline or "SIZE" not in outline:
        fail(f"{path} gives no units, macro or size")

    # LEF places the origin at 0 0 when the abstract states none
    outline.setdefault("ORIGIN", "0.000 0.000")
    for pin in pins.values():
        pin["shapes"].sort()
    return units, outline, pins


def read_pin_table(path):
    """Rows of the pin table by pin name."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(error)
    if not lines or lines[0].split() != ["name", "direction", "edge", "layer", "x", "y"]:
        fail(f"{path} is not a pin table")
    rows = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 6:
            fail(f"{path}: unread row: {line}")
        rows.setdefault(words[0], []).append(" ".join(words[1:]))
    return {name: sorted(values) for name, values in rows.items()}


def open_tracks(lef, args):
    """Open reserved track centres, and the wide flag, of each reserved layer."""
    try:
        units, _, layers = analyse(lef, args.def_file, args.tech_lef, args.settings)
    except TrackError as error:
        fail(f"track analysis of {lef}: {error}")
    closed = {result["layer"]: {centre for centre, _ in result["hits"]} for result in layers}
    return units, {result["layer"]: (set(result["reserved"]) - closed[result["layer"]], result["wide"],
                                     len(result["reserved"])) for result in layers}


def shape_text(shape, units):
    layer, box = shape
    return f"{layer} (" + " ".join(f"{value / units:.3f}" for value in box) + ")"


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract, reserved tracks and pin table of two releases.")
    parser.add_argument("reference", help="views folder of the reference release")
    parser.add_argument("views", help="views folder to compare with it")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die and the tracks")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for widths and spacings")
    parser.add_argument("--settings", required=True, help="flow settings with the reserved layers")
    parser.add_argument("--design", default="irbis_cfr")
    parser.add_argument("--shown", type=int, default=10, help="differences listed per group")
    args = parser.parse_args()

    folders = dict(zip(LABELS, (args.reference, args.views)))
    for label, folder in folders.items():
        print(f"release compare: {label} {folder}", flush=True)
    differences = 0

    def report(group, summary, found):
        nonlocal differences
        differences += len(found)
        print(f"release compare: {group}, {summary}, {counted(len(found))}", flush=True)
        for line in found[:args.shown]:
            print(f"release compare:   {line}", flush=True)
        if len(found) > args.shown:
            print(f"release compare:   and {len(found) - args.shown} more", flush=True)

    # Outline
    abstracts = {label: read_abstract(os.path.join(folder, "lef", f"{args.design}.lef"))
                 for label, folder in folders.items()}
    units = {label: abstract[0] for label, abstract in abstracts.items()}
    found = []
    if units["reference"] != units["views"]:
        found.append(f"database units {units['reference']} and {units['views']}")
    outlines = [abstracts[label][1] for label in LABELS]
    for key in sorted(set(outlines[0]) | set(outlines[1])):
        if outlines[0].get(key) != outlines[1].get(key):
            found.append(f"{key} {outlines[0].get(key, 'missing')} and {outlines[1].get(key, 'missing')}")
    report("outline", f"SIZE {outlines[0]['SIZE']} and ORIGIN {outlines[0]['ORIGIN']} in the reference", found)

    # Abstract pins
    pins = [abstracts[label][2] for label in LABELS]
    found = []
    for name in sorted(set(pins[0]) | set(pins[1])):
        if name not in pins[1]:
            found.append(f"pin {name} only in the reference")
            continue
        if name not in pins[0]:
            found.append(f"pin {name} only in the views")
            continue
        for key in ("direction", "use"):
            if pins[0][name][key] != pins[1][name][key]:
                found.append(f"pin {name} {key} {pins[0][name][key]} and {pins[1][name][key]}")
        shapes = [pins[0][name]["shapes"], pins[1][name]["shapes"]]
        if shapes[0] != shapes[1]:
            for shape in shapes[0]:
                if shape not in shapes[1]:
                    found.append(f"pin {name} {shape_text(shape, units['reference'])} only in the reference")
            for shape in shapes[1]:
                if shape not in shapes[0]:
                    found.append(f"pin {name} {shape_text(shape, units['views'])} only in the views")
    shapes = [sum(len(pin["shapes"]) for pin in side.values()) for side in pins]
    report("abstract pins", f"{len(pins[0])} and {len(pins[1])} pins with {shapes[0]} and {shapes[1]} shapes", found)

    # Reserved tracks left open, both abstracts on the tracks of the same DEF
    tracks = {}
    for label in LABELS:
        track_units, tracks[label] = open_tracks(os.path.join(folders[label], "lef", f"{args.design}.lef"), args)
    found = []
    counts = []
    for layer in tracks["reference"]:
        (reference_open, reference_wide, reserved), (views_open, views_wide, _) = \
            tracks["reference"][layer], tracks["views"][layer]
        counts.append(f"{layer} {len(reference_open)} and {len(views_open)} of {reserved} open")
        for centre in sorted(reference_open - views_open):
            found.append(f"{layer} track at {centre / track_units:.3f} um open in the reference only")
        for centre in sorted(views_open - reference_open):
            found.append(f"{layer} track at {centre / track_units:.3f} um open in the views only")
        if reference_wide != views_wide:
            found.append(f"{layer} obstructions count as wide metal in the {'reference' if reference_wide else 'views'}")
    report("reserved tracks", " and ".join(counts), found)

    # Pin table
    tables = [read_pin_table(os.path.join(folders[label], "pins.txt")) for label in LABELS]
    found = []
    for name in sorted(set(tables[0]) | set(tables[1])):
        if tables[0].get(name) != tables[1].get(name):
            found.append(f"{name}: {'; '.join(tables[0].get(name, ['missing']))} and "
                         f"{'; '.join(tables[1].get(name, ['missing']))}")
    rows = [sum(map(len, table.values())) for table in tables]
    report("pin table", f"{rows[0]} and {rows[1]} rows", found)

    if differences:
        print(f"release compare: FAIL, {counted(differences)}", flush=True)
        sys.exit(1)
    print("release compare: PASS", flush=True)


if __name__ == "__main__":
    main()
