"""Spare cells of a revision by group: those that its fix uses and those left.

Usage: ring_low_spares.py DEF [REPORT]

A spare gate is used when its output drives a net and none of its inputs is on its group's tie net,
and left when every input is on the tie net and its output is open. A gate that is neither, or a
spare flop whose D has left its tie net, fails the run.
"""

import re
import sys


def main(def_path, report_path=None):
    text = open(def_path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    spares = dict(re.findall(r"^\s+- (spare_g\d+_\w+) (\S+) ", components, re.M))
    if not spares:
        sys.exit(f"ring_low_spares: no spare cell in {def_path}")
    pins = {}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in nets.split("\n    - ")[1:]:
        name = entry.split()[0]
        head = entry.split("+", 1)[0]
        for cell, pin in re.findall(r"\( (spare_g\d+_\w+) (\w+) \)", head):
            pins.setdefault(cell, {})[pin] = name

    groups = {}
    faults = []
    for cell, master in sorted(spares.items()):
        group, kind = re.match(r"(spare_g\d+)_(\w+)", cell).groups()
        tie = f"{group}_tie_lo"
        connected = pins.get(cell, {})
        if kind == "tie":
            continue
        if kind == "flop":
            state = "left" if connected.get("D") == tie else "used"
            if state == "used":
                faults.append(f"{cell}: D is on {connected.get('D')}, not {tie}")
        else:
            output = connected.get("Y")
            inputs = {pin: net for pin, net in connected.items() if pin != "Y"}
            tied = [pin for pin, net in inputs.items() if net == tie]
            if output is None and len(tied) == len(inputs) and inputs:
                state = "left"
            elif output is not None and not tied and inputs:
                state = "used"
            else:
                state = "partly used"
                faults.append(f"{cell}: output {output or 'open'}, inputs on the tie net: {', '.join(tied) or 'none'}")
        groups.setdefault(group, {"used": [], "left": [], "partly used": []})[state].append(kind)

    lines = []
    used_total = left_total = 0
    for group, states in sorted(groups.items()):
        used_total += len(states["used"])
        left_total += len(states["left"])
        if states["used"] or states["partly used"]:
            lines.append(f"{group}: used {' '.join(states['used']) or 'none'}; left {' '.join(states['left'])}"
                         + (f"; partly used {' '.join(states['partly used'])}" if states["partly used"] else ""))
    untouched = sum(1 for states in groups.values() if not states["used"] and not states["partly used"])
    lines.append(f"{len(groups)} groups: {len(groups) - untouched} with used cells, {untouched} untouched; "
                 f"{used_total} cells used, {left_total} left")
    lines += [f"FAIL {fault}" for fault in faults]
    text = "\n".join(lines) + "\n"
    if report_path:
        with open(report_path, "w") as report:
            report.write(text)
    print(text, end="")
    if faults:
        sys.exit(f"ring_low_spares: {len(faults)} spare cells neither used nor left")


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    main(*sys.argv[1:])
