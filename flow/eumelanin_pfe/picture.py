# Picture of eumelanin_pfe: macros, flops, buffers and logic, and with
# -rd routed=1 the signal wires of a routed DEF
# klayout -zz -r picture.py -rd def_file=DEF -rd tile_lef=LEF -rd png=PNG [-rd routed=1]

import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefdef.lef_files += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
lefdef.lef_files += [os.path.abspath(tile_lef), platform + "/lef/fakeram7_128x64.lef"]
lefdef.read_lef_with_def = False
# Supply straps and rails would cover everything else
lefdef.produce_special_routing = False
# Cell sizes from the LEF files, since the cells carry no drawn shapes
sizes = {}
for lef in lefdef.lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

placed = pya.Layout()
placed.read(os.path.abspath(def_file), options)
top = placed.top_cell()

# Boxes by kind of cell, in a layout of their own
kinds = {
    "die": (0x202020, 1),
    "macro": (0x9db8d9, 0),
    "flop": (0xc03030, 0),
    "buffer": (0x30a050, 0),
    "logic": (0x404040, 0),
}
picture = pya.Layout()
picture.dbu = placed.dbu
cell = picture.create_cell("picture")
layer = {kind: picture.layer(index, 0) for index, kind in enumerate(kinds)}

def kind_of(name):
    if name in ("pfe_tile", "fakeram7_128x64"):
        return "macro"
    if name.startswith(("SDF", "DFF", "ICG")):
        return "flop"
    if name.startswith(("BUF", "INV", "HB")):
        return "buffer"
    if name.startswith(("TAPCELL", "DECAP", "FILLER")) or "via" in name.lower():
        return None
    return "logic"

for instance in top.each_inst():
    name = instance.cell.name
    kind = kind_of(name)
    if kind and name in sizes:
        width, height = sizes[name]
        box = pya.Box(0, 0, round(width / placed.dbu), round(height / placed.dbu))
        cell.shapes(layer[kind]).insert(box.transformed(instance.trans))
cell.shapes(layer["die"]).insert(top.bbox())

# Signal wires, lower layers first, so that the clock legs on M6 and M7 and
# the long top wires show above them
wires = {"M2": 0xb8b8b8, "M3": 0xb8b8b8, "M4": 0xa0a0c8, "M5": 0xa0a0c8, "M6": 0x3060d0, "M7": 0xd08020}
if globals().get("routed") == "1":
    for info in placed.layer_infos():
        if info.name in wires and info.datatype == 0:
            index = len(kinds)
            kinds[info.name] = (wires[info.name], 0)
            layer[info.name] = picture.layer(index, 0)
            cell.shapes(layer[info.name]).insert(top.shapes(placed.layer(info)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for kind, (color, dither) in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (list(kinds).index(kind), index + 1)
    properties.fill_color = properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 620)
