# Run by KLayout: klayout -b -r check_views_layout.py -rd lef=LEF -rd gds=GDS
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views_lef

METALS = {f"M{number}": number * 10 for number in range(2, 10)}
METALS["M1"] = 19
DIE_AREA = (235, 0)
DRAWING, LABEL, PIN = 0, 2, 251

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL layout: {text}")


macro = views_lef.read_macro(lef)
layout = pya.Layout()
layout.read(gds)
scale = 1 / layout.dbu
top = layout.top_cell()
if len(layout.top_cells()) != 1 or top.name != macro["name"]:
    fail(f"GDS top cells {[cell.name for cell in layout.top_cells()]}, LEF macro {macro['name']}")


def box(values):
    return pya.Box(*(round(value * scale) for value in values))


def drawn(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index is not None and not top.begin_shapes_rec(index).at_end()


def flat(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


# OUTLINE
x, y = macro["origin"]
width, height = macro["size"]
outline = box((-x, -y, width - x, height - y))
die = flat(*DIE_AREA)
if die.count() != 1 or die.bbox() != outline:
    fail(f"LEF outline {outline.to_dtype(layout.dbu)}, GDS die area {die.bbox().to_dtype(layout.dbu)} in {die.count()} shapes")
if not outline.contains(top.bbox().p1) or not outline.contains(top.bbox().p2):
    fail(f"GDS extends to {top.bbox().to_dtype(layout.dbu)}, outside the LEF outline")

# LAYERS
shapes = macro["obstructions"] + [shape for pin in macro["pins"].values() for shape in pin["shapes"]]
for layer in sorted({layer for layer, _ in shapes} - set(METALS)):
    fail(f"LEF layer {layer} is not a metal of the kit's layer map")

# OBSTRUCTIONS
# A metal that the block draws on must be covered over the whole outline by obstructions and pins, or the top
# could route across the block.
for layer, number in sorted(METALS.items()):
    if not drawn(number, DRAWING) and not drawn(number, PIN):
        continue
    covered = pya.Region([box(values) for name, values in shapes if name == layer])
    covered.merge()
    gaps = pya.Region(outline) - covered
    if gaps.is_empty():
        print(f"{layer}: outline covered by obstructions and pins")
        continue
    fail(f"{layer}: {gaps.area() * layout.dbu ** 2:.1f} um2 of the outline in {gaps.count()} pieces is neither "
         f"obstructed nor pin, within {gaps.bbox().to_dtype(layout.dbu)}")
    uncovered = flat(number, DRAWING) + flat(number, PIN) - covered
    if not uncovered.is_empty():
        fail(f"{layer}: {uncovered.count()} GDS shapes outside the LEF's pins and obstructions, first at "
             f"{uncovered.bbox().to_dtype(layout.dbu)}")

# The top's grid lands along the whole length of a supply pin, so no obstruction may cover one.
for name, pin in sorted(macro["pins"].items()):
    if pin["use"] not in ("POWER", "GROUND"):
        continue
    for layer, values in pin["shapes"]:
        blocked = pya.Region([box(found) for found_layer, found in macro["obstructions"] if found_layer == layer])
        if not (blocked & pya.Region(box(values))).is_empty():
            fail(f"supply pin {name}: {layer} {box(values).to_dtype(layout.dbu)} is under an obstruction")
            break

# PINS
labels = {}
for layer, number in METALS.items():
    index = layout.find_layer(number, LABEL)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append((layer, shape.text.trans.disp))

for layer, number in sorted(METALS.items()):
    pin_shapes = [(name, box(values)) for name, pin in macro["pins"].items() for shape_layer, values in pin["shapes"]
                  if shape_layer == layer]
    if not pin_shapes:
        continue
    uncovered = pya.Region([shape for _, shape in pin_shapes]) - flat(number, DRAWING) - flat(number, PIN)
    for name, shape in pin_shapes:
        if not uncovered.interacting(pya.Region(shape)).is_empty():
            fail(f"pin {name}: LEF shape {layer} {shape.to_dtype(layout.dbu)} is not all metal in the GDS")

for name, pin in sorted(macro["pins"].items()):
    if not pin["shapes"]:
        fail(f"pin {name} has no shape in the LEF")
    found = [(layer, point) for layer, point in labels.get(name, [])
             if any(layer == shape_layer and box(values).contains(point) for shape_layer, values in pin["shapes"])]
    if not found:
        fail(f"pin {name}: no GDS label of that name on one of its LEF shapes")

for name in sorted(set(labels) - set(macro["pins"])):
    fail(f"GDS label {name} ({labels[name][0][0]}) is no pin of the LEF")

print(f"layout: {len(macro['pins'])} LEF pins, {sum(len(found) for found in labels.values())} GDS labels, "
      f"outline {outline.to_dtype(layout.dbu)}")
if failures:
    print(f"FAIL layout: {len(failures)} differences between LEF and GDS")
    sys.exit(1)
print("PASS layout: LEF outline, layers and pins agree with the GDS, and every metal of the block is obstructed "
      "over the whole outline")
