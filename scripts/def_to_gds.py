# ----------------------------------------------------------------------------
# def_to_gds.py  Routed DEF merged with the cell layouts into GDS
# ----------------------------------------------------------------------------

import os
import re
import sys

import pya


def fail(message):
    print(f"GDS-FAIL: {message}")
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if value is None or value == "":
        fail(f"no {name} given (klayout -rd {name}=...)")
    return value


def existing(paths):
    files = [os.path.abspath(path) for path in paths.split()]
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    return files


def_path = existing(setting("def_file"))[0]
gds_path = os.path.abspath(setting("gds_file"))
top_name = setting("top")
tech_path = existing(setting("tech_file"))[0]
lef_paths = existing(setting("lef_files"))
cell_paths = existing(setting("cell_gds"))
allowed_empty = re.compile(globals().get("allow_empty") or "$^")

# ============================================================================
# DEF with the technology's layer map
# ============================================================================

# The technology file names its LEF relative to the DEF's folder, so the LEF
# files are given here by absolute path. A missing LEF would drop the vias of
# the routing with a warning only.
technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions are no mask layers
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    fail(f"{def_path} has no cell {top_name}")

# The DEF reader draws each cell from its LEF abstract. Those shapes are
# cleared, so that the kit's own layouts take their place. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ============================================================================
# Cell layouts
# ============================================================================

for path in cell_paths:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(layout.cell(top_name))

empty = sorted({cell.name for cell in merged.each_cell() if cell.is_empty()})
unexpected = [name for name in empty if not allowed_empty.fullmatch(name)]
if unexpected:
    fail(f"{len(unexpected)} cells have no layout: {', '.join(unexpected[:20])}")
for name in empty:
    print(f"gds: {name} has no layout of its own and stays an empty cell")

orphans = [cell.name for cell in merged.each_cell()
           if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0]
if orphans:
    fail(f"cells outside the top cell: {', '.join(orphans[:20])}")

# ============================================================================
# Output
# ============================================================================

os.makedirs(os.path.dirname(gds_path), exist_ok=True)
merged.write(gds_path)
print(f"gds: {gds_path} with {sum(1 for _ in merged.each_cell())} cells, "
      f"{merged_top.child_instances()} instances in {top_name}")
