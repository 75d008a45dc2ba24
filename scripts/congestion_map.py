#!/usr/bin/env python3
"""Gcell usage of a global route, from the router's guides and the capacity file of scripts/congestion_map.tcl."""

import argparse
import bisect
import struct
import sys
import zlib
from pathlib import Path


# A gcell with fewer open tracks than this, before the adjustment, is taken as blocked. At a macro's edge
# such a gcell holds the macro's own pins, which the router reaches through the obstruction.
BLOCKED_BELOW = 0.5


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def read_capacity(path):
    if not path.is_file():
        fail(f"no capacity file {path}")
    grid = {"layers": [], "blockages": [], "macros": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key == "stage":
                grid["stage"] = words[1]
            elif key == "units":
                grid["units"] = float(words[1])
            elif key == "die":
                grid["die"] = [int(word) for word in words[1:5]]
            elif key in ("gcell_x", "gcell_y"):
                grid[key] = [int(word) for word in words[1:]]
            elif key == "layer":
                patterns = [int(word) for word in words[7:]]
                if not patterns or len(patterns) % 3:
                    fail(f"{path}:{number}: layer {words[1]} has no whole track patterns")
                grid["layers"].append({
                    "name": words[1], "direction": words[2], "pitch": int(words[3]), "width": int(words[4]),
                    "spacing": int(words[5]), "adjustment": float(words[6]),
                    "patterns": [patterns[index:index + 3] for index in range(0, len(patterns), 3)],
                })
            elif key == "blockage":
                grid["blockages"].append((words[1], *[int(word) for word in words[2:6]]))
            elif key == "macro":
                layers = words[7].split(",") if len(words) > 7 else []
                grid["macros"].append((words[1].replace("\\", ""), words[2], *[int(word) for word in words[3:7]], layers))
            else:
                fail(f"{path}:{number}: unknown line: {line[:80]}")
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
    for key in ("units", "die", "gcell_x", "gcell_y"):
        if key not in grid:
            fail(f"{path} gives no {key}")
    if not grid["layers"]:
        fail(f"{path} gives no routing layer")
    if len(grid["gcell_x"]) < 2 or len(grid["gcell_y"]) < 2:
        fail(f"{path} gives a gcell grid of fewer than two gcells a side")
    # Gcell edges, the die's far edge closing the last gcell
    grid["edges_x"] = grid["gcell_x"] + [grid["die"][2]]
    grid["edges_y"] = grid["gcell_y"] + [grid["die"][3]]
    return grid


def span(edges, low, high):
    """Indices of the gcells that a box from low to high overlaps."""
    first = max(0, bisect.bisect_right(edges, low) - 1)
    last = min(len(edges) - 2, bisect.bisect_left(edges, high) - 1)
    return first, max(first, last)


def blocked_intervals(layer, tracks, grid):
    """Along-track intervals blocked by supply wires and macro obstructions, by track index."""
    horizontal = layer["direction"] == "horizontal"
    reach = layer["width"] / 2 + layer["spacing"]
    boxes = [box[1:] for box in grid["blockages"] if box[0] == layer["name"]]
    boxes += [macro[2:6] for macro in grid["macros"] if layer["name"] in macro[6]]
    intervals = {}
    for x0, y0, x1, y1 in boxes:
        cross_low, cross_high, along_low, along_high = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        first = bisect.bisect_right(tracks, cross_low - reach)
        last = bisect.bisect_left(tracks, cross_high + reach)
        for track in range(first, last):
            intervals.setdefault(track, []).append((along_low, along_high))
    return intervals


def layer_capacity(layer, grid):
    """Tracks across each gcell in the layer's direction, open along their length, after the adjustment."""
    horizontal = layer["direction"] == "horizontal"
    tracks = sorted({origin + step * index for origin, count, step in layer["patterns"] for index in range(count)})
    cross_edges, along_edges = (grid["edges_y"], grid["edges_x"]) if horizontal else (grid["edges_x"], grid["edges_y"])
    columns = len(grid["gcell_x"])
    rows = len(grid["gcell_y"])
    capacity = [[0.0] * columns for _ in range(rows)]

    def add(cross, along, value):
        if horizontal:
            capacity[cross][along] += value
        else:
            capacity[along][cross] += value

    cross_of = [bisect.bisect_right(cross_edges, track) - 1 for track in tracks]
    for cross in range(len(cross_edges) - 1):
        count = cross_of.count(cross)
        for along in range(len(along_edges) - 1):
            add(cross, along, count)

    for index, spans in blocked_intervals(layer, tracks, grid).items():
        cross = cross_of[index]
        if not 0 <= cross < len(cross_edges) - 1:
            continue
        merged = []
        for low, high in sorted(spans):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            first, last = span(along_edges, low, high)
            for along in range(first, last + 1):
                length = along_edges[along + 1] - along_edges[along]
                covered = min(high, along_edges[along + 1]) - max(low, along_edges[along])
                if covered > 0:
                    add(cross, along, -covered / length)

    share = 1.0 - layer["adjustment"]
    return [[value * share if value >= BLOCKED_BELOW else 0.0 for value in row] for row in capacity]


def read_demand(path, grid):
    """Nets whose guides cover each gcell, by layer; a net counts once a gcell and layer."""
    if not path.is_file():
        fail(f"no guide file {path}")
    if path.stat().st_size == 0:
        fail(f"guide file {path} is empty")
    names = [layer["name"] for layer in grid["layers"]]
    columns = len(grid["gcell_x"])
    rows = len(grid["gcell_y"])
    demand = {name: [[0] * columns for _ in range(rows)] for name in names}
    wires = {name: [[0] * columns for _ in range(rows)] for name in names}
    nets = 0
    net = None
    covered = None
    inside = False
    with path.open() as guides:
        for number, line in enumerate(guides, 1):
            words = line.split()
            if not words:
                continue
            if not inside and len(words) == 1 and words[0] not in "()":
                if net is not None:
                    fail(f"{path}:{number}: net {net} has no guides")
                net = words[0]
            elif not inside and words == ["("] and net is not None:
                inside = True
                covered = set()
                spanned = set()
            elif inside and words == [")"]:
                for name, row, column in covered:
                    demand[name][row][column] += 1
                for name, row, column in spanned:
                    wires[name][row][column] += 1
                nets += 1
                net = None
                inside = False
            elif inside and len(words) == 5:
                try:
                    x0, y0, x1, y1 = (int(word) for word in words[:4])
                except ValueError:
                    fail(f"{path}:{number}: unparsed guide line: {line.strip()[:80]}")
                if words[4] not in demand:
                    continue
                first_column, last_column = span(grid["edges_x"], x0, x1)
                first_row, last_row = span(grid["edges_y"], y0, y1)
                cells = {(words[4], row, column) for row in range(first_row, last_row + 1)
                         for column in range(first_column, last_column + 1)}
                covered |= cells
                if len(cells) > 1:
                    spanned |= cells
            else:
                fail(f"{path}:{number}: unparsed guide line: {line.strip()[:80]}")
    if inside or net is not None:
        fail(f"{path} ends inside the guides of net {net}")
    if nets == 0:
        fail(f"{path} holds no net")
    return demand, wires, nets


def parse_window(text):
    name, _, numbers = text.partition("=")
    try:
        x0, y0, x1, y1 = (float(number) for number in numbers.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"window {text} is not NAME=x0,y0,x1,y1")
    if not name or x1 <= x0 or y1 <= y0:
        raise argparse.ArgumentTypeError(f"window {text} is not NAME=x0,y0,x1,y1 with x0 < x1 and y0 < y1")
    return name, (x0, y0, x1, y1)


def colour(usage):
    """Dark blue at 0%, through green and yellow to orange at 90%, red above 100%."""
    if usage > 100.0:
        return (255, 0, 0)
    if usage > 90.0:
        return (255, 140, 0)
    stops = [(0.0, (10, 10, 60)), (30.0, (20, 80, 200)), (60.0, (30, 180, 80)), (90.0, (240, 230, 40))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw_map(path, grid, worst, windows, max_width):
    columns = len(grid["gcell_x"])
    rows = len(grid["gcell_y"])
    scale = max(1, max_width // columns)
    width = columns * scale
    height = rows * scale
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            value = colour(worst[row][column])
            for dy in range(scale):
                line = pixels[height - 1 - (row * scale + dy)]
                for dx in range(scale):
                    line[column * scale + dx] = value

    # Outlines, north up
    die = grid["die"]

    def to_pixel(x, y):
        px = round((x - die[0]) / (die[2] - die[0]) * (width - 1))
        py = round((1 - (y - die[1]) / (die[3] - die[1])) * (height - 1))
        return px, py

    def outline(x0, y0, x1, y1, value):
        left, top = to_pixel(x0, y1)
        right, bottom = to_pixel(x1, y0)
        for px in range(left, right + 1):
            pixels[top][px] = value
            pixels[bottom][px] = value
        for py in range(top, bottom + 1):
            pixels[py][left] = value
            pixels[py][right] = value

    for macro in grid["macros"]:
        outline(*macro[2:6], (255, 255, 255))
    units = grid["units"]
    for name, box in windows:
        outline(*(round(value * units) for value in box), (0, 230, 230))
    write_png(path, pixels)
    return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", type=Path, required=True)
    parser.add_argument("--capacity", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--png", type=Path)
    parser.add_argument("--worst", type=int, default=10, help="gcells listed per layer")
    parser.add_argument("--width", type=int, default=500, help="largest width of the map in pixels")
    parser.add_argument("windows", nargs="*", type=parse_window, metavar="NAME=x0,y0,x1,y1",
                        help="window in um, which takes every gcell that it overlaps")
    arguments = parser.parse_args()

    try:
        grid = read_capacity(arguments.capacity)
        capacity = {}
        for layer in grid["layers"]:
            capacity[layer["name"]] = layer_capacity(layer, grid)
            if sum(map(sum, capacity[layer["name"]])) <= 0:
                fail(f"layer {layer['name']} has no capacity")
        demand, wires, nets = read_demand(arguments.guides, grid)
    except CheckFailed as error:
        print(f"congestion_map: FAIL: {error}")
        return 1

    names = [layer["name"] for layer in grid["layers"]]
    columns = len(grid["gcell_x"])
    rows = len(grid["gcell_y"])
    units = grid["units"]
    edges_x = grid["edges_x"]
    edges_y = grid["edges_y"]
    everywhere = [(row, column) for row in range(rows) for column in range(columns)]

    # Usage in %, None where the gcell is blocked
    def usage_of(counts, name, row, column):
        open_tracks = capacity[name][row][column]
        return 100.0 * counts[name][row][column] / open_tracks if open_tracks > 0 else None

    usage = {name: [[usage_of(demand, name, row, column) for column in range(columns)] for row in range(rows)]
             for name in names}
    wire_usage = {name: [[usage_of(wires, name, row, column) for column in range(columns)] for row in range(rows)]
                  for name in names}

    def figures(name, cells):
        values = [usage[name][row][column] for row, column in cells if usage[name][row][column] is not None]
        wire_values = [wire_usage[name][row][column] for row, column in cells
                       if wire_usage[name][row][column] is not None]
        blocked = [demand[name][row][column] for row, column in cells if usage[name][row][column] is None]
        return {
            "demand": sum(demand[name][row][column] for row, column in cells),
            "wires": sum(wires[name][row][column] for row, column in cells),
            "capacity": sum(capacity[name][row][column] for row, column in cells),
            "mean": sum(values) / len(values) if values else 0.0,
            "max": max(values, default=0.0),
            "over_100": sum(value > 100 for value in values),
            "over_90": sum(value > 90 for value in values),
            "wire_mean": sum(wire_values) / len(wire_values) if wire_values else 0.0,
            "wire_max": max(wire_values, default=0.0),
            "wire_over_100": sum(value > 100 for value in wire_values),
            "blocked": sum(count > 0 for count in blocked),
        }

    # Gcells that overlap each window, and the rest of the die
    members = {}
    named = set()
    for name, (x0, y0, x1, y1) in arguments.windows:
        members[name] = [(row, column) for row, column in everywhere
                         if edges_x[column] / units < x1 and edges_x[column + 1] / units > x0
                         and edges_y[row] / units < y1 and edges_y[row + 1] / units > y0]
        if not members[name]:
            print(f"congestion_map: FAIL: window {name} overlaps no gcell")
            return 1
        named.update(members[name])
    members["rest_of_die"] = [cell for cell in everywhere if cell not in named]

    lines = [
        f"Congestion of stage {grid.get('stage', '?')}, from the guides of a fresh global route ({arguments.guides})",
        f"{columns} by {rows} gcells of {(edges_x[1] - edges_x[0]) / units:.3f} by "
        f"{(edges_y[1] - edges_y[0]) / units:.3f} um, {nets} nets, layers {names[0]} to {names[-1]}",
        "usage: nets whose guides cover a gcell, over the tracks across it in the layer's direction that supply "
        "wires and macro obstructions leave, after the layer's adjustment",
        "wire: the same with only the guides that run over two gcells or more, without pin and via patches",
        f"blocked: gcells with demand and fewer than {BLOCKED_BELOW} open tracks, left out of the usage",
        "",
        f"{'layer':6} {'dir':3} {'adjust':>6} {'capacity':>9} {'demand':>7} {'usage':>6} {'mean':>6} {'max':>5} "
        f"{'>100%':>6} {'>90%':>6} {'wire':>6} {'wire>100%':>9} {'blocked':>7}",
    ]
    for layer in grid["layers"]:
        name = layer["name"]
        figure = figures(name, everywhere)
        lines.append(f"{name:6} {layer['direction'][0].upper():3} {layer['adjustment']:6.2f} {figure['capacity']:9.0f} "
                     f"{figure['demand']:7d} {100 * figure['demand'] / figure['capacity']:5.1f}% "
                     f"{figure['mean']:5.1f}% {figure['max']:4.0f}% {figure['over_100']:6d} {figure['over_90']:6d} "
                     f"{100 * figure['wires'] / figure['capacity']:5.1f}% {figure['wire_over_100']:9d} "
                     f"{figure['blocked']:7d}")

    lines += ["", "Windows: the gcells that overlap each, their mean and largest usage, the gcells over 100% and "
              "90%, and the same for wires alone"]
    for name, box in [*arguments.windows, ("rest_of_die", None)]:
        cells = members[name]
        where = "" if box is None else f" ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g}) um,"
        lines.append(f"{name}:{where} {len(cells)} gcells")
        lines.append(f"  {'layer':6} {'mean':>6} {'max':>5} {'>100%':>6} {'>90%':>6} {'demand':>7} {'capacity':>9} "
                     f"{'wire mean':>9} {'wire max':>8} {'wire>100%':>9} {'blocked':>7}")
        for layer_name in names:
            figure = figures(layer_name, cells)
            lines.append(f"  {layer_name:6} {figure['mean']:5.1f}% {figure['max']:4.0f}% {figure['over_100']:6d} "
                         f"{figure['over_90']:6d} {figure['demand']:7d} {figure['capacity']:9.1f} "
                         f"{figure['wire_mean']:8.1f}% {figure['wire_max']:7.0f}% {figure['wire_over_100']:9d} "
                         f"{figure['blocked']:7d}")

    lines += ["", "Worst gcells of each layer (lower left and upper right corners in um)"]
    for layer_name in names:
        ranked = sorted(((usage[layer_name][row][column], row, column) for row, column in everywhere
                         if usage[layer_name][row][column] is not None), reverse=True)[:arguments.worst]
        lines.append(f"{layer_name}:")
        for value, row, column in ranked:
            windows = [name for name, _ in arguments.windows if (row, column) in members[name]]
            lines.append(f"  ({edges_x[column] / units:7.2f}, {edges_y[row] / units:7.2f}) "
                         f"({edges_x[column + 1] / units:7.2f}, {edges_y[row + 1] / units:7.2f}) {value:5.0f}% "
                         f"demand {demand[layer_name][row][column]:3d} wires {wires[layer_name][row][column]:3d} "
                         f"capacity {capacity[layer_name][row][column]:5.1f}"
                         f"{'  ' + ','.join(windows) if windows else ''}")

    if arguments.png:
        worst = [[max(usage[name][row][column] or 0.0 for name in names) for column in range(columns)]
                 for row in range(rows)]
        width, height = draw_map(arguments.png, grid, worst, arguments.windows, arguments.width)
        lines.append("")
        lines.append(f"Map {arguments.png}, {width} by {height} px: the worst layer's usage of each gcell, dark blue at 0%, "
                     "green at 60%, yellow at 90%, orange over 90%, red over 100%; macros in white, windows in cyan")

    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
