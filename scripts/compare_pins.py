#!/usr/bin/env python3
"""Pins of one macro in two abstract LEFs, compared place by place: compare_pins.py BASE OTHER"""

import argparse
import collections
import decimal
import sys

# Supply pins must match as well, because every grade builds its grid with the same settings in the same outline
SUPPLY_USES = {"POWER", "GROUND"}
EDGE_ORDER = ["west", "east", "south", "north", "inside", "supply"]


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise Unreadable(f"{where}: '{text}' is not a number") from None
    if not value.is_finite():
        raise Unreadable(f"{where}: '{text}' is not a number")
    return value


def show(value):
    return format(value.normalize(), "f")


def statement(words, length, where):
    """The words of a one-line statement without its ';'"""
    if words[-1] != ";" or len(words) - 1 != length:
        raise Unreadable(f"{where}: expected {length} words and ';' in '{' '.join(words)}'")
    return words[:-1]


# Reading
def read_lef(path, macro):
    try:
        with open(path) as stream:
            lines = [line.split("#", 1)[0].split() for line in stream]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    numbered = ((count, words) for count, words in enumerate(lines, 1) if words)

    for count, words in numbered:
        if words == ["MACRO", macro]:
            return read_macro(path, macro, numbered)
    raise Unreadable(f"{path}: no MACRO {macro}")


def read_macro(path, macro, numbered):
    size, pins = None, {}
    for count, words in numbered:
        where = f"{path} line {count}"
        if words == ["END", macro]:
            break
        if words[0] == "SIZE":
            words = statement(words, 4, where)
            if words[2] != "BY":
                raise Unreadable(f"{where}: SIZE is not 'SIZE width BY height'")
            size = (number(words[1], where), number(words[3], where))
        elif words[0] == "PIN":
            if len(words) != 2:
                raise Unreadable(f"{where}: '{' '.join(words)}' does not name one pin")
            if words[1] in pins:
                raise Unreadable(f"{where}: PIN {words[1]} appears twice")
            pins[words[1]] = read_pin(path, words[1], numbered)
        elif words == ["OBS"]:
            for count, words in numbered:
                if words == ["END"]:
                    break
            else:
                raise Unreadable(f"{path}: OBS of {macro} has no END")
        elif words[-1] != ";":
            raise Unreadable(f"{where}: '{' '.join(words)}' in MACRO {macro} is not understood")
    else:
        raise Unreadable(f"{path}: MACRO {macro} has no END")

    if size is None:
        raise Unreadable(f"{path}: MACRO {macro} has no SIZE")
    if not pins:
        raise Unreadable(f"{path}: MACRO {macro} has no pins")
    return size, pins


def read_pin(path, name, numbered):
    pin = {"direction": "none", "use": "SIGNAL", "ports": []}
    for count, words in numbered:
        where = f"{path} line {count}"
        if words == ["END", name]:
            if not pin["ports"]:
                raise Unreadable(f"{where}: PIN {name} has no PORT")
            pin["ports"].sort()
            return pin
        if words[0] in ("DIRECTION", "USE") and len(words) > 2:
            pin[words[0].lower()] = " ".join(statement(words, len(words) - 1, where)[1:])
        elif words == ["PORT"]:
            pin["ports"].append(read_port(path, name, numbered))
        else:
            raise Unreadable(f"{where}: '{' '.join(words)}' in PIN {name} is not understood")
    raise Unreadable(f"{path}: PIN {name} has no END")


def read_port(path, name, numbered):
    shapes, layer = [], None
    for count, words in numbered:
        where = f"{path} line {count}"
        if words == ["END"]:
            if not shapes:
                raise Unreadable(f"{where}: a PORT of {name} has no RECT")
            return tuple(sorted(shapes))
        if words[0] == "LAYER":
            layer = statement(words, 2, where)[1]
        elif words[0] == "RECT":
            if layer is None:
                raise Unreadable(f"{where}: RECT of {name} before any LAYER")
            x1, y1, x2, y2 = (number(text, where) for text in statement(words, 5, where)[1:])
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise Unreadable(f"{where}: '{' '.join(words)}' in a PORT of {name} is not understood")
    raise Unreadable(f"{path}: a PORT of {name} has no END")


# Comparison
def is_supply(pin):
    return pin["use"] in SUPPLY_USES


def shape_text(shapes):
    return " and ".join(f"{layer} {' '.join(show(value) for value in box)}"
                        for layer, *box in sorted(shapes)) or "none"


def pin_differences(name, base, other):
    kind = "supply" if is_supply(base) or is_supply(other) else "pin"
    lines = []
    for field in ("direction", "use"):
        if base[field] != other[field]:
            lines.append(f"FAIL {kind} {name} {field}: base {base[field]}, other {other[field]}")

    base_shapes = collections.Counter(shape for port in base["ports"] for shape in port)
    other_shapes = collections.Counter(shape for port in other["ports"] for shape in port)
    if base_shapes != other_shapes:
        lines.append(f"FAIL {kind} {name} shapes: base {shape_text((base_shapes - other_shapes).elements())}, "
                     f"other {shape_text((other_shapes - base_shapes).elements())}")
    elif base["ports"] != other["ports"]:
        lines.append(f"FAIL {kind} {name} ports: the same shapes in {len(base['ports'])} ports in base, "
                     f"{len(other['ports'])} in other")
    return lines


def edge(pin, size):
    if is_supply(pin):
        return "supply"
    shapes = [shape for port in pin["ports"] for shape in port]
    if min(shape[1] for shape in shapes) == 0:
        return "west"
    if max(shape[3] for shape in shapes) == size[0]:
        return "east"
    if min(shape[2] for shape in shapes) == 0:
        return "south"
    if max(shape[4] for shape in shapes) == size[1]:
        return "north"
    return "inside"


def pin_counts(size, pins):
    counts = collections.Counter()
    for pin in pins.values():
        layers = "+".join(sorted({shape[0] for port in pin["ports"] for shape in port}))
        counts[edge(pin, size), layers] += 1
    return counts


# Summary for a run record, as a simple table
def summary(base, other):
    base_counts, other_counts = pin_counts(*base), pin_counts(*other)
    rows = [("die (um)", "", *(f"{show(size[0])} x {show(size[1])}" for size, _ in (base, other)))]
    for group, layers in sorted(set(base_counts) | set(other_counts),
                                key=lambda key: (EDGE_ORDER.index(key[0]), key[1])):
        rows.append((group, layers, str(base_counts[group, layers]), str(other_counts[group, layers])))
    rows.append(("all", "", str(len(base[1])), str(len(other[1]))))

    header = ("pins", "layers", "base", "other")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return table + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="LEF of the reference grade")
    parser.add_argument("other", help="LEF that must have the same pins in the same places")
    parser.add_argument("--macro", default="kvc")
    args = parser.parse_args()

    try:
        base = read_lef(args.base, args.macro)
        other = read_lef(args.other, args.macro)
    except Unreadable as error:
        sys.exit(f"compare_pins: {error}")

    print(f"base   {args.base}")
    print(f"other  {args.other}")
    print()
    print("\n".join(summary(base, other)))
    print()

    failures = []
    if base[0] != other[0]:
        failures.append(f"FAIL size: base {show(base[0][0])} x {show(base[0][1])}, "
                        f"other {show(other[0][0])} x {show(other[0][1])}")

    base_pins, other_pins = base[1], other[1]
    names = sorted(set(base_pins) | set(other_pins))
    supplies = [name for name in names if is_supply(base_pins.get(name) or other_pins[name])]
    differing = set()
    for name in sorted(names, key=lambda name: (name in supplies, name)):
        if name not in other_pins or name not in base_pins:
            kind = "supply" if name in supplies else "pin"
            failures.append(f"FAIL {kind} {name}: only in {'base' if name in base_pins else 'other'}")
            differing.add(name)
            continue
        lines = pin_differences(name, base_pins[name], other_pins[name])
        failures += lines
        if lines:
            differing.add(name)

    for line in failures:
        print(line)
    print(f"compare_pins: {len(names)} pins compared ({len(supplies)} supply), {len(differing)} differ "
          f"({len(differing & set(supplies))} supply), size {'equal' if base[0] == other[0] else 'differs'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
