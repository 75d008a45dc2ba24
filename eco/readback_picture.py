"""Picture of the ECO'd kvc with the cells that the ECO added marked: readback_picture.py GDS DEF CHANGES PNG"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, def_path, changes_path, png_path = sys.argv[1:5]

# Added cells and their places in the DEF
added = {match.group(1) for match in map(re.compile(r"^added (\S+) \S+$").match, open(changes_path)) if match}
boxes = []
units = 1000
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
in_components = False
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = component.match(line)
        if match and match.group(1).replace("\\", "") in added:
            boxes.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
if len(boxes) != len(added):
    sys.exit(f"{len(added)} added cells, {len(boxes)} found in {def_path}")

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.max_hier()
view.zoom_fit()
layout = view.cellview(0).layout()
widths = {}
for cell in layout.each_cell():
    widths[cell.name] = cell.dbbox()

# Two routing layers only, drawn faintly, so that the marked cells stand out
shown = {(20, 0): 0x3050a0, (30, 0): 0x208040}
for properties in view.each_layer():
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown
    if key in shown:
        properties.fill_color = shown[key]
        properties.frame_color = shown[key]
        properties.dither_pattern = 5

# A marker lasts only as long as its object
markers = []
for master, x, y in boxes:
    outline = widths.get(master, db.DBox(0, 0, 0.5, 0.27))
    marker = lay.Marker(view)
    marker.set(db.DBox(x, y, x + outline.width(), y + outline.height()).enlarged(0.4))
    marker.color = 0xff2020
    marker.frame_color = 0xff2020
    marker.line_width = 2
    marker.dither_pattern = 0
    markers.append(marker)
view.save_image(png_path, 720, 1080)
print(f"readback_picture: {len(boxes)} added cells marked in {png_path}")
