#!/usr/bin/env python3
# Scan chain trace of a routed netlist
import argparse
import collections
import os
import re
import sys
import time

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
AND_GATE = re.compile(r"^AND2x\w*_ASAP7_75t_\w+$")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)$")
CLOCK_PORTS = ("clk", "ring_clk")


def net_name(text):
    return re.sub(r"[\\\s]", "", text)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.masters = collections.Counter()
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        self.buffer_output = {}
        self.and_pins = {}
        self.flop_pins = {}
        self.roots = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("module"):
                statement = statement.partition(")")[2].strip()
            if statement.startswith("assign"):
                sys.exit(f"scan chains: assign statements are not traced: {statement[:80]}")
            if not statement or statement.startswith(("wire", "endmodule")):
                continue
            port = PORT.match(statement)
            if port:
                width = 1 if port.group(2) is None else int(port.group(2)) - int(port.group(3)) + 1
                self.ports[port.group(4)] = (port.group(1), width)
                continue
            master, _, rest = statement.partition(" ")
            self.masters[master] += 1
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            if SCAN_FLOP.match(master):
                self.add_flop(rest)
            elif BUFFER.match(master) or INVERTER.match(master):
                self.add_buffer(rest, INVERTER.match(master) is not None)
            elif CLOCK_GATE.match(master):
                self.add_clock_gate(rest)
            elif AND_GATE.match(master):
                self.add_and_gate(rest)

    @staticmethod
    def split(rest):
        name, _, pins = rest.partition("(")
        return net_name(name), {pin: net_name(net) for pin, net in PIN.findall("(" + pins)}

    def add_flop(self, rest):
        name, pins = self.split(rest)
        self.flop_pins[name] = pins
        self.loads[pins["SI"]].append(("SI", name))
        self.loads[pins["SE"]].append(("SE", name))

    def add_buffer(self, rest, inverting):
        name, pins = self.split(rest)

        # Skip a buffer whose output drives nothing, such as a spare cell
        if "Y" not in pins:
            return
        self.buffer_output[name] = (pins["Y"], inverting)
        self.loads[pins["A"]].append(("A", name))
        self.drivers[pins["Y"]] = (name, pins["A"], inverting)

    def add_and_gate(self, rest):
        name, pins = self.split(rest)
        self.and_pins[name] = pins
        self.loads[pins["A"]].append(("AND", name))
        self.loads[pins["B"]].append(("AND", name))

    def add_clock_gate(self, rest):
        name, pins = self.split(rest)
        self.drivers[pins["GCLK"]] = (name, pins["CLK"], False)

    def bits(self, port):
        direction, width = self.ports.get(port, (None, 0))
        return [port if width == 1 else f"{port}[{index}]" for index in range(width)]

    def root(self, net):
        """Net that drives a net through buffers, inverters and clock gates, with the parity."""
        path = []
        while net in self.drivers and net not in self.roots:
            path.append(net)
            _, net, inverting = self.drivers[net]
        source, parity = self.roots.get(net, (net, 0))
        for step in reversed(path):
            parity ^= self.drivers[step][2]
            self.roots[step] = (source, parity)
        return source, parity

    def next_stops(self, net, outputs):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        stops = []
        pending = [(net, 0, 0)]
        visited = set()
        while pending:
            net, parity, inverters = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in outputs:
                stops.append(("port", net, parity, inverters))
            for pin, instance in self.loads.get(net, ()):
                if pin == "SI":
                    stops.append(("flop", instance, parity, inverters))
                elif pin == "A":
                    output, inverting = self.buffer_output[instance]
                    pending.append((output, parity ^ inverting, inverters + inverting))
                elif pin == "AND":
                    # Pass an AND gate whose other input is scan_en, which is high in shift
                    pins = self.and_pins[instance]
                    other = pins["B"] if pins["A"] == net else pins["A"]
                    if self.root(other) == ("scan_en", 0):
                        pending.append((pins["Y"], parity, inverters))
        return stops


def trace(netlist):
    inputs = netlist.bits("scan_in")
    outputs = netlist.bits("scan_out")
    output_index = {net: index for index, net in enumerate(outputs)}
    chains = []
    errors = []
    on_chain = {}

    for index, start in enumerate(inputs):
        flops = []
        inverters = 0
        net = start
        while True:
            stops = netlist.next_stops(net, output_index)
            if len(stops) != 1:
                where = f"after {flops[-1]}" if flops else f"at {start}"
                found = ", ".join(stop[1] for stop in stops[:4]) or "nothing"
                errors.append(f"chain {index} {'forks' if stops else 'ends'} {where}: reaches {found}")
                break
            kind, target, _, link_inverters = stops[0]
            inverters += link_inverters
            if kind == "port":
                if output_index[target] != index:
                    errors.append(f"chain {index} from {start} ends at {target}")
                break
            if target in on_chain:
                errors.append(f"chain {index} meets {target} again, already on chain {on_chain[target]}")
                break
            on_chain[target] = index
            flops.append(target)
            net = netlist.flop_pins[target]["QN"]
        chains.append({"index": index, "flops": flops, "inverters": inverters})

    # Clock domain of each chain
    for chain in chains:
        roots = collections.Counter(netlist.root(netlist.flop_pins[flop]["CLK"])[0] for flop in chain["flops"])
        chain["clocks"] = sorted(str(root) for root in roots)
        if len(roots) > 1:
            errors.append(f"chain {chain['index']} crosses clock domains: "
                          + ", ".join(f"{root} {count}" for root, count in sorted(roots.items(), key=str)))
        elif chain["flops"] and chain["clocks"][0] not in CLOCK_PORTS:
            errors.append(f"chain {chain['index']} is clocked from {chain['clocks'][0]}, not a clock port")

    # Every scan flop on a chain, with its scan enable from the port
    missing = [flop for flop in netlist.flop_pins if flop not in on_chain]
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    bad_enable = [flop for flop, pins in netlist.flop_pins.items() if netlist.root(pins["SE"]) != ("scan_en", 0)]
    if bad_enable:
        root = netlist.root(netlist.flop_pins[bad_enable[0]]["SE"])
        errors.append(f"{len(bad_enable)} scan flops take SE from elsewhere than scan_en, "
                      f"first {bad_enable[0]} from {root[0]} (parity {root[1]})")
    return chains, errors


def write_include(path, netlist_path, chains):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str((len(chain["flops"]) + chain["inverters"]) % 2) for chain in chains)
    with open(path, "w") as out:
        out.write(f"// Scan chains of {netlist_path}\n")
        out.write(f"localparam int SCAN_CHAINS = {len(chains)};\n")
        out.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{{{inverts}}};\n")


def write_report(path, netlist_path, netlist, chains, errors):
    flops = len(netlist.flop_pins)
    traced = sum(len(chain["flops"]) for chain in chains)
    with open(path, "w") as out:
        out.write(f"Scan chains of {netlist_path}\n\n")
        out.write(f"{'chain':>5}  {'clock':<10}  {'flops':>6}  {'inverters':>9}  {'inverts':>7}  first and last flop\n")
        for chain in chains:
            ends = f"{chain['flops'][0]} ... {chain['flops'][-1]}" if chain["flops"] else "-"
            invert = "yes" if (len(chain["flops"]) + chain["inverters"]) % 2 else "no"
            out.write(f"{chain['index']:>5}  {','.join(chain['clocks']) or '-':<10}  {len(chain['flops']):>6}  "
                      f"{chain['inverters']:>9}  {invert:>7}  {ends}\n")
        out.write(f"\nscan flops in the netlist: {flops}\nscan flops on chains:      {traced}\n")
        for error in errors:
            out.write(f"ERROR {error}\n")


def write_order(path, chains):
    with open(path, "w") as out:
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                out.write(f"{chain['index']} {position} {flop}\n")


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a routed netlist.")
    parser.add_argument("netlist", help="routed Verilog netlist")
    parser.add_argument("--out", required=True, help="folder for chains.svh, chains.rpt and chains.order")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    include = os.path.join(args.out, "chains.svh")
    if os.path.exists(include):
        os.remove(include)

    # Read the netlist
    start = time.time()
    print(f"scan chains: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    cells = sum(count for master, count in netlist.masters.items()
                if not master.startswith(("FILLER", "TAPCELL", "DECAP")))
    print(f"scan chains: {cells} cells, {len(netlist.flop_pins)} scan flops, "
          f"read in {time.time() - start:.1f} s", flush=True)

    # Trace the chains
    chains, errors = trace(netlist)
    if not chains:
        errors.append("the netlist has no scan_in port")
    for chain in chains:
        print(f"scan chains: chain {chain['index']:2} on {','.join(chain['clocks']) or '-'}: "
              f"{len(chain['flops'])} flops, {chain['inverters']} inverters")

    write_report(os.path.join(args.out, "chains.rpt"), args.netlist, netlist, chains, errors)
    write_order(os.path.join(args.out, "chains.order"), chains)
    traced = sum(len(chain["flops"]) for chain in chains)
    print(f"scan chains: {traced} of {len(netlist.flop_pins)} scan flops on {len(chains)} chains")
    for error in errors:
        print(f"scan chains: ERROR {error}")
    if errors:
        print("scan chains: FAIL")
        sys.exit(1)
    write_include(include, args.netlist, chains)
    print(f"scan chains: PASS, lengths in {include}")


if __name__ == "__main__":
    main()
