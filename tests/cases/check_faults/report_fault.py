#!/usr/bin/env python3
# Faulty copies of the routed reports for the flow gate
import argparse
import os
import re
import sys

# Report, figure and the failing value planted in it
FAULTS = {
    "setup_wns": ("6_final.rpt", r"^(setup WNS\s+)(-?[\d.]+)", "-12.5"),
    "router_drc": ("5_2_route.rpt", r"^(DRC\s+)(\d+)", "4"),
}
REPORTS = ("6_final.rpt", "5_2_route.rpt")


def main():
    parser = argparse.ArgumentParser(description="Copy the routed reports with one failing figure.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("reports", help="reports folder of the layout")
    parser.add_argument("out", help="folder for the copies")
    args = parser.parse_args()

    # Copy the reports that the gate reads
    os.makedirs(args.out, exist_ok=True)
    for name in REPORTS:
        with open(os.path.join(args.reports, name)) as source:
            text = source.read()
        with open(os.path.join(args.out, name), "w") as copy:
            copy.write(text)

    # Plant the failing figure
    report, pattern, value = FAULTS[args.fault]
    path = os.path.join(args.out, report)
    with open(path) as handle:
        text = handle.read()
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"report fault: no {args.fault} figure in {path}")
    text = text[:match.start(2)] + value + text[match.end(2):]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"report fault: {report} {match.group(1).strip()} changed from {match.group(2)} to {value} in {args.out}")


if __name__ == "__main__":
    main()
