#!/usr/bin/env python3
"""Check the cell names of irbis_cfr_g4's hand-off views and its pin table against irbis_cfr's."""

import argparse
import re
import sys
from pathlib import Path

CELL = "irbis_cfr_g4"
INNER = {"cfr_stage"}


def lef_names(path):
    return set(re.findall(r"^MACRO (\S+)", path.read_text(), re.M))


def liberty_names(path):
    text = path.read_text()
    return set(re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)", text, re.M))


def netlist_names(path):
    text = path.read_text()
    modules = set(re.findall(r"^module (\S+?)\s*\(", text, re.M))
    masters = set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(", text, re.M)) - {"module"}
    return modules, masters


def gds_names(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    names = {cell.name for cell in layout.each_cell()}
    return tops, names


def read_pins(path):
    pins = []
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 6:
            name, direction, edge, layer, x, y = fields
            pins.append((name, direction, edge, layer, float(x), float(y)))
    return pins


def edge_order(pins):
    """Pins of each edge in order of position along it, west and east by y, south and north by x."""
    order = {}
    for name, direction, edge, layer, x, y in pins:
        order.setdefault(edge, []).append((y if edge in ("west", "east") else x, name, direction, layer))
    return {edge: [item[1:] for item in sorted(items)] for edge, items in order.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of irbis_cfr_g4's views")
    parser.add_argument("reference_pins", type=Path, help="pin table of irbis_cfr")
    args = parser.parse_args()
    failures = []

    def check(ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            failures.append(text)

    lef = args.views / "lef" / f"{CELL}.lef"
    names = lef_names(lef) if lef.exists() else set()
    check(names == {CELL}, f"LEF {lef} names the macros {sorted(names)}")

    libs = sorted((args.views / "lib").glob(f"{CELL}_*.lib"))
    check(len(libs) == 3, f"three Liberty files, found {[lib.name for lib in libs]}")
    for lib in libs:
        names = liberty_names(lib)
        check(names == {CELL}, f"Liberty {lib.name} names the cells {sorted(names)}")

    netlist = args.views / "netlist" / f"{CELL}.v"
    modules, masters = netlist_names(netlist) if netlist.exists() else (set(), set())
    check(modules == {CELL}, f"netlist {netlist.name} defines the modules {sorted(modules)}")
    foreign = sorted(name for name in masters if "irbis" in name or ("cfr" in name and name not in INNER))
    check(not foreign and INNER <= masters, f"netlist instantiates {sorted(INNER & masters)} and no other level {foreign}")

    gds = args.views / "gds" / f"{CELL}.gds"
    tops, names = gds_names(gds) if gds.exists() else ([], set())
    check(tops == [CELL], f"GDS {gds.name} has the top cells {tops}")
    foreign = sorted(name for name in names if "irbis" in name and name != CELL)
    check(not foreign, f"GDS holds no other irbis level {foreign}")
    check(INNER <= names, f"GDS holds the block cells {sorted(INNER & names)}")

    spef = args.views / "spef" / f"{CELL}.spef"
    design = re.search(r'^\*DESIGN\s+"?([^"\s]+)', spef.read_text(errors="replace")[:4000], re.M) if spef.exists() else None
    check(design is not None and design.group(1) == CELL, f"SPEF {spef.name} names the design {design.group(1) if design else None}")

    # Pin table: irbis_cfr's names, directions, edges, layers and order along each edge
    ours = read_pins(args.views / "pins.txt")
    theirs = read_pins(args.reference_pins)
    check(sorted(pin[:4] for pin in ours) == sorted(pin[:4] for pin in theirs),
          f"pins: {len(ours)} against irbis_cfr's {len(theirs)}, same names, directions, edges and layers")
    our_order = edge_order(ours)
    their_order = edge_order(theirs)
    for edge in sorted(set(our_order) | set(their_order)):
        same = our_order.get(edge) == their_order.get(edge)
        detail = ""
        if not same:
            for index, (a, b) in enumerate(zip(our_order.get(edge, []), their_order.get(edge, []))):
                if a != b:
                    detail = f", first difference at place {index}: {a[0]} against {b[0]}"
                    break
        check(same, f"{edge} edge: {len(our_order.get(edge, []))} pins in irbis_cfr's order{detail}")

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
