#!/usr/bin/env python3
"""Cells per unit of a synthesized netlist"""
import argparse
import collections
import glob
import os
import re
import sys

STAGES = ("u_lane0_stage1", "u_lane1_stage1", "u_lane0_stage2", "u_lane1_stage2")
STAGE_UNITS = (("u_peak", "peak detector"), ("u_alloc", "allocator"), ("gen_generator", "pulse generator"),
               ("u_delay", "delay"), ("u_combiner", "combiner"), ("u_capture", "capture"))
SHARED_UNITS = (("u_channelizer", "channelizer"), ("u_tracker", "tracker"), ("u_builder", "pulse builder"),
                ("u_regs", "registers"), ("u_ring_cdc", "ring CDC"), ("u_ring_node", "ring node"),
                ("u_output", "output"))
REST_PREFIXES = ("u_core_reset", "u_ring_reset")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PORT = re.compile(r"^(input|output|wire)\s*(\[\d+:\d+\])?\s*(\\\S+|\w+)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_views(platform):
    """Pin directions and outline of every LEF macro of the kit"""
    directions = {}
    sizes = {}
    files = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(f"{platform}/lef/fakeram*.lef")
    if not files:
        fail(f"no LEF views under {platform}/lef")
    for path in sorted(files):
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif len(words) >= 4 and words[0] == "SIZE" and macro and not pin:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = pin = None
    return directions, sizes


def net_names(expression):
    names = []
    for part in expression.strip().strip("{}").split(","):
        part = part.strip()
        if not part or re.match(r"^\d+'[bhd][0-9a-fA-FxXzZ]+$", part):
            continue
        names.append(part.replace("\\", "").replace(" ", ""))
    return names


def unit_of(name, generators):
    """Unit key of a named instance, or None when its prefix is unknown"""
    parts = name.lstrip("\\").split(".")
    if parts[0] in STAGES and len(parts) > 1:
        match = re.match(r"^gen_generator\[(\d+)\]$", parts[1])
        if match:
            generators.add(int(match.group(1)))
            return (parts[0], "gen_generator", int(match.group(1)))
        for prefix, _ in STAGE_UNITS:
            if parts[1] == prefix:
                return (parts[0], prefix, None)
        return None
    if parts[0] == "u_input":
        return ("", "u_input", None)
    for prefix, _ in SHARED_UNITS:
        if parts[0] == prefix:
            return ("", prefix, None)
    if parts[0] in REST_PREFIXES:
        return ("", "rest", None)
    return None


class Netlist:
    def __init__(self, path, directions):
        print(f"reading {path}", flush=True)
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", source.read(), flags=re.S)
        self.masters = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.ports = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule" or statement.startswith("module "):
                continue
            port = PORT.match(statement)
            if port:
                if port.group(1) != "wire":
                    self.ports[port.group(3)] = port.group(1)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"unparsed statement: {statement[:120]}")
            master, name, pins = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
            if PIN.sub("", pins).replace(",", "").strip():
                fail(f"unparsed pins of {name}: {pins[:120]}")
            if master not in directions:
                fail(f"{name}: no LEF view of {master}")
            self.masters[name] = master
            for pin, expression in PIN.findall(pins):
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{name}: {master} has no pin {pin}")
                for net in net_names(expression):
                    if direction == "OUTPUT":
                        if net in self.drivers:
                            fail(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                        self.drivers[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append(name)
                        self.inputs[name].append(net)
        if not self.masters:
            fail(f"no instances in {path}")
        print(f"  {len(self.masters)} instances, {len(self.drivers)} driven nets", flush=True)

    def is_port(self, net):
        return re.sub(r"\[\d+\]$", "", net) in self.ports


def pick(named, depths, keys):
    """Depth and unit of the nearest named neighbour, the most frequent at that depth"""
    if named:
        return 1, max(named, key=lambda key: (named[key], -keys.index(key)))
    depths = [entry for entry in depths if entry]
    if not depths:
        return None
    depth = min(level for level, _ in depths)
    votes = collections.Counter(key for level, key in depths if level == depth)
    return depth + 1, max(votes, key=lambda key: (votes[key], -keys.index(key)))


def assign(netlist):
    """Unit of every instance and the rule that gave it"""
    generators = set()
    units = {}
    anonymous = []
    for name in netlist.masters:
        if "." not in name:
            if FLOP.match(netlist.masters[name]):
                fail(f"flip-flop {name} has no source name")
            anonymous.append(name)
            continue
        unit = unit_of(name, generators)
        if unit is None:
            fail(f"cannot assign {name} ({netlist.masters[name]}) to a unit")
        units[name] = unit
    anonymous_set = set(anonymous)

    # Order the unnamed cells from inputs to outputs
    successors = {name: [] for name in anonymous}
    pending = {name: 0 for name in anonymous}
    for name in anonymous:
        for net in netlist.outputs[name]:
            for load in netlist.loads[net]:
                if load in anonymous_set:
                    successors[name].append(load)
                    pending[load] += 1
    order = [name for name in anonymous if pending[name] == 0]
    for name in order:
        for load in successors[name]:
            pending[load] -= 1
            if pending[load] == 0:
                order.append(load)
    if len(order) != len(anonymous):
        fail(f"{len(anonymous) - len(order)} unnamed cells lie on combinational loops")

    # Collect the named units in each cell's fan-out and fan-in
    keys = sorted(set(units.values()), key=lambda key: (key[0], key[1], -1 if key[2] is None else key[2]))
    bit = {key: 1 << index for index, key in enumerate(keys)}
    fan_out = {}
    nearest = {}
    for name in reversed(order):
        mask = 0
        named = collections.Counter()
        for net in netlist.outputs[name]:
            for load in netlist.loads[net]:
                if load in units:
                    mask |= bit[units[load]]
                    named[units[load]] += 1
                else:
                    mask |= fan_out[load]
        fan_out[name] = mask

        depths = [nearest[load] for net in netlist.outputs[name] for load in netlist.loads[net] if load in nearest]
        nearest[name] = pick(named, depths, keys)
    fan_in = {}
    nearest_source = {}
    for name in order:
        mask = 0
        named = collections.Counter()
        depths = []
        for net in netlist.inputs[name]:
            driver = netlist.drivers.get(net)
            if driver is None:
                if not netlist.is_port(net):
                    fail(f"net {net} at {name} has no driver")
                continue
            if driver[0] in units:
                mask |= bit[units[driver[0]]]
                named[units[driver[0]]] += 1
            else:
                mask |= fan_in[driver[0]]
                if driver[0] in nearest_source:
                    depths.append(nearest_source[driver[0]])
        fan_in[name] = mask
        nearest_source[name] = pick(named, depths, keys)

    # Take a single unit in the fan-out, then a single unit in the fan-in, then the nearest named cell
    rules = collections.Counter()
    rest = ("", "rest", None)
    for name in anonymous:
        forward, backward = fan_out[name], fan_in[name]
        if forward and forward & (forward - 1) == 0:
            units[name] = keys[forward.bit_length() - 1]
            rules["one unit in the fan-out"] += 1
        elif backward and backward & (backward - 1) == 0:
            units[name] = keys[backward.bit_length() - 1]
            rules["one unit in the fan-in"] += 1
        elif nearest[name]:
            units[name] = nearest[name][1]
            rules["nearest named load"] += 1
        elif nearest_source[name]:
            units[name] = nearest_source[name][1]
            rules["nearest named driver"] += 1
        elif not forward and not backward:
            units[name] = rest
            rules["ports and constants only"] += 1
        else:
            fail(f"cannot assign {name} ({netlist.masters[name]}) to a unit")
    return units, rules, sorted(generators)


def inverters_behind_flops(netlist, units):
    """Inverters on a flip-flop's QN by the flip-flop's unit, and the flip-flops that have one"""
    inverters = collections.Counter()
    flops = set()
    for name, master in netlist.masters.items():
        if not INVERTER.match(master):
            continue
        for net in netlist.inputs[name]:
            driver = netlist.drivers.get(net)
            if driver and driver[1] == "QN" and FLOP.match(netlist.masters[driver[0]]):
                unit = units[driver[0]]
                inverters[unit] += 1
                if unit[0]:
                    inverters[(unit[0], None, None)] += 1
                inverters["total"] += 1
                flops.add(driver[0])
    return inverters, len(flops)


def rows(generators):
    yield ("", "u_input", None), "input"
    for stage in STAGES:
        label = stage[2:].replace("_", " ")
        for prefix, title in STAGE_UNITS:
            if prefix == "gen_generator":
                for generator in generators:
                    yield (stage, prefix, generator), f"{label} {title} {generator}"
            else:
                yield (stage, prefix, None), f"{label} {title}"
        yield (stage, None, None), f"{label} total"
    for prefix, title in SHARED_UNITS:
        yield ("", prefix, None), title
    yield ("", "rest", None), "rest"


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each unit in synthesized netlists")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--label", action="append", default=[], help="column title, once for each netlist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    arguments = parser.parse_args()
    labels = arguments.label or [os.path.basename(os.path.dirname(os.path.abspath(path))) for path in arguments.netlists]
    if len(labels) != len(arguments.netlists):
        fail("give one --label for each netlist")
    if not arguments.platform:
        fail("PLATFORM_DIR is not set and --platform is not given")
    directions, _ = read_views(arguments.platform)

    columns = []
    all_generators = set()
    for path in arguments.netlists:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        netlist = Netlist(path, directions)
        units, rules, generators = assign(netlist)
        all_generators.update(generators)
        cells = collections.Counter()
        flops = collections.Counter()
        for name, unit in units.items():
            for key in (unit, (unit[0], None, None) if unit[0] else None):
                if key is None:
                    continue
                cells[key] += 1
                if FLOP.match(netlist.masters[name]):
                    flops[key] += 1
        total = len(netlist.masters)
        if len(units) != total:
            fail(f"{total - len(units)} instances of {path} left without a unit")
        columns.append({
            "cells": cells, "flops": flops, "total": total,
            "total flops": sum(1 for master in netlist.masters.values() if FLOP.match(master)),
            "inverters": inverters_behind_flops(netlist, units), "rules": rules})
        for rule, count in rules.items():
            print(f"  {count:7d} unnamed cells by {rule}")

    # Print the table
    width = max(len(label) for _, label in rows(all_generators)) + 2
    cell_width = max(12, max(len(label) for label in labels) + 8)
    print()
    print(f"{'unit':{width}}" + "".join(f"{label + ' cells':>{cell_width}}{'flops':>9}{'on QN':>9}" for label in labels))
    for key, label in rows(sorted(all_generators)):
        line = f"{label:{width}}"
        for column in columns:
            if key in column["cells"] or key[1] is None:
                line += f"{column['cells'][key]:{cell_width},d}{column['flops'][key]:9,d}{column['inverters'][0][key]:9,d}"
            else:
                line += f"{'-':>{cell_width}}{'-':>9}{'-':>9}"
        print(line)
    print(f"{'total':{width}}" + "".join(f"{column['total']:{cell_width},d}{column['total flops']:9,d}"
                                          f"{column['inverters'][0]['total']:9,d}" for column in columns))
    print(f"{'flops with an inverter':{width}}" + "".join(f"{'':{cell_width}}{column['inverters'][1]:9,d}{'':9}" for column in columns))

if __name__ == "__main__":
    main()
