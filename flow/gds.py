# Stream a routed DEF to GDS with the kit's cell layouts

import re
import sys

import pya

# Arguments from klayout -rd
def_file = globals()["def_file"]
tech_file = globals()["tech_file"]
lef_files = globals()["lefs"].split(",")
gds_files = globals()["gds_files"].split(",")
out_file = globals()["out_file"]
design = globals()["design"]

# Read the DEF with the kit's layer map and the flow's LEFs
# The technology's map file is found next to the .lyt, and the LEF paths are
# given whole, so the DEF may lie in any folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = technology.eff_path(options.lefdef_config.map_file)
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}, {layout.cells()} cells")

# Empty the cells that the LEFs made, then read their real layouts
top = layout.cell(design)
if top is None:
    print(f"gds: no cell {design} in {def_file}")
    sys.exit(1)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files:
    layout.read(path)
    print(f"gds: merged {path}")

# A hardened block's GDS holds the kit's cells again: its cells take the place
# of those of the same name, so that no shape is drawn twice
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in [name for name in globals().get("block_gds", "").split(",") if name]:
    layout.read(path, block_options)
    print(f"gds: merged block {path}")

# Fail on a cell that no GDS filled
# Some of the SRAM's bit-cell kit cells are empty in the kit's own GDS.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and not allowed_empty.match(cell.name):
        empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")
    sys.exit(1)

# Copy pin shapes from datatype 16 to 20, where the kit's DRC reads them
for info in layout.layer_infos():
    if info.datatype == 16:
        source = layout.layer(info)
        target = layout.layer(pya.LayerInfo(info.layer, 20))
        for index in [top.cell_index()] + list(top.called_cells()):
            cell = layout.cell(index)
            # A block's cells were copied when the block was streamed
            if cell.shapes(target).is_empty():
                cell.shapes(target).insert(cell.shapes(source))
        print(f"gds: copied {info.layer}/16 to {info.layer}/20")

# Write the design's cell and everything below it
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)
result.write(out_file)
print(f"gds: wrote {out_file}")
