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

# Units of a stage block, and the shared units that a top with hardened blocks keeps
BLOCK_GROUPS = (
    ("u_peak", "peak detector", 0x3d8fe0),
    ("u_alloc", "allocator", 0xf0a030),
    ("gen_generator", "pulse generators", 0x3cb371),
    ("u_delay", "delay", 0xe0506e),
    ("u_combiner", "combiner", 0xa070e0),
    ("u_capture", "capture", 0x30c0c0),
    ("rest", "rest", 0x8c8c8c),
)
TOP_GROUPS = (
    ("u_input", "input", 0xa070e0),
    ("u_channelizer", "channelizer", 0x30c0c0),
    ("u_tracker", "tracker", 0xc8c8c8),
    ("u_builder", "pulse builder", 0xc87850),
    ("u_regs", "registers", 0xff80c0),
    ("u_ring_cdc", "ring CDC", 0x8090ff),
    ("u_ring_node", "ring node", 0x70e0a0),
    ("u_output", "output", 0xe8e8a0),
    ("rest", "rest", 0x707070),
)
BLOCK_SHADE = 0.55

SRAM_NAMES = (("gen_generator[", "generator "), ("u_delay", "delay"), ("u_sram_ping", "capture ping"),
              ("u_sram_pong", "capture pong"), ("u_library", "pulse library"))
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
SPARE = re.compile(r"^(spare_\d+_\d+)_\w+$")
SPARE_COLOUR = 0xffe000
USED_COLOUR = 0x00e8ff
BLOCK_SPARE_COLOUR = 0xff7000
SPARE_MARKER = 5000
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;$")
PIN_DIRECTION = re.compile(r"^-\s+(\S+)\s.*\+\s+DIRECTION\s+(\w+)")
SWAPPED = ("E", "W", "FE", "FW")
ORIENTATIONS = {"N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
                "FN": pya.Trans.M90, "FW": pya.Trans.M135, "FS": pya.Trans.M0, "FE": pya.Trans.M45}
MIRROR_NAMES = {"FS": "MX", "FN": "MY", "FW": "MX90", "FE": "MY90"}


def shade(colour, factor):
    return sum(int(((colour >> shift) & 0xff) * factor) << shift for shift in (16, 8, 0))


def read_def(path, pins=False):
    """Design name, database units, die box and placed components of a DEF, and the direction of each pin"""
    design = units = die = None
    components = []
    directions = {}
    declared = None
    section = None
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    unit_sizes.fail(f"die area is not a rectangle: {line}")
                die = numbers
            elif line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
                if not pins:
                    break
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END PINS"):
                break
            elif section == "components" and line.startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    unit_sizes.fail(f"unparsed component: {line[:120]}")
                name, master, x, y, orientation = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orientation))
            elif section == "pins" and line.startswith("-"):
                match = PIN_DIRECTION.match(line)
                if match:
                    directions[re.sub(r"\[\d+\]$", "", match.group(1))] = match.group(2)
    if units is None or die is None or declared is None:
        unit_sizes.fail(f"{path} has no units, die area or components")
    if len(components) != declared:
        unit_sizes.fail(f"{path} declares {declared} components and places {len(components)}")
    return design, units, die, components, directions


def text_region(text, height):
    region = pya.TextGenerator.default_generator().text(text, 0.001)
    region.transform(pya.ICplxTrans(height / region.bbox().height(), 0, False, 0, 0))
    return region


def add_text(cell, layer, text, x, y, height, vertical=False, centre=True):
    """Write text as polygons, so that it scales with the picture"""
    region = text_region(text, height)
    box = region.bbox()
    region.move(-box.left - (box.width() // 2 if centre else 0), -box.bottom - box.height() // 2)
    if vertical:
        region.transform(pya.ICplxTrans(1.0, 90, False, 0, 0))
    region.move(int(x), int(y))
    cell.shapes(layer).insert(region)
    return region.bbox().width()


def sram_label(name):
    label = next((text for key, text in SRAM_NAMES if key in name), None)
    if label is None:
        unit_sizes.fail(f"no label for SRAM {name}")
    if label.startswith("generator"):
        label += re.search(r"gen_generator\[(\d+)\]", name).group(1)
    return label


def drop_instances(netlist, names):
    """Take cells out of the netlist and let the nets that they drive count as inputs"""
    for name in names:
        del netlist.masters[name]
    dropped = set(names)
    for net, loads in netlist.loads.items():
        netlist.loads[net] = [load for load in loads if load not in dropped]
    for net, (driver, _) in list(netlist.drivers.items()):
        if driver in dropped:
            del netlist.drivers[net]
            netlist.ports[net] = "input"


def block_units(netlist):
    """Units of a stage block's own netlist, whose names lack the stage prefix of the flat design"""
    flat_unit_of = unit_sizes.unit_of
    unit_sizes.unit_of = lambda name, generators: flat_unit_of(f"{unit_sizes.STAGES[0]}.{name}", generators)
    try:
        return unit_sizes.assign(netlist)
    finally:
        unit_sizes.unit_of = flat_unit_of


def read_block(path, sizes):
    """Outline, cell boxes by unit, SRAMs and spare groups of a routed stage block, in nm"""
    print(f"reading {path}", flush=True)
    design, units, die, components, directions = read_def(path, pins=True)
    scale = 1000 // units
    cells = collections.defaultdict(list)
    srams = []
    spares = collections.defaultdict(pya.Box)
    for name, master, x, y, orientation in components:
        if PHYSICAL.match(master):
            continue
        width, height = (round(size * 1000) for size in sizes[master])
        if orientation in SWAPPED:
            width, height = height, width
        box = pya.Box(x * scale, y * scale, x * scale + width, y * scale + height)
        spare = SPARE.match(name)
        if spare:
            spares[spare.group(1)] += box
        elif master.startswith("fakeram"):
            srams.append((name, box))
        else:
            cells[name.split(".")[0]].append(box)
    outline = pya.Box(*(value * scale for value in die))
    return design, outline, cells, srams, [box.center() for box in spares.values()], directions


def placement(orientation, outline, x, y):
    """Transformation that puts a block's outline at a DEF location in the given orientation"""
    rotate = pya.Trans(ORIENTATIONS[orientation], 0, 0)
    moved = outline.transformed(rotate)
    return pya.Trans(ORIENTATIONS[orientation], x - moved.left, y - moved.bottom)


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF by lane and stage")
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--netlist", help="netlist of the same layout, by default the DEF's name with .v")
    parser.add_argument("--top", default="irbis_cfr", help="top module of the level: cfr_stage draws a stage block")
    parser.add_argument("--block-def", action="append", default=[],
                        help="routed DEF of a hardened block that the layout places, drawn in each copy")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()
    netlist_path = arguments.netlist or re.sub(r"\.def$", ".v", arguments.def_file)
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        unit_sizes.fail("PLATFORM_DIR is not set")
    for path in [arguments.def_file, netlist_path] + arguments.block_def:
        if not os.path.isfile(path):
            unit_sizes.fail(f"no file {path}")
    stage_block = arguments.top == "cfr_stage"

    # Read the hardened blocks, whose pins the top's netlist needs
    directions, sizes = unit_sizes.read_views(platform)
    blocks = {}
    for path in arguments.block_def:
        master, outline, cells, srams, spares, pins = read_block(path, sizes)
        blocks[master] = (outline, cells, srams, spares)
        directions[master] = pins
        print(f"  {master}: {sum(len(boxes) for boxes in cells.values()):,d} cells, {len(srams)} SRAMs, "
              f"{len(spares)} spare groups", flush=True)

    # Find each cell's unit from the netlist. Spare cells belong to no unit and are drawn apart.
    netlist = unit_sizes.Netlist(netlist_path, directions)
    used_groups = set()
    for name in [name for name in netlist.masters if SPARE.match(name)]:
        if not name.endswith("_tielo") and any(netlist.outputs.get(name, [])):
            used_groups.add(SPARE.match(name).group(1))

    # Let the nets that used spares and blocks drive count as inputs, so that the units around them are found
    drop_instances(netlist, [name for name, master in netlist.masters.items()
                             if SPARE.match(name) or master in blocks])
    units, _, _ = block_units(netlist) if stage_block else unit_sizes.assign(netlist)
    if stage_block:
        groups = BLOCK_GROUPS
        group_of = {unit: unit[1] for unit in units.values()}
    elif blocks:
        groups = TOP_GROUPS
        group_of = {unit: unit[1] for unit in units.values()}
    else:
        groups = GROUPS
        group_of = {unit: unit[0] for unit in units.values()}

    # Read the placement
    print(f"reading {arguments.def_file}", flush=True)
    _, def_units, die, components, _ = read_def(arguments.def_file)
    if 1000 % def_units:
        unit_sizes.fail(f"DEF units of {def_units} per um do not divide 1 nm")
    scale = 1000 // def_units
    left, bottom, right, top = (value * scale for value in die)
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("picture")
    layers = {prefix: layout.layer(index + 1, 0) for index, (prefix, _, _) in enumerate(groups)}
    sram_layers = {prefix: layout.layer(index + 1, 1) for index, (prefix, _, _) in enumerate(groups)}
    stage_layers = {prefix: layout.layer(index + 50, 0) for index, (prefix, _, _) in enumerate(GROUPS)}
    stage_sram_layers = {prefix: layout.layer(index + 50, 1) for index, (prefix, _, _) in enumerate(GROUPS)}
    frame_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    spare_layer = layout.layer(102, 0)
    used_layer = layout.layer(103, 0)
    block_spare_layer = layout.layer(104, 0)
    block_frame_layer = layout.layer(105, 0)
    counts = collections.Counter()
    spare_boxes = collections.defaultdict(pya.Box)

    # Draw the cells by group and the SRAMs with their names, and each block copy with its cells,
    # SRAMs and spare groups
    srams = []
    copies = []
    block_spares = []
    for name, master, x, y, orientation in components:
        if PHYSICAL.match(master):
            continue
        if master in blocks:
            outline, cells, block_srams, spares = blocks[master]
            place = placement(orientation, outline, x * scale, y * scale)
            stage = name if name in stage_layers else ""
            for boxes in cells.values():
                for box in boxes:
                    cell.shapes(stage_layers[stage]).insert(box.transformed(place))
            for sram, box in block_srams:
                cell.shapes(stage_sram_layers[stage]).insert(box.transformed(place))
                srams.append((f"{name}.{sram}", None, box.transformed(place)))
            block_spares.extend(place * point for point in spares)
            copies.append((name, master, orientation, outline.transformed(place), place))
            counts[name] += sum(len(boxes) for boxes in cells.values())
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
        prefix = group_of[units[name]]
        counts[prefix] += 1
        if master.startswith("fakeram"):
            srams.append((name, prefix, box))
        else:
            cell.shapes(layers[prefix]).insert(box)
    for name, prefix, box in srams:
        if prefix is not None:
            cell.shapes(sram_layers[prefix]).insert(box)
        cell.shapes(frame_layer).insert(box)
        add_text(cell, text_layer, sram_label(name), box.center().x, box.center().y, 3600, vertical=True)
    cell.shapes(frame_layer).insert(pya.Box(left, bottom, right, top))

    # Outline and name each block copy. A flag in the copy's south-west corner as drawn, which a
    # mirrored copy shows upside down, tells the orientation apart. The name stands between the
    # block's lower rows of spare groups.
    for name, master, orientation, box, place in copies:
        cell.shapes(block_frame_layer).insert(pya.Region(box) - pya.Region(box.enlarged(-800, -800)))
        flag = pya.Region(pya.Box(3000, 3000, 4000, 15000)) + pya.Region(pya.Box(4000, 11000, 10000, 15000)) \
            + pya.Region(pya.Box(4000, 7000, 8000, 9000))
        cell.shapes(block_frame_layer).insert(flag.transformed(place))
        title = name + (f" ({MIRROR_NAMES[orientation]})" if orientation in MIRROR_NAMES else "")
        outline = blocks[master][0]
        anchor = place * pya.Point(outline.center().x, outline.bottom + outline.height() * 31 // 100)
        add_text(cell, text_layer, title, anchor.x, anchor.y, 6000)

    # Mark each spare group with a square on its centre
    half = SPARE_MARKER // 2
    for group, box in spare_boxes.items():
        centre = box.center()
        layer = used_layer if group in used_groups else spare_layer
        cell.shapes(layer).insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    for centre in block_spares:
        cell.shapes(block_spare_layer).insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # Add the legend below the die, a line at a time
    margin = 3000
    legend_y = bottom - 8000
    x = left

    def legend(layers_of_key, title, frame=False):
        nonlocal x, legend_y
        width = text_region(title, 3200).bbox().width()
        if x > left and x + 6000 + width > right:
            x = left
            legend_y -= 7000
        for layer in layers_of_key:
            cell.shapes(layer).insert(pya.Box(x, legend_y - 2000, x + 4000, legend_y + 2000))
        if frame:
            cell.shapes(frame_layer).insert(pya.Box(x, legend_y - 2000, x + 4000, legend_y + 2000))
        x += 6000 + add_text(cell, text_layer, title, x + 6000, legend_y, 3200, centre=False) + 14000

    if copies:
        for prefix, title, _ in GROUPS[:4]:
            legend([stage_layers[prefix]], f"{title} block")
    for prefix, title, _ in groups:
        legend([layers[prefix]], title)
    legend([sram_layers[groups[-1][0]]], "SRAM, named by unit", frame=True)
    if spare_boxes or block_spares:
        x = left
        legend_y -= 7000
        if spare_boxes:
            legend([spare_layer], f"spare cell group ({len(spare_boxes) - len(used_groups)})")
        if used_groups:
            legend([used_layer], f"group with spares used ({len(used_groups)})")
        if block_spares:
            legend([block_spare_layer], f"spare cell group in a block ({len(block_spares)})")
    legend_bottom = legend_y - 2000 - margin

    # Colour the layers
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()

    def add_layer(source, fill, frame, dither, width):
        node = pya.LayerPropertiesNode()
        node.source = source
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for index, (prefix, _, colour) in enumerate(groups):
        for datatype, fill in ((0, colour), (1, shade(colour, 0.45))):
            add_layer(f"{index + 1}/{datatype}@1", fill, fill, 0, 0)
    if copies:
        for index, (prefix, _, colour) in enumerate(GROUPS):
            for datatype, fill in ((0, shade(colour, BLOCK_SHADE)), (1, shade(colour, 0.45 * BLOCK_SHADE))):
                add_layer(f"{index + 50}/{datatype}@1", fill, fill, 0, 0)
    for source, width in (("100/0@1", 1), ("101/0@1", 0)):
        add_layer(source, 0xffffff, 0xffffff, 1 if source.startswith("100") else 0, width)
    if copies:
        add_layer("105/0@1", 0xffffff, 0xffffff, 0, 0)
    for source, fill in (("102/0@1", SPARE_COLOUR), ("103/0@1", USED_COLOUR), ("104/0@1", BLOCK_SPARE_COLOUR)):
        add_layer(source, fill, 0x101010, 0, 1)

    # Save the die and legend
    view.set_config("background-color", "#101010")
    view.set_config("grid-visible", "false")
    window = pya.DBox(left * 0.001 - margin * 0.001, legend_bottom * 0.001,
                      right * 0.001 + margin * 0.001, top * 0.001 + margin * 0.001)
    height = round(arguments.width * window.height() / window.width())
    view.zoom_box(window)
    view.save_image(arguments.picture, arguments.width, height)
    for name, master, orientation, _, _ in copies:
        print(f"  {name:16} {counts[name]:8,d} cells of {master}, {orientation}")
    for prefix, title, _ in groups:
        print(f"  {title:16} {counts[prefix]:8,d} cells")
    print(f"  {'SRAMs':16} {len(srams):8,d}")
    print(f"  {'spare groups':16} {len(spare_boxes):8,d}, {len(used_groups)} with cells used"
          + (f", {len(block_spares)} more in the blocks" if block_spares else ""))
    print(f"wrote {arguments.picture} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
