"""pfe_tile GDS: the final DEF merged with the kit's cell layouts in KLayout.

Run with the Python that has the klayout module:
    python3 flow/pfe_tile/gds.py FINAL.def OUT.gds
"""

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1], sys.argv[2]

# Layer map and reader settings from the platform's technology file; the
# LEF paths there are relative, so they are given here in full
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")
]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The DEF reader draws each cell from its LEF. Empty those cells, keeping the
# vias, so that the kit's GDS fills them in place.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for flavour in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# Every cell that the top places must now have a layout
empty = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")
)
if empty:
    sys.exit(f"pfe_tile: {len(empty)} cells without a layout: {' '.join(empty[:10])}")

# Only the top and what it places go out; the kit's other cells stay behind
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.cell_index() not in top.called_cells():
        layout.delete_cell(cell.cell_index())
if len(layout.top_cells()) != 1:
    sys.exit("pfe_tile: the GDS has more than one top cell")

# No time stamp, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
top.write(gds_file, save_options)
print(f"pfe_tile: wrote {gds_file}, {len(list(top.each_inst()))} instances in {top.name}")
