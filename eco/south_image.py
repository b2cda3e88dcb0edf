"""South centre of the routed ECO strip, drawn by KLayout, with the ECO's new cells outlined."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, lane_lef, new_cells, image = sys.argv[1:5]
x_min, y_min, x_max, y_max = (float(value) for value in sys.argv[5:9])
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef")] + [os.path.abspath(lane_lef)]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False

view = lay.LayoutView()
index = view.load_layout(def_file, options, True)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# New cells as outlines on a layer of their own
marked = layout.layer(db.LayerInfo(1000, 0, "ECO"))
with open(new_cells) as listing:
    for line in listing:
        fields = line.split()
        if len(fields) == 5:
            box = db.DBox(*(float(value) for value in fields[1:]))
            top.shapes(marked).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                db.DPoint(box.left, box.top), box.p1], 0.03))
view.add_missing_layers()

# Cells by their M1 pins, routing by layer, ports, the lanes' M4 obstruction
shown = {"M1.PIN": "#9aa8c0", "M2": "#4a7bd0", "M3": "#3fa04a", "M4": "#d08020", "M5": "#c02060",
         "M6": "#8040c0", "M7": "#20a0a0", "M4.OBS": "#f0e0c0", "M5.PIN": "#000000", "ECO": "#e00000"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0].split("@")[0]
    properties.visible = name in shown
    if name in shown:
        properties.fill_color = int(shown[name][1:], 16)
        properties.frame_color = int(shown[name][1:], 16)
        properties.dither_pattern = 1 if name in ("ECO", "M5.PIN") else 5
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

width = 1800
height = max(300, int(width * (y_max - y_min) / (x_max - x_min)))
view.zoom_box(db.DBox(x_min, y_min, x_max, y_max))
view.save_image(image, width, height)
