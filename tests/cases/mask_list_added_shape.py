# ============================================================================
# mask_list_added_shape.py  Base GDS with one added M5 rectangle
# ============================================================================

import os
import sys

import pya

METAL = pya.LayerInfo(50, 0)
WIDTH_UM = 1.0
HEIGHT_UM = 0.5
CLEARANCE_UM = 0.5
STEP_UM = 2.0


def fail(message):
    print(f"mask_list_added_shape: {message}", flush=True)
    os._exit(1)


sys.excepthook = lambda kind, value, trace: fail(f"{kind.__name__}: {value}")

base_file = globals().get("base")
out_file = globals().get("out")
top_name = globals().get("top")
if not base_file or not out_file or not top_name:
    fail("no base, out or top given")

layout = pya.Layout()
layout.read(base_file)
if not layout.has_cell(top_name):
    fail(f"no top cell {top_name} in {base_file}")
top = layout.cell(top_name)
metal = layout.find_layer(METAL)
if metal is None:
    fail(f"no layer {METAL} in {base_file}")

# Free spot
# The rectangle must lie clear of every M5 shape, so that its XOR is the
# rectangle itself. The search walks rows outwards from the middle of the
# die and takes the first clear spot.
die = top.dbbox()
middle = die.center()
rows = int(die.height() / 2 / STEP_UM)
columns = int(die.width() / 2 / STEP_UM)
rectangle = None
for row in sorted(range(-rows, rows), key=abs):
    for column in sorted(range(-columns, columns), key=abs):
        left = middle.x + column * STEP_UM
        bottom = middle.y + row * STEP_UM
        candidate = pya.DBox(left, bottom, left + WIDTH_UM, bottom + HEIGHT_UM)
        search = candidate.enlarged(CLEARANCE_UM, CLEARANCE_UM)
        if pya.Region(layout.begin_shapes_touching(top, metal, search)).is_empty():
            rectangle = candidate
            break
    if rectangle:
        break
if rectangle is None:
    fail("no clear spot on M5")

top.shapes(metal).insert(rectangle)
layout.write(out_file)
print(f"mask_list_added_shape: M5 rectangle {rectangle} um added to {top_name}, written to {out_file}", flush=True)
os._exit(0)
