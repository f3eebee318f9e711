#!/usr/bin/env python3
"""Netlist copy with one gate changed"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--instance", help="default: the first AND2 with two different inputs and a load")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Find an AND2 that reads two nets and drives a pin
pattern = re.compile(
    r"^(\s*)AND2(x\d+_ASAP7_75t_\w+)\s+(\S+)\s*\(\.A\((\S+?)\),\s*\.B\((\S+?)\),\s*\.Y\((\S+?)\)\);",
    re.M)
for match in pattern.finditer(text):
    indent, variant, instance, net_a, net_b, net_y = match.groups()
    if args.instance not in (None, instance) or net_a == net_b:
        continue
    if args.instance or text.count(f"({net_y})") > 1:
        break
else:
    sys.exit(f"{args.netlist}: no AND2 to change")

# Swap it for the OR2 of the same drive and threshold voltage
text = text[:match.start()] + f"{indent}OR2" + text[match.start(2):]
print(f"{instance}: AND2{variant} replaced by OR2{variant} (inputs {net_a}, {net_b})", flush=True)

with open(args.output, "w") as target:
    target.write(text)
print(f"wrote {args.output}", flush=True)
