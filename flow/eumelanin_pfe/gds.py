# eumelanin_pfe GDS: the final DEF streamed with the kit's layer map, and the
# layouts of the cells merged in (standard cells, the tile)
#
# klayout -zz -r gds.py -rd def_file=DEF -rd lyt=LYT -rd lefs="A.lef B.lef"
#   -rd cell_gds="A.gds B.gds" -rd empty_ok=REGEX -rd gds=OUT.gds

import os
import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
# The reader takes relative LEF paths from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The cells that the DEF places from the LEF macros, as abstracts
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
abstracts = {layout.cell(index).name for index in top.each_child_cell()} & macros


# Copy a library cell into the layout under the same name. A child that the
# layout already holds by that name (a standard cell inside the tile) is
# used as it stands, so no cell is defined twice.
def merge(library, source, filled):
    target = layout.cell(source.name)
    if target is None:
        target = layout.create_cell(source.name)
    elif source.name in filled:
        return target
    target.clear()
    for layer in library.layer_indexes():
        target.shapes(layout.layer(library.get_info(layer))).insert(source.shapes(layer))
    for instance in source.each_inst():
        child = merge(library, library.cell(instance.cell_index), filled)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)
    filled.add(source.name)
    return target


filled = set()
for path in cell_gds.split():
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        library.transform(db.ICplxTrans(library.dbu / layout.dbu))
        library.dbu = layout.dbu
    for source in library.each_cell():
        if source.name in abstracts and source.name not in filled:
            merge(library, source, filled)

# Every placed cell has a layout, but those that may stay abstract
allowed = re.compile(empty_ok)
missing = sorted(name for name in abstracts if name not in filled and not allowed.fullmatch(name))
if missing:
    print("cells without a layout: " + " ".join(missing[:20]))
    sys.exit(1)

layout.write(gds)
print(f"{gds}: {len(filled)} cell layouts merged, {len(abstracts)} cells placed")
