import os
import sys

import klayout.db as db

definition, region_lef, region_stream, stream = sys.argv[1:5]
design = "mvi_top"
partition = "mvi_region"
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")

# DEF WITH THE PLATFORM'S TECHNOLOGY
# The LEFs are given by absolute path, because the technology file names
# them relative to the DEF and a DEF read from another folder loses its vias.
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    region_lef,
]
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {definition}")

# CELL LAYOUTS
# The cells read from LEF are emptied and filled again from the kit's GDS
# and from the partition's own stream. Cells are matched by name, so the kit
# cells inside the partition's stream are not added a second time.
def fill(cell, source, source_cell):
    for index in source.layer_indexes():
        cell.shapes(layout.layer(source.get_info(index))).insert(source_cell.shapes(index))
    for instance in source_cell.each_inst():
        child = source.cell(instance.cell_index)
        target = layout.cell(child.name)
        if target is None:
            target = layout.create_cell(child.name)
        if target.is_empty():
            fill(target, source, child)
        array = instance.cell_inst.dup()
        array.cell_index = target.cell_index()
        cell.insert(array)


placed_cells = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        placed_cells.append(cell.name)
streams = [f"{platform}/gds/sg13g2_stdcell.gds"]
if os.path.exists(region_stream):
    streams.append(region_stream)
for path in streams:
    print(f"reading {path}")
    source = db.Layout()
    source.read(path)
    for cell in list(layout.each_cell()):
        if cell.is_empty() and cell.cell_index() != top.cell_index() and source.has_cell(cell.name):
            fill(cell, source, source.cell(cell.name))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# CHECKS
# Without the partition's stream its cell stays empty, and the stream is
# written anyway for the top's own checks. It is then incomplete.
# The SRAM's bit cells are empty in the kit's GDS, so only the cells that
# the DEF places are checked for layout.
errors = 0
incomplete = False
for name in placed_cells:
    cell = merged.cell(name)
    if (cell is None or cell.is_empty()) and name == partition:
        print(f"WARNING cell {partition} has no layout: {region_stream} does not exist, the stream is incomplete")
        incomplete = True
    elif cell is None or cell.is_empty():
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
print(f"wrote {stream}{' (incomplete, no partition layout)' if incomplete else ''}")
