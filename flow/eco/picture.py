# Picture of a metal change's region: cells, the other wires in grey, and
# the nets that the change routed again in colour by layer
# klayout -zz -r picture.py -rd def_file=DEF -rd tile_lef=LEF -rd nets=LIST -rd png=PNG [-rd margin=UM]

import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefdef.lef_files += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
lefdef.lef_files += [os.path.abspath(tile_lef), platform + "/lef/fakeram7_128x64.lef"]
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
lefdef.net_property_name = "net"
sizes = {}
for lef in lefdef.lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top = layout.top_cell()
changed = {line.strip() for line in open(nets) if line.strip()}

picture = pya.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell("picture")
styles = {
    "macro": (0xc8d4e8, 0),
    "cell": (0xd0d0d0, 0),
    "wire": (0xe0e0e0, 0),
    "M1": (0x804000, 0), "M2": (0xd03030, 0), "M3": (0x2060d0, 0), "M4": (0x20a040, 0), "M5": (0xc020c0, 0),
}
layer = {name: picture.layer(index, 0) for index, name in enumerate(styles)}

# Region: the changed wires, with a margin
region = pya.Box()
for info in layout.layer_infos():
    if info.datatype != 0 or not info.name.startswith("M"):
        continue
    for shape in top.shapes(layout.layer(info)).each():
        if shape.property("net") in changed:
            region += shape.bbox()
margin = round(float(globals().get("margin", "4")) / layout.dbu)
region = region.enlarged(margin, margin)

for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or name.startswith(("TAPCELL", "DECAP", "FILLER")):
        continue
    width, height = sizes[name]
    box = pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)).transformed(instance.trans)
    if not box.overlaps(region):
        continue
    kind = "macro" if name in ("pfe_tile", "fakeram7_128x64") else "cell"
    cell.shapes(layer[kind]).insert(box & region)

for info in layout.layer_infos():
    if info.datatype != 0 or info.name not in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        continue
    for shape in top.shapes(layout.layer(info)).each_overlapping(region):
        target = info.name if shape.property("net") in changed and info.name in layer else "wire"
        cell.shapes(layer[target]).insert(shape.bbox() & region)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for name, (color, dither) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (list(styles).index(name), index + 1)
    properties.fill_color = properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(region.left * layout.dbu, region.bottom * layout.dbu,
                       region.right * layout.dbu, region.top * layout.dbu))
width = 1200
height = max(300, round(width * region.height() / max(region.width(), 1)))
view.save_image(png, width, height)
print("region %.1f %.1f %.1f %.1f um, %d changed nets" % (region.left * layout.dbu, region.bottom * layout.dbu,
                                                        region.right * layout.dbu, region.top * layout.dbu, len(changed)))
