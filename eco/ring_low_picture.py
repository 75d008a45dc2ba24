"""Picture of revision A1 with the wires that the fix added drawn over it:
ring_low_picture.py GDS START_DEF FINAL_DEF PNG MACRO_LEF...

A wire or via of A1's DEF that A0's DEF does not hold is drawn in red, the spare cells that the fix
uses are framed, and the SRAM macros, which have no layout in the GDS, are outlined from their LEF."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, start_def, final_def, png_path = sys.argv[1:5]
macro_lefs = sys.argv[5:]
if not macro_lefs:
    sys.exit("ring_low_picture: no macro LEF given")

sizes = {}
for path in macro_lefs:
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))


def read_def(path):
    """Units, die, macros and cells by name, and each net's wiring statements."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    numbers = [int(number) / units for number in re.findall(r"-?\d+", re.search(r"^DIEAREA.*$", text, re.M).group(0))]
    die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
    cells = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        routes = entry[entry.index("+ ROUTED"):] if "+ ROUTED" in entry else ""
        statements = re.split(r"\s+NEW\s+", routes.replace("+ ROUTED", "", 1).rstrip().rstrip(";"))
        nets[name] = {statement.strip() for statement in statements if statement.strip()}
    return units, die, cells, nets


units, die, start_cells, start_nets = read_def(start_def)
_, _, final_cells, final_nets = read_def(final_def)

# Added wiring, as centre lines and via points
segments = []
vias = []
for name, statements in final_nets.items():
    for statement in statements - start_nets.get(name, set()):
        match = re.match(r"^(\S+) \( (-?\d+) (-?\d+) \)\s*(.*)$", statement)
        if not match:
            continue
        x, y, rest = int(match.group(2)) / units, int(match.group(3)) / units, match.group(4)
        wire = re.match(r"^\( (\S+) (\S+) \)", rest)
        if wire:
            end_x = x if wire.group(1) == "*" else int(wire.group(1)) / units
            end_y = y if wire.group(2) == "*" else int(wire.group(2)) / units
            segments.append(db.DBox(min(x, end_x), min(y, end_y), max(x, end_x), max(y, end_y)))
        elif rest and not rest.startswith("RECT"):
            vias.append(db.DPoint(x, y))
if not segments:
    sys.exit(f"ring_low_picture: no wire of {final_def} is new")

# Spare cells that the fix uses: spare outputs are left open until a fix takes them
final_text = open(final_def).read()
fix_cells = sorted(set(re.findall(r"\( (spare_g\d+_\w+) Y \)", final_text[final_text.index("\nNETS"):])))

macros = []
for name, (master, x, y) in final_cells.items():
    if master in sizes:
        width, height = sizes[master]
        macros.append(db.DBox(x, y, x + width, y + height))
if not macros:
    sys.exit(f"ring_low_picture: no macro of {', '.join(sorted(sizes))} in {final_def}")

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.max_hier()
view.zoom_box(die)
layout = view.cellview(0).layout()
outlines = {cell.name: cell.dbbox() for cell in layout.each_cell()}

# Two routing layers only, drawn faintly, so that the new wires stand out
shown = {(20, 0): 0x3050a0, (30, 0): 0x208040}
for properties in view.each_layer():
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown
    if key in shown:
        properties.fill_color = shown[key]
        properties.frame_color = shown[key]
        properties.dither_pattern = 5

markers = []


def mark(box, colour, width, pattern):
    marker = lay.Marker(view)
    marker.set(box)
    marker.color = colour
    marker.frame_color = colour
    marker.line_width = width
    marker.dither_pattern = pattern
    markers.append(marker)


for outline, colour in [(die, 0xc0c0c0)] + [(macro, 0xe0e0e0) for macro in macros]:
    mark(outline, colour, 2, 1)
for box in segments:
    mark(box.enlarged(0.25), 0xff2020, 3, 0)
for point in vias:
    mark(db.DBox(point.x - 0.2, point.y - 0.2, point.x + 0.2, point.y + 0.2), 0xff2020, 2, 0)
for cell in fix_cells:
    master, x, y = final_cells[cell]
    outline = outlines.get(master, db.DBox(0, 0, 0.5, 0.27))
    mark(db.DBox(x, y, x + outline.width(), y + outline.height()).enlarged(0.6), 0xffa000, 2, 1)
view.save_image(png_path, 720, 1080)
print(f"ring_low_picture: {len(segments)} new wires, {len(vias)} new vias and {len(fix_cells)} spare cells "
      f"marked, {len(macros)} macros outlined in {png_path}")
