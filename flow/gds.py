# GDS of a routed level: its DEF read with the kit's layer map, the cells'
# layouts and any hardened block's own GDS merged in, and the level's pin
# shapes drawn as metal.
# Run as: klayout -zz -r flow/gds.py -rd tech=LYT -rd def=DEF -rd lefs="A B" -rd gds="A B"
#         [-rd blocks="GDS ..." -rd block_cells="NAME ..."] -rd allow_empty=REGEX -rd out=GDS
import re

import pya

tech_file = globals()["tech"]
def_file = globals()["def"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
block_files = globals().get("blocks", "").split()
block_prefixes = tuple(globals().get("block_cells", "").split())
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

# Masters placed by the DEF, and where its blocks stand: the lower left
# corner of each placed outline, in microns
masters = set()
corners = {}
units = 1000.0
with open(def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.add(match.group(1))
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and place and match.group(1).startswith(block_prefixes):
                corners.setdefault(match.group(1), []).append(
                    (int(place.group(1)) / units, int(place.group(2)) / units))

# The kit's cells first. A block's GDS holds the same cells, which are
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
# An exception, not sys.exit(): KLayout ends with 0 on sys.exit("text")
if missing:
    raise RuntimeError(f"no layout for cells: {' '.join(sorted(set(missing)))}")

# Each block's outline must stand where the DEF places it. A block whose LEF
# the reader missed came out as a dummy of no size, and its mirrored copies
# one block width west of their place, so a block found elsewhere is moved.
moved = 0
for inst in list(top.each_inst()):
    name = inst.cell.name
    if name not in corners:
        continue
    box = inst.dbbox()
    origin = inst.dcplx_trans.disp
    found = None
    for corner in corners[name]:
        at_origin = abs(corner[0] - origin.x) < 1e-3 and abs(corner[1] - origin.y) < 1e-3
        at_outline = abs(corner[0] - box.left) < 1e-3 and abs(corner[1] - box.bottom) < 1e-3
        if at_outline or at_origin:
            found = corner
            break
    if found is None:
        continue
    if abs(found[0] - box.left) > 1e-6 or abs(found[1] - box.bottom) > 1e-6:
        inst.transform(pya.DTrans(found[0] - box.left, found[1] - box.bottom))
        moved += 1
    corners[name].remove(found)
left = [name for name, places in corners.items() if places]
if left:
    raise RuntimeError(f"blocks of the DEF with no instance in the GDS: {' '.join(left)}")

# Pin shapes of the level as metal, so that the parent's wires end on drawn metal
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
print(f"wrote {out_file}: {len(list(layout.each_cell()))} cells, {moved} blocks moved to their DEF place, "
      f"{drawn} pin shapes drawn as metal")
