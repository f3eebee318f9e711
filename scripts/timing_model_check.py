#!/usr/bin/env python3
# Timing model against the routed block
import argparse
import re
import sys

CHECKS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min", "combinational_max", "combinational_min")


def fail(message):
    print(f"model check: ERROR {message}", flush=True)
    print("model check: FAIL", flush=True)
    sys.exit(1)


def write_wrapper(netlist, output):
    """A module with the block's ports that holds one instance of the model cell."""
    declarations = []
    names = []
    with open(netlist) as handle:
        for line in handle:
            if line.lstrip().startswith(("wire", "assign")) or re.match(r"^\s*\w+\s+\S+\s*\($", line):
                break
            match = re.match(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
            if match:
                declarations.append(line.strip())
                names.append(match.group(3))
    if not names:
        fail(f"{netlist} declares no ports")
    with open(output, "w") as out:
        out.write(f"// Written by scripts/timing_model_check.py from the ports of {netlist}\n")
        out.write(f"module irbis_cfr_model ({', '.join(names)});\n")
        for declaration in declarations:
            out.write(f"  {declaration}\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        out.write(f"  irbis_cfr block (\n    {connections});\nendmodule\n")
    print(f"model check: wrapper with {len(names)} ports in {output}", flush=True)


def read_timing(path):
    timing = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(error)
    for line in lines:
        words = line.split()
        if len(words) != 4 or words[2] not in CHECKS:
            fail(f"{path}: unread line: {line}")
        timing[tuple(words[:3])] = float(words[3])
    if not timing:
        fail(f"{path} is empty")
    return timing


def compare(mode, corners, work, output, limit):
    rows = []
    for corner in corners:
        block = read_timing(f"{work}/ports.block.{mode}.{corner}.txt")
        model = read_timing(f"{work}/ports.model.{mode}.{corner}.txt")
        if block.keys() != model.keys():
            fail(f"{mode} {corner}: the block and the model report different ports")
        for key, block_value in block.items():
            rows.append((corner, *key, block_value, model[key], model[key] - block_value))
    with open(output, "w") as out:
        out.write(f"{'corner':<8} {'port':<17} {'clock':<9} {'check':<20} {'block':>9} {'model':>9} {'model-block':>11}\n")
        for row in rows:
            out.write("{:<8} {:<17} {:<9} {:<20} {:>9.1f} {:>9.1f} {:>+11.1f}\n".format(*row))
        worst = max(rows, key=lambda row: abs(row[6]))
        out.write(f"\nlargest difference {worst[6]:+.1f} ps: {worst[1]} {worst[3]} at {worst[0]}\n")
    print(open(output).read(), end="", flush=True)
    beyond = [row for row in rows if abs(row[6]) > limit]
    if beyond:
        fail(f"{len(beyond)} of {len(rows)} figures of mode {mode} differ by more than {limit} ps")
    print(f"model check: PASS, {len(rows)} figures of mode {mode} within {limit} ps", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Compare the timing model's port timing with the block's.")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write a wrapper module for the model")
    wrapper.add_argument("netlist")
    wrapper.add_argument("output")
    table = commands.add_parser("compare", help="tabulate the block's and the model's port timing")
    table.add_argument("mode", help="func or shift")
    table.add_argument("work", help="folder with ports.block.MODE.CORNER.txt and ports.model.MODE.CORNER.txt")
    table.add_argument("output")
    table.add_argument("corners", nargs="+")
    table.add_argument("--limit", type=float, default=2.0, help="largest difference in ps")
    args = parser.parse_args()

    if args.command == "wrapper":
        write_wrapper(args.netlist, args.output)
    else:
        compare(args.mode, args.corners, args.work, args.output, args.limit)


if __name__ == "__main__":
    main()
