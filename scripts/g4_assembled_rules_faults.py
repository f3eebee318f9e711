#!/usr/bin/env python3
"""Faulty copies of the layouts for the assembled rule report."""

import argparse
import re
import sys


def read_cells(record):
    cells = []
    with open(record) as handle:
        for line in handle:
            if not line.startswith("cell "):
                continue
            fields = line.split(None, 4)
            box = [int(value) for value in fields[4].strip().strip("{}").split()]
            cells.append((fields[1].strip("{}"), fields[2], fields[3] == "1", box))
    return cells


def lower_trunk(source, output, net, layer):
    """Copy the block DEF with the first M6 or M7 wire of a clock net moved down to another layer."""
    segment = re.compile(r"^(\s+(?:\+ ROUTED|NEW) )(M6|M7)( (?:TAPER )?\( -?\d+ -?\d+ \) \( \S+ \S+ \)\s*;?\s*)$")
    with open(source) as handle:
        lines = handle.readlines()
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif inside and line.startswith(f"    - {net} "):
            for look in range(index + 1, len(lines)):
                match = segment.match(lines[look])
                if match:
                    lines[look] = f"{match.group(1)}{layer}{match.group(3)}"
                    with open(output, "w") as handle:
                        handle.writelines(lines)
                    print(f"block net {net}: {match.group(2)} wire{match.group(3).rstrip()} moved to {layer}")
                    print(f"wrote {output}")
                    return
                if lines[look].startswith("    - "):
                    break
            break
    sys.exit(f"no M6 or M7 wire of net {net} in {source}")


def crowd_top(args):
    """Copy the top DEF with one copy shifted in y and a top cell against another copy's edge cell."""
    # Pick the padded block cell nearest the block's west edge
    cells = [cell for cell in read_cells(args.record) if cell[2]]
    name, master, _, box = min(cells, key=lambda cell: (cell[3][0], cell[3][1]))
    width = box[2] - box[0]

    component = re.compile(r"^(\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\S+)(.*)$")
    with open(args.top) as handle:
        lines = handle.readlines()
    pitches = []
    for line in lines:
        if line.startswith("COMPONENTS"):
            break
        fields = line.split()
        if fields[:2] == ["TRACKS", "Y"] and fields[-2] == args.layer:
            pitches.append(int(fields[6]))
    if not pitches:
        sys.exit(f"{args.top} has no tracks in y on {args.layer}")
    shift = args.shift_tracks * pitches[0]
    placed = [match for match in map(component.match, lines) if match and match.group(2) == args.crowd_copy]
    if not placed or placed[0].group(7) != "N":
        sys.exit(f"{args.crowd_copy} is not placed as drawn in {args.top}")
    origin_x, origin_y = int(placed[0].group(4)), int(placed[0].group(5))

    # Put a top cell of the same master against the block cell's west side, half a row off the
    # block's row so that the two levels' rows differ, and shift the other copy in y
    target_x = origin_x + box[0] - width
    target_y = origin_y + box[1] + (box[3] - box[1]) // 2
    crowded = shifted = None
    for index, line in enumerate(lines):
        match = component.match(line)
        if not match:
            continue
        if crowded is None and match.group(3) == master and "+ PLACED" in line:
            crowded = match.group(2)
            lines[index] = f"    - {crowded} {master} + PLACED ( {target_x} {target_y} ) N ;\n"
        elif match.group(2) == args.shift_copy:
            shifted = line.strip()
            y = int(match.group(5)) + shift
            lines[index] = f"{match.group(1)}{match.group(4)} {y}{match.group(6)}{match.group(7)}{match.group(8)}\n"
    if crowded is None or shifted is None:
        sys.exit(f"no placed top cell of {master}, or no copy {args.shift_copy}, in {args.top}")
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"{args.shift_copy} moved {shift} DEF units ({args.shift_tracks} {args.layer} track) in y from: {shifted}")
    print(f"top cell {crowded} ({master}) put at ({target_x} {target_y}), against the west side of "
          f"{args.crowd_copy}/{name} at ({origin_x + box[0]} {origin_y + box[1]})")
    print(f"wrote {args.output}")


def shift_gds(source, output, cell, shift):
    """Copy the merged GDS with the first instance of a cell moved in y by some um."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    instances = [instance for instance in top.each_inst() if instance.cell.name == cell]
    if not instances:
        sys.exit(f"no instance of {cell} in {source}")
    before = instances[0].dcplx_trans
    instances[0].transform(db.DCplxTrans(0, shift))
    layout.update()
    layout.write(output)
    print(f"{cell} instance moved {shift} um in y, from {before} to {instances[0].dcplx_trans}")
    print(f"wrote {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    block = steps.add_parser("block", help="lower a clock trunk wire of the block")
    block.add_argument("block", help="routed DEF of the block")
    block.add_argument("output", help="faulty DEF to write")
    block.add_argument("--net", default="clk", help="clock trunk net whose wire is lowered")
    block.add_argument("--layer", default="M4", help="layer the wire moves to")
    top = steps.add_parser("top", help="shift a copy and crowd another copy's edge")
    top.add_argument("record", help="block record of the rule report")
    top.add_argument("top", help="routed DEF of the top")
    top.add_argument("output", help="faulty DEF to write")
    top.add_argument("--shift-copy", required=True, help="copy moved off its reserved track phase")
    top.add_argument("--shift-tracks", type=int, default=1, help="move in y, in tracks of --layer")
    top.add_argument("--layer", default="M6", help="horizontal layer whose track pitch sets the move")
    top.add_argument("--crowd-copy", required=True, help="R0 copy whose west edge cell gets a top cell beside it")
    gds = steps.add_parser("gds", help="shift a copy in the merged GDS")
    gds.add_argument("gds", help="merged GDS of the top")
    gds.add_argument("output", help="faulty GDS to write")
    gds.add_argument("--cell", default="cfr_stage", help="cell of the copy to move")
    gds.add_argument("--shift", type=float, required=True, help="move in y, in um")
    args = parser.parse_args()
    if args.step == "block":
        lower_trunk(args.block, args.output, args.net, args.layer)
    elif args.step == "gds":
        shift_gds(args.gds, args.output, args.cell, args.shift)
    else:
        crowd_top(args)


if __name__ == "__main__":
    main()
