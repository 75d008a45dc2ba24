#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEFs of one design: rerouted_nets.py BEFORE AFTER

A measurement, not a check. Each net of AFTER is new, has other pins, or keeps its pins; of the
last, those whose routed wiring differs are listed by name. Nets of BEFORE missing from AFTER are
counted as gone."""

import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(path):
    """Net name -> (set of its pins, text of its routing)"""
    nets = {}
    name, lines, inside = None, [], False

    def close():
        if name is not None:
            text = "".join(lines)
            cut = text.find("+ ROUTED")
            head, routing = (text, "") if cut < 0 else (text[:cut], text[cut:])
            nets[name] = (frozenset(PIN.findall(head)), routing)

    for line in open(path):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            close()
            return nets
        elif inside and line.lstrip().startswith("- "):
            close()
            name, lines = line.split()[1], [line]
        elif inside:
            lines.append(line)
    sys.exit(f"rerouted_nets: {path} has no complete NETS section")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.splitlines()[0])
    before, after = (read_nets(path) for path in sys.argv[1:3])
    new = [name for name in after if name not in before]
    gone = [name for name in before if name not in after]
    other_pins = [name for name in after if name in before and after[name][0] != before[name][0]]
    rewired = [name for name in after if name in before and after[name][0] == before[name][0]
               and after[name][1] != before[name][1]]
    print(f"rerouted_nets: {len(new)} new, {len(gone)} gone, {len(other_pins)} with other pins, "
          f"{len(rewired)} with the same pins and other wiring")
    for name in rewired:
        print(f"same pins, other wiring: {name}")


if __name__ == "__main__":
    main()
