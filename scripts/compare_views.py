#!/usr/bin/env python3
"""Ports whose timing differs between two Liberty views of one block:
compare_views.py BEFORE.lib AFTER.lib [TOLERANCE_PS]

Every table value of each pin's group (arcs and constraints) and its capacitance and limits are
compared in order. A pin whose numbers differ by more than the tolerance (0 by default) is listed with
its largest difference, signed (after minus before), in the library's units. Where the writer chose other breakpoints for a table, the table's smallest and largest
values are compared. A pin that only one view has, or that has another number of tables, fails the run.
"""

import re
import sys

NUMBER = re.compile(r"-?\d+\.\d*(?:[eE][-+]?\d+)?|-?\d+(?:[eE][-+]?\d+)?")


def pins(path):
    """Each pin's tables, in order, as lists of numbers, and its capacitance and limits as one table."""
    text = open(path).read()
    found = {}
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", text):
        start = match.end()
        depth = 1
        index = start
        while depth:
            character = text[index]
            depth += (character == "{") - (character == "}")
            index += 1
        body = text[start:index]
        tables = [[float(number) for number in NUMBER.findall(values)]
                  for values in re.findall(r"values\s*\((.*?)\)\s*;", body, re.S)]
        tables.append([float(value) for value in re.findall(
            r"\b(?:capacitance|max_transition|max_capacitance)\s*:\s*([-0-9.eE+]+)\s*;", body)])
        found[match.group(1)] = tables
    if not found:
        sys.exit(f"compare_views: no pin in {path}")
    return found


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    tolerance = float(sys.argv[3]) if len(sys.argv) == 4 else 0.0
    before, after = pins(sys.argv[1]), pins(sys.argv[2])
    if set(before) != set(after):
        sys.exit(f"compare_views: pins differ: {sorted(set(before) ^ set(after))[:10]}")
    changed = []
    reshaped = 0
    for name in sorted(before):
        if len(before[name]) != len(after[name]):
            sys.exit(f"compare_views: {name} has {len(before[name])} tables before and {len(after[name])} after")
        differences = [0.0]
        for old, new in zip(before[name], after[name]):
            if len(old) == len(new):
                differences += [b - a for a, b in zip(old, new)]
            else:
                # The writer chose other breakpoints: the table's ends are compared
                reshaped += 1
                differences += [min(new) - min(old), max(new) - max(old)]
        largest = max(differences, key=abs)
        if abs(largest) > tolerance:
            changed.append((abs(largest), largest, name))
    for size, largest, name in sorted(changed, reverse=True):
        print(f"{name:<24} largest difference {largest:+.4f}")
    print(f"compare_views: {len(before)} pins, {len(changed)} differ by more than {tolerance}; "
          f"{reshaped} tables with other breakpoints compared at their ends")


if __name__ == "__main__":
    main()
