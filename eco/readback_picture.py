"""Picture of the ECO'd kvc with the cells that the ECO added marked:
readback_picture.py GDS DEF CHANGES PNG MACRO_LEF...

The SRAM macros are cells without layout in the GDS, so their outlines come from their LEF files
and the DEF, and are drawn as frames."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, def_path, changes_path, png_path = sys.argv[1:5]
macro_lefs = sys.argv[5:]
if not macro_lefs:
    sys.exit("readback_picture: no macro LEF given")

# Macro sizes from their LEF files
sizes = {}
for path in macro_lefs:
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))

# Added cells and their places in the DEF
added = {match.group(1) for match in map(re.compile(r"^added (\S+) \S+$").match, open(changes_path)) if match}
boxes = []
macros = []
die = None
units = 1000
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
in_components = False
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(number) / units for number in re.findall(r"-?\d+", line)]
        die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = component.match(line)
        if match and match.group(1).replace("\\", "") in added:
            boxes.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
        elif match and match.group(2) in sizes:
            width, height = sizes[match.group(2)]
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            macros.append(db.DBox(x, y, x + width, y + height))
if len(boxes) != len(added):
    sys.exit(f"{len(added)} added cells, {len(boxes)} found in {def_path}")
if die is None or not macros:
    sys.exit(f"no die area or no macro of {', '.join(sorted(sizes))} in {def_path}")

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
for outline, colour in [(die, 0xc0c0c0)] + [(macro, 0xe0e0e0) for macro in macros]:
    marker = lay.Marker(view)
    marker.set(outline)
    marker.color = colour
    marker.frame_color = colour
    marker.line_width = 2
    marker.dither_pattern = 1
    markers.append(marker)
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
print(f"readback_picture: {len(boxes)} added cells marked and {len(macros)} macros outlined in {png_path}")
