# ============================================================================
# mask_list.py  GDS layers that differ between two layouts
# ============================================================================

# A layer counts as changed when the XOR of its merged shapes, flattened from
# the top cell, is not empty, when its texts differ, or when it is present in
# one file only. Layers that the hierarchy proves equal are not flattened
# unless flat=1 is given.

import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya

# Tiles of 20 um ran the dense front-end layers of this block fastest
# (26 s for five layers against 33 s at 50 um and 120 s at 400 um).
TILE_UM = 20.0
PURPOSES = ("drawing", "pin", "label", "net", "blockage")

started = time.time()
lines = []


def setting(name, default=None):
    value = globals().get(name, default)
    return value if value not in ("", None) else default


report_file = setting("report")


def emit(line):
    print(line, flush=True)
    lines.append(line)


def write_report():
    if not report_file:
        return
    try:
        with open(report_file, "w") as report:
            report.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"FAIL can't write the report {report_file}: {error}", flush=True)
        os._exit(1)


# KLayout's batch mode can end with status 0 on an exception, so every
# failure leaves through here.
def fail(message):
    emit(f"FAIL {message}")
    emit(f"MASK LIST FAIL: {message}")
    write_report()
    sys.stdout.flush()
    os._exit(1)


def note(message):
    print(f"mask_list: {message} ({time.time() - started:.1f} s)", flush=True)


base_file = setting("base")
eco_file = setting("eco")
top_name = setting("top")
missing = [name for name, value in (("base", base_file), ("eco", eco_file), ("top", top_name),
                                    ("report", report_file)) if not value]
if missing:
    fail(f"no {' '.join(missing)} given (-rd base=A.gds -rd eco=B.gds -rd top=CELL -rd report=OUT.txt)")
threads = setting("threads", "4")
if not threads.isdigit() or int(threads) < 1:
    fail(f"threads must be a positive count, not {threads}")
threads = int(threads)
flat_only = setting("flat", "0") not in ("0", "no", "false")

# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------

# The technology's LEF/DEF layer map gives the mask names (M5, M5.PIN) and
# the layer properties the rest (fin, LIG.BLOCKAGE).
platform = setting("platform") or os.environ.get("PLATFORM_DIR") \
    or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
properties_file = os.path.join(platform, "KLayout", "asap7.lyp")
names = {}

try:
    technology = pya.Technology()
    technology.load(technology_file)
    # Each object of the chain is held, since a temporary in between is
    # destroyed before the layer map is read.
    load_options = technology.load_layout_options
    lefdef = load_options.lefdef_config
    for entry in lefdef.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if match:
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
except Exception as error:
    fail(f"can't read the layer map of {technology_file}: {error}")
if not names:
    fail(f"no layer map in {technology_file}")

try:
    properties = ElementTree.parse(properties_file).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"can't read the layer properties {properties_file}: {error}")
for node in properties.iter("properties"):
    source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (node.findtext("source") or "").strip())
    label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+)", node.findtext("name") or "")
    if not source or not label:
        continue
    key = (int(source.group(1)), int(source.group(2)))
    words = label.group(1).split()
    purpose = words[-1].lower() if len(words) > 1 and words[-1].lower() in PURPOSES else None
    stem = "_".join(words[:-1] if purpose else words)
    names.setdefault(key, stem if purpose in (None, "drawing") else f"{stem}.{purpose.upper()}")


def layer_label(key):
    return f"{key[0]}/{key[1]}"


def layer_name(key):
    return names.get(key, layer_label(key))


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read(role, path):
    if not os.path.isfile(path):
        fail(f"can't read the {role} GDS {path}: no such file")
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"can't read the {role} GDS {path}: {error}")
    if not layout.has_cell(top_name):
        fail(f"no top cell {top_name} in the {role} GDS {path}")
    note(f"{role} {path} read, {layout.cells()} cells")
    return layout


base = read("base", base_file)
eco = read("eco", eco_file)
if abs(base.dbu - eco.dbu) > 1e-12:
    fail(f"database units differ, {base.dbu} um in the base and {eco.dbu} um in the ECO")
base_top = base.cell(top_name)
eco_top = eco.cell(top_name)


def layer_table(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


base_layers = layer_table(base)
eco_layers = layer_table(eco)
all_layers = sorted(set(base_layers) | set(eco_layers))
one_sided = {key for key in all_layers if (key in base_layers) != (key in eco_layers)}

emit(f"base   {base_file}")
emit(f"eco    {eco_file}")
emit(f"top    {top_name}, {len(all_layers)} layers, dbu {base.dbu} um")

# ----------------------------------------------------------------------------
# Hierarchy screen
# ----------------------------------------------------------------------------

# A layer stays out of the XOR only when every cell under the top, matched by
# name, holds the same merged shapes and texts on it and places the same
# instances of cells that reach it. A flat layout equal to the base in any
# other way (split arrays, shapes moved between cells) is left to the XOR.

def text_keys(texts):
    return Counter((text.string, str(text.trans)) for text in texts.each())


def called(layout, cell):
    return {layout.cell(index).name: index for index in set(cell.called_cells()) | {cell.cell_index()}}


def instance_keys(layout, cell, cell_names):
    keys = Counter()
    for instance in cell.each_inst():
        trans = instance.cplx_trans if instance.is_complex() else instance.trans
        array = None
        if instance.is_regular_array():
            array = (str(instance.a), str(instance.b), instance.na, instance.nb)
        keys[(cell_names[instance.cell_index], str(trans), array)] += 1
    return keys


def reached_layers(layout, layers, cell_index):
    cell = layout.cell(cell_index)
    return {key for key, index in layers.items() if not cell.bbox(index).empty()}


def screen():
    candidates = set(one_sided)
    base_cells = called(base, base_top)
    eco_cells = called(eco, eco_top)
    base_names = {cell.cell_index(): cell.name for cell in base.each_cell()}
    eco_names = {cell.cell_index(): cell.name for cell in eco.each_cell()}
    common = sorted(set(base_cells) & set(eco_cells))
    changed_cells = set()

    for name in common:
        base_cell = base.cell(base_cells[name])
        eco_cell = eco.cell(eco_cells[name])

        # Own shapes
        for key in all_layers:
            if key in one_sided or key in candidates:
                continue
            base_shapes = base_cell.shapes(base_layers[key])
            eco_shapes = eco_cell.shapes(eco_layers[key])
            if base_shapes.is_empty() and eco_shapes.is_empty():
                continue
            if not (pya.Region(base_shapes) ^ pya.Region(eco_shapes)).is_empty() \
                    or text_keys(pya.Texts(base_shapes)) != text_keys(pya.Texts(eco_shapes)):
                candidates.add(key)
                changed_cells.add(name)

        # Instances
        if base_cell.child_instances() == 0 and eco_cell.child_instances() == 0:
            continue
        base_instances = instance_keys(base, base_cell, base_names)
        eco_instances = instance_keys(eco, eco_cell, eco_names)
        if base_instances == eco_instances:
            continue
        changed_cells.add(name)
        for child in {key[0] for key in (base_instances - eco_instances)}:
            candidates |= reached_layers(base, base_layers, base.cell_by_name(child))
        for child in {key[0] for key in (eco_instances - base_instances)}:
            candidates |= reached_layers(eco, eco_layers, eco.cell_by_name(child))

    note(f"hierarchy screen: {len(common)} cells in both, {len(changed_cells)} differ, "
         f"{len(candidates)} layers left for the XOR")
    return candidates


if flat_only:
    candidates = set(all_layers)
else:
    try:
        candidates = screen()
    except Exception as error:
        fail(f"hierarchy screen stopped: {error}")

# ----------------------------------------------------------------------------
# Flat XOR
# ----------------------------------------------------------------------------

def xor_layer(key):
    processor = pya.TilingProcessor()
    processor.dbu = base.dbu
    for name, layout, cell, layers in (("a", base, base_top, base_layers), ("b", eco, eco_top, eco_layers)):
        if key in layers:
            processor.input(name, layout, cell.cell_index(), layers[key])
        else:
            processor.input(name, pya.Region())
    result = pya.Region()
    processor.output("x", result)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.queue("_output(x, a ^ b)")
    processor.execute(f"XOR {layer_label(key)}")
    return result.merged()


def flat_texts(layout, cell, layers, key):
    if key not in layers:
        return Counter()
    iterator = layout.begin_shapes(cell, layers[key])
    iterator.shape_flags = pya.Shapes.STexts
    return text_keys(pya.Texts(iterator))


changed = []
failures = []
emit("")
emit(f"{'layer':<9} {'name':<16} {'polygons':>9} {'area um2':>14} {'texts':>6}")

for key in all_layers:
    if key not in candidates:
        continue
    try:
        xor = xor_layer(key)
        base_texts = flat_texts(base, base_top, base_layers, key)
        eco_texts = flat_texts(eco, eco_top, eco_layers, key)
    except Exception as error:
        failures.append(key)
        emit(f"FAIL layer {layer_label(key)} ({layer_name(key)}) not compared: {error}")
        continue
    texts = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
    note(f"{layer_label(key)} XOR {xor.count()} polygons, {texts} texts")
    if xor.is_empty() and texts == 0 and key not in one_sided:
        continue
    area = xor.area() * base.dbu * base.dbu
    where = ""
    if key in one_sided:
        where = "  only in the base" if key in base_layers else "  only in the ECO"
    emit(f"{layer_label(key):<9} {layer_name(key):<16} {xor.count():>9} {area:>14.4f} "
         f"{texts:>6}{where}")
    changed.append(key)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

emit("")
elapsed = time.time() - started
if failures:
    fail(f"{len(failures)} of {len(candidates)} layers not compared: {' '.join(layer_label(key) for key in failures)}")
if changed:
    emit(f"MASKS {len(changed)} changed: {' '.join(layer_name(key) for key in changed)}")
else:
    emit("MASKS 0 changed")
screened = len(all_layers) - len(candidates)
emit(f"MASK LIST PASS: {len(all_layers)} layers compared, {screened} equal by hierarchy, "
     f"{len(candidates)} by flat XOR, {elapsed:.0f} s")
write_report()
sys.stdout.flush()
os._exit(0)
