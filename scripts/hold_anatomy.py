#!/usr/bin/env python3
"""Take hold paths apart: reads the full-clock reports that scripts/hold_anatomy.tcl writes
(derated_KIND.rpt and underated_KIND.rpt) and gives, for each kind of end, the parts of the
hold slack: launch and capture clock arrival, whether both registers hang on the same leaf of
the clock tree, clock-to-output, the data path, the library hold time, the uncertainty, the
reconvergence credit and what the derates take.

Every path must add up (arrival - required = slack within rounding) and every line of a path
must be understood, or the script fails.
"""

import argparse
import re
import statistics
import sys

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|"
                   r"library hold time|clock source latency|clock network delay \(propagated\))\s*$")
EDGE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)\s*$")
EXTERNAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?input external delay\s*$")
ARRIVAL = re.compile(r"^\s*(-?\d+\.\d+)\s+data arrival time\s*$")
REQUIRED = re.compile(r"^\s*(-?\d+\.\d+)\s+data required time\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
IGNORED = re.compile(r"^(Startpoint:|Endpoint:|Path Group:|Path Type:|Mode:|Corner:|Scene:|\s+\(|\s*Delay\s+Time|"
                     r"\s*-+\s*$|\s*$|No paths found)")
TOLERANCE = 0.01


class ParseError(Exception):
    pass


def pin_instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse(path):
    """Paths of one report as dicts."""
    paths = []
    current = None
    section = None
    with open(path) as report:
        for number, text in enumerate(report, 1):
            line = text.rstrip("\n")
            where = f"{path}:{number}"
            if line.startswith("Startpoint:"):
                current = {"startpoint": line.split()[1], "launch": [], "capture": [], "where": where,
                           "external": None}
                section = "launch"
                continue
            if current is None:
                if IGNORED.match(line):
                    continue
                raise ParseError(f"{where}: line before any path: {line!r}")
            if line.startswith("Endpoint:"):
                current["endpoint"] = line.split()[1]
                continue
            match = LINE.match(line)
            if match:
                delay, time, _, pin, cell = match.groups()
                current[section].append((float(delay), float(time), pin, cell))
                continue
            match = TOTAL.match(line)
            if match:
                delay, time, what = match.groups()
                if section == "capture":
                    current[what] = float(delay)
                elif what not in ("clock source latency", "clock network delay (propagated)"):
                    raise ParseError(f"{where}: {what} in the launch part")
                continue
            match = EDGE.match(line)
            if match:
                continue
            match = EXTERNAL.match(line)
            if match:
                current["external"] = (float(match.group(1)), float(match.group(2)))
                continue
            # Each total comes twice: in its part, and again in the slack's sum at the end
            match = ARRIVAL.match(line)
            if match:
                if "arrival" not in current:
                    current["arrival"] = float(match.group(1))
                    section = "capture"
                elif abs(float(match.group(1)) + current["arrival"]) > TOLERANCE:
                    raise ParseError(f"{where}: the arrival in the sum differs from the path's")
                continue
            match = REQUIRED.match(line)
            if match:
                if "required" not in current:
                    current["required"] = float(match.group(1))
                    section = "done"
                elif abs(float(match.group(1)) - current["required"]) > TOLERANCE:
                    raise ParseError(f"{where}: the required time in the sum differs from the path's")
                continue
            match = SLACK.match(line)
            if match:
                current["slack"] = float(match.group(1))
                paths.append(finish(current))
                current = None
                continue
            if IGNORED.match(line):
                continue
            raise ParseError(f"{where}: unread line {line!r}")
    if current is not None:
        raise ParseError(f"{path}: the last path has no slack")
    return paths


def clock_pin_index(lines, instance):
    for index, (_, _, pin, _) in enumerate(lines):
        if pin_instance(pin) == instance and index + 1 < len(lines):
            return index
    return None


def finish(path):
    """Parts of one path."""
    where = path["where"]
    for key in ("arrival", "required", "slack", "library hold time", "clock uncertainty"):
        if key not in path:
            raise ParseError(f"{where}: no {key}")
    launch, capture = path["launch"], path["capture"]
    if not launch or not capture:
        raise ParseError(f"{where}: a path without launch or capture pins")
    end_pin = launch[-1][2]
    result = {"end": end_pin, "slack": path["slack"], "hold": path["library hold time"],
              "uncertainty": path["clock uncertainty"], "crpr": path.get("clock reconvergence pessimism", 0.0)}
    if path["external"] is not None:
        # A port's delay counts from the clock at its reference pin
        delay, time = path["external"]
        result.update(start="port", launch_clock=time - delay, launch_leaf=None, clock_to_output=None,
                      data=path["arrival"] - time)
    else:
        index = clock_pin_index(launch, path["startpoint"])
        if index is None or index == 0:
            raise ParseError(f"{where}: no clock pin of {path['startpoint']}")
        result.update(start=path["startpoint"], launch_clock=launch[index][1],
                      launch_leaf=pin_instance(launch[index - 1][2]),
                      clock_to_output=launch[index + 1][1] - launch[index][1],
                      data=path["arrival"] - launch[index + 1][1])
    result["capture_clock"] = capture[-1][1]
    result["capture_leaf"] = pin_instance(capture[-2][2]) if len(capture) > 1 else None
    required = result["capture_clock"] + result["uncertainty"] + result["crpr"] + result["hold"]
    if abs(required - path["required"]) > TOLERANCE * 3:
        raise ParseError(f"{where}: required {path['required']} is not the sum of its parts {required:.3f}")
    if abs(path["arrival"] - path["required"] - path["slack"]) > TOLERANCE * 2:
        raise ParseError(f"{where}: slack {path['slack']} is not arrival minus required")
    return result


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    return f"{statistics.median(values):7.1f} [{min(values):6.1f}, {max(values):6.1f}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("work", help="folder with the reports of hold_anatomy.tcl")
    parser.add_argument("--kinds", default="SI D SRAM")
    parser.add_argument("--csv", help="every end's parts, as CSV")
    arguments = parser.parse_args()

    rows = []
    out = sys.stdout
    out.write("Hold slack taken apart, in ps: median [least, most] over the ends under the repair's margin\n")
    out.flush()
    for kind in arguments.kinds.split():
        try:
            derated = {path["end"]: path for path in parse(f"{arguments.work}/derated_{kind}.rpt")}
            underated = {path["end"]: path for path in parse(f"{arguments.work}/underated_{kind}.rpt")}
        except (OSError, ParseError) as error:
            sys.exit(f"hold_anatomy: FAIL: {error}")
        if not derated:
            sys.exit(f"hold_anatomy: FAIL: no {kind} paths")
        missing = set(derated) - set(underated)
        if missing:
            sys.exit(f"hold_anatomy: FAIL: {len(missing)} {kind} ends have no path without derates")
        ends = sorted(derated)
        same_leaf = [end for end in ends if derated[end]["launch_leaf"] is not None
                     and derated[end]["launch_leaf"] == derated[end]["capture_leaf"]]
        negative = [end for end in ends if derated[end]["slack"] < 0]
        out.write(f"\n{kind}: {len(ends)} ends, {len(negative)} below 0 ps; "
                  f"{len(same_leaf)} with both registers on one leaf buffer\n")

        def column(name, key, group=ends, source=derated):
            out.write(f"  {name:<44} {spread([source[end][key] for end in group])}\n")

        column("slack with derates", "slack")
        column("slack without derates", "slack", source=underated)
        out.write(f"  {'derates take (without minus with)':<44} "
                  f"{spread([underated[end]['slack'] - derated[end]['slack'] for end in ends])}\n")
        column("launch clock arrival, without derates", "launch_clock", source=underated)
        column("capture clock arrival, without derates", "capture_clock", source=underated)
        out.write(f"  {'capture minus launch clock, without derates':<44} "
                  f"{spread([underated[end]['capture_clock'] - underated[end]['launch_clock'] for end in ends if underated[end]['launch_clock'] is not None])}\n")
        column("clock-to-output, without derates", "clock_to_output", source=underated)
        column("data path (wire and cells), without derates", "data", source=underated)
        column("library hold time, without derates", "hold", source=underated)
        column("library hold time, with derates", "hold")
        column("uncertainty", "uncertainty")
        column("reconvergence credit, with derates", "crpr")
        for label, group in (("same leaf", same_leaf), ("different leaves", [end for end in ends if end not in same_leaf])):
            if group:
                out.write(f"  {label}: {len(group)} ends, slack {spread([derated[end]['slack'] for end in group])}, "
                          f"capture minus launch {spread([underated[end]['capture_clock'] - underated[end]['launch_clock'] for end in group if underated[end]['launch_clock'] is not None])}\n")
        for end in ends:
            d, u = derated[end], underated[end]
            rows.append([kind, end, d["start"], d["launch_leaf"] or "", d["capture_leaf"] or "", d["slack"], u["slack"],
                         u["launch_clock"], u["capture_clock"], u["clock_to_output"], u["data"], u["hold"], d["hold"],
                         d["uncertainty"], d["crpr"]])
    if arguments.csv:
        import csv
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["kind", "end", "start", "launch_leaf", "capture_leaf", "slack", "slack_underated",
                             "launch_clock", "capture_clock", "clock_to_output", "data", "hold", "hold_derated",
                             "uncertainty", "crpr"])
            writer.writerows(rows)


if __name__ == "__main__":
    main()
