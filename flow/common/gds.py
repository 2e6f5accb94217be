# Final GDS of one level: the routed DEF streamed with the kit's layer map, its cells filled from
# their GDS libraries. Run as: klayout -zz -rd KEY=VALUE ... -r gds.py
import re
import sys

import pya

design = globals()["design"]
tech = pya.Technology()
tech.load(globals()["tech_file"])
options = tech.load_layout_options

# The technology names its LEF relative to the DEF's folder, so every LEF is given in full.
options.lefdef_config.lef_files = globals()["lef_files"].split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(globals()["def_file"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {globals()['def_file']}")

# Abstracts from the LEFs give way to the cells' own layouts. Via cells stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
# A partition's GDS holds the kit's cells again, so a cell read twice is replaced, not doubled.
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for library in globals()["gds_files"].split():
    layout.read(library, library_options)

# Cells that may stay empty: SRAMs, whose kit ships no layout
allowed = re.compile(globals().get("allow_empty", "^$"))
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and not allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# A block's pins are drawn on the pin purpose only. Copying them to the drawing layer lets the
# wires of the level above, which may stop at a pin's edge, join them in the GDS.
if globals().get("copy_pins", "0") == "1":
    for info in layout.layer_infos():
        if info.datatype == 251:
            drawing = layout.layer(info.layer, 0)
            top.shapes(drawing).insert(top.shapes(layout.layer(info)))

# Only the design and what it calls go out.
keep = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep:
        layout.delete_cell(cell.cell_index())
layout.write(globals()["out_file"])
print(f"gds: wrote {globals()['out_file']} with {len(keep)} cells")
