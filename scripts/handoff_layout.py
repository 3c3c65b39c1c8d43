# klayout -b -r scripts/handoff_layout.py -rd lef_file=LEF -rd gds_file=GDS -rd map_file=sg13g2.map
import sys

import pya

problems = []


def microns(value):
    return round(float(value) * 1000)


def text(box):
    return box.to_dtype(0.001).to_s()


# macro of the hand-off LEF: size, origin and each pin's rectangles by layer
def read_lef(path):
    macro = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    problems.append(f"{path}: a second macro {words[1]}")
                macro = {"name": words[1], "size": None, "origin": (0, 0)}
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (microns(words[1]), microns(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                macro["origin"] = (microns(words[1]), microns(words[2]))
            elif words[0] == "FOREIGN" and len(words) >= 4 and words[2] != ";":
                if (microns(words[2]), microns(words[3])) != (0, 0):
                    problems.append(f"{path}: FOREIGN offset {words[2]} {words[3]}")
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                values = [microns(value) for value in words[1:5]]
                pins[pin].append((layer, pya.Box(*values)))
            elif pin is not None and words[0] in ("POLYGON", "VIA"):
                problems.append(f"{path}: pin {pin} has a {words[0]}, which this check does not compare")
    return macro, pins


# GDS layers of each routing layer's pin shapes and labels, and of the die area
def read_map(path):
    pin_layers = {}
    label_layers = {}
    die_layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, kinds, number, datatype = words
            kinds = kinds.split(",")
            if name == "NAME" and kinds[0].endswith("/PIN"):
                label_layers[kinds[0][:-4]] = (int(number), int(datatype))
            elif name == "DIEAREA":
                die_layer = (int(number), int(datatype))
            elif "PIN" in kinds and "NET" not in kinds and "VIA" not in kinds:
                pin_layers[name] = (int(number), int(datatype))
    return pin_layers, label_layers, die_layer


macro, lef_pins = read_lef(lef_file)
pin_layers, label_layers, die_layer = read_map(map_file)

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(macro["name"]) if macro else None
if top is None:
    print(f"LAYOUT READBACK FAIL: no macro in {lef_file} or no cell of its name in {gds_file}")
    sys.exit(1)
if layout.dbu != 0.001:
    problems.append(f"{gds_file}: database unit {layout.dbu} um, the LEF's is 0.001 um")


def layer_index(pair):
    return layout.find_layer(pya.LayerInfo(*pair))


# outline
die_boxes = []
if die_layer is not None and layer_index(die_layer) is not None:
    die_boxes = [shape.bbox() for shape in top.shapes(layer_index(die_layer)).each()]
width, height = macro["size"]
origin_x, origin_y = macro["origin"]
expected_die = pya.Box(-origin_x, -origin_y, width - origin_x, height - origin_y)
if len(die_boxes) != 1:
    problems.append(f"{len(die_boxes)} die-area shapes on {die_layer} in {macro['name']}, not one")
elif die_boxes[0] != expected_die:
    problems.append(f"die area {text(die_boxes[0])} in the GDS, LEF size gives {text(expected_die)}")
elif not top.bbox().inside(die_boxes[0]):
    problems.append(f"the layout {text(top.bbox())} reaches outside the die area {text(die_boxes[0])}")

# pin shapes and labels of the top cell itself, by LEF layer
gds_shapes = {}
gds_labels = {}
for layer, pair in pin_layers.items():
    index = layer_index(pair)
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            polygon = shape.polygon
            if polygon.is_box():
                gds_shapes.setdefault(layer, {})[polygon.bbox()] = False
            else:
                problems.append(f"a pin shape on {layer} that is not a rectangle: {polygon.to_s()}")
    label_pair = label_layers.get(layer)
    index = layer_index(label_pair) if label_pair else None
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.is_text():
                gds_labels.setdefault(layer, []).append((shape.text.string, shape.text.trans.disp))


def labels_in(layer, box):
    return {name for name, point in gds_labels.get(layer, []) if box.contains(point)}


# The GDS labels one shape of a pin at least, and power pins carry one label for many stripes. Every LEF
# rectangle must therefore be a pin shape of the GDS with no label of another net, and one shape of each pin
# must carry its name.
rectangles = 0
for pin, shapes in sorted(lef_pins.items()):
    if not shapes:
        problems.append(f"pin {pin} has no shapes in the LEF")
    named = False
    for layer, box in shapes:
        rectangles += 1
        if layer not in pin_layers:
            problems.append(f"pin {pin}: layer {layer} has no pin purpose in {map_file}")
            continue
        if box not in gds_shapes.get(layer, {}):
            problems.append(f"pin {pin}: no {layer} pin shape at {text(box)} in the GDS")
            continue
        gds_shapes[layer][box] = True
        names = labels_in(layer, box)
        if names - {pin}:
            problems.append(f"pin {pin}: its {layer} shape at {text(box)} is labelled {' '.join(sorted(names))}")
        named = named or pin in names
    if shapes and not named:
        problems.append(f"pin {pin}: no shape of it carries the label {pin} in the GDS")

# and nothing in the GDS that the LEF lacks
for layer, shapes in gds_shapes.items():
    for box, matched in shapes.items():
        if not matched:
            problems.append(f"a {layer} pin shape at {text(box)} in the GDS, labelled "
                            f"{' '.join(sorted(labels_in(layer, box))) or 'nothing'}, is no LEF pin")
for layer, labels in gds_labels.items():
    for name, point in labels:
        if name not in lef_pins:
            problems.append(f"label {name} on {layer} at {point} names no LEF pin")

gds_count = sum(len(shapes) for shapes in gds_shapes.values())
print(f"{macro['name']}: LEF size {width / 1000:g} x {height / 1000:g} um, die area {' '.join(text(box) for box in die_boxes)}")
print(f"{len(lef_pins)} LEF pins with {rectangles} rectangles, {gds_count} pin shapes in the GDS")
for problem in problems[:50]:
    print(f"  {problem}")
if len(problems) > 50:
    print(f"  and {len(problems) - 50} more")
if problems:
    print(f"LAYOUT READBACK FAIL: {macro['name']}, {len(problems)} problems")
    sys.exit(1)
print(f"LAYOUT READBACK PASS: {macro['name']}")
