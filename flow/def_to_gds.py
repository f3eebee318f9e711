# DEF to GDS merge

import sys

import pya

def_file = globals()["def"]
lefs = lefs.split()
cell_files = cells.split()
allow_empty = globals().get("allow_empty", "fakeram")

# Read the cell layouts that stand in for the LEF abstracts
libraries = []
for name in cell_files:
    library = pya.Layout()
    library.read(name)
    libraries.append(library)
    print(f"read {name}: {library.cells()} cells")

# Read the DEF with the technology's layer map, the LEF paths given whole
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {layout.cells()} cells")

# Every instantiated cell must have a layout, apart from the SRAM macros, which the kit ships
# without one and which stay black boxes
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
missing = [name for name in empty if not name.startswith(allow_empty)]
print(f"cells without a layout: {len(empty)} ({', '.join(sorted(empty)[:8])})")
if missing:
    print(f"ERROR: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

# Copy the top level's pin shapes from the pin datatype to the drawing one, so that the metal
# under each port is there for the checks that trace wires to pins
pin_datatype = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawing = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
print(f"copied {copied} pin shapes of {top.name} to datatype 0")

layout.write(gds)
print(f"wrote {gds}")
