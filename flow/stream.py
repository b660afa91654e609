import os
import sys

import klayout.db as db

definition, design, stream = sys.argv[1], sys.argv[2], sys.argv[3]
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"
cell_streams = [
    f"{platform}/gds/sg13g2_stdcell.gds",
    os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/{sram}.gds"),
]

# DEF WITH THE PLATFORM'S TECHNOLOGY
# The technology file names its LEFs relative to the DEF, and a DEF read
# from another folder then loses its vias with only a warning. The LEFs are
# given here by absolute path instead.
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/{sram}.lef",
]
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {definition}")

# CELL LAYOUTS
# The cells read from LEF are emptied and filled again from the kit's GDS.
# The via cells made from the DEF are kept.
placed_cells = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        placed_cells.append(cell.name)
for path in cell_streams:
    print(f"reading {path}")
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# The SRAM's bit cells are empty in the kit's GDS, so only the cells that
# the DEF places are checked for layout.
errors = 0
for name in placed_cells:
    if merged.cell(name) is None or merged.cell(name).is_empty():
        print(f"ERROR cell {name} has no layout")
        errors += 1
for cell in merged.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
via_cells = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
print(f"cells {merged.cells()}, via cells {via_cells}")
if via_cells == 0:
    print("ERROR no via cells, the DEF lost its vias")
    errors += 1
if errors:
    sys.exit(f"{errors} errors, {stream} not written")
merged.write(stream)
print(f"wrote {stream}")
