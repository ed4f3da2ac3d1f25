# ----------------------------------------------------------------------------
# stream_gds.py
# DEF to GDS with the kit's cell and SRAM layouts
# ----------------------------------------------------------------------------

# klayout -b -r flow/stream_gds.py -rd def_file=... -rd out_file=...
#   -rd top_cell=... -rd tech_file=... -rd layer_map=... -rd lef_files="..."
#   -rd gds_files="..." -rd allow_empty=REGEX

import re
import sys

import pya

# ============================================================================
# Read the DEF
# ============================================================================

# LEF paths are given whole, because the technology file would look for
# them beside the DEF and the GDS would lose its vias with a warning only
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_cell).cell_index()

# LEF abstracts give way to the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# ============================================================================
# Copy the design's own tree and check it
# ============================================================================

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_cell).copy_tree(layout.cell(top_cell))

empty_allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (empty_allowed and empty_allowed.match(cell.name)):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_cell and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed in {top_cell}")
        errors += 1

if errors:
    sys.exit(1)

result.write(out_file)
print(f"Wrote {out_file}: {result.cells()} cells")
