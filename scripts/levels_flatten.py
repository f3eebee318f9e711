#!/usr/bin/env python3
# Flat netlist of a top with its hardened blocks inlined
import argparse
import re
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"(\d*)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$")


class NetlistError(Exception):
    pass


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    """Bits of a sized constant, most significant first."""
    width, base, digits = CONSTANT.match(token).groups()
    digits = digits.replace("_", "").lower()
    if base.lower() == "b":
        bits = list(digits)
    elif base.lower() == "h":
        bits = [bit for digit in digits for bit in
                (list(digit * 4) if digit in "xz" else format(int(digit, 16), "04b"))]
    elif base.lower() == "o":
        bits = [bit for digit in digits for bit in
                (list(digit * 3) if digit in "xz" else format(int(digit, 8), "03b"))]
    else:
        bits = list(format(int(digits), "b"))
    width = int(width) if width else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [(bit,) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.wires = []
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a whole net, most significant first."""
        if name not in self.ranges:
            return [(name, None)]
        left, right = self.ranges[name]
        step = -1 if left >= right else 1
        return [(name, index) for index in range(left, right + step, step)]


class Parser:
    def __init__(self, tokens, module):
        self.tokens = tokens
        self.position = 0
        self.module = module

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"module {self.module.name}: expected {expected}, found {token}")
        self.position += 1
        return token

    def expression(self):
        """Bits of an expression, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if CONSTANT.match(token):
            return constant_bits(token)
        name = identifier(token)
        if self.peek() == "[":
            self.take("[")
            left = int(self.take())
            if self.peek() == ":":
                self.take(":")
                right = int(self.take())
                self.take("]")
                step = -1 if left >= right else 1
                return [(name, index) for index in range(left, right + step, step)]
            self.take("]")
            return [(name, left)]
        return self.module.bits(name)


def parse(text):
    """Modules of a structural netlist, by name."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|[^\\\S])//.*$", r"\1", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        end = tokens.index("endmodule", position)
        module = Module(identifier(tokens[position + 1]))
        parse_module(module, tokens[position + 2:end])
        modules[module.name] = module
        position = end + 1
    return modules


def parse_module(module, tokens):
    # Split the body into statements
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    header = statements.pop(0)
    module.port_order = [identifier(token) for token in header if token not in "(),"]

    for statement in statements:
        if not statement:
            continue
        keyword = statement[0]

        # Declarations
        if keyword in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            if rest and rest[0] == "[":
                module_range = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            else:
                module_range = None
            for token in rest:
                if token == ",":
                    continue
                name = identifier(token)
                if module_range:
                    module.ranges[name] = module_range
                if keyword == "wire":
                    module.wires.append(name)
                else:
                    module.ports[name] = keyword
            continue

        # Continuous assignments join two nets
        if keyword == "assign":
            parser = Parser(statement[1:], module)
            left = parser.expression()
            parser.take("=")
            right = parser.expression()
            if len(left) != len(right):
                raise NetlistError(f"module {module.name}: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
            continue

        # Cell or block instance
        master = identifier(keyword)
        name = identifier(statement[1])
        parser = Parser(statement[2:], module)
        parser.take("(")
        pins = []
        while parser.peek() != ")":
            parser.take(".")
            pin = identifier(parser.take())
            parser.take("(")
            bits = [] if parser.peek() == ")" else parser.expression()
            parser.take(")")
            pins.append((pin, bits))
            if parser.peek() == ",":
                parser.take(",")
        module.instances.append((master, name, pins))


class Nets:
    """Union of flat nets that assignments join, with a preferred name for each group."""

    def __init__(self, ports):
        self.parent = {}
        self.ports = ports

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def rank(self, bit):
        if len(bit) == 1:
            return 0
        return 1 if bit[0] in self.ports else 2

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if self.rank(first) == self.rank(second) == 0:
            raise NetlistError(f"assign joins {text(first)} and {text(second)}")
        if self.rank(second) < self.rank(first):
            first, second = second, first
        self.parent[second] = first


def escape(name):
    return name if SIMPLE.match(name) else f"\\{name} "


def text(bit):
    if len(bit) == 1:
        return f"1'b{bit[0]}"
    name, index = bit
    return escape(name) if index is None else f"{escape(name)}[{index}]"


def flatten(top, blocks):
    """Cell instances of the top with each block instance replaced by the block's cells."""
    nets = Nets(top.ports)
    cells = []
    inlined = []
    for left, right in top.assigns:
        nets.join(left, right)
    for master, name, pins in top.instances:
        if master not in blocks:
            cells.append((master, name, pins))
            continue

        # Map each port bit of the block to the top's net, or to a net of its own if left open
        block = blocks[master]
        connections = dict(pins)
        unknown = set(connections) - set(block.ports)
        if unknown:
            raise NetlistError(f"{name}: {master} has no pin {sorted(unknown)[0]}")
        ports = {}
        for port in block.port_order:
            bits = block.bits(port)
            outer = connections.get(port) or []
            if outer and len(outer) != len(bits):
                raise NetlistError(f"{name}: pin {port} of {len(bits)} bits takes {len(outer)}")
            for position, bit in enumerate(bits):
                inner = (f"{name}.{bit[0]}" + ("" if bit[1] is None else f"[{bit[1]}]"), None)
                ports[bit] = outer[position] if outer else inner

        def rename(bit, prefix=name, ports=ports):
            if len(bit) == 1 or bit in ports:
                return ports.get(bit, bit)
            return (f"{prefix}.{bit[0]}" + ("" if bit[1] is None else f"[{bit[1]}]"), None)

        for left, right in block.assigns:
            nets.join(rename(left), rename(right))
        for cell_master, cell_name, cell_pins in block.instances:
            if cell_master in blocks:
                raise NetlistError(f"{name}: {master} holds a block itself ({cell_name})")
            cells.append((cell_master, f"{name}.{cell_name}",
                          [(pin, [rename(bit) for bit in bits]) for pin, bits in cell_pins]))
        inlined.append((name, master, len(block.instances)))
    return cells, inlined, nets


def write(path, top, cells, nets):
    declared = set()
    with open(path, "w") as out:
        out.write(f"module {escape(top.name)} (" + ",\n    ".join(escape(port) for port in top.port_order) + ");\n")
        for port in top.port_order:
            span = top.ranges.get(port)
            width = f" [{span[0]}:{span[1]}]" if span else ""
            out.write(f" {top.ports[port]}{width} {escape(port)};\n")
        for wire in top.wires:
            if wire in top.ports:
                continue
            span = top.ranges.get(wire)
            width = f" [{span[0]}:{span[1]}]" if span else ""
            out.write(f" wire{width} {escape(wire)};\n")
            declared.add(wire)

        # Declare the blocks' own nets, then write every cell
        lines = []
        for master, name, pins in cells:
            connections = []
            for pin, bits in pins:
                bits = [nets.find(bit) for bit in bits]
                for bit in bits:
                    if len(bit) == 2 and bit[0] not in top.ports and bit[0] not in declared:
                        declared.add(bit[0])
                        out.write(f" wire {escape(bit[0])};\n")
                if not bits:
                    value = ""
                elif len(bits) == 1:
                    value = text(bits[0])
                else:
                    value = "{" + ", ".join(text(bit) for bit in bits) + "}"
                connections.append(f".{pin}({value})")
            lines.append(f" {master} {escape(name)} (" + ",\n    ".join(connections) + ");\n")
        out.write("\n")
        out.writelines(lines)

        # Ports joined to a constant or to another port keep an assignment
        for port in top.port_order:
            for bit in top.bits(port):
                if nets.find(bit) != bit:
                    out.write(f" assign {text(bit)} = {text(nets.find(bit))};\n")
        out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(
        description="Inline hardened blocks into a top netlist. Without blocks, the assignments are resolved.")
    parser.add_argument("top", help="netlist of the top, with the blocks as instances")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a block, whose module name the top instantiates")
    parser.add_argument("--top-module", help="top module, if the top netlist holds several")
    parser.add_argument("--expect", type=int, help="number of block instances the top must hold")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        # Read the top and the blocks
        start = time.time()
        print(f"flatten: reading {args.top}", flush=True)
        with open(args.top) as handle:
            modules = parse(handle.read())
        if args.top_module:
            top = modules[args.top_module]
        elif len(modules) == 1:
            top = next(iter(modules.values()))
        else:
            raise NetlistError(f"{args.top} holds {len(modules)} modules, give --top-module")
        blocks = {}
        for path in args.block:
            print(f"flatten: reading {path}", flush=True)
            with open(path) as handle:
                found = parse(handle.read())
            if len(found) != 1:
                raise NetlistError(f"{path} holds {len(found)} modules, expected one")
            blocks.update(found)

        # Inline every block instance
        cells, inlined, nets = flatten(top, blocks)
        for name, master, count in inlined:
            print(f"flatten: {name} ({master}), {count} cells inlined", flush=True)
        if blocks and not inlined:
            raise NetlistError(f"no instance of {', '.join(sorted(blocks))} in {args.top}")
        if args.expect is not None and len(inlined) != args.expect:
            raise NetlistError(f"{len(inlined)} block instances, expected {args.expect}")
        write(args.output, top, cells, nets)
    except (NetlistError, KeyError, ValueError) as error:
        sys.exit(f"flatten: FAIL {error}")
    own = len(top.instances) - len(inlined)
    print(f"flatten: {own} instances of the top and {len(cells) - own} of {len(inlined)} blocks "
          f"written to {args.output} in {time.time() - start:.1f} s", flush=True)


if __name__ == "__main__":
    main()
