#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC draws covered, from the window clips in each draw's folder.

Usage: drc_windows.py [--need WINDOWS] DRC_FOLDER [DRC_FOLDER ...]

With --need, a list of windows as changed_layers.py writes it, each needed window is given with the
draws that covered it, and the run fails while one is not covered.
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
    arguments = sys.argv[1:]
    need = None
    if arguments[:1] == ["--need"]:
        if len(arguments) < 2:
            raise SystemExit(__doc__)
        need = {}
        for line in open(arguments[1]):
            words = line.split()
            if words[:1] != ["window"] or len(words) < 4:
                raise SystemExit(f"drc_windows: unread line in {arguments[1]}: {line.rstrip()}")
            need[(int(words[1]), int(words[2]))] = words[3:]
        arguments = arguments[2:]
    if not arguments:
        raise SystemExit(__doc__)
    covered = set()
    drawn_by = {}
    for folder in arguments:
        clips = sorted(glob.glob(f"{folder}/window*.gds"))
        if not clips:
            raise SystemExit(f"drc_windows: no window clip in {folder}")
        windows = {window_of(path) for path in clips}
        if len(windows) != len(clips):
            raise SystemExit(f"drc_windows: {len(clips)} clips in {folder} map to {len(windows)} windows")
        print(f"{folder}: {len(windows)} windows")
        covered |= windows
        for window in windows:
            drawn_by.setdefault(window, []).append(folder)
    print(f"together: {len(covered)} windows")
    if need is not None:
        missing = 0
        for window, layers in sorted(need.items()):
            draws = drawn_by.get(window, [])
            missing += not draws
            print(f"window {window[0]} {window[1]} ({' '.join(layers)}): "
                  f"{', '.join(draws) if draws else 'NOT DRAWN'}")
        print(f"needed: {len(need)} windows, {len(need) - missing} drawn, {missing} not drawn")
        if missing:
            raise SystemExit(1)


if __name__ == "__main__":
    main()
