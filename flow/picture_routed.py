# ===========================================================================
# picture_routed.py -- layout picture of the routed block
# ===========================================================================

import os
import re

import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_128x64.lef",
]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef_dir + name for name in lef_names]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.special_routing_suffix = ".SUPPLY"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Layer styles
# Boxes of the standard cells and of the macros show the placement, and M7
# gives the top supply straps.
# Cell sizes come from the LEF, since the cells carry no outline shapes.
sizes = {}
for name in lef_names[1:]:
    text = open(lef_dir + name).read()
    for macro, size_x, size_y in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[macro] = (size_x, size_y)

cell_layer = layout.layer(1000, 0, "CELLS")
macro_layer = layout.layer(1001, 0, "MACROS")
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or name.startswith("FILLER"):
        continue
    size_x, size_y = (round(float(value) / layout.dbu) for value in sizes[name])
    box = pya.Box(0, 0, size_x, size_y).transformed(instance.trans)
    if name.startswith(("fakeram", "fakeregfile")):
        top.shapes(macro_layer).insert(box)
    else:
        top.shapes(cell_layer).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()

styles = [
    ("CELLS",     "#3868c8", "#3868c8", 0),
    ("MACROS",    "#8c2a2a", "#4a1010", 0),
    ("M3",        "#40a040", "#40a040", 5),
    ("M4",        "#d08030", "#d08030", 5),
    ("M5",        "#a050c0", "#a050c0", 5),
    ("M6",        "#30a0a0", "#30a0a0", 5),
    ("M7",        "#c03030", "#c03030", 5),
    ("M7.SUPPLY", "#e8d070", "#e8d070", 9),
    ("M3.PIN",    "#101010", "#101010", 0),
]
for name, fill, frame, pattern in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            props = pya.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}@1"
            props.fill_color = int(fill[1:], 16)
            props.frame_color = int(frame[1:], 16)
            props.dither_pattern = pattern
            view.insert_layer(view.end_layers(), props)

view.max_hier()
view.update_content()
view.zoom_fit()
view.save_image(out_file, int(width), int(height))
