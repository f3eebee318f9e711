#!/usr/bin/env python3
"""Netlist copy without a port"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", action="append", required=True)
parser.add_argument("--drop-cells", metavar="REGEX")
parser.add_argument("--drop-instances", metavar="REGEX")
args = parser.parse_args()

print(f"reading {args.netlist}", flush=True)
with open(args.netlist) as source:
    text = source.read()

# Accept a flat netlist only
if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
    sys.exit(f"{args.netlist}: expected exactly one module")

for port in args.port:
    name = re.escape(port)

    # Take the port out of the header
    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    names = [item.strip() for item in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{args.netlist}: no port {port}")
    names.remove(port)
    text = (text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):])

    # Drop its declaration
    text, declarations = re.subn(
        rf"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?{name}\s*;\s*\n", "", text, flags=re.M)

    # Leave the pins that it reached unconnected
    text, pins = re.subn(rf"\.(\w+)\(\s*{name}(\[\d+\])?\s*\)", r".\1()", text)
    print(f"{port}: {declarations} declaration, {pins} pins left open", flush=True)

    # Stop where the port is still used in a way this script does not edit
    left = re.search(rf"[^\w\\$]{name}(\[\d+\])?[^\w$]", text)
    if left:
        line = text.count("\n", 0, left.start()) + 1
        sys.exit(f"{args.netlist}: {port} still used at line {line}")

# Drop physical cells with no logic
if args.drop_cells:
    pattern = rf"^\s*(?:{args.drop_cells})\s+\S+\s*\(\s*\)\s*;\s*\n"
    text, dropped = re.subn(pattern, "", text, flags=re.M)
    print(f"{dropped} cells without pins dropped", flush=True)

# Drop instances by name, such as spare cells that no logic reads. An instance whose output
# reaches a kept instance stays, so that spare cells used by a metal change and their tie cells
# are compared.
OUTPUT_PINS = ("Y", "QN", "Q", "L", "H")
if args.drop_instances:
    pattern = re.compile(rf"^\s*\w+\s+(?:{args.drop_instances})\s*\(.*?\);\s*\n", re.M | re.S)
    candidates = list(pattern.finditer(text))
    if not candidates:
        sys.exit(f"{args.netlist}: no instance matches {args.drop_instances}")
    connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    outputs = [{net for pin, net in connection.findall(match.group(0)) if pin in OUTPUT_PINS and net}
               for match in candidates]
    dropped = set(range(len(candidates)))
    while True:
        kept_text = text
        for index in sorted(dropped, reverse=True):
            kept_text = kept_text[:candidates[index].start()] + kept_text[candidates[index].end():]
        read = {net for pin, net in connection.findall(kept_text) if pin not in OUTPUT_PINS}
        keep = {index for index in dropped if outputs[index] & read}
        if not keep:
            break
        dropped -= keep
    text = kept_text
    print(f"{len(dropped)} instances named {args.drop_instances} dropped, "
          f"{len(candidates) - len(dropped)} kept because logic reads them", flush=True)

with open(args.output, "w") as target:
    target.write(text)
print(f"wrote {args.output}", flush=True)
