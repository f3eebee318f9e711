#!/usr/bin/env python3
# Scan chain table of a routed netlist
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains


def main():
    parser = argparse.ArgumentParser(description="Write the scan chains of a routed netlist as a table.")
    parser.add_argument("netlist", help="routed Verilog netlist")
    parser.add_argument("output", help="table to write")
    args = parser.parse_args()

    # Trace the chains as the scan shift check does
    print(f"scan table: reading {args.netlist}", flush=True)
    netlist = scan_chains.Netlist(args.netlist)
    chains, errors = scan_chains.trace(netlist)
    if not chains:
        errors.append("the netlist has no scan_in port")
    for error in errors:
        print(f"scan table: ERROR {error}")
    if errors:
        print("scan table: FAIL")
        sys.exit(1)

    with open(args.output, "w") as out:
        out.write(f"{'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'clock':<9} {'length':>6}\n")
        for chain in chains:
            index = chain["index"]
            out.write(f"{index:>5}  {f'scan_in[{index}]':<12} {f'scan_out[{index}]':<13} "
                      f"{','.join(chain['clocks']):<9} {len(chain['flops']):>6}\n")
        out.write(f"\n{sum(len(chain['flops']) for chain in chains)} scan flops on {len(chains)} chains, "
                  "scan_en high in shift\n")
    print(f"scan table: {len(chains)} chains in {args.output}", flush=True)


if __name__ == "__main__":
    main()
