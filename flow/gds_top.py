# GDS of the routed top: its DEF read with the kit's layer map, the cells'
# layouts and the partition's own GDS merged in, and the top's pin shapes
# drawn as metal.
# Run as: klayout -zz -r flow/gds_top.py -rd tech=LYT -rd def=DEF -rd lefs="A B" -rd gds="A B"
#         -rd blocks="GDS ..." -rd allow_empty=REGEX -rd out=GDS
import re
import sys

import pya

tech_file = globals()["tech"]
def_file = globals()["def"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
block_files = globals()["blocks"].split()
empty_pattern = re.compile(globals().get("allow_empty", "^$"))
out_file = globals()["out"]

# Every LEF by its full path, since the .lyt's own LEF path counts from the
# DEF's folder and the vias go missing when it does not resolve
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

masters = set()
with open(def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.add(match.group(1))

# The kit's cells first. A partition's GDS holds the same cells, which are
# skipped, so that no cell gets its shapes twice.
library = pya.Layout()
for path in gds_files:
    library.read(path)
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in block_files:
    library.read(path, skip)

missing = []
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    source = library.cell(cell.name)
    if source is None or (source.is_empty() and source.child_cells() == 0):
        if not empty_pattern.match(cell.name):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    sys.exit(f"no layout for cells: {' '.join(sorted(set(missing)))}")

# The top's pin shapes as metal, so that its ports end on drawn metal
drawn = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(metal).insert(shape)
            drawn += 1

layout.write(out_file)
print(f"wrote {out_file}: {len(list(layout.each_cell()))} cells, {drawn} pin shapes drawn as metal")
