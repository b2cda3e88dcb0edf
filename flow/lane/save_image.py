"""Lane picture from its placed or routed DEF, drawn by KLayout."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image = sys.argv[1], sys.argv[2]
routed = len(sys.argv) > 3 and sys.argv[3] == "routed"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_64x64.lef",
    "fakeregfile_128x64.lef")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
# Draw macros from their LEF, since the fakeram GDS is empty
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Cells by their M1, macros by their M4 obstruction, pins on M5 and M6
shown = {"M1": "#4060a0", "M4": "#d08020", "M5.PIN": "#c02020", "M6.PIN": "#20a020", "OUTLINE": "#000000"}
# Routed: signal wires by layer over the cells
if routed:
    shown = {"M1": "#b0c0e0", "M2": "#6080c0", "M3": "#60a060", "M4": "#d08020", "M5": "#c04040",
             "M6": "#a040a0", "OUTLINE": "#000000"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0]
    properties.visible = name in shown
    if name in shown:
        properties.fill_color = int(shown[name][1:], 16)
        properties.frame_color = int(shown[name][1:], 16)
    layer.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.save_image(image, 900, 990)
