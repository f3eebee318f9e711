#!/usr/bin/env python3
# Cell models for gate-level simulation
import argparse
import re
import sys

SUFFIXES = ("R", "L", "SL")

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.M | re.S)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    parser = argparse.ArgumentParser(
        description="Write one Verilog file with the kit's cell models for every threshold voltage.")
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("--clock-to-output", type=float, default=0.01,
                        help="delay of every flop and latch output in ns (default 0.01)")
    parser.add_argument("kit_files", nargs="+", help="the kit's RVT cell Verilog")
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for path in args.kit_files:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name, match.group(0))

    # Delay the flop outputs, so that zero-delay clock buffers cannot race a flop's own output
    # into the next flop of a scan chain or a pipeline
    delay = f"#{args.clock_to_output:g} "
    delayed = 0
    for name, body in modules.items():
        body, count = FLOP_OUTPUT.subn(lambda m: f"{m.group(1)}buf {delay}({m.group(2)}, {m.group(3)});", body)
        modules[name] = body
        delayed += count

    # Write every module once for each threshold voltage
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for suffix in SUFFIXES:
            for name, body in modules.items():
                renamed = name[:-len("R")] + suffix
                out.write(body.replace(name, renamed, 1) + "\n\n")

    print(f"cell models: {len(modules)} cells in {len(SUFFIXES)} threshold voltages, "
          f"{delayed} flop and latch outputs delayed, {len(primitives)} primitives, into {args.out}")
    if not modules or not delayed:
        sys.exit("cell models: no cells or no flop outputs found in the kit's files")


if __name__ == "__main__":
    main()
