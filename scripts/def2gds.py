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
block_gds = os.environ.get("BLOCK_GDS", "").split()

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
lef_cells = {cell.name for cell in layout.each_cell() if not cell.name.startswith("VIA")}

# Fill each hardened block from its own GDS. Cells that the top also draws
# from LEF are instantiated from the top's copy. The block's vias and other
# cells of its own are copied with the block's name as a prefix, because
# the top's DEF can use the same names for other shapes.
for path in block_gds:
    print(f"gds: merging block {path}", flush=True)
    block = db.Layout()
    block.read(path)
    block_top = block.top_cell()
    target = layout.cell(block_top.name)
    if target is None:
        sys.exit(f"gds: no cell {block_top.name} of {path} in {def_file}")
    if abs(block.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: {path} has a database unit of {block.dbu} um, the top {layout.dbu} um")
    cell_map = {}
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name in lef_cells:
            cell_map[cell.cell_index()] = layout.cell(cell.name).cell_index()
        else:
            copy = layout.create_cell(f"{block_top.name}_{cell.name}")
            copy.copy_tree(cell)
            cell_map[cell.cell_index()] = copy.cell_index()
    for index in block.layer_indexes():
        target.shapes(layout.layer(block.get_info(index))).insert(block_top.shapes(index))
    instances = 0
    for inst in block_top.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = cell_map[inst.cell_index]
        target.insert(array)
        instances += 1
    print(f"gds: {block_top.name} from {path}, {instances} instances, "
          f"{sum(1 for name in cell_map.values() if layout.cell(name).name.startswith(block_top.name + '_'))} cells of its own")

# Keep only the cells under the top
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
