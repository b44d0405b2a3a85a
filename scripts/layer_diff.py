# ----------------------------------------------------------------------------
# layer_diff.py  Mask layers that differ between two routed DEFs
# ----------------------------------------------------------------------------

import os
import re
import sys

import pya


def fail(message):
    print(f"LAYERS-FAIL: {message}")
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name)
    if value is None or value == "":
        if default is not None:
            return default
        fail(f"no {name} given (klayout -rd {name}=...)")
    return value


def existing(paths):
    files = [os.path.abspath(path) for path in paths.split()]
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    return files


reference_path = existing(setting("reference"))[0]
result_path = existing(setting("result"))[0]
top_name = setting("top")
tech_path = existing(setting("tech_file"))[0]
lef_paths = existing(setting("lef_files"))
allowed = [name for name in re.split(r"[\s,]+", setting("allowed", "")) if name]

# Mask layers by GDS layer number, as the technology maps them
MASKS = [("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35),
         ("M4", 40), ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65),
         ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90), ("V9", 95)]
DATATYPES = (0, 251)
unknown = [name for name in allowed if name not in dict(MASKS)]
if unknown:
    fail(f"unknown mask layers {', '.join(unknown)}")

# ============================================================================
# Both layouts, cell abstracts cleared
# ============================================================================

# The cells neither move nor change in a metal ECO, so only the DEF's own
# wiring, vias and pins are compared. Via cells stay.
technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False


def read(path):
    layout = pya.Layout()
    layout.read(path, options)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    return layout, top


def mask(layout, top, number):
    region = pya.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec(index))
    return region.merged()


reference, reference_top = read(reference_path)
result, result_top = read(result_path)
if reference.dbu != result.dbu:
    fail(f"database units differ: {reference.dbu} and {result.dbu}")

# ============================================================================
# Comparison by mask
# ============================================================================

print(f"layers: {reference_path} against {result_path}")
print(f"layers: {'mask':<6} {'shapes':>10} {'differing':>10} {'area_um2':>10}")
changed = []
for name, number in MASKS:
    before = mask(reference, reference_top, number)
    after = mask(result, result_top, number)
    difference = before ^ after
    area = difference.area() * reference.dbu ** 2
    count = difference.count()
    print(f"layers: {name:<6} {after.count():>10} {count:>10} {area:>10.4f}")
    if count:
        changed.append(name)

kept = [name for name, _ in MASKS if name not in changed]
print(f"layers: {len(changed)} changed: {' '.join(changed) or 'none'}")
print(f"layers: {len(kept)} kept: {' '.join(kept) or 'none'}")
if allowed:
    beyond = [name for name in changed if name not in allowed]
    if beyond:
        fail(f"{len(beyond)} masks changed beyond {' '.join(allowed)}: {' '.join(beyond)}")
    print(f"layers: every changed mask is among {' '.join(allowed)}")
