"""Placed strip picture from its DEF, drawn by KLayout."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, lane_lef, image = sys.argv[1], sys.argv[2], sys.argv[3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef")] + [os.path.abspath(lane_lef)]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
# The grid's rails and vias would cover every row: leave them out
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_via_geometry = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Cells by their M1 pins, lanes by their M4 obstruction, ports on M4 and M5
shown = {"M1.PIN": "#4060a0", "M4.OBS": "#d08020", "M4.PIN": "#c02020", "M5.PIN": "#c02020"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0].split("@")[0]
    properties.visible = name in shown
    if name in shown:
        properties.fill_color = int(shown[name][1:], 16)
        properties.frame_color = int(shown[name][1:], 16)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The strip is about 7.5:1, so the picture takes its aspect
box = view.active_cellview().cell.dbbox()
width = 2000
height = max(200, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(image, width, height)
