# klayout -zz -r views_readback.py -rd gds=GDS -rd lef=LEF -rd tech_file=LYT
import re
import sys

import pya


def fail(text):
    print(f"views_readback: FAIL, gds, {text}")
    sys.exit(1)


# LEF outline and pin shapes
try:
    lef_text = open(lef).read()
except OSError as error:
    fail(f"no LEF: {error}")
macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", lef_text, re.M | re.S)
if not macro:
    fail("the LEF has no macro")
name, body = macro.groups()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
if not size:
    fail("the LEF macro has no size")
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for pin, text in re.findall(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.M | re.S):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *map(float, words[1:5])))
    pins[pin] = shapes

# GDS layers of pins, labels and the outline, from the kit's layer map
tech = open(tech_file).read()
layer_map = dict(re.findall(r"'(\S+) : (\d+/\d+)'", tech))


def layer_of(key):
    if key not in layer_map:
        fail(f"the layer map has no {key}")
    number, datatype = map(int, layer_map[key].split("/"))
    return layout.layer(number, datatype)


layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"the GDS does not read: {error}")
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != name:
    fail(f"top cells {[cell.name for cell in tops]}, not {name} alone")
top = tops[0]
dbu = layout.dbu

# outline
outline = [shape.dbox for shape in top.shapes(layer_of("DIEAREA")).each() if shape.is_box() or shape.is_polygon()]
if len(outline) != 1:
    fail(f"{len(outline)} outline shapes")
expected = pya.DBox(0, 0, width, height)
if abs(outline[0].left - expected.left) > dbu or abs(outline[0].bottom - expected.bottom) > dbu \
        or abs(outline[0].right - expected.right) > dbu or abs(outline[0].top - expected.top) > dbu:
    fail(f"outline {outline[0]} against the LEF's {expected}")

# every label names a LEF pin and stands on one of its shapes, on the same layer
labelled = set()
pin_shapes = {}
for layer in sorted({shape[0] for shapes in pins.values() for shape in shapes}):
    pin_shapes[layer] = [shape.dbox for shape in top.shapes(layer_of(f"{layer}.PIN")).each()]
    for shape in top.shapes(layer_of(f"{layer}.LABEL")).each():
        if not shape.is_text():
            continue
        label = shape.text.string
        at = shape.dtext.trans.disp
        if label not in pins:
            fail(f"label {label} on {layer} at ({at.x:.3f}, {at.y:.3f}) has no LEF pin")
        boxes = [pya.DBox(*shape[1:]) for shape in pins[label] if shape[0] == layer]
        if not any(box.enlarged(dbu, dbu).contains(pya.DPoint(at.x, at.y)) for box in boxes):
            fail(f"label {label} at ({at.x:.3f}, {at.y:.3f}) lies off its LEF pin on {layer}")
        labelled.add(label)
missing = sorted(set(pins) - labelled)
if missing:
    fail(f"{len(missing)} LEF pins without a label in the GDS: {' '.join(missing[:10])}")

# every LEF pin shape is drawn as a pin shape on its layer
for pin, shapes in pins.items():
    for layer, x0, y0, x1, y1 in shapes:
        box = pya.DBox(x0, y0, x1, y1)
        if not any(box.inside(drawn.enlarged(dbu, dbu)) for drawn in pin_shapes[layer]):
            fail(f"pin {pin} has no pin shape on {layer} at ({x0:.3f}, {y0:.3f})")

supplies = sum(len(pins.get(net, [])) for net in ("VDD", "VSS"))
print(f"views_readback: pass, gds, {name} {width:.2f} by {height:.2f} um, {len(labelled)} pin labels on their LEF pins, "
      f"{sum(len(shapes) for shapes in pins.values())} pin shapes of which {supplies} supply straps")
