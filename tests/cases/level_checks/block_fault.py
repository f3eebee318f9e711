#!/usr/bin/env python3
# Faulty copies of a block's routed netlist
import argparse
import re
import sys

PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")


def reset_open(text):
    # Read the block's reset port as a constant low, so no register of the block is ever reset
    text, count = re.subn(r"\.(\w+)\(\s*rst\s*\)", r".\1(1'b0)", text)
    if count == 0:
        sys.exit("block fault: nothing reads rst")
    print(f"block fault: {count} pins reading rst now read 1'b0")
    return text


def slvt_all(text):
    # Swap every logic cell for its SLVT twin
    def swap(match):
        return match.group(0) if PHYSICAL.match(match.group(1)) else f"{match.group(1)}_ASAP7_75t_SL "

    text, count = re.subn(r"(?m)(?<=^ )(\w+?)_ASAP7_75t_(?:L|R) ", swap, text)
    print(f"block fault: {count} cells of LVT or RVT looked at, logic cells now SLVT")
    return text


FAULTS = {"reset_open": reset_open, "slvt_all": slvt_all}

parser = argparse.ArgumentParser(description="Write a copy of a block's routed netlist with one fault.")
parser.add_argument("fault", choices=sorted(FAULTS))
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()
text = FAULTS[args.fault](text)
with open(args.out, "w") as handle:
    handle.write(text)
print(f"block fault: {args.fault} written to {args.out}")
