"""Give a synthesised netlist of kvc the scan flops and chains of a routed one (netlist to stdout).

A gate of the synthesised netlist that shares its name with a different gate of the routed one
(another master or other nets) is renamed with the suffix _rb. The router's netlist ECO pairs only
registers, blocks and ports by name, and a gate that it brings in under a routed cell's name would
replace that cell in place, so it would show as resized or moved.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[RLS]+$")
INVERTERS = re.compile(r"^INV\w*_ASAP7_75t_[RLS]+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_[RLS]+$")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def instances(text):
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        yield match, master, plain(name), dict(PIN.findall(body))


parser = argparse.ArgumentParser()
parser.add_argument("routed")
parser.add_argument("synthesised")
args = parser.parse_args()

# Chains of the routed netlist, traced back through buffers to a flop or a scan input
routed = {name: (master, pins) for _, master, name, pins in instances(open(args.routed).read())}
driver = {}
for name, (master, pins) in routed.items():
    for pin, net in pins.items():
        if pin in ("Y", "QN"):
            driver[net] = (name, pin)


# Repair may split a chain net with an inverter pair, so inverters count by parity
def source(net):
    inverted = False
    for _ in range(20):
        if net not in driver:
            break
        name, pin = driver[net]
        master = routed[name][0]
        if pin == "QN":
            if inverted:
                sys.exit(f"chain into {net} inverts the output of {name}")
            return ("flop", name)
        if INVERTERS.match(master):
            inverted = not inverted
        elif not BUFFERS.match(master):
            sys.exit(f"scan path through {master} {name}")
        net = routed[name][1]["A"]
    if inverted or net in driver:
        sys.exit(f"chain into {net} is inverted or too long")
    return ("port", net)


scan_flops = {name: (master, source(pins["SI"]))
              for name, (master, pins) in routed.items() if SCAN_FLOP.match(master)}
scan_outputs = {}
for net in driver:
    match = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if match:
        scan_outputs[net] = source(net)
if len(scan_outputs) != 16:
    sys.exit(f"{len(scan_outputs)} scan outputs in the routed netlist")

# The synthesised netlist with each flop's scan twin, as the layout has it
text = open(args.synthesised).read()
flop_output = {}
for _, master, name, pins in instances(text):
    if master.startswith("DFFHQN"):
        flop_output[name] = pins["QN"]


# An escaped name ends at white space
def net_of(origin):
    kind, name = origin
    if kind == "port":
        return name
    if name not in flop_output:
        sys.exit(f"chain flop {name} is not in the synthesised netlist")
    net = flop_output[name]
    return net + " " if net.startswith("\\") else net


pieces = []
last = 0
swapped = 0
rewired = 0
for match, master, name, pins in instances(text):
    body = match.group(3)
    if name in scan_flops:
        twin, origin = scan_flops[name]
        head = match.group(0)[: match.start(3) - match.start(0)]
        head = head.replace(master, twin, 1)
        body = body.rstrip() + f",\n    .SE(scan_en),\n    .SI({net_of(origin)})\n  "
        pieces.append(text[last:match.start()] + head + body + ");")
        last = match.end()
        swapped += 1
    elif pins.get("Y") in scan_outputs:
        new_body = PIN.sub(lambda pin: f".A({net_of(scan_outputs[pins['Y']])})" if pin.group(1) == "A"
                           else pin.group(0), body)
        pieces.append(text[last:match.start(3)] + new_body)
        last = match.end(3)
        rewired += 1
pieces.append(text[last:])
if swapped != len(scan_flops) or rewired != 16:
    sys.exit(f"{swapped} of {len(scan_flops)} flops swapped, {rewired} of 16 scan outputs rewired")
text = "".join(pieces)

# Gates whose names collide with a different routed gate
KEPT_BY_NAME = re.compile(r"^(DFF|SDF|ICG|TIE|fakeram)")
pieces = []
last = 0
renamed = 0
for match, master, name, pins in instances(text):
    if KEPT_BY_NAME.match(master) or name not in routed or routed[name] == (master, pins):
        continue
    escaped = match.group(2).startswith("\\")
    pieces.append(text[last:match.start(2)] + ("\\" + name + "_rb " if escaped else name + "_rb"))
    last = match.end(2)
    renamed += 1
pieces.append(text[last:])
sys.stdout.write("".join(pieces))
print(f"scan_like_layout: {swapped} scan flops, 16 scan outputs, {renamed} gates renamed", file=sys.stderr)
