#!/usr/bin/env python3
# Netlist copy for the equivalence of a level
import argparse
import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q", "L", "H")

parser = argparse.ArgumentParser(
    description="Copy a level's netlist without its scan outputs, with its blocks' scan inputs tied low.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", action="append", required=True, help="output port to drop")
parser.add_argument("--block", action="append", default=[], help="module name of a block")
parser.add_argument("--boxes", help="file that declares the blocks' ports")
parser.add_argument("--tie-pin", action="append", default=[], help="block input pin tied low")
parser.add_argument("--drop-cells", metavar="REGEX", help="masters of cells without pins to drop")
parser.add_argument("--drop-instances", metavar="REGEX", help="names of instances to drop unless logic reads them")
args = parser.parse_args()
if args.tie_pin and not (args.block and args.boxes):
    sys.exit("equivalence copy: --tie-pin needs --block and --boxes")

print(f"equivalence copy: reading {args.netlist}", flush=True)
with open(args.netlist) as handle:
    text = handle.read()
if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
    sys.exit(f"equivalence copy: {args.netlist} must hold exactly one module")


def block_instances(text, block):
    return re.compile(rf"^\s*{re.escape(block)}\s+(\S+)\s*\((.*?)\)\s*;", re.M | re.S).finditer(text)


# Tie the blocks' scan inputs low, as the RTL does
boxes = open(args.boxes).read() if args.boxes else ""
for block in args.block:
    declaration = re.search(rf"^\s*module\s+{re.escape(block)}\s*\(.*?^\s*endmodule", boxes, re.M | re.S)
    if not declaration:
        sys.exit(f"equivalence copy: {args.boxes} does not declare {block}")
    widths = {}
    for pin in args.tie_pin:
        match = re.search(rf"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?{re.escape(pin)}\s*;", declaration.group(0), re.M)
        if not match:
            sys.exit(f"equivalence copy: {block} has no input {pin}")
        widths[pin] = 1 if match.group(1) is None else abs(int(match.group(1)) - int(match.group(2))) + 1
    pieces = []
    last = 0
    for match in block_instances(text, block):
        name, body = match.group(1), match.group(2)
        for pin in args.tie_pin:
            connection = re.search(rf"\.{re.escape(pin)}\s*\((\{{[^{{}}]*\}}|[^()]*)\)", body)
            if not connection:
                sys.exit(f"equivalence copy: {name} has no pin {pin}")
            value = f"{widths[pin]}'b{'0' * widths[pin]}"
            body = body[:connection.start()] + f".{pin}({value})" + body[connection.end():]
            print(f"equivalence copy: {name}.{pin} tied to {value}", flush=True)
        pieces.append(text[last:match.start(2)] + body)
        last = match.end(2)
    if not pieces:
        sys.exit(f"equivalence copy: no instance of {block}")
    text = "".join(pieces) + text[last:]

for port in args.port:
    name = re.escape(port)

    # Take the port out of the header and its declaration
    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    names = [item.strip() for item in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equivalence copy: no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, declarations = re.subn(rf"^\s*output\s+(\[\d+:\d+\]\s*)?{name}\s*;\s*\n", "", text, flags=re.M)

    # Drop the assignments to it, and leave the cell pins that drove it open
    text, assigns = re.subn(rf"^\s*assign\s+{name}(\[\d+\])?\s*=[^;]*;\s*\n", "", text, flags=re.M)
    text, pins = re.subn(rf"\.(\w+)\(\s*{name}(\[\d+\])?\s*\)", r".\1()", text)
    print(f"equivalence copy: {port}: {declarations} declaration, {assigns} assignments dropped, "
          f"{pins} pins left open", flush=True)

    # Stop where the port is still read. Block pins of the same name are not the port.
    left = re.search(rf"[^\w\\$.]{name}(\[\d+\])?[^\w$]", text)
    if left:
        line = text.count("\n", 0, left.start()) + 1
        sys.exit(f"equivalence copy: {port} still used at line {line}")

# Drop physical cells with no pins
if args.drop_cells:
    text, dropped = re.subn(rf"^\s*(?:{args.drop_cells})\s+\S+\s*\(\s*\)\s*;\s*\n", "", text, flags=re.M)
    print(f"equivalence copy: {dropped} cells without pins dropped", flush=True)

# Drop instances by name, such as spare cells, unless a kept instance reads their output
if args.drop_instances:
    pattern = re.compile(rf"^\s*\w+\s+(?:{args.drop_instances})\s*\(.*?\);\s*\n", re.M | re.S)
    candidates = list(pattern.finditer(text))
    if not candidates:
        sys.exit(f"equivalence copy: no instance matches {args.drop_instances}")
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
    print(f"equivalence copy: {len(dropped)} instances named {args.drop_instances} dropped, "
          f"{len(candidates) - len(dropped)} kept because logic reads them", flush=True)

with open(args.output, "w") as handle:
    handle.write(text)
print(f"equivalence copy: wrote {args.output}", flush=True)
