"""Stream the routed block to GDS: the DEF's wires and vias, with the kit's cell and SRAM layouts merged in.

klayout -b -r scripts/stream_gds.py -rd design_def=DEF -rd top=NAME -rd out_gds=GDS -rd lefs="..." -rd layouts="..."
"""
import os
import re

import pya

# the SRAM layouts leave some bit-cell views empty on purpose
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.abspath(design_def), options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"stream: no cell {top} in {design_def}")

# the LEF abstracts are emptied and replaced by the kit's layouts; the vias that the DEF reader made stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts.split():
    layout.read(os.path.abspath(path))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and cell.name != top and not EMPTY_ALLOWED.match(cell.name)]
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
if empty or orphans:
    raise RuntimeError(f"stream: {len(empty)} cells without layout {empty[:10]}, {len(orphans)} orphan cells {orphans[:10]}")

result.write(out_gds)
print(f"stream: {out_gds} written, {sum(1 for _ in result.each_cell())} cells")
