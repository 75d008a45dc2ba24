"""Stream a routed kvc DEF to GDS with the cells' own layouts: merge_gds.py DEF GDS"""

import glob
import os
import re
import sys

import klayout.db as db

# The kit ships no layout for the fakeram macros. Their cells stay empty, and sign-off
# takes them as black boxes drawn by their LEF pins.
ALLOWED_EMPTY = re.compile(r"fakeram.*")
# Pin shapes go to the drawn layer as well, since they are real metal that the router
# joins, and the kit's deck and the wire trace read datatype 0.
PIN_DATATYPE, DRAWN_DATATYPE = 251, 0


def main(def_path, gds_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Reader set-up from the platform's technology
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
        [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram7_256x32")]
    # Cells are read as empty placeholders, which the kit's GDS files then fill.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    print(f"read {def_path}: top cell {top.name}, {layout.cells()} cells")

    # Cell layouts
    cell_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("R", "L", "SL")]
    for path in cell_files:
        layout.read(path)
        print(f"merged {path}")

    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used
                     if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0 and not ALLOWED_EMPTY.fullmatch(name))
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    print(f"cells without a layout, kept empty: {', '.join(empty) or 'none'}")

    # Other top cells of the kit's files
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()
    if len(layout.top_cells()) != 1:
        sys.exit("the merged layout has more than one top cell")

    # Pins
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(layout.layer(info.layer, DRAWN_DATATYPE)).insert(shapes)
    print(f"copied {copied} pin shapes to datatype {DRAWN_DATATYPE}")
    labels = sum(1 for index in layout.layer_indexes() for shape in top.shapes(index).each() if shape.is_text())
    if labels == 0:
        sys.exit("the top cell has no pin labels")
    print(f"{labels} pin labels")

    # No write dates in the stream, so that the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(gds_path, options)
    print(f"wrote {gds_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
