# Picture of the routed top by block kind. It generates doc/lvx_top_overview.png.
# Run as: klayout -zz -r flow/picture_overview.py -rd def=DEF -rd lefs="A B" -rd out=PNG [-rd width=PIXELS]
import fnmatch
import os
import re

import pya

def_file = globals()["def"]
lef_files = globals()["lefs"].split()
out_file = globals()["out"]
width = int(globals().get("width", "480"))

# Settings of the top's layout
settings = {}
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "lvx_top.cfg.tcl")) as handle:
    for line in handle:
        match = re.match(r"set (\w+)\((\w+)\) (.*)$", line.strip())
        if match:
            settings[(match.group(1), match.group(2))] = match.group(3).strip("{}").split()
block_master = settings[("macros", "block")][0]
memory_master = settings[("macros", "memory")][0]
physical_cells = settings[("final", "no_logic")]

# Outlines of the masters
sizes = {}
for path in lef_files:
    master = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))

# Placed instances, logic only. DEF gives the lower left corner of the
# placed outline whatever the orientation.
units = 1000.0
die = None
cells = []
with open(def_file) as handle:
    in_components = False
    statement = ""
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            statement = ""
            if not match or not place:
                continue
            master = match.group(1)
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in physical_cells):
                continue
            size_x, size_y = sizes[master]
            if place.group(3) in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            x = int(place.group(1)) / units
            y = int(place.group(2)) / units
            cells.append((master, pya.DBox(x, y, x + size_x, y + size_y)))
if die is None:
    raise RuntimeError(f"{def_file} has no DIEAREA")

# Band under the partitions, column between the inner two (P1, P2), as the
# floorplan stage places them
partitions = sorted((box for master, box in cells if master == block_master), key=lambda box: box.left)
if len(partitions) != 4:
    raise RuntimeError(f"expected 4 instances of {block_master} in {def_file}, found {len(partitions)}")
band_top = min(box.bottom for box in partitions)
column_left = partitions[1].right
column_right = partitions[2].left

# Kinds in drawing order, with fill and frame colours. The band and the
# column are tinted too, since the band's cells are sparse under the
# partitions.
kinds = [
    ("band_area", 0xe3f2e6, None),
    ("column_area", 0xf8e1de, None),
    ("other", 0xa0a0a0, None),
    ("band", 0x2e9e4f, None),
    ("column", 0xd0392b, None),
    ("memory", 0xf0a830, 0x7a4a00),
    ("partition", 0x9ab8dc, 0x2f4f7f),
]
dbu = 1.0 / units
regions = {name: pya.Region() for name, _, _ in kinds}
for master, box in cells:
    if master == block_master:
        kind = "partition"
    elif master == memory_master:
        kind = "memory"
    elif box.center().y < band_top:
        kind = "band"
    elif column_left <= box.center().x <= column_right:
        kind = "column"
    else:
        kind = "other"
    regions[kind].insert(box.to_itype(dbu))
regions["band_area"].insert(pya.DBox(die.left, die.bottom, die.right, band_top).to_itype(dbu))
regions["column_area"].insert(pya.DBox(column_left, band_top, column_right, die.top).to_itype(dbu))

picture = pya.Layout()
picture.dbu = dbu
picture_top = picture.create_cell("overview")
for number, (name, _, frame) in enumerate(kinds, 1):
    region = regions[name] if frame else regions[name].merged()
    picture_top.shapes(picture.layer(number, 0)).insert(region)
die_number = len(kinds) + 1
picture_top.shapes(picture.layer(die_number, 0)).insert(die.to_itype(dbu))

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, (name, fill, frame) in enumerate(kinds, 1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame if frame else fill
    node.dither_pattern = 0
    node.width = 1 if frame else 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = f"{die_number}/0@1"
node.frame_color = 0x404040
node.dither_pattern = 1
node.width = 1
view.insert_layer(view.end_layers(), node)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-visible", "false"), ("cell-box-visible", "false")):
    view.set_config(key, value)

margin = 0.01 * die.width()
frame = die.enlarged(margin, margin)
height = round(width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image_with_options(out_file, width, height, 0, 3, 0, frame, False)
counts = ", ".join(f"{name} {regions[name].count()}" for name, _, _ in kinds if not name.endswith("_area"))
print(f"wrote {out_file}: {width} x {height} px; band below {band_top:.3f} um, "
      f"column {column_left:.3f} to {column_right:.3f} um; cells: {counts}")
