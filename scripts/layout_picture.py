#!/usr/bin/env python3
"""Layout picture by lane and stage"""
import argparse
import collections
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_sizes  # noqa: E402

GROUPS = (
    ("u_lane0_stage1", "lane 0 stage 1", 0x3d8fe0),
    ("u_lane1_stage1", "lane 1 stage 1", 0xf0a030),
    ("u_lane0_stage2", "lane 0 stage 2", 0x3cb371),
    ("u_lane1_stage2", "lane 1 stage 2", 0xe0506e),
    ("", "shared units", 0x8c8c8c),
)
SRAM_NAMES = (("gen_generator[", "generator "), ("u_delay", "delay"), ("u_sram_ping", "capture ping"),
              ("u_sram_pong", "capture pong"), ("u_library", "pulse library"))
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
SPARE = re.compile(r"^(spare_\d+_\d+)_\w+$")
SPARE_COLOUR = 0xffe000
USED_COLOUR = 0x00e8ff
SPARE_MARKER = 5000
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;$")
SWAPPED = ("E", "W", "FE", "FW")


def shade(colour, factor):
    return sum(int(((colour >> shift) & 0xff) * factor) << shift for shift in (16, 8, 0))


def read_def(path):
    """Database units, die box and placed components of a DEF"""
    units = die = None
    components = []
    declared = None
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    unit_sizes.fail(f"die area is not a rectangle: {line}")
                die = numbers
            elif line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif declared is not None and line.startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    unit_sizes.fail(f"unparsed component: {line[:120]}")
                name, master, x, y, orientation = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orientation))
    if units is None or die is None or declared is None:
        unit_sizes.fail(f"{path} has no units, die area or components")
    if len(components) != declared:
        unit_sizes.fail(f"{path} declares {declared} components and places {len(components)}")
    return units, die, components


def add_text(cell, layer, text, x, y, height, vertical=False, centre=True):
    """Write text as polygons, so that it scales with the picture"""
    region = pya.TextGenerator.default_generator().text(text, 0.001)
    region.transform(pya.ICplxTrans(height / region.bbox().height(), 0, False, 0, 0))
    box = region.bbox()
    region.move(-box.left - (box.width() // 2 if centre else 0), -box.bottom - box.height() // 2)
    if vertical:
        region.transform(pya.ICplxTrans(1.0, 90, False, 0, 0))
    region.move(int(x), int(y))
    cell.shapes(layer).insert(region)
    return region.bbox().width()


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF by lane and stage")
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--netlist", help="netlist of the same layout, by default the DEF's name with .v")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()
    netlist_path = arguments.netlist or re.sub(r"\.def$", ".v", arguments.def_file)
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        unit_sizes.fail("PLATFORM_DIR is not set")
    for path in (arguments.def_file, netlist_path):
        if not os.path.isfile(path):
            unit_sizes.fail(f"no file {path}")

    # Find each cell's unit from the netlist. Spare cells belong to no unit and are drawn apart.
    directions, sizes = unit_sizes.read_views(platform)
    netlist = unit_sizes.Netlist(netlist_path, directions)
    used_groups = set()
    for name in [name for name in netlist.masters if SPARE.match(name)]:
        if not name.endswith("_tielo") and any(netlist.outputs.get(name, [])):
            used_groups.add(SPARE.match(name).group(1))
        del netlist.masters[name]

    # Let the nets that used spares drive count as inputs, so that the units around them are found
    for net, loads in netlist.loads.items():
        netlist.loads[net] = [load for load in loads if not SPARE.match(load)]
    for net, (driver, _) in list(netlist.drivers.items()):
        if SPARE.match(driver):
            del netlist.drivers[net]
            netlist.ports[net] = "input"
    units, _, _ = unit_sizes.assign(netlist)

    # Read the placement
    print(f"reading {arguments.def_file}", flush=True)
    def_units, die, components = read_def(arguments.def_file)
    if 1000 % def_units:
        unit_sizes.fail(f"DEF units of {def_units} per um do not divide 1 nm")
    scale = 1000 // def_units
    left, bottom, right, top = (value * scale for value in die)
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("picture")
    layers = {prefix: layout.layer(index + 1, 0) for index, (prefix, _, _) in enumerate(GROUPS)}
    sram_layers = {prefix: layout.layer(index + 1, 1) for index, (prefix, _, _) in enumerate(GROUPS)}
    frame_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    spare_layer = layout.layer(102, 0)
    used_layer = layout.layer(103, 0)
    counts = collections.Counter()
    spare_boxes = collections.defaultdict(pya.Box)

    # Draw the cells by group and the SRAMs with their names
    srams = []
    for name, master, x, y, orientation in components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            unit_sizes.fail(f"{name}: no LEF outline of {master}")
        spare = SPARE.match(name)
        if spare:
            width, height = (round(size * 1000) for size in sizes[master])
            spare_boxes[spare.group(1)] += pya.Box(x * scale, y * scale, x * scale + width, y * scale + height)
            continue
        if name not in units:
            unit_sizes.fail(f"{name} is in the DEF and not in {netlist_path}")
        width, height = (round(size * 1000) for size in sizes[master])
        if orientation in SWAPPED:
            width, height = height, width
        box = pya.Box(x * scale, y * scale, x * scale + width, y * scale + height)
        prefix = units[name][0]
        counts[prefix] += 1
        if master.startswith("fakeram"):
            srams.append((name, prefix, box))
            cell.shapes(sram_layers[prefix]).insert(box)
            cell.shapes(frame_layer).insert(box)
        else:
            cell.shapes(layers[prefix]).insert(box)
    for name, prefix, box in srams:
        label = next((text for key, text in SRAM_NAMES if key in name), None)
        if label is None:
            unit_sizes.fail(f"no label for SRAM {name}")
        if label.startswith("generator"):
            label += re.search(r"gen_generator\[(\d+)\]", name).group(1)
        add_text(cell, text_layer, label, box.center().x, box.center().y, 3600, vertical=True)
    cell.shapes(frame_layer).insert(pya.Box(left, bottom, right, top))

    # Mark each spare group with a square on its centre
    half = SPARE_MARKER // 2
    for group, box in spare_boxes.items():
        centre = box.center()
        layer = used_layer if group in used_groups else spare_layer
        cell.shapes(layer).insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # Add the legend below the die
    margin = 3000
    legend_y = bottom - 8000
    x = left
    for prefix, title, _ in GROUPS:
        cell.shapes(layers[prefix]).insert(pya.Box(x, legend_y - 2000, x + 4000, legend_y + 2000))
        x += 6000 + add_text(cell, text_layer, title, x + 6000, legend_y, 3200, centre=False)
        x += 14000
    cell.shapes(sram_layers[""]).insert(pya.Box(x, legend_y - 2000, x + 4000, legend_y + 2000))
    cell.shapes(frame_layer).insert(pya.Box(x, legend_y - 2000, x + 4000, legend_y + 2000))
    add_text(cell, text_layer, "SRAM, named by unit", x + 6000, legend_y, 3200, centre=False)
    if spare_boxes:
        legend_y -= 7000
        cell.shapes(spare_layer).insert(pya.Box(left, legend_y - 2000, left + 4000, legend_y + 2000))
        x = left + 6000 + add_text(cell, text_layer, f"spare cell group ({len(spare_boxes) - len(used_groups)})",
                                   left + 6000, legend_y, 3200, centre=False)
        if used_groups:
            x += 14000
            cell.shapes(used_layer).insert(pya.Box(x, legend_y - 2000, x + 4000, legend_y + 2000))
            add_text(cell, text_layer, f"group with spares used ({len(used_groups)})", x + 6000, legend_y, 3200,
                     centre=False)
    legend_bottom = legend_y - 2000 - margin

    # Colour the layers
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()
    for index, (prefix, _, colour) in enumerate(GROUPS):
        for datatype, fill in ((0, colour), (1, shade(colour, 0.45))):
            node = pya.LayerPropertiesNode()
            node.source = f"{index + 1}/{datatype}@1"
            node.fill_color = fill
            node.frame_color = fill
            node.dither_pattern = 0
            node.width = 0
            view.insert_layer(view.end_layers(), node)
    for source, width in (("100/0@1", 1), ("101/0@1", 0)):
        node = pya.LayerPropertiesNode()
        node.source = source
        node.fill_color = 0xffffff
        node.frame_color = 0xffffff
        node.dither_pattern = 1 if source.startswith("100") else 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    for source, fill in (("102/0@1", SPARE_COLOUR), ("103/0@1", USED_COLOUR)):
        node = pya.LayerPropertiesNode()
        node.source = source
        node.fill_color = fill
        node.frame_color = 0x101010
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    # Save the die and legend
    view.set_config("background-color", "#101010")
    view.set_config("grid-visible", "false")
    window = pya.DBox(left * 0.001 - margin * 0.001, legend_bottom * 0.001,
                      right * 0.001 + margin * 0.001, top * 0.001 + margin * 0.001)
    height = round(arguments.width * window.height() / window.width())
    view.zoom_box(window)
    view.save_image(arguments.picture, arguments.width, height)
    for prefix, title, _ in GROUPS:
        print(f"  {title:16} {counts[prefix]:8,d} cells")
    print(f"  {'spare groups':16} {len(spare_boxes):8,d}, {len(used_groups)} with cells used")
    print(f"wrote {arguments.picture} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
