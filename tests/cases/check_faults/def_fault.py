#!/usr/bin/env python3
# Faulty DEF copies for the rule report
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(M\d)( (?:TAPER )?\( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \))(.*)$")


def fail(message):
    sys.exit(f"def fault: {message}")


def section(lines, name):
    """Index range of a DEF section's body."""
    start = next((index for index, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END " + name)), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start + 1, end


def nets(lines):
    """Yield each net of the NETS section as its name, first line and last line."""
    start, end = section(lines, "NETS")
    index = start
    while index < end:
        if lines[index].lstrip().startswith("- "):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            yield lines[first].split()[1], first, index
        index += 1


def trunk_low(lines, args):
    # Move the longest M5 segment of the first clock trunk net down to M3, which runs the same way
    for name, first, last in nets(lines):
        if "NONDEFAULTRULE clock_trunk" not in lines[first]:
            continue
        best = None
        for index in range(first, last + 1):
            match = SEGMENT.match(lines[index])
            if match and match.group(2) == "M5" and match.group(7) != "*":
                length = abs(int(match.group(7)) - int(match.group(5)))
                if length >= args.min_length and (best is None or length > best[1]):
                    best = (index, length)
        if best:
            index, length = best
            match = SEGMENT.match(lines[index])
            lines[index] = match.group(1) + "M3" + match.group(3) + match.group(8)
            print(f"def fault: net {name}, {length / 1000:.3f} um of M5 moved to M3: {lines[index].strip()}")
            return lines
    fail(f"no clock trunk with an M5 segment of {args.min_length} nm or more")


def lef_widths(paths):
    widths = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                widths[master] = round(float(words[1]) * 1000)
    if not widths:
        fail("no cell sizes in the LEF files")
    return widths


def padding(lines, args):
    # Move the right-hand neighbour of the first scan flop against it, inside its one-site padding
    widths = lef_widths(args.lef)
    start, end = section(lines, "COMPONENTS")
    rows = {}
    for index in range(start, end):
        match = COMPONENT.match(lines[index])
        if match and not match.group(2).startswith("FILLER"):
            rows.setdefault(int(match.group(4)), []).append((int(match.group(3)), index, match))
    for y in sorted(rows):
        cells = sorted(rows[y])
        for (x, _, match), (next_x, next_index, next_match) in zip(cells, cells[1:]):
            if not match.group(2).startswith("SDF"):
                continue
            edge = x + widths[match.group(2)]
            line = lines[next_index]
            lines[next_index] = line.replace(f"( {next_x} {y} )", f"( {edge} {y} )", 1)
            print(f"def fault: {next_match.group(1)} ({next_match.group(2)}) moved from x {next_x / 1000:.3f} "
                  f"to {edge / 1000:.3f} um, against {match.group(1)} ({match.group(2)}) at y {y / 1000:.3f} um")
            return lines
    fail("no scan flop with a neighbour on its right")


def reserved_track(lines, args):
    # Shift one M6 segment of a signal net onto the nearest reserved track
    tracks = [line.split() for line in lines if line.startswith("TRACKS Y ") and line.split()[-2] == "M6"]
    if not tracks:
        fail("no M6 tracks")
    first, step = int(tracks[0][2]), int(tracks[0][6])
    period = args.reserved_period * step
    for name, first_line, last in nets(lines):
        if "USE SIGNAL" not in lines[first_line] and "USE" in lines[first_line]:
            continue
        for index in range(first_line, last + 1):
            match = SEGMENT.match(lines[index])
            if not (match and match.group(2) == "M6" and match.group(7) == "*" and match.group(6) != "*"):
                continue
            y = int(match.group(5))
            if (y - first) % period == 0:
                continue
            reserved = first + round((y - first) / period) * period
            lines[index] = lines[index].replace(f"( {match.group(4)} {y} )", f"( {match.group(4)} {reserved} )", 1)
            print(f"def fault: net {name}, M6 segment moved from y {y / 1000:.3f} to the reserved track at "
                  f"{reserved / 1000:.3f} um: {lines[index].strip()}")
            return lines
    fail("no M6 segment of a signal net")


FAULTS = {"trunk_low": trunk_low, "padding": padding, "reserved_track": reserved_track}


def main():
    parser = argparse.ArgumentParser(description="Write a DEF copy with one planted rule fault.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("def_file", help="routed DEF to copy")
    parser.add_argument("out", help="faulty copy to write")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEF files, for padding")
    parser.add_argument("--min-length", type=int, default=2000, help="shortest trunk segment to move, in nm")
    parser.add_argument("--reserved-period", type=int, default=4, help="one reserved track in this many")
    args = parser.parse_args()
    if args.fault == "padding" and not args.lef:
        fail("padding needs --lef")

    print(f"def fault: reading {args.def_file}", flush=True)
    with open(args.def_file) as handle:
        lines = handle.read().split("\n")
    lines = FAULTS[args.fault](lines, args)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"def fault: {args.fault} written to {args.out}")


if __name__ == "__main__":
    main()
