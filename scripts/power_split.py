#!/usr/bin/env python3
# Power by cell group
import argparse
import collections
import json
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SYNTHESIZED = re.compile(r"^_\d+_$")
GROUPS = [
    "SRAMs",
    "clock tree",
    "registers",
    "hold buffers",
    "repair and port buffers",
    "inverters on QN",
    "other logic",
]


def plain(name):
    return re.sub(r"[\\\s]", "", name)


def read_netlist(path):
    """Instance masters and the inverters whose input a flip-flop's QN drives."""
    masters = {}
    qn_nets = set()
    inverter_inputs = {}
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name, body = match.groups()
        name = plain(name)
        masters[name] = master
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        if master.startswith(("SDF", "DFF")) and pins.get("QN"):
            qn_nets.add(pins["QN"])
        elif master.startswith("INV") and "A" in pins:
            inverter_inputs[name] = pins["A"]
    qn_inverters = {name for name, net in inverter_inputs.items() if net in qn_nets}
    return masters, qn_inverters


def group_of(name, cell, qn_inverters):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if name.startswith(("clkbuf_", "clkload", "sram_clock_buffer_")) or cell.startswith("ICG"):
        return "clock tree"
    if cell.startswith(("SDF", "DFF")):
        return "registers"
    if name.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("BUF", "INV", "HB")) and not SYNTHESIZED.match(name) and name in qn_inverters:
        return "inverters on QN"
    if cell.startswith(("BUF", "INV", "HB")) and not SYNTHESIZED.match(name):
        return "repair and port buffers"
    if name in qn_inverters:
        return "inverters on QN"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's instance power into cell groups.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="the routed netlist of the same layout")
    parser.add_argument("report", help="report.json of the same run, for power_mw and macro_power_mw")
    args = parser.parse_args()

    with open(args.report) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        sys.exit(f"power split: FAIL, {args.report} has no power_mw or macro_power_mw")

    print(f"power split: reading {args.netlist}")
    masters, qn_inverters = read_netlist(args.netlist)
    print(f"power split: {len(masters)} instances, {len(qn_inverters)} inverters on QN")

    cells = collections.Counter()
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    rows = 0
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power split: FAIL, unexpected columns {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power split: FAIL, cannot read line {rows + 2}: {line.strip()}")
            name, cell = plain(fields[0]), fields[1]
            rows += 1
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            if name not in masters:
                sys.exit(f"power split: FAIL, {name} is not in the netlist")
            group = group_of(name, cell, qn_inverters)
            cells[group] += 1
            for index in range(4):
                power[group][index] += float(fields[2 + index]) * 1e3

    # The SRAMs' power is each view's stated figure, which the instance list leaves out
    liberty_part = power["SRAMs"][3]
    power["SRAMs"][3] = figures["macro_power_mw"]
    total = sum(values[3] for values in power.values())
    print(f"power split: {rows} rows, {sum(cells.values())} cells without fill and taps")
    print(f"power split: SRAMs {liberty_part:.2f} mW from Liberty, {figures['macro_power_mw']:.2f} mW in the run")
    print()
    print(f"{'group':<26}{'cells':>9}{'internal':>11}{'switching':>11}{'leakage':>10}{'total mW':>11}{'share':>8}")
    for group in GROUPS:
        internal, switching, leakage, subtotal = power[group]
        share = 100.0 * subtotal / total if total else 0.0
        parts = f"{'':>11}{'':>11}{'':>10}" if group == "SRAMs" else f"{internal:>11.2f}{switching:>11.2f}{leakage:>10.2f}"
        print(f"{group:<26}{cells[group]:>9,}{parts}{subtotal:>11.2f}{share:>7.1f}%")
    print(f"{'total':<26}{sum(cells.values()):>9,}{'':>11}{'':>11}{'':>10}{total:>11.2f}")
    print(f"sign-off figures: clock {figures.get('clock_power_mw', 0):.2f}, sequential "
          f"{figures.get('sequential_power_mw', 0):.2f}, combinational {figures.get('combinational_power_mw', 0):.2f} mW")

    if abs(total - figures["power_mw"]) > 0.01:
        sys.exit(f"power split: FAIL, the groups add up to {total:.2f} mW, not the run's {figures['power_mw']:.2f}")
    print("power split: PASS")


if __name__ == "__main__":
    main()
