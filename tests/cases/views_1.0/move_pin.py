#!/usr/bin/env python3
# Views copy with one abstract pin moved by one track
import argparse
import os
import re
import shutil
import sys


def fail(message):
    sys.exit(f"move pin: {message}")


def layer_tracks(tech_lef):
    """Direction and pitch of each routing layer."""
    layers = {}
    name = None
    for line in open(tech_lef):
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and not line.startswith(" "):
            name = words[1]
        elif name and words[:1] == ["END"]:
            name = None
        elif name and len(words) == 3 and words[0] in ("DIRECTION", "PITCH") and words[2] == ";":
            layers.setdefault(name, {})[words[0]] = words[1]
    return layers


def main():
    parser = argparse.ArgumentParser(description="Copy a views folder's abstract and pin table, with one pin moved.")
    parser.add_argument("views", help="views folder with lef/DESIGN.lef and pins.txt")
    parser.add_argument("out", help="folder to write the copy to")
    parser.add_argument("tech_lef", help="technology LEF, for the pin layer's direction and pitch")
    parser.add_argument("--pin", default="dpd_data[0]")
    parser.add_argument("--design", default="irbis_cfr")
    args = parser.parse_args()

    source = os.path.join(args.views, "lef", f"{args.design}.lef")
    lines = open(source).read().splitlines()
    layers = layer_tracks(args.tech_lef)

    # Shift every shape of the pin by the pitch of its layer, across the layer's direction
    inside = False
    layer = None
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", args.pin]:
            inside = True
        elif inside and words == ["END", args.pin]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            rule = layers.get(layer, {})
            if {"DIRECTION", "PITCH"} - rule.keys():
                fail(f"{args.tech_lef} gives no direction and pitch for {layer}")
            pitch = float(rule["PITCH"])
            box = [float(value) for value in words[1:5]]
            axis = (1, 3) if rule["DIRECTION"] == "HORIZONTAL" else (0, 2)
            for position in axis:
                box[position] += pitch
            lines[index] = re.sub(r"RECT.*", "RECT  " + " ".join(f"{value:.3f}" for value in box) + " ;", line)
            print(f"move pin: {args.pin} on {layer} moved by {pitch:.3f} um to {' '.join(f'{value:.3f}' for value in box)}")
            moved += 1
    if not moved:
        fail(f"{source} has no shapes of pin {args.pin}")

    os.makedirs(os.path.join(args.out, "lef"), exist_ok=True)
    with open(os.path.join(args.out, "lef", f"{args.design}.lef"), "w") as out:
        out.write("\n".join(lines) + "\n")
    shutil.copy(os.path.join(args.views, "pins.txt"), os.path.join(args.out, "pins.txt"))
    print(f"move pin: copy in {args.out}")


if __name__ == "__main__":
    main()
