import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, picture_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
routed = len(sys.argv) > 4 and sys.argv[4] == "routed"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(sram_lef, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("256x64", "256x48", "256x32")
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()

# cell and macro outlines, the TopMetal1 straps and the pins
shown = {"OUTLINE": 0x3060c0, "TopMetal1": 0xd0d0d0}
# Fill cells cover the whole core once routed, so the routed picture shows the wiring
# instead of the cell outlines.
if routed:
    shown = {"Metal2": 0x4070c0, "Metal3": 0x40a040, "Metal4": 0xc09030, "Metal5": 0xa050a0, "TopMetal1": 0xd0d0d0}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source_name or properties.name or ""
    base = name.split(".")[0].split(" ")[0]
    pin = "PIN" in name.upper() and not base.startswith("TopMetal")
    properties.visible = base in shown or pin
    if base in shown:
        properties.fill_color = shown[base]
        properties.frame_color = shown[base]
        properties.dither_pattern = 1 if base == "OUTLINE" else 2
    if pin:
        properties.fill_color = 0xc02020
        properties.frame_color = 0xc02020
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(picture_path, width, int(width / 1.3))
