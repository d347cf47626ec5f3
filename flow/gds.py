# ============================================================================
# gds.py  Final DEF streamed and merged with the cell layouts
# ============================================================================

import os
import sys

import pya

def_file = os.environ["GDS_DEF"]
technology_file = os.environ["GDS_TECHNOLOGY"]
cell_files = os.environ["GDS_CELL_FILES"].split()
allowed_empty = os.environ.get("GDS_ALLOW_EMPTY", "").split()
output_file = os.environ["GDS_OUT"]


# KLayout's batch mode can end with status 0 on an exception, so every
# failure leaves through here.
def fail(message):
    print(f"gds: {message}", file=sys.stderr, flush=True)
    os._exit(1)


sys.excepthook = lambda kind, value, trace: fail(f"{kind.__name__}: {value}")

# ----------------------------------------------------------------------------
# Design from the DEF
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: {def_file} read, top cell {top.name}, dbu {layout.dbu}")

# The LEF views of the library cells are emptied, so that their layouts fill
# them. A macro without a layout keeps its LEF view, pins included, and the
# reader's via cells stay as they are.
library_cells = set()
for cell_file in cell_files:
    library = pya.Layout()
    library.read(cell_file)
    library_cells.update(cell.name for cell in library.each_cell())

abstract_cells = {}
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name in library_cells:
        abstract_cells[cell.name] = cell.cell_index()
        cell.clear()
    elif any(cell.name.startswith(prefix) for prefix in allowed_empty):
        print(f"gds: {cell.name} keeps its LEF view")
    else:
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for cell_file in cell_files:
    layout.read(cell_file, merge)
    print(f"gds: {cell_file} merged")

empty = [name for name, index in abstract_cells.items() if layout.cell(index).is_empty()]
if empty:
    fail(f"{len(empty)} cells still empty after the merge: {' '.join(sorted(empty)[:20])}")

# Cells of the libraries that the design does not use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        cell.delete()

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The DEF's pin shapes come in on the pin datatype alone. They are copied to
# the drawn metal, so that the wire reaching each pin ends on metal.
pin_datatype = 251
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    source = layout.layer(info)
    target = layout.layer(pya.LayerInfo(info.layer, 0))
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)
print(f"gds: {copied} pin shapes copied to drawn metal")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

top.name = os.environ.get("GDS_TOP", top.name)
save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(output_file, save)
print(f"gds: {output_file} written, {len(used)} cells")
