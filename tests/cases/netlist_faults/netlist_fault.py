#!/usr/bin/env python3
# Faulty copies of a routed netlist
import argparse
import re
import sys


def instance_span(text, pattern):
    """Start and end of the first instance statement whose name matches a pattern."""
    header = re.compile(r"^ *\w+ \\?(" + pattern + r")\s*\(", re.M)
    match = header.search(text)
    if not match:
        sys.exit(f"netlist fault: no instance matches {pattern}")
    return match.group(1), match.start(), text.index(";", match.end()) + 1


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        sys.exit(f"netlist fault: no pin {pin} in {statement[:80]}")
    return match.group(1)


def set_pin(text, pattern, pin, net):
    name, start, end = instance_span(text, pattern)
    statement = text[start:end]
    old = pin_net(statement, pin)
    statement = statement.replace(f".{pin}({old})", f".{pin}({net})", 1)
    print(f"netlist fault: {name} pin {pin} moved from {old.strip()} to {net}")
    return text[:start] + statement + text[end:]


def si_swap(text, order):
    # Swap the scan inputs of two flops ten places apart on chain 0
    flops = [line.split(maxsplit=2)[2].strip() for line in open(order) if line.startswith("0 ")]
    if len(flops) < 21:
        sys.exit("netlist fault: chain 0 is too short for the swap")
    first, second = (re.escape(flops[index]) for index in (10, 20))
    _, start, end = instance_span(text, first)
    first_net = pin_net(text[start:end], "SI")
    _, start, end = instance_span(text, second)
    second_net = pin_net(text[start:end], "SI")
    text = set_pin(text, first, "SI", second_net)
    return set_pin(text, second, "SI", first_net)


def gate_enable(text, order):
    # Tie the test enable of the first clock gate low
    match = re.search(r"^ *ICG\w+ \\?(\S+)\s*\(", text, re.M)
    if not match:
        sys.exit("netlist fault: no clock gate")
    return set_pin(text, re.escape(match.group(1)), "SE", "1'b0")


def reset_cut(text, order):
    # Feed the core reset synchronizer's first flop a constant, so rst_n never reaches the core
    return set_pin(text, r"u_core_reset\.u_sync\.stage1\S*", "D", "1'b1")


def out_ungated(text, order):
    # Replace the AND gate at the end of chain 0 by a buffer of its chain input, so that scan_out[0]
    # follows the chain with scan_en low too
    name, start, end = instance_span(text, r"scan_out_gate_0")
    statement = text[start:end]
    chain_end = pin_net(statement, "A")
    output = pin_net(statement, "Y")
    indent = statement[:len(statement) - len(statement.lstrip())]
    buffer = f"{indent}BUFx2_ASAP7_75t_R {name} (.A({chain_end}), .Y({output}));"
    print(f"netlist fault: {name} is a buffer of {chain_end.strip()}")
    return text[:start] + buffer + text[end:]


FAULTS = {"si_swap": si_swap, "gate_enable": gate_enable, "reset_cut": reset_cut, "out_ungated": out_ungated}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a routed netlist with one fault.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("netlist", help="routed netlist to copy")
    parser.add_argument("out", help="faulty copy to write")
    parser.add_argument("--order", help="chains.order of the netlist, for si_swap")
    args = parser.parse_args()

    if args.fault == "si_swap" and not args.order:
        sys.exit("netlist fault: si_swap needs --order")
    with open(args.netlist) as handle:
        text = handle.read()
    text = FAULTS[args.fault](text, args.order)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"netlist fault: {args.fault} written to {args.out}")


if __name__ == "__main__":
    main()
