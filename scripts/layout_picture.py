# klayout -zz -r layout_picture.py -rd def_file=DEF -rd lefs=A,B -rd tech_file=LYT -rd marks=MARKS -rd out=PNG -rd width=PIXELS
import re

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.net_property_name = 1
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
layer_map = dict(re.findall(r"'(\S+) : (\d+/\d+)'", open(tech_file).read()))


def microns_box(values):
    return pya.Box(*[round(float(value) / layout.dbu) for value in values])


# regions, macros and trunk nets that the layout tool found
regions = {}
macros = pya.Region()
trunk = set()
for line in open(marks):
    words = line.split()
    if words[0] == "region":
        regions.setdefault(words[1], pya.Region()).insert(microns_box(words[2:6]))
    elif words[0] == "macro":
        macros.insert(microns_box(words[2:6]))
    elif words[0] == "trunk":
        trunk.add(words[1])
if len(regions) != 4 or macros.is_empty() or not trunk:
    raise SystemExit(f"picture: marks incomplete ({len(regions)} regions, {macros.count()} macros, {len(trunk)} trunk nets)")

# signal wires of M2 to M7, the trunk apart
wires = pya.Region()
trunk_wires = pya.Region()
for name in ("M2", "M3", "M4", "M5", "M6", "M7"):
    number, datatype = map(int, layer_map[name].split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        net = shape.property(1)
        if net in ("VDD", "VSS"):
            continue
        (trunk_wires if net in trunk else wires).insert(shape.polygon)
if trunk_wires.is_empty():
    raise SystemExit("picture: no trunk wires found")

# picture layers, drawn in this order
picture = pya.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell("picture")
colours = {"ingress": 0x2f7fd8, "tracker": 0xd8522f, "linebuf": 0x3fae49, "cpl": 0xc9a227}
drawing = [(wires, 0x3a3a3a, 0x3a3a3a, 0, 1)]
for region, colour in colours.items():
    drawing.append((regions[region].merged(), colour, colour, 2, 1))
drawing.append((macros, 0xe0e0e0, 0x808080, 5, 2))
drawing.append((trunk_wires.sized(300), 0xffffff, 0xffffff, 0, 1))
drawing.append((pya.Region(top.bbox()), 0xa0a0a0, 0xa0a0a0, 1, 1))

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, (region, fill, frame, dither, width_px) in enumerate(drawing):
    layer = picture.layer(number, 0)
    cell.shapes(layer).insert(region)
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width_px
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
pixels = int(width)
view.save_image(out, pixels, pixels // 2)
print(f"picture: wrote {out}, {len(trunk)} trunk nets, {sum(r.count() for r in regions.values())} cells in four regions")
