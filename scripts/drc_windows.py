#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC draws covered, from the window clips in each draw's folder.

Usage: drc_windows.py DRC_FOLDER [DRC_FOLDER ...]
"""
import glob
import sys

import klayout.db as db

WINDOW_UM = 10.0
# A clip holds its window and a small margin, so the layer whose shapes fill it lies inside this
CLIP_UM = 11.3


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    best = None
    for layer in layout.layer_indexes():
        box = db.Box()
        for shape in top.shapes(layer).each():
            box += shape.bbox()
        if box.empty():
            continue
        area = box.to_dtype(layout.dbu)
        if area.width() <= CLIP_UM and area.height() <= CLIP_UM and (
                best is None or area.width() * area.height() > best.width() * best.height()):
            best = area
    if best is None:
        raise SystemExit(f"drc_windows: no clipped layer in {path}")
    centre = best.center()
    return int(centre.x // WINDOW_UM), int(centre.y // WINDOW_UM)


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    covered = set()
    for folder in sys.argv[1:]:
        clips = sorted(glob.glob(f"{folder}/window*.gds"))
        if not clips:
            raise SystemExit(f"drc_windows: no window clip in {folder}")
        windows = {window_of(path) for path in clips}
        if len(windows) != len(clips):
            raise SystemExit(f"drc_windows: {len(clips)} clips in {folder} map to {len(windows)} windows")
        print(f"{folder}: {len(windows)} windows")
        covered |= windows
    print(f"together: {len(covered)} windows")


if __name__ == "__main__":
    main()
