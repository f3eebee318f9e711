#!/usr/bin/env python3
# Stand-alone constraints of one mode and corner
import argparse
import re
import sys

PROPAGATE = """# Propagate both clocks once the tree is built
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
"""
ORIGIN_COMMENT = "# Port budgets count from the mean clock arrival at the registers\n"
NUMBER = r"-?\d+(?:\.\d*)?"
DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) "
                   r"(\[expr \{[^}]*\}\]|\S+) (.+)$")


def fail(message):
    print(f"sdc: ERROR {message}", flush=True)
    sys.exit(1)


def evaluate(text, variables, where):
    """Value of a number, a variable or an [expr {...}] of numbers and variables."""
    text = text.strip()
    if text.startswith("[expr {") and text.endswith("}]"):
        text = text[7:-2]
    text = re.sub(r"\$(\w+)", lambda match: str(variables[match.group(1)]) if match.group(1) in variables
                  else fail(f"{where}: ${match.group(1)} is not a number"), text)
    if not re.fullmatch(r"[-+*/(). 0-9]+", text):
        fail(f"{where}: cannot evaluate {text}")
    return float(eval(text))


def read_origins(path, corner):
    """Mean, early and late clock arrival at the registers of each clock, in ps, at the corner."""
    origins = {}
    for line in open(path):
        words = line.split()
        if len(words) == 6 and words[0] == corner and words[2] == "budget_origin":
            origins[words[1]] = dict(zip(("mean", "early", "late"), map(float, words[3:])))
    if sorted(origins) != ["clk", "ring_clk"]:
        fail(f"{path} gives no budget origin of clk and ring_clk at {corner}")
    return origins


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints with the port budgets as numbers.")
    parser.add_argument("sdc", help="the project's constraints of the mode")
    parser.add_argument("clocks", help="clock report of the corner, with the budget origins")
    parser.add_argument("corner", help="slow, typical or fast")
    parser.add_argument("layout", help="routed database that the origins were measured on")
    parser.add_argument("output", help="constraints to write")
    parser.add_argument("--no-driving-cell", action="store_true", help="leave out set_driving_cell, for a timing model")
    parser.add_argument("--free", action="append", default=[], metavar="PORT",
                        help="leave out the case analysis on PORT, for a timing model")
    args = parser.parse_args()

    text = open(args.sdc).read()
    origins = read_origins(args.clocks, args.corner)

    # Propagate the clocks always, because the budgets below already hold the tree's delay
    if PROPAGATE not in text:
        fail(f"{args.sdc} has not the expected clock propagation block")
    text = text.replace(PROPAGATE, "# Propagate both clocks, because the port delays below include the tree\n"
                        "set_propagated_clock [all_clocks]\n")

    # Write the delays against the clock ports
    if ORIGIN_COMMENT not in text:
        fail(f"{args.sdc} has no line '{ORIGIN_COMMENT.strip()}'")
    variables = {}
    references = {}
    lines = text.splitlines()
    title = lines[0]
    written = [f"{title}, {args.corner} corner",
               f"# Written by scripts/standalone_sdc.py from {args.sdc} and the clock tree of {args.layout}."]
    delays = 0
    freed = set()
    for number, line in enumerate(lines[1:], start=2):
        where = f"{args.sdc}:{number}"
        if line + "\n" == ORIGIN_COMMENT:
            clk, ring = origins["clk"], origins["ring_clk"]
            written += [
                f"# Port budgets count from the mean clock arrival at the registers. At the {args.corner} corner "
                "the means of",
                f"# the early, midway and late arrival are {clk['early']:.3f}, {clk['mean']:.3f} and "
                f"{clk['late']:.3f} ps on clk and {ring['early']:.3f},",
                f"# {ring['mean']:.3f} and {ring['late']:.3f} ps on ring_clk. Each -max input delay "
                "below is its budget plus the late",
                "# mean and each -min input delay its budget plus the early mean. Each -max output delay "
                "is its budget less",
                "# the early mean and each -min output delay its budget less the late mean. That keeps "
                "the derates on the",
                "# clock at the registers, and holds for this layout and corner alone."]
            continue
        if line.strip() == "source /opt/signoff/sdc.tcl":
            continue
        match = re.match(r"^set (\w+) \[at_mean_arrival (\w+)\]$", line)
        if match:
            references[match.group(1)] = match.group(2)
            continue
        match = re.match(r"^set_case_analysis \S+ \[get_ports (\S+)\]$", line)
        if match and match.group(1) in args.free:
            written.append(f"# {match.group(1)} is left free, so that the timing model gives it arcs")
            freed.add(match.group(1))
            continue
        if args.no_driving_cell and line.startswith("set_driving_cell"):
            written.append("# The driving cell is left out, because the timing model would count it into every arc")
            continue
        match = re.match(rf"^set (\w+) ({NUMBER}|\[expr \{{[^}}]*\}}\])$", line)
        if match:
            variables[match.group(1)] = evaluate(match.group(2), variables, where)
        match = DELAY.match(line)
        if match:
            command, reference, side, budget, ports = match.groups()
            if reference not in references:
                fail(f"{where}: ${reference} is not a clock arrival")
            clock = references[reference]
            value = evaluate(budget, variables, where)
            arrival = origins[clock]["late" if (command == "set_input_delay") == (side == "max") else "early"]
            value += arrival if command == "set_input_delay" else -arrival
            written.append(f"{command} -clock {clock} -{side} {value:.3f} {ports}")
            delays += 1
            continue
        if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$", line):
            fail(f"{where}: unread line: {line}")
        written.append(line)
    if not delays:
        fail(f"{args.sdc} has no port delays")
    if freed != set(args.free):
        fail(f"{args.sdc} holds no case analysis on {' '.join(sorted(set(args.free) - freed))}")

    with open(args.output, "w") as out:
        out.write("\n".join(written) + "\n")
    print(f"sdc: wrote {args.output}, {delays} port delays against clk at {origins['clk']['mean']:.3f} ps "
          f"and ring_clk at {origins['ring_clk']['mean']:.3f} ps", flush=True)


if __name__ == "__main__":
    main()
