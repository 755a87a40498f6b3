# Layout merge from DEF to GDS

import os
import re
import sys

import klayout.db as db

def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
design = os.environ["DESIGN"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()

# Take the layer map from the kit's technology, with the LEF paths made
# absolute, since the technology names them relative to the DEF's folder
tech = db.Technology()
tech.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

print(f"gds: reading {def_file}", flush=True)
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# Empty the cells drawn from LEF, so that the kit's GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_gds:
    print(f"gds: merging {path}", flush=True)
    layout.read(path)

# Keep only the cells under the slice
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Stop on a cell without layout, unless the kit ships none for it
missing = []
allowed = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    (allowed if allow_empty.match(cell.name) else missing).append(cell.name)
if allowed:
    print(f"gds: {len(allowed)} cells left empty as allowed: {' '.join(sorted(allowed))}")
if missing:
    sys.exit(f"gds: {len(missing)} cells without layout: {' '.join(sorted(missing)[:20])}")

# Copy the pin labels onto the pin datatype, where the cells keep theirs
label_datatype = 2
pin_datatype = 251
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != label_datatype:
        continue
    target = merged.layer(info.layer, pin_datatype)
    for shape in merged_top.shapes(index).each():
        if shape.is_text():
            merged_top.shapes(target).insert(shape.text)
            copied += 1
print(f"gds: {copied} pin labels copied to datatype {pin_datatype}")

merged.write(gds_file)
print(f"gds: wrote {gds_file}, {sum(1 for _ in merged.each_cell())} cells")
