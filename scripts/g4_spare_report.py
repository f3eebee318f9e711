#!/usr/bin/env python3
"""Spare cell report of irbis_cfr_g4, whose stage blocks hold spares of their own"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_report  # noqa: E402
import unit_sizes  # noqa: E402

BLOCK = re.compile(r"^u_lane\d_stage\d$")
BLOCK_LEF = os.environ.get("BLOCK_LEF", "build/views/cfr_stage/lef/cfr_stage.lef")

# Add the block's abstract to the kit's views, for its outline and pin directions
kit_views = unit_sizes.read_views


def read_views(platform):
    directions, sizes = kit_views(platform)
    macro = pin = None
    with open(BLOCK_LEF) as lef:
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


# Measure the top's own cells only: the blocks are placed like macros, and their spares serve them
measure = spare_report.distances


def top_distances(components, sizes, units, centres):
    own = {name: value for name, value in components.items() if not BLOCK.match(name)}
    print(f"  the {len(components) - len(own)} stage blocks are left out, as macros")
    return measure(own, sizes, units, centres)


unit_sizes.read_views = read_views
spare_report.distances = top_distances
sys.exit(spare_report.main())
