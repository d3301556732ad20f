# ----------------------------------------------------------------------
# stream_gds.py
# GDS from the final DEF with the kit's cell layouts
# ----------------------------------------------------------------------

import re
import sys

import pya

# Variables from klayout -rd: top, def_file, lef_files, gds_files, map_file, out_file
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = map_file
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = True
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# ======================================================================
# Cell layouts in place of the LEF views
# ======================================================================

# The DEF reader makes every master from its LEF. Those cells are emptied
# and the kit's GDS fills them by name, while the vias stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The SRAM views hold empty placeholder cells of their bit kit
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and not placeholder.match(cell.name)]
if empty:
    sys.exit(f"stream_gds: cells without layout: {' '.join(sorted(empty))}")

# No date in the library and cell headers, so that two builds of one
# commit give the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out_file, save)
print(f"stream_gds: {out_file}, {result.cells()} cells")
