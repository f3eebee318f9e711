#!/usr/bin/env python3
# Faulty netlist copies for the project's checks
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^ *(\w+) +(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = ("Y", "QN", "GCLK", "CON", "SN")


def fail(message):
    sys.exit(f"netlist fault: {message}")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.spans = {}
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for match in INSTANCE.finditer(text):
            master, name = match.group(1), match.group(2).lstrip("\\")
            if master in ("module", "input", "output", "wire") or master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            self.spans[name] = match.span()
            self.masters[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))

    def tie(self, edits, name, pin, value):
        edits.append((name, pin, self.pins[name][pin], value))

    def apply(self, edits):
        # Rewrite from the end so that earlier spans stay valid
        text = self.text
        for name, pin, net, value in sorted(edits, key=lambda edit: -self.spans[edit[0]][0]):
            start, end = self.spans[name]
            statement = text[start:end]
            changed = re.sub(r"\." + pin + r"\(" + re.escape(net) + r"\)", f".{pin}({value})", statement, count=1)
            if changed == statement:
                fail(f"pin {pin} of {name} not found")
            text = text[:start] + changed + text[end:]
            print(f"netlist fault: {name} ({self.masters[name]}) pin {pin} moved from {net} to {value}")
        return text


def slvt_over(netlist, args):
    # Make every RVT inverter and buffer an SLVT cell
    pattern = re.compile(r"^( *(?:INV|BUF)\w*_ASAP7_75t_)R ", re.M)
    text, count = pattern.subn(r"\1SL ", netlist.text)
    if count == 0:
        fail("no RVT inverter or buffer")
    print(f"netlist fault: {count} RVT inverters and buffers made SLVT")
    return text


def chain_cut(netlist, args):
    # Tie the scan input of one flop low, so that the chain stops short of it
    wanted = f"{args.chain} {args.position} "
    flops = [line.split(maxsplit=2)[2].strip() for line in open(args.order) if line.startswith(wanted)]
    if len(flops) != 1:
        fail(f"no flop at position {args.position} of chain {args.chain} in {args.order}")
    edits = []
    netlist.tie(edits, flops[0], "SI", "1'b0")
    return netlist.apply(edits)


def reset_tree(netlist, root):
    """Nets of the reset tree below a flop's QN, each with 1 where the net is the inverted reset."""
    if root not in netlist.pins:
        fail(f"no reset flop {root}")
    tree = {}
    pending = [(netlist.pins[root]["QN"], 1)]
    while pending:
        net, inverted = pending.pop()
        if net in tree:
            continue
        tree[net] = inverted
        for name, pin in netlist.loads[net]:
            master = netlist.masters[name]
            if re.match(r"(BUF|HB)", master):
                pending.append((netlist.pins[name]["Y"], inverted))
            elif re.match(r"(INV|CKINV)", master):
                pending.append((netlist.pins[name]["Y"], 1 - inverted))
    return tree


def reset_cut(netlist, args):
    # Hold every reset input in the flop's next-state logic at its idle value
    if args.flop not in netlist.pins:
        fail(f"no flop {args.flop}")
    tree = reset_tree(netlist, args.reset)
    edits = []
    pending = [netlist.pins[args.flop]["D"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net in tree:
            continue
        seen.add(net)
        gate = netlist.driver.get(net)
        if gate is None or netlist.masters[gate].startswith(("SDF", "fakeram")):
            continue
        for pin, source in netlist.pins[gate].items():
            if pin in OUTPUT_PINS:
                continue
            if source in tree:
                netlist.tie(edits, gate, pin, "1'b1" if tree[source] else "1'b0")
            else:
                pending.append(source)
    if not edits:
        fail(f"no reset input found in the next-state logic of {args.flop}")
    print(f"netlist fault: reset of {args.flop} cut at {len(edits)} gate inputs")
    return netlist.apply(edits)


def reset_idle(netlist, args):
    # Tie the reset register's input to its idle value, so that it never resets the flops below it
    if args.reset not in netlist.pins:
        fail(f"no reset flop {args.reset}")
    edits = []
    netlist.tie(edits, args.reset, "D", "1'b0")
    return netlist.apply(edits)


FAULTS = {"slvt_over": slvt_over, "chain_cut": chain_cut, "reset_cut": reset_cut, "reset_idle": reset_idle}


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one planted fault.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("netlist", help="routed netlist to copy")
    parser.add_argument("out", help="faulty copy to write")
    parser.add_argument("--order", help="chains.order of the netlist, for chain_cut")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=1000)
    parser.add_argument("--flop", help="instance name of the flop, for reset_cut")
    parser.add_argument("--reset", default="u_core_reset.reset$_DFF_P_", help="flop that drives the reset tree")
    args = parser.parse_args()
    if args.fault == "chain_cut" and not args.order:
        fail("chain_cut needs --order")
    if args.fault == "reset_cut" and not args.flop:
        fail("reset_cut needs --flop")

    print(f"netlist fault: reading {args.netlist}", flush=True)
    with open(args.netlist) as handle:
        netlist = Netlist(handle.read())
    text = FAULTS[args.fault](netlist, args)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"netlist fault: {args.fault} written to {args.out}")


if __name__ == "__main__":
    main()
