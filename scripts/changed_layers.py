"""Masks that differ between two GDS files of one block: changed_layers.py START FINAL [REPORT [WINDOWS]]

Each layer and datatype of either file is flattened and compared by XOR. Layers are named as the
platform's layer properties name them. A layer that cannot be named fails the run. WINDOWS lists the
die's 10 um windows (column and row from the origin) that hold a difference, with its layers.
"""

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

WINDOW_UM = 10.0


def layer_names(platform):
    names = {}
    tree = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyp"))
    for properties in tree.iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)@", source)
        if match:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
            names[(int(match.group(1)), int(match.group(2)))] = label
    return names


def flat_regions(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return layout.dbu, regions


def windows_of(region, dbu):
    windows = set()
    for polygon in region.each():
        box = polygon.bbox().to_dtype(dbu)
        for column in range(int(box.left // WINDOW_UM), int(box.right // WINDOW_UM) + 1):
            for row in range(int(box.bottom // WINDOW_UM), int(box.top // WINDOW_UM) + 1):
                windows.add((column, row))
    return windows


def main(start_path, final_path, report_path=None, windows_path=None):
    names = layer_names(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
    start_dbu, start = flat_regions(start_path)
    final_dbu, final = flat_regions(final_path)
    if start_dbu != final_dbu:
        sys.exit(f"changed_layers: database units differ, {start_dbu} and {final_dbu}")
    lines = []
    changed = []
    windows = {}
    for key in sorted(set(start) | set(final)):
        if key not in names:
            sys.exit(f"changed_layers: layer {key[0]}/{key[1]} has no name in the layer properties")
        before = start.get(key, db.Region())
        after = final.get(key, db.Region())
        added = after - before
        removed = before - after
        area = (added.area() + removed.area()) * start_dbu * start_dbu
        state = "changed" if not (added.is_empty() and removed.is_empty()) else "same"
        if state == "changed":
            changed.append(names[key])
            for window in windows_of(added + removed, start_dbu):
                windows.setdefault(window, []).append(names[key].split()[0])
        lines.append(f"{key[0]:>3}/{key[1]:<3} {names[key]:<22} {state:<8} "
                     f"added {added.count():>5} removed {removed.count():>5} polygons, {area:.4f} um2")
    lines.append(f"changed: {' '.join(changed) if changed else 'none'}")
    text = "\n".join(lines) + "\n"
    if report_path:
        with open(report_path, "w") as report:
            report.write(text)
    print(text, end="")
    if windows_path:
        with open(windows_path, "w") as listing:
            for (column, row), layers in sorted(windows.items()):
                listing.write(f"window {column} {row} {' '.join(layers)}\n")
        print(f"{len(windows)} windows hold a change, listed in {windows_path}")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4, 5):
        sys.exit(__doc__)
    main(*sys.argv[1:])
