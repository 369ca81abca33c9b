# GDS of the routed block: the DEF streamed through the kit's layer map,
# with the cells' and SRAMs' own layouts in place of their LEF views.
# Run by KLayout with -rd for: layout_def, out, tech (.lyt), map, lefs, gds, allow_empty

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology file names its map and LEFs relative to the DEF, so they
# are given here with full paths, or the vias would be lost with a warning.
lefdef.map_file = map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# LEF views out, real layouts in
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

block = pya.Layout()
block.dbu = layout.dbu
block_top = block.create_cell(top.name)
block_top.copy_tree(top)

allowed = re.compile(allow_empty) if allow_empty else None
empty = []
for cell in block.each_cell():
    if cell.cell_index() == block_top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0 and not (allowed and allowed.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    print("merge_gds: %d cells have no layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))
    sys.exit(1)

block.write(out)
print("merge_gds: wrote %s with %d cells" % (out, block.cells()))
