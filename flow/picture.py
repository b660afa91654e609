import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# LAYOUT
# Cells as outlines and the supply straps above Metal4, without labels,
# so that the floorplan stays readable at a small size.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/{sram}.lef",
]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE"
config.produce_labels = False
config.produce_lef_labels = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_via_geometry = False
config.produce_routing = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# COLOURS
shown = {
    "OUTLINE": 0x4060c0,
    "Metal5": 0xd08030,
    "TopMetal1": 0x30a050,
    "Metal2": 0xc03030,
    "Metal3": 0xc03030,
    "Metal4": 0xc03030,
}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    base = view.cellview(0).layout().get_info(properties.layer_index()).name.split(".")[0]
    properties.visible = base in shown
    if base in shown:
        properties.fill_color = shown[base]
        properties.frame_color = shown[base]
        properties.dither_pattern = 1 if base == "OUTLINE" else 0
    view.set_layer_properties(layers, properties)
    layers.next()

# An optional window in um (x1 y1 x2 y2) shows one part, such as a channel.
if len(sys.argv) > 3:
    x1, y1, x2, y2 = (float(value) for value in sys.argv[3].split())
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(image, 1600, round(1600 * (y2 - y1) / (x2 - x1)))
else:
    view.zoom_fit()
    view.save_image(image, 1200, 1700)
