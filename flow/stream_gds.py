# t2_estimator GDS from the final DEF

import re

import pya

# Read the DEF with the platform's layer map and absolute LEF paths, so that
# no via or cell view depends on the folder the DEF sits in
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"Reading {def_file}")
layout.read(def_file, options)
top_cell = layout.cell(top)

# Empty the LEF views of the cells, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell and SRAM layouts
for gds in gds_files.split():
    print(f"Merging {gds}")
    layout.read(gds)

# Copy the top cell and what it uses, and stop on any cell left empty.
# The SRAMs' bit-cell kit holds empty cells by design.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
missing = [cell.name for cell in output.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
if missing:
    raise RuntimeError(f"cells without layout: {' '.join(sorted(missing))}")
print(f"{output.cells()} cells")

output.write(gds_out)
print(f"Wrote {gds_out}")
