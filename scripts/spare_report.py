#!/usr/bin/env python3
"""Spare cell report"""
import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_sizes  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
REVISION = re.compile(r"^u_regs\.gen_revision\[(\d+)\]\.u_(high|low)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
WEAK = re.compile(r"x1p|xp\d")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Groups stand at most this far apart in x and y at every level, whatever a level's own pitch
SPACING_LIMIT = 40.0

# Functions that every group must offer, by master prefix, with the least count of each
FUNCTIONS = (("INV", 1), ("BUF", 1), ("NAND2", 1), ("NOR2", 1), ("AND2", 1), ("OR2", 1), ("XOR2", 1),
             ("AOI", 1), ("OAI", 1), ("DFFHQN", 2), ("TIELO", 1))


def read_def(path):
    """Database units, placed components and the pins of every net of a DEF"""
    units = None
    components = {}
    nets = {}
    section = None
    pending = ""
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    unit_sizes.fail(f"unparsed component: {line[:120]}")
                name, master, status, x, y, _ = match.groups()
                components[name.replace("\\", "")] = (master, status, int(x), int(y))
            elif section == "nets":
                pending += " " + line
                if line.endswith(";"):
                    words = pending.split()
                    if words and words[0] == "-":
                        pins = CONNECTION.findall(pending.split("+")[0])
                        nets[words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
                    pending = ""
    if units is None or not components:
        unit_sizes.fail(f"{path} has no units or no placed components")
    return units, components, nets


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1)]


def read_block_views(paths, directions, sizes):
    """Add the outline and pin directions of hardened blocks from their abstracts"""
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    blocks.add(macro)
                    directions.setdefault(macro, {})
                elif len(words) >= 4 and words[0] == "SIZE" and macro and not pin:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif len(words) == 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = pin = None
    return blocks


def distances(components, sizes, units, centres):
    """Print and return each standard cell's x, y and larger distance to its nearest group"""
    far_x, far_y, far = [], [], []
    worst_cell = None
    for name, (master, _, x, y) in components.items():
        if master.startswith("fakeram") or PHYSICAL.match(master) or SPARE.match(name):
            continue
        if master not in sizes:
            unit_sizes.fail(f"{name}: no LEF outline of {master}")
        if not centres:
            break
        width, height = sizes[master]
        cell_x, cell_y = x / units + width / 2, y / units + height / 2
        distance_x, distance_y = min(((abs(cell_x - gx), abs(cell_y - gy)) for gx, gy in centres),
                                     key=lambda pair: max(pair))
        far_x.append(distance_x)
        far_y.append(distance_y)
        far.append(max(distance_x, distance_y))
        if worst_cell is None or far[-1] > worst_cell[0]:
            worst_cell = (far[-1], name, cell_x, cell_y)
    if far:
        print(f"  {len(far)} standard cells, spares, macros, taps and fill aside, {len(centres)} groups")
        print(f"  {'':24} {'x um':>8} {'y um':>8} {'larger':>8}")
        print(f"  {'worst':24} {max(far_x):8.2f} {max(far_y):8.2f} {max(far):8.2f}")
        print(f"  {'95th percentile':24} {percentile(far_x, 0.95):8.2f} {percentile(far_y, 0.95):8.2f} "
              f"{percentile(far, 0.95):8.2f}")
        print(f"  worst cell {worst_cell[1]} at ({worst_cell[2]:.2f} {worst_cell[3]:.2f})")
    return far_x, far_y, far


def setting(path, name):
    with open(path) as source:
        match = re.search(rf"^set {name} (\S+)$", source.read(), re.M)
    if not match:
        unit_sizes.fail(f"no setting {name} in {path}")
    return float(match.group(1))


def revision_reach(netlist, low_net):
    """Whether a revision bit's net reaches a register of the register file through logic"""
    pending = [low_net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in netlist.loads.get(net, []):
            if unit_sizes.FLOP.match(netlist.masters[load]):
                if load.startswith("u_regs."):
                    return load
                continue
            pending.extend(netlist.outputs[load])
    return None


def main():
    parser = argparse.ArgumentParser(description="Report the spare cells and the metal revision tie cells of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--netlist", help="netlist of the same layout, for the revision bits' read logic")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings with spare_pitch")
    parser.add_argument("--block-lef", action="append", default=[],
                        help="abstract of a hardened block that the layout places, measured like an SRAM")
    parser.add_argument("--no-revision", action="store_true",
                        help="the level holds no register file, so no metal revision tie cells")
    arguments = parser.parse_args()
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        unit_sizes.fail("PLATFORM_DIR is not set")
    pitch = setting(arguments.settings, "spare_pitch")
    bound = SPACING_LIMIT / 2
    directions, sizes = unit_sizes.read_views(platform)
    blocks = read_block_views(arguments.block_lef, directions, sizes)
    failures = []
    if pitch > SPACING_LIMIT:
        failures.append(f"spare_pitch of {pitch:.1f} um in {arguments.settings} is above {SPACING_LIMIT:.1f}")

    print(f"reading {arguments.def_file}", flush=True)
    units, components, nets = read_def(arguments.def_file)
    print(f"  {len(components)} components, {len(nets)} nets", flush=True)

    # Gather the groups and check their cells
    groups = collections.defaultdict(dict)
    for name, (master, status, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            groups[(int(match.group(1)), int(match.group(2)))][match.group(3)] = name
    if not groups:
        failures.append("no spare cells in the layout")
    masters = collections.Counter()
    flavours = set()
    for key, cells in sorted(groups.items()):
        group = "spare_%d_%d" % key
        present = collections.Counter()
        for name in cells.values():
            master, status, _, _ = components[name]
            masters[master] += 1
            flavours.add(master.rsplit("_", 1)[-1])
            if status != "FIXED":
                failures.append(f"{name} is not fixed")
            if WEAK.search(master):
                failures.append(f"{name} is a weak cell ({master})")
            for prefix, _ in FUNCTIONS:
                if master.startswith(prefix):
                    present[prefix] += 1
        for prefix, least in FUNCTIONS:
            if present[prefix] < least:
                failures.append(f"{group} has {present[prefix]} {prefix} cells, expected {least}")
    if len(flavours) > 1:
        failures.append(f"spare cells of several threshold voltages: {', '.join(sorted(flavours))}")

    # Every input of a group on its own tie net, driven by its own tie cell, and every other output open
    spare_pins = collections.defaultdict(set)
    for net, pins in nets.items():
        for inst, pin in pins:
            if SPARE.match(inst):
                spare_pins[inst].add((pin, net))
    used = {}
    for key, cells in sorted(groups.items()):
        group = "spare_%d_%d" % key
        tie = f"{group}_low"
        for kind, name in cells.items():
            master = components[name][0]

            # Take a cell whose output drives a net, or one of whose inputs left the tie, as used
            if kind != "tielo":
                connections = {pin: sorted(net for wanted, net in spare_pins[name] if wanted == pin)
                               for pin, direction in directions[master].items() if pin not in ("VDD", "VSS")}
                if any((directions[master][pin] == "OUTPUT" and nets_on)
                       or (directions[master][pin] == "INPUT" and nets_on != [tie])
                       for pin, nets_on in connections.items()):
                    used[name] = (group, master, connections)
                    continue
            for pin, direction in directions[master].items():
                if pin in ("VDD", "VSS"):
                    continue
                on = {net for wanted, net in spare_pins[name] if wanted == pin}
                if direction == "INPUT" and on != {tie}:
                    failures.append(f"{name}/{pin} is on {sorted(on) or 'no net'}, not {tie}")
                if direction == "OUTPUT" and kind != "tielo" and on:
                    failures.append(f"{name}/{pin} drives {sorted(on)}, and should be open")
                if direction == "OUTPUT" and kind == "tielo" and on != {tie}:
                    failures.append(f"{name}/{pin} does not drive {tie}")
        if tie in nets and any(not inst.startswith(group + "_") for inst, _ in nets[tie]):
            failures.append(f"{tie} reaches cells outside its group")
    for net in nets:
        match = re.match(r"^(spare_\d+_\d+)_low$", net)
        if match and tuple(int(value) for value in match.group(1).split("_")[1:]) not in groups:
            failures.append(f"net {net} has no group")

    # Spares used by a change, and what each of their groups has left
    whole = set(groups)
    if used:
        print("\nspare cells used")
        for name, (group, master, connections) in sorted(used.items()):
            pins = " ".join(f"{pin}={','.join(on) or '-'}" for pin, on in sorted(connections.items()))
            print(f"  {name:18} {group:10} {master:22} {pins}")
            whole.discard(tuple(int(value) for value in group.split("_")[1:]))
        print("\nspare cells left in the groups used")
        for key in sorted(set(groups) - whole):
            left = collections.Counter(components[name][0].split("_")[0] for kind, name in groups[key].items()
                                       if name not in used and kind != "tielo")
            print(f"  spare_%d_%d  {' '.join(f'{master} {count}' for master, count in sorted(left.items()))}" % key)
    print(f"\nspare groups: {len(groups)}, {len(whole)} whole, {len(groups) - len(whole)} with cells used, "
          f"{len(used)} cells used")

    # Cells by master, their area and each group's centre
    print("\nspare cells by master")
    area = 0.0
    for master, count in sorted(masters.items()):
        width, height = sizes[master]
        area += count * width * height
        print(f"  {master:24} {count:5d}  {count * width * height:8.2f} um2")
    count = sum(masters.values())
    print(f"  {'total':24} {count:5d}  {area:8.2f} um2 in {len(groups)} groups")
    centres = []
    whole_centres = []
    for key, cells in groups.items():
        boxes = []
        for name in cells.values():
            master, _, x, y = components[name]
            width, height = sizes[master]
            boxes.append((x / units, y / units, x / units + width, y / units + height))
        centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
        if key in whole:
            whole_centres.append(centres[-1])

    # Distance from every standard cell to its nearest group, by the larger of the x and y distances
    print("\nmeasuring the distance from every standard cell to its nearest group", flush=True)
    measured = {name: value for name, value in components.items() if value[0] not in blocks}
    if blocks:
        print(f"  {len(components) - len(measured)} blocks left out like SRAMs, since their own groups serve them")
    far_x, far_y, far = distances(measured, sizes, units, centres)
    if used:
        print(f"\nmeasuring the distance from every standard cell to its nearest whole group", flush=True)
        distances(measured, sizes, units, whole_centres)
    if far:
        # Hold 95% of the cells within half the spacing limit of a group, and every cell within a
        # quarter more, since a group moved out of a keep-out leaves a wider gap beside it
        if percentile(far, 0.95) > bound:
            failures.append(f"95% of cells lie within {percentile(far, 0.95):.2f} um of a group, more than {bound:.1f}")
        if max(far) > 1.25 * bound:
            failures.append(f"a cell lies {max(far):.2f} um from the nearest group, more than {1.25 * bound:.1f}")

    # Metal revision tie cells: both of each pair present, side by side, the low one beside its load.
    # A level without the register file has none, and one placed in it anyway is a fault.
    print("\nmetal revision tie cells")
    if arguments.no_revision:
        strays = sorted(name for name in components if REVISION.match(name))
        if strays:
            failures.append(f"revision tie cells in a level without the register file: {', '.join(strays[:4])}")
        print(f"  none asked for, the level holds no register file ({len(strays)} found)")
        return finish(failures, groups, count, area)
    pairs = collections.defaultdict(dict)
    chosen = {}
    for name, (master, _, x, y) in components.items():
        match = REVISION.match(name)
        if match:
            pairs[int(match.group(1))][match.group(2)] = (master, x, y)
    for bit in range(4):
        pair = pairs.get(bit, {})
        if set(pair) != {"high", "low"}:
            failures.append(f"revision bit {bit} has tie cells {sorted(pair)}, expected high and low")
            continue
        (low_master, low_x, low_y), (high_master, high_x, high_y) = pair["low"], pair["high"]
        if not low_master.startswith("TIELO") or not high_master.startswith("TIEHI"):
            failures.append(f"revision bit {bit}: low is {low_master} and high is {high_master}")
        width = sizes[low_master][0] if low_x < high_x else sizes[high_master][0]
        beside = low_y == high_y and abs(high_x - low_x) == round(width * units)
        if not beside:
            failures.append(f"revision bit {bit}: the tie cells are not side by side")
        reaches = {}
        for side, pin, (_, x, y) in (("low", "L", pair["low"]), ("high", "H", pair["high"])):
            net = next((net for net, pins in nets.items() if (f"u_regs.gen_revision[{bit}].u_{side}", pin) in pins), None)
            loads = [inst for inst, _ in nets.get(net, []) if inst in components and not REVISION.match(inst)]
            if loads:
                reaches[side] = min(math.hypot((components[inst][2] - x) / units, (components[inst][3] - y) / units)
                                    for inst in loads)
        if len(reaches) != 1:
            failures.append(f"revision bit {bit}: {len(reaches)} of its tie cells drive read logic in the DEF, expected 1")
        side, reach = next(iter(reaches.items()), (None, None))
        chosen[bit] = side
        print(f"  bit {bit}: low at ({low_x / units:.3f} {low_y / units:.3f}), "
              f"{'beside' if beside else 'apart from'} the high cell, "
              + (f"the {side} cell {reach:.2f} um from its load" if side else "no load"))

    if len(chosen) == 4 and None not in chosen.values():
        print(f"  metal revision {sum(1 << bit for bit, side in chosen.items() if side == 'high')}")

    # The read logic in the netlist
    if arguments.netlist:
        netlist = unit_sizes.Netlist(arguments.netlist, directions)
        for bit in range(4):
            names = [f"u_regs.gen_revision[{bit}].u_{side}" for side in ("high", "low")]
            missing = [name for name in names if name not in netlist.masters]
            if missing:
                failures.append(f"netlist: {', '.join(missing)} missing")
                continue
            outputs = netlist.outputs[names[0] if chosen.get(bit) == "high" else names[1]]
            register = revision_reach(netlist, outputs[0]) if outputs else None
            if register is None:
                failures.append(f"netlist: revision bit {bit} reaches no register of the register file")
            else:
                print(f"  bit {bit}: {outputs[0]} reaches {register}")

    return finish(failures, groups, count, area)


def finish(failures, groups, count, area):
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"spare report: {len(groups)} groups, {count} cells, {area:.2f} um2, "
          f"{'PASS' if not failures else f'FAIL ({len(failures)} problems)'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
