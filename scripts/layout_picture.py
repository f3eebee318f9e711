#!/usr/bin/env python3
"""Layout picture"""
import os
import sys

import pya

# Read the DEF with the kit's LEF views
platform = os.environ["PLATFORM_DIR"]
source, picture = sys.argv[1], sys.argv[2]
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"]
config.lef_files += [platform + f"/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL", "R")]
config.lef_files += [platform + f"/lef/{macro}.lef" for macro in ("fakeram7_256x32", "fakeram_256x64", "fakeram_256x128")]
config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier_levels = 1
view.min_hier_levels = 0
layout = view.active_cellview().layout()

# Colour the signal layers M2 to M7 and outline the cells
view.clear_layers()
colours = {20: 0x4080ff, 30: 0x40c040, 40: 0xff4040, 50: 0xffb000, 60: 0xc040ff, 70: 0x00d0d0}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in colours or info.datatype != 0:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colours[info.layer]
    node.frame_color = colours[info.layer]
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
outline = pya.LayerPropertiesNode()
outline.source = "235/0@1"
outline.frame_color = 0xffffff
outline.fill_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

# Save the whole die
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(picture, 900, 450)
print("wrote", picture)
