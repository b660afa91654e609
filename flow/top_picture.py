import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, region_lef, image = sys.argv[1], sys.argv[2], sys.argv[3]
routing = len(sys.argv) > 4 and sys.argv[4] == "routing"
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")

# LAYOUT
# Partitions and cells as outlines, the keep-out's obstructions and the
# TopMetal2 straps, without labels.
# The routed view adds the signal wires on Metal2 to Metal5.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    region_lef,
]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE"
config.produce_labels = False
config.produce_lef_labels = False
config.produce_lef_pins = False
config.produce_obstructions = True
config.produce_blockages = True
config.produce_via_geometry = False
config.produce_routing = routing

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# The abstract has no shapes that are drawn, so its instances have an empty
# bounding box. Each partition gets a box of the size given in its LEF.
with open(region_lef) as handle:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
layout = view.cellview(0).layout()
top = view.cellview(0).cell
outline = db.Box(0, 0, round(float(size.group(1)) / layout.dbu), round(float(size.group(2)) / layout.dbu))
partition_layer = layout.layer(db.LayerInfo("PARTITION"))
for instance in top.each_inst():
    if instance.cell.name.startswith("mvi_region"):
        top.shapes(partition_layer).insert(outline.transformed(instance.trans))
view.add_missing_layers()

# COLOURS
# The partitions' own obstructions are hidden (their cells are not in the
# abstract), so only the top's blockages show on Metal1.
shown = {
    "OUTLINE": 0x4060c0,
    "PARTITION": 0x808080,
    "TopMetal2": 0xf0d0a0,
    "Metal1.BLK": 0xc03030,
    "PLACEMENT_BLK": 0xc03030,
}
if routing:
    shown.update({"Metal2": 0xc03030, "Metal3": 0x3050c0, "Metal4": 0x30a050, "Metal5": 0xd08030})
hollow = ("OUTLINE", "PARTITION", "PLACEMENT_BLK")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = view.cellview(0).layout().get_info(properties.layer_index()).name
    key = name if name in shown else name.split(".")[0]
    properties.visible = key in shown and not name.endswith(".OBS")
    if properties.visible:
        properties.fill_color = shown[key]
        properties.frame_color = shown[key]
        properties.dither_pattern = 1 if key in hollow else 0
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(image, 1600, 820)
