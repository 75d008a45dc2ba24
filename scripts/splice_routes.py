#!/usr/bin/env python3
"""Splice an ECO's routes into a copy of the start layout's DEF.

The start DEF gives every section but NETS. The patched DEF, written from the start database with the
netlist change, gives the changed nets' connections, and must equal the start in every other net. The
routed DEF of the scratch session gives the wiring of the nets routed whole and of the branches, which
are added to the wiring that their nets keep.
"""

import argparse
import re
import sys

ENTRY = re.compile(r'^    - (\S+)')


def nets_section(text, path):
    match = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS\n', text, re.M | re.S)
    if not match:
        sys.exit(f'splice: {path} has no NETS section')
    return match


def entries(body, path):
    """Net entries by name, in order, each with its text up to and including its ';'."""
    nets = {}
    current = None
    lines = []
    for line in body.splitlines(keepends=True):
        head = ENTRY.match(line)
        if head:
            if current is not None:
                sys.exit(f'splice: {path}: entry {current} does not end before {head.group(1)}')
            current = head.group(1)
            lines = []
        if current is None:
            sys.exit(f'splice: {path}: line outside an entry: {line.rstrip()}')
        lines.append(line)
        if line.rstrip().endswith(';'):
            nets[current] = ''.join(lines)
            current = None
    if current is not None:
        sys.exit(f'splice: {path}: entry {current} does not end')
    return nets


def split_entry(entry):
    """An entry's connections and its wiring, without the closing ';'."""
    text = entry.rstrip()[:-1].rstrip()
    match = re.search(r'\n\s+\+ ROUTED ', text)
    if not match:
        return text, ''
    return text[:match.start()], text[match.start():]


STATEMENT = re.compile(r'^(\S+) \( (-?\d+) (-?\d+) \)(.*)$')


def inside_pin(statement, pin):
    """Whether a wire or patch of a branch lies within its pin, a piece of the net's old segment that
    already holds that metal. Vias stay: they are the branch's joint with the segment."""
    layer, x1, y1, x2, y2 = pin
    match = STATEMENT.match(statement.strip())
    if not match or match.group(1) != layer:
        return False
    x, y, rest = int(match.group(2)), int(match.group(3)), match.group(4).strip()
    def within(px, py):
        return x1 <= px <= x2 and y1 <= py <= y2
    wire = re.match(r'^\( (\S+) (\S+) \)$', rest)
    if wire:
        ex = x if wire.group(1) == '*' else int(wire.group(1))
        ey = y if wire.group(2) == '*' else int(wire.group(2))
        return within(x, y) and within(ex, ey)
    patch = re.match(r'^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$', rest)
    if patch:
        dx1, dy1, dx2, dy2 = (int(value) for value in patch.groups())
        return within(x + dx1, y + dy1) and within(x + dx2, y + dy2)
    return False


def wire_ends(statement):
    """A wire statement's layer and end points, or None for a via or patch."""
    match = STATEMENT.match(statement.strip())
    if not match:
        return None
    wire = re.match(r'^\( (\S+) (\S+) \)$', match.group(4).strip())
    if not wire:
        return None
    x, y = int(match.group(2)), int(match.group(3))
    ex = x if wire.group(1) == '*' else int(wire.group(1))
    ey = y if wire.group(2) == '*' else int(wire.group(2))
    return match.group(1), x, y, ex, ey


def on_held_wire(statement, held):
    """Whether a branch's wire runs along a wire that its net keeps, on the same layer and line, and
    within its ends. It adds no metal there, and the two would overlap."""
    ends = wire_ends(statement)
    if ends is None:
        return False
    layer, x, y, ex, ey = ends
    for held_layer, hx, hy, hex_, hey in held:
        if held_layer != layer:
            continue
        if y == ey == hy == hey and min(hx, hex_) <= min(x, ex) and max(x, ex) <= max(hx, hex_):
            return True
        if x == ex == hx == hex_ and min(hy, hey) <= min(y, ey) and max(y, ey) <= max(hy, hey):
            return True
    return False


def held_wires(routes):
    """The wires that a net keeps, as layer and end points."""
    if not routes:
        return []
    statements = re.split(r'\n\s+NEW ', routes.strip()[len('+ ROUTED '):])
    return [ends for ends in (wire_ends(statement) for statement in statements) if ends]


def branch_routes(routes, pin, held):
    """A branch's wiring as NEW statements, without what lies within its pin or on its net's kept wires."""
    statements = re.split(r'\n\s+NEW ', routes.strip()[len('+ ROUTED '):])
    kept = [statement.strip() for statement in statements
            if not inside_pin(statement, pin) and not on_held_wire(statement, held)]
    dropped = len(statements) - len(kept)
    return ''.join(f'\n      NEW {statement}' for statement in kept), dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start')
    parser.add_argument('patched')
    parser.add_argument('routed')
    parser.add_argument('nets', help='nets.txt of the netlist step: whole NAME or branch NAME INST PIN')
    parser.add_argument('branches', help='branches.txt of the route step: BRANCH NET ...')
    parser.add_argument('output')
    parser.add_argument('--patched-sections', action='store_true',
                        help='take every section but NETS from the patched DEF, unchecked: only for the wrong '
                             'layout of a fault, in which the netlist step moved a cell')
    args = parser.parse_args()

    start_text = open(args.start).read()
    patched_text = open(args.patched).read()
    routed_text = open(args.routed).read()
    start_match = nets_section(start_text, args.start)
    patched_match = nets_section(patched_text, args.patched)
    start_nets = entries(start_match.group(2), args.start)
    patched_nets = entries(patched_match.group(2), args.patched)
    routed_nets = entries(nets_section(routed_text, args.routed).group(2), args.routed)

    whole = []
    branch_of = {}
    pins = {}
    for line in open(args.nets).read().split('\n'):
        if not line.strip():
            continue
        fields = line.split()
        if fields[0] == 'whole':
            whole.append(fields[1])
        elif fields[0] != 'branch':
            sys.exit(f'splice: {args.nets}: unknown line {line}')
    for line in open(args.branches).read().split('\n'):
        if line.strip():
            fields = line.split()
            branch_of[fields[0]] = fields[1]
            pins[fields[0]] = [fields[3]] + [int(value) for value in fields[4:8]]
    changed = set(whole) | set(branch_of.values())

    # Every section but NETS, and every unchanged net, must be the start's
    if args.patched_sections:
        print('splice: every section but NETS is taken from the patched DEF, unchecked')
        start_text, start_match = patched_text, patched_match
    if start_text[:start_match.start()] != patched_text[:patched_match.start()]:
        sys.exit('splice: the patched DEF differs from the start ahead of NETS')
    if start_text[start_match.end():] != patched_text[patched_match.end():]:
        sys.exit('splice: the patched DEF differs from the start after NETS')
    for name, entry in start_nets.items():
        if name not in changed and patched_nets.get(name) != entry:
            sys.exit(f'splice: net {name} differs between the start and the patched DEF')
    added = [name for name in patched_nets if name not in start_nets]
    if sorted(added) != sorted(name for name in whole if name not in start_nets):
        sys.exit(f'splice: nets added by the patch are not the new nets to route: {added}')

    wiring = {}
    inside = 0
    for name in whole:
        if name not in routed_nets:
            sys.exit(f'splice: {name} was not routed')
        connections, routes = split_entry(routed_nets[name])
        if not routes:
            sys.exit(f'splice: {name} has no wiring in {args.routed}')
        wiring[name] = routes
    for branch, name in branch_of.items():
        connections, routes = split_entry(routed_nets.get(branch, ''))
        if not routes:
            sys.exit(f'splice: branch {branch} of {name} has no wiring')
        kept, dropped = branch_routes(routes, pins[branch], held_wires(split_entry(patched_nets[name])[1]))
        inside += dropped
        wiring.setdefault(name, '')
        wiring[name] += kept

    out_nets = []
    for name, entry in patched_nets.items():
        if name in wiring:
            connections, routes = split_entry(entry)
            if name in whole and routes:
                sys.exit(f'splice: {name} is routed whole but kept wiring in the patched DEF')
            if name not in whole and not routes:
                sys.exit(f'splice: {name} gains a branch but has no wiring to keep')
            joined = routes + wiring[name] if routes else wiring[name]
            entry = connections + joined + ' ;\n'
        out_nets.append(entry)

    header = f'NETS {len(out_nets)} ;\n'
    text = start_text[:start_match.start()] + header + ''.join(out_nets) + 'END NETS\n' + start_text[start_match.end():]
    with open(args.output, 'w') as output:
        output.write(text)
    print(f'splice: {len(whole)} nets routed whole, {len(branch_of)} branches on {len(set(branch_of.values()))} nets, '
          f'{len(added)} nets added, {len(out_nets)} nets in all, {inside} branch shapes within their pins or on their nets\' kept wires left out')


if __name__ == '__main__':
    main()
