#!/usr/bin/env python3
"""Pins of a derivative's abstract LEF against the base grade's by edge, order and layer, and no west or
east pin beside a macro or its halo: pin_order.py BASE_LEF OTHER_LEF --def OTHER_DEF --macro-lefs LEF..."""

import argparse
import decimal
import re
import sys

from compare_pins import Unreadable, edge, is_supply, read_lef, show


# Macro places and the core, from the derivative's DEF
def read_def(path, macro_sizes):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA from the origin")
    scale = decimal.Decimal(units.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if not rows:
        raise Unreadable(f"{path}: no rows")
    core = (min(int(x) for x, _, _, _ in rows), max(int(x) + int(count) * int(step) for x, _, count, step in rows))
    core = tuple(decimal.Decimal(value) / scale for value in core)

    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        if master not in macro_sizes:
            continue
        width, height = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = decimal.Decimal(x) / scale, decimal.Decimal(y) / scale
        macros.append((name, x, y, x + width, y + height))
    if not macros:
        raise Unreadable(f"{path}: none of the macros {', '.join(sorted(macro_sizes))} is placed")
    return (decimal.Decimal(die.group(1)) / scale, decimal.Decimal(die.group(2)) / scale), core, macros


def macro_size(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    found = re.search(r"^MACRO (\S+)\s.*?^\s+SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    return found.group(1), (decimal.Decimal(found.group(2)), decimal.Decimal(found.group(3)))


def shapes_of(pin):
    return [shape for port in pin["ports"] for shape in port]


def along(pin, side):
    shapes = shapes_of(pin)
    low = min(shape[2 if side in ("west", "east") else 1] for shape in shapes)
    high = max(shape[4 if side in ("west", "east") else 3] for shape in shapes)
    return (low + high) / 2


def order(size, pins):
    edges = {}
    for name, pin in pins.items():
        if is_supply(pin):
            continue
        side = edge(pin, size)
        edges.setdefault(side, []).append((along(pin, side), name))
    return {side: [name for _, name in sorted(entries)] for side, entries in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="LEF of the base grade")
    parser.add_argument("other", help="LEF of the derivative")
    parser.add_argument("--def", dest="design", required=True, help="the derivative's placed DEF, for its macros")
    parser.add_argument("--macro-lefs", nargs="+", required=True, help="LEFs of the macros inside the block")
    parser.add_argument("--macro", default="kvc")
    parser.add_argument("--halo", type=decimal.Decimal, default=decimal.Decimal("2.0"))
    parser.add_argument("--least-row", type=decimal.Decimal, default=decimal.Decimal("14.0"),
                        help="row between a macro's halo and an edge below which the macro stands beside the edge")
    args = parser.parse_args()

    try:
        base_size, base_pins = read_lef(args.base, args.macro)
        size, pins = read_lef(args.other, args.macro)
        sizes = dict(macro_size(path) for path in args.macro_lefs)
        die, core, macros = read_def(args.design, sizes)
    except Unreadable as error:
        sys.exit(f"pin_order: {error}")

    failures = []
    if die != size:
        failures.append(f"FAIL die: the DEF's {show(die[0])} x {show(die[1])}, the LEF's {show(size[0])} x {show(size[1])}")

    # Edges and layers, pin by pin
    for name in sorted(set(base_pins) | set(pins)):
        if name not in pins or name not in base_pins:
            failures.append(f"FAIL pin {name}: only in {'base' if name in base_pins else 'other'}")
            continue
        base_pin, pin = base_pins[name], pins[name]
        if is_supply(base_pin) or is_supply(pin):
            continue
        base_edge, other_edge = edge(base_pin, base_size), edge(pin, size)
        if base_edge != other_edge:
            failures.append(f"FAIL pin {name} edge: base {base_edge}, other {other_edge}")
        base_layers = sorted({shape[0] for shape in shapes_of(base_pin)})
        other_layers = sorted({shape[0] for shape in shapes_of(pin)})
        if base_layers != other_layers:
            failures.append(f"FAIL pin {name} layers: base {' '.join(base_layers)}, other {' '.join(other_layers)}")

    # Order along each edge
    base_order, other_order = order(base_size, base_pins), order(size, pins)
    for side in sorted(set(base_order) | set(other_order)):
        base_names, other_names = base_order.get(side, []), other_order.get(side, [])
        if base_names != other_names:
            moved = [f"{a}/{b}" for a, b in zip(base_names, other_names) if a != b][:4]
            failures.append(f"FAIL {side} edge order: {len(base_names)} pins in base, {len(other_names)} in other, "
                            f"first differences (base/other) {' '.join(moved)}")

    # No west or east pin beside a macro or its halo
    beside = []
    for name, pin in sorted(pins.items()):
        side = edge(pin, size)
        if is_supply(pin) or side not in ("west", "east"):
            continue
        low = min(shape[2] for shape in shapes_of(pin))
        high = max(shape[4] for shape in shapes_of(pin))
        for macro, x1, y1, x2, y2 in macros:
            row_between = x1 - args.halo - core[0] if side == "west" else core[1] - x2 - args.halo
            if row_between < args.least_row and low < y2 + args.halo and y1 - args.halo < high:
                beside.append(f"{name} beside {macro}")
    for line in beside:
        failures.append(f"FAIL pin {line}")

    counts = {side: len(names) for side, names in other_order.items()}
    print(f"base   {args.base}")
    print(f"other  {args.other}, macros from {args.design}")
    print("edges  " + ", ".join(f"{side} {counts[side]}" for side in sorted(counts)))
    for line in failures:
        print(line)
    print(f"pin_order: {len(pins)} pins, {len(failures)} failures, {len(beside)} pins beside a macro or its halo")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
