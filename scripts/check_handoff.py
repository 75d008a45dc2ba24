"""Arrival check of the kvc hand-off package against the specification: check_handoff.py PACKAGE_DIR [options]"""

import argparse
import hashlib
import math
import os
import re
import struct
import sys

# Ports with direction, width and edge, from the interface's Ports table
PORT_TABLE = """
clk           in   1    south
rst_n         in   1    south
in_valid      in   1    west
in_ready      out  1    west
in_data       in   256  west
in_tag        in   16   west
out_valid     out  1    east
out_ready     in   1    east
out_data      out  256  east
out_addr      out  40   east
irq_ring_low  out  1    east
scan_en       in   1    south
scan_in       in   16   south
scan_out      out  16   south
"""
PORTS = {name: (direction, int(width), edge)
         for name, direction, width, edge in (line.split() for line in PORT_TABLE.strip().splitlines())}

# Pin layers by edge, and the pins of the west and east edges in their south half from 2 um up,
# from the plan's Floorplan section (Pins)
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
SOUTH_HALF_EDGES = {"west", "east"}
SOUTH_HALF_START = 2.0

# Die at RTL freeze, from the plan (RTL freeze), and the supply pins of the plan's Power grid. A grade
# with a die of its own gives it with --die.
DIE = (129.708, 194.562)
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

# The SRAM macros of the plan's Macros table, and kvc_wide's codebook macro, have no layout in the kit,
# so the GDS references them without defining them and the chip's merge fills them in
MACROS_WITHOUT_LAYOUT = {"fakeram_256x128", "fakeram7_256x256", "fakeram7_256x32"}

# Clock of both modes (interface, Ports table). Each mode's period, and the setup uncertainty and
# port budgets of the functional mode, are read from the grade's source constraints, which the
# packaged SDC files were written from. The base grade's are the default.
CLOCK = "clk"
SOURCE_SDC = {"func": "constraints/kvc_func.sdc", "shift": "constraints/kvc_shift.sdc"}
MODES = tuple(SOURCE_SDC)

# Ports that need no arc to clk in the functional views, and have no port budget
UNTIMED = {
    "rst_n": "asynchronous and synchronized inside, so the functional SDC bounds it by a maximum delay "
             "from the pin and gives it no hold check",
    "scan_en": "held at 0 in the functional mode, so it is timed in shift only",
    "scan_in": "scan chain inputs, timed in shift only",
    "scan_out": "scan chain outputs, timed in shift only",
    "in_tag[11]": "ignored by both beat kinds (interface, Tag), so nothing reads it",
}

# Table entries for the budget. The boundary drives every input with a BUFx4, which gives about
# 21 ps of transition at SS, so the check takes the worst entry at clock and data transitions up to 40 ps,
# over rise and fall and over every timing group of the arc. Outputs are read at the boundary's
# 5 fF added to the pin's own capacitance, between the load columns by interpolation.
TRANSITION_LIMIT = 40.0
OUTPUT_LOAD = 5.0

CORNERS = ("ss", "tt", "ff")
LAYOUT_FILES = ["kvc.gds", "kvc.lef", "kvc.v", "kvc.spef", "kvc_ss.lib", "kvc_tt.lib", "kvc_ff.lib"]
BOUNDARY = "kvc_boundary.tcl"
TOLERANCE = 0.0005
SHOWN_MISSES = 20


class Unreadable(Exception):
    pass


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def bus_of(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def expected_bits():
    found = {}
    for name, (direction, width, edge) in PORTS.items():
        for bit in bits(name, width):
            found[bit] = (direction, edge)
    return found


def untimed(bit):
    return UNTIMED.get(bit) or UNTIMED.get(bus_of(bit))


# Buses as {name: (direction, width)} from single bits, which must run from 0 without a gap
def group_buses(directions, source):
    indices, kinds, misses = {}, {}, []
    for bit, direction in directions.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        indices.setdefault(name, []).append(index)
        kinds.setdefault(name, set()).add(direction)
    buses = {}
    for name, found in indices.items():
        if len(kinds[name]) != 1:
            misses.append(f"{name} has bits of directions {', '.join(sorted(kinds[name]))} in {source}")
            continue
        if found == [None]:
            buses[name] = (kinds[name].pop(), 1)
        elif None not in found and sorted(found) == list(range(len(found))):
            buses[name] = (kinds[name].pop(), len(found))
        else:
            misses.append(f"{name} in {source} has bits {sorted(i for i in found if i is not None)[:4]}..., "
                          "not 0 to its width")
    return buses, misses


def describe(port):
    return f"{port[0]} of width {port[1]}" if port else "missing"


def compare_ports(buses, source):
    misses = []
    for name, (direction, width, _) in PORTS.items():
        if name not in buses:
            misses.append(f"{name} is missing from {source}")
        elif buses[name] != (direction, width):
            misses.append(f"{name} is {describe(buses[name])} in {source}, "
                          f"expected {describe((direction, width))}")
    misses += [f"{name} in {source} is no port of the interface" for name in sorted(set(buses) - set(PORTS))]
    return misses


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Manifest

def read_manifest(path):
    header, files, in_table = [], {}, False
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0] != "Hand-off package of the kvc hard macro":
        raise Unreadable("MANIFEST.txt does not begin with its title line")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        if not in_table:
            if line.split() == ["file", "sha256", "purpose"]:
                in_table = True
                continue
            match = re.fullmatch(r"([a-z][a-zA-Z ]*): (.+)", line)
            if not match:
                raise Unreadable(f"MANIFEST.txt line {number} is no 'key: value' line")
            header.append((match.group(1), match.group(2)))
        else:
            match = re.fullmatch(r"(\S+)\s+([0-9a-f]{64})\s+(\S.*)", line)
            if not match:
                raise Unreadable(f"MANIFEST.txt line {number} is no 'file sha256 purpose' row")
            files[match.group(1)] = match.group(2)
    if not in_table:
        raise Unreadable("MANIFEST.txt has no file table")
    return header, files


def check_manifest_files(folder, files, package):
    misses = [f"{name} is not in the manifest" for name in package if name not in files]
    for name, checksum in files.items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            misses.append(f"{name} is in the manifest but not in the package")
        elif sha256(path) != checksum:
            misses.append(f"{name} does not match its checksum in the manifest")
    extra = set(os.listdir(folder)) - set(files) - {"MANIFEST.txt"}
    misses += [f"{name} is in the package but not in the manifest" for name in sorted(extra)]
    return misses


def check_manifest_run(header):
    values = dict(header)
    patterns = {
        "design": r"kvc",
        "commit": r"[0-9a-f]{7,40}(-dirty)?",
        "flow run": r"[0-9a-f]{64}( .*)?",
        "routed DEF": r"[0-9a-f]{64}",
        "views run": r"[0-9a-f]{64}( .*)?",
    }
    misses = []
    for key, pattern in patterns.items():
        if key not in values:
            misses.append(f"the manifest gives no {key}")
        elif not re.fullmatch(pattern, values[key]):
            misses.append(f"the manifest's {key} '{values[key]}' is not well formed")
    return misses


# Each 'made from' line names a packaged file by the checksum that its stage read
def check_manifest_sources(folder, header, package, resolved):
    misses, seen = [], 0
    for key, value in header:
        match = re.fullmatch(r"(layout|views) made from( source)?", key)
        if not match:
            continue
        seen += 1
        parts = value.split()
        if len(parts) != 2 or not re.fullmatch(r"[0-9a-f]{64}", parts[1]):
            misses.append(f"'{key}: {value}' is not 'FILE SHA256'")
        elif match.group(2):
            # A packaged SDC file names the checksum of the source it was written from
            if parts[0] not in resolved:
                misses.append(f"'{key}' names {parts[0]}, which is not written from a source")
            else:
                written = read_sdc_header(os.path.join(folder, parts[0]))
                if written.get("source sha256") != parts[1]:
                    misses.append(f"{parts[0]} was written from a source other than the one that the "
                                  f"{match.group(1)} {'was' if match.group(1) == 'layout' else 'were'} made from")
        elif parts[0] not in package:
            misses.append(f"'{key}' names {parts[0]}, which is not packaged")
        elif sha256(os.path.join(folder, parts[0])) != parts[1]:
            verb = "was" if match.group(1) == "layout" else "were"
            misses.append(f"{parts[0]} differs from the one that the {match.group(1)} {verb} made from")
    if not any(key == "views made from" and value.startswith("kvc.spef ") for key, value in header):
        misses.append("the manifest does not say which SPEF the views were made from")
    return misses, seen


# Constraints

def check_sdc_sources(folder, resolved):
    misses, count = [], 0
    for name in list(resolved) + [BOUNDARY]:
        with open(os.path.join(folder, name)) as stream:
            for number, line in enumerate(stream, 1):
                if not re.match(r"\s*source\s", line):
                    continue
                count += 1
                local = re.fullmatch(r"\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*", line)
                if not local:
                    misses.append(f"{name} line {number} sources a file outside the package, or in a form "
                                  f"this check cannot follow")
                elif not os.path.isfile(os.path.join(folder, local.group(1))):
                    misses.append(f"{name} line {number} sources {local.group(1)}, which is not packaged")
    return misses, count


# Header of a packaged SDC file, as the package's SDC stage writes it
def read_sdc_header(path):
    found = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    name = os.path.basename(path)
    patterns = {
        "generator": rf"# {re.escape(name)} of the kvc hand-off package: written by (\S+) \(make handoff\) "
                     rf"from commit ([0-9a-f]{{7,40}}( with uncommitted changes)?)",
        "source sha256": r"# Source: \S+, sha256 ([0-9a-f]{64})",
        "reference pin": r"#   (\S+/CLK)",
        "SS": r"#   SS: ([-+][0-9.]+) ps from the registers' mean of ([0-9.]+) ps",
        "FF": r"#   FF: ([-+][0-9.]+) ps from the registers' mean of ([0-9.]+) ps",
    }
    for line in lines:
        if not line.startswith("#"):
            break
        for key, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match and key not in found:
                found[key] = match.group(1)
    return found


# Every port budget of a packaged SDC file names the clock and the header's reference pin, and
# nothing is left for the sign-off helper to resolve
BUDGET = re.compile(r"\s*set_(input|output)_delay\s+(.*)")
CLOCK_ONLY_BUDGETS = {"in_tag[11]": "read by nothing, so it counts from the clock alone",
                      "rst_n": "asynchronous, so its zero delay only anchors its maximum delay"}


def check_sdc_budgets(folder, resolved):
    misses, count = [], 0
    for name in resolved:
        path = os.path.join(folder, name)
        header = read_sdc_header(path)
        absent = [key for key in ("generator", "source sha256", "reference pin", "SS", "FF") if key not in header]
        if absent:
            misses.append(f"{name}: the header gives no {', '.join(absent)}")
            continue
        pin = header["reference pin"]
        reference = f"-clock clk -reference_pin [get_pins {{{pin}}}]"
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                if re.search(r"\$outside|at_mean_arrival|mean_clock_arrival", line):
                    misses.append(f"{name} line {number} still asks the sign-off helper: {line.strip()}")
                match = BUDGET.match(line)
                if not match:
                    continue
                count += 1
                if reference in match.group(2):
                    continue
                if not any(f"[get_ports {{{port}}}]" in line or f"[get_ports {port}]" in line
                           for port in CLOCK_ONLY_BUDGETS):
                    misses.append(f"{name} line {number} does not count from the header's reference pin")
    return misses, count


def read_clock(path):
    """Name, period and port of the one clock that an SDC file creates"""
    name = os.path.basename(path)
    with open(path) as stream:
        clocks = [line for line in stream if re.match(r"\s*create_clock\s", line)]
    if len(clocks) != 1:
        raise Unreadable(f"{name} creates {len(clocks)} clocks, expected one")
    match = re.search(r"-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]", clocks[0])
    if not match:
        raise Unreadable(f"{name}: create_clock is not in the form -name N -period P [get_ports PORT]")
    return match.group(1), float(match.group(2)), match.group(3)


def check_sdc_clocks(folder, sources):
    misses = []
    for mode, path in sources["paths"].items():
        name = os.path.basename(path)
        period = sources["periods"][mode]
        try:
            clock, packaged, port = read_clock(os.path.join(folder, name))
        except Unreadable as error:
            misses.append(str(error))
            continue
        if clock != CLOCK or port != CLOCK or packaged != period:
            misses.append(f"{name} clocks {port} as {clock} at {packaged:g} ps, "
                          f"expected {CLOCK} at {period:g} ps as in {path}")
    return misses


# Setup uncertainty and every port's budget outside the block, from source constraints. A budget
# names its ports directly or through a variable set from get_ports.
UNCERTAINTY = re.compile(r"\s*set_clock_uncertainty\s+-setup\s+(\S+)\s+\[get_clocks\s+\{?" + CLOCK + r"\}?\]\s*")
PORT_LIST = r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]"
PORT_VARIABLE = re.compile(r"\s*set\s+(\w+)\s+" + PORT_LIST + r"\s*")
MAX_BUDGET = re.compile(r"\s*set_(?:input|output)_delay\s.*-max\s+(\S+)\s+(?:\$(\w+)|" + PORT_LIST + r")\s*")


def port_bits(text, source):
    found = []
    for pattern in text.strip("{}").split():
        if pattern.endswith("[*]"):
            matches = [bit for bit in expected_bits() if bus_of(bit) == pattern[:-3] and bit != pattern[:-3]]
        else:
            matches = [bit for bit in expected_bits() if pattern in (bit, bus_of(bit))]
        if not matches:
            raise Unreadable(f"{source} names {pattern}, which is no port of the interface")
        found += matches
    return found


def read_budgets(path):
    variables, budgets, uncertainty = {}, {}, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.lstrip().startswith("#"):
                continue
            match = UNCERTAINTY.fullmatch(line)
            if match:
                uncertainty = float(match.group(1))
            match = PORT_VARIABLE.fullmatch(line)
            if match:
                variables[match.group(1)] = port_bits(match.group(2), path)
            if not re.match(r"\s*set_(input|output)_delay\s.*-max\s", line):
                continue
            match = MAX_BUDGET.fullmatch(line)
            if not match:
                raise Unreadable(f"{path} line {number}: a budget whose ports this check cannot follow")
            if match.group(2):
                if match.group(2) not in variables:
                    raise Unreadable(f"{path} line {number}: ${match.group(2)} is not set from get_ports")
                bits = variables[match.group(2)]
            else:
                bits = port_bits(match.group(3), path)
            budgets.update((bit, float(match.group(1))) for bit in bits)
    if uncertainty is None:
        raise Unreadable(f"{path} gives {CLOCK} no setup uncertainty")
    return uncertainty, budgets


def read_sources(paths):
    uncertainty, budgets = read_budgets(paths["func"])
    return {"paths": paths, "periods": {mode: read_clock(path)[1] for mode, path in paths.items()},
            "uncertainty": uncertainty, "budgets": budgets}


# GDS: a whole stream whose references are all defined, holding the top structure

def read_gds(path):
    with open(path, "rb") as stream:
        data = stream.read()
    position, defined, referenced, first, ended = 0, set(), set(), True, False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2:
            raise Unreadable(f"GDS record of length {length} at byte {position}")
        if first and kind != 0x00:
            raise Unreadable("GDS does not begin with a HEADER record")
        first = False
        if kind in (0x06, 0x12):
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            (defined if kind == 0x06 else referenced).add(name)
        position += length
        if kind == 0x04:
            ended = True
            break
    if not ended:
        raise Unreadable("GDS ends before its ENDLIB record")
    if data[position:].strip(b"\0"):
        raise Unreadable("GDS has data after its ENDLIB record")
    return defined, referenced


# LEF

class LefTokens:
    def __init__(self, text):
        self.words = []
        for line in text.splitlines():
            self.words += line.split("#", 1)[0].split()
        self.position = 0

    def peek(self, count=1):
        return self.words[self.position:self.position + count]

    def statement(self):
        try:
            end = self.words.index(";", self.position)
        except ValueError:
            raise Unreadable(f"LEF statement '{' '.join(self.peek(4))}' has no ';'") from None
        words = self.words[self.position:end]
        self.position = end + 1
        return words

    def end(self, name):
        if self.peek(2) != ["END", name]:
            raise Unreadable(f"LEF expected 'END {name}' at '{' '.join(self.peek(3))}'")
        self.position += 2

    def skip_to_end(self, name):
        while self.peek(2) != ["END", name]:
            if self.position >= len(self.words):
                raise Unreadable(f"LEF has no 'END {name}'")
            self.position += 1
        self.position += 2


def read_lef(path):
    with open(path) as stream:
        lef = LefTokens(stream.read())
    macros = {}
    while lef.position < len(lef.words):
        word = lef.peek()[0]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            lef.statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            lef.position += 1
            lef.skip_to_end(word)
        elif word == "MACRO":
            name = lef.peek(2)[1]
            lef.position += 2
            macros[name] = read_macro(lef, name)
        elif lef.peek(2) == ["END", "LIBRARY"]:
            if lef.position + 2 != len(lef.words):
                raise Unreadable("LEF has text after END LIBRARY")
            return macros
        else:
            raise Unreadable(f"LEF statement '{word}' is not understood")
    raise Unreadable("LEF ends without END LIBRARY")


def read_macro(lef, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    while True:
        if lef.position >= len(lef.words):
            raise Unreadable(f"LEF macro {name} has no END")
        word = lef.peek()[0]
        if word == "END":
            lef.end(name)
            return macro
        if word == "SIZE":
            words = lef.statement()
            if len(words) != 4 or words[2] != "BY":
                raise Unreadable(f"LEF SIZE '{' '.join(words)}' is not 'SIZE W BY H'")
            macro["size"] = (float(words[1]), float(words[3]))
        elif word == "ORIGIN":
            words = lef.statement()
            macro["origin"] = (float(words[1]), float(words[2]))
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ"):
            lef.statement()
        elif word == "PIN":
            pin_name = lef.peek(2)[1]
            lef.position += 2
            macro["pins"][pin_name] = read_pin(lef, pin_name)
        elif word == "OBS":
            lef.position += 1
            while lef.peek() != ["END"]:
                lef.statement()
            lef.position += 1
        else:
            raise Unreadable(f"LEF macro statement '{word}' is not understood")


PIN_STATEMENTS = ("SHAPE", "TAPERRULE", "NETEXPR", "MUSTJOIN", "PROPERTY", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


def read_pin(lef, name):
    pin = {"direction": None, "use": None, "shapes": []}
    while lef.peek() != ["END"]:
        if lef.position >= len(lef.words):
            raise Unreadable(f"LEF pin {name} has no END")
        word = lef.peek()[0]
        if word == "PORT":
            lef.position += 1
            layer = None
            while lef.peek() != ["END"]:
                words = lef.statement()
                if words[0] == "LAYER":
                    if len(words) != 2 and words[2] not in ("SPACING", "DESIGNRULEWIDTH", "EXCEPTPGNET"):
                        raise Unreadable(f"LEF pin {name} has a LAYER statement '{' '.join(words[:4])}'")
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    numbers = [float(value) for value in values]
                    if layer is None or len(numbers) < 4 or len(numbers) % 2 or (words[0] == "RECT"
                                                                                 and len(numbers) != 4):
                        raise Unreadable(f"LEF pin {name} has a {words[0]} that cannot be read")
                    xs, ys = numbers[0::2], numbers[1::2]
                    pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                elif words[0] not in ("CLASS", "VIA", "WIDTH"):
                    raise Unreadable(f"LEF pin {name} port statement '{words[0]}' is not understood")
            lef.position += 1
        elif word in ("DIRECTION", "USE"):
            words = lef.statement()
            if len(words) != 2:
                raise Unreadable(f"LEF pin {name} has a {word} statement '{' '.join(words[:4])}'")
            pin[word.lower()] = words[1]
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            lef.statement()
        else:
            raise Unreadable(f"LEF pin {name} statement '{word}' is not understood")
    lef.position += 1
    if lef.peek() != [name]:
        raise Unreadable(f"LEF pin {name} ends with END {' '.join(lef.peek())}")
    lef.position += 1
    return pin


def pin_edges(shapes, width, height):
    edges = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 <= TOLERANCE:
            edges.add("west")
        if x2 >= width - TOLERANCE:
            edges.add("east")
        if y1 <= TOLERANCE:
            edges.add("south")
        if y2 >= height - TOLERANCE:
            edges.add("north")
    return edges


def check_lef_pins(pins):
    misses = []
    for bit, (_, edge) in expected_bits().items():
        pin = pins.get(bit)
        if pin is None:
            continue
        edges = pin_edges(pin["shapes"], *DIE)
        layers = {layer for layer, _ in pin["shapes"]}
        if not pin["shapes"]:
            misses.append(f"{bit} has no shape")
            continue
        if edges != {edge}:
            where = f"the {' and '.join(sorted(edges))} edge" if edges else "no edge"
            misses.append(f"{bit} is on {where}, expected {edge}")
        if not layers <= EDGE_LAYERS[edge]:
            misses.append(f"{bit} is on {', '.join(sorted(layers))}, expected "
                          f"{' or '.join(sorted(EDGE_LAYERS[edge]))}")
        if edge in SOUTH_HALF_EDGES:
            low = min(shape[1] for _, shape in pin["shapes"])
            high = max(shape[3] for _, shape in pin["shapes"])
            if low < SOUTH_HALF_START - TOLERANCE or high > DIE[1] / 2 + TOLERANCE:
                misses.append(f"{bit} spans y {low:g} to {high:g} um, outside the south half from "
                              f"{SOUTH_HALF_START:g} um")
    return misses


def lef_ports(pins):
    directions = {name: {"INPUT": "in", "OUTPUT": "out"}.get(pin["direction"], str(pin["direction"]).lower())
                  for name, pin in pins.items() if name not in SUPPLIES}
    uses = [f"{name} has USE {pin['use']}, expected SIGNAL" for name, pin in pins.items()
            if name not in SUPPLIES and pin["use"] not in (None, "SIGNAL")]
    buses, misses = group_buses(directions, "the LEF")
    return buses, misses + uses


def check_lef_supplies(pins):
    misses = []
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            misses.append(f"supply pin {name} is missing")
            continue
        if pin["use"] != use:
            misses.append(f"{name} has USE {pin['use']}, expected {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        if not pin["shapes"] or layers != {SUPPLY_LAYER}:
            misses.append(f"{name} has shapes on {', '.join(sorted(layers)) or 'no layer'}, expected {SUPPLY_LAYER}")
    return misses


# Liberty: groups, simple and complex attributes

LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind, self.arguments, self.line = kind, arguments, line
        self.attributes, self.groups = {}, []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def value(self, key):
        found = self.attributes.get(key)
        return found[0] if found else None


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    tokens, position, line = [], 0, 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"Liberty text at line {line} cannot be read")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()

    index = 0

    def peek():
        if index >= len(tokens):
            raise Unreadable("Liberty file ends inside a group")
        return tokens[index][0]

    def take(expected=None):
        nonlocal index
        peek()
        token, at = tokens[index]
        if expected is not None and token != expected:
            raise Unreadable(f"Liberty line {at}: expected '{expected}', found '{token}'")
        index += 1
        return token, at

    def body(group):
        while True:
            token, at = take()
            if token == "}":
                return
            if token in "{}();:,":
                raise Unreadable(f"Liberty line {at}: '{token}' where a name should stand")
            following, _ = take()
            if following == ":":
                values = []
                while peek() != ";":
                    values.append(unquote(take()[0]))
                take(";")
                group.attributes.setdefault(token, []).append(" ".join(values))
            elif following == "(":
                arguments = []
                while peek() != ")":
                    value, _ = take()
                    if value != ",":
                        arguments.append(unquote(value))
                take(")")
                after, after_line = take()
                if after == "{":
                    child = Group(token, arguments, at)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.attributes.setdefault(token, []).append(arguments)
                else:
                    raise Unreadable(f"Liberty line {after_line}: '{after}' after {token}(...)")
            else:
                raise Unreadable(f"Liberty line {at}: '{following}' after {token}")

    token, at = take()
    if token != "library":
        raise Unreadable(f"Liberty line {at}: the file does not begin with a library group")
    take("(")
    name, _ = take()
    take(")")
    take("{")
    library = Group("library", [unquote(name)], at)
    body(library)
    if index != len(tokens):
        raise Unreadable(f"Liberty line {tokens[index][1]}: text after the library group")
    return library


class Table:
    def __init__(self, group, templates):
        template = group.name
        if template == "scalar":
            self.variables, self.indices = [], []
        else:
            if template not in templates:
                raise Unreadable(f"Liberty line {group.line}: no template {template}")
            self.variables, self.indices = [list(part) for part in templates[template]]
            for number in range(len(self.variables)):
                own = group.attributes.get(f"index_{number + 1}")
                if own:
                    self.indices[number] = numbers(own[0][0], group.line)
        values = group.attributes.get("values")
        if not values or len(values) != 1:
            raise Unreadable(f"Liberty line {group.line}: {group.kind} has no single values attribute")
        self.rows = [numbers(row, group.line) for row in values[0]]
        shape = [len(index) for index in self.indices]
        if len(shape) == 0:
            ok = len(self.rows) == 1 and len(self.rows[0]) == 1
        elif len(shape) == 1:
            ok = len(self.rows) == 1 and len(self.rows[0]) == shape[0]
        else:
            ok = len(self.rows) == shape[0] and all(len(row) == shape[1] for row in self.rows)
        if not ok:
            raise Unreadable(f"Liberty line {group.line}: {group.kind} values do not fit its template")

    def at(self, point):
        if not self.variables:
            return self.rows[0][0]
        places = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise Unreadable(f"a table over {variable} where the check expects "
                                 f"{' and '.join(sorted(point))}")
            places.append(bracket(index, point[variable]))
        if len(places) == 1:
            (low, high, weight), = places
            row = self.rows[0]
            return row[low] + (row[high] - row[low]) * weight
        (row_low, row_high, row_weight), (col_low, col_high, col_weight) = places

        def along(row):
            return self.rows[row][col_low] + (self.rows[row][col_high] - self.rows[row][col_low]) * col_weight
        return along(row_low) + (along(row_high) - along(row_low)) * row_weight

    def points(self, variable, limit):
        index = self.indices[self.variables.index(variable)] if variable in self.variables else []
        return {value for value in index if value <= limit}


def numbers(text, line):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise Unreadable(f"Liberty line {line}: '{text[:30]}' is not a list of numbers") from None


def bracket(index, value):
    if not index[0] - TOLERANCE <= value <= index[-1] + TOLERANCE:
        raise Unreadable(f"{value:g} lies outside the table's index {index[0]:g} to {index[-1]:g}")
    if len(index) == 1:
        return 0, 0, 0.0
    for place in range(len(index) - 1):
        if value <= index[place + 1] or place == len(index) - 2:
            low, high = index[place], index[place + 1]
            return place, place + 1, min(max((value - low) / (high - low), 0.0), 1.0)


def liberty_view(path):
    library = read_liberty(path)
    templates = {}
    for template in library.find("lu_table_template"):
        variables, indices = [], []
        for number in (1, 2, 3):
            variable = template.value(f"variable_{number}")
            if variable is None:
                break
            index = template.attributes.get(f"index_{number}")
            if not index:
                raise Unreadable(f"Liberty line {template.line}: template {template.name} has no index_{number}")
            variables.append(variable)
            indices.append(numbers(index[0][0], template.line))
        templates[template.name] = (variables, indices)
    types = {group.name: group for group in library.find("type")}
    cells = library.find("cell", "kvc")
    if len(cells) != 1:
        raise Unreadable("the Liberty library has no single cell kvc")
    cell = cells[0]

    pins = {}
    for pin in cell.find("pin"):
        pins[pin.name] = (pin, [])
    for bus in cell.find("bus"):
        kind = types.get(bus.value("bus_type"))
        if kind is None:
            raise Unreadable(f"Liberty line {bus.line}: bus {bus.name} has no type")
        width = int(kind.value("bit_width"))
        low, high = sorted((int(kind.value("bit_from")), int(kind.value("bit_to"))))
        if high - low + 1 != width:
            raise Unreadable(f"Liberty line {kind.line}: type {kind.name} is not {width} bits wide")
        members = {pin.name: pin for pin in bus.find("pin")}
        for number in range(low, high + 1):
            bit = f"{bus.name}[{number}]"
            pins[bit] = (members.pop(bit, None) or Group("pin", [bit], bus.line), [bus])
        if members:
            raise Unreadable(f"Liberty bus {bus.name} holds pins outside its type: {', '.join(sorted(members))[:60]}")
    return pins, templates


def pin_direction(pin, parents):
    for group in [pin] + parents:
        direction = group.value("direction")
        if direction:
            return {"input": "in", "output": "out"}.get(direction, direction)
    return None


def arcs(pin, parents, templates):
    found = {}
    for group in [pin] + parents:
        for timing in group.find("timing"):
            related = timing.value("related_pin")
            kind = timing.value("timing_type") or "combinational"
            tables = [Table(table, templates) for table in timing.groups
                      if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
            found.setdefault((kind, related), []).extend(tables)
    return found


def clock_tree(clock, templates):
    trees = {}
    for timing in clock.find("timing"):
        kind = timing.value("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            rises = timing.find("cell_rise")
            if len(rises) != 1:
                raise Unreadable(f"Liberty line {timing.line}: {kind} has no single cell_rise")
            trees[kind] = Table(rises[0], templates)
    return trees


# Worst entry of an arc's tables at one clock transition, within the entries that the budget reads
def worst_at(tables, clock_transition, pick, load=None):
    values = []
    for table in tables:
        if "constrained_pin_transition" in table.variables:
            data = table.points("constrained_pin_transition", TRANSITION_LIMIT) | {TRANSITION_LIMIT}
            values += [table.at({"related_pin_transition": clock_transition, "constrained_pin_transition": point})
                       for point in data]
        else:
            values.append(table.at({"input_net_transition": clock_transition, "total_output_net_capacitance": load}))
    return pick(values)


def clock_points(tables, trees):
    points = {TRANSITION_LIMIT}
    for table in tables + trees:
        for variable in ("related_pin_transition", "input_net_transition"):
            points |= table.points(variable, TRANSITION_LIMIT)
    return sorted(points)


# Port budgets at SS.
# The views were written with the clock propagated, so every arc counts from the clk pin and
# holds the block's insertion delay. A clock-to-output arc is the insertion plus the time from
# the register to the pin, and a setup arc is the time from the pin to the register plus the
# flop setup, less the insertion at the capturing flop. The top counts the port budgets from the
# mean clock arrival at our registers, which is the clk pin plus the insertion. Against that
# reference an output takes C - insertion and an input S + insertion. The view gives the
# insertion only as its shortest and longest clock tree path, and the mean lies between them, so
# inputs take the longest and outputs the shortest, each at the same clock transition as the arc.
def check_budgets(pins, templates, notes, sources):
    clock, _ = pins[CLOCK]
    trees = clock_tree(clock, templates)
    missing = {"min_clock_tree_path", "max_clock_tree_path"} - set(trees)
    if missing:
        return [f"{CLOCK} has no {' or '.join(sorted(missing))}, so the insertion is unknown"], 0
    misses, worst = [], {}
    limit = sources["periods"]["func"] - sources["uncertainty"]
    for bit, (direction, edge) in expected_bits().items():
        if bit == CLOCK or untimed(bit) or bit not in pins:
            continue
        outside = sources["budgets"].get(bit)
        if outside is None:
            misses.append(f"{bit} has no budget outside the block in {sources['paths']['func']}")
            continue
        pin, parents = pins[bit]
        found = arcs(pin, parents, templates)
        if direction == "in":
            tables = found.get(("setup_rising", CLOCK), [])
            tree = trees["max_clock_tree_path"]
        else:
            tables = found.get(("rising_edge", CLOCK), [])
            tree = trees["min_clock_tree_path"]
        if not tables:
            misses.append(f"{bit} has no arc to take its budget from")
            continue
        load = float(pin.value("capacitance") or 0.0) + OUTPUT_LOAD
        total = -math.inf
        for point in clock_points(tables, [tree]):
            arc = worst_at(tables, point, max, load)
            insertion = tree.at({"input_net_transition": point})
            inside = arc + insertion if direction == "in" else arc - insertion
            if inside + outside > total:
                total, detail = inside + outside, (arc, insertion, outside, point)
        key = (edge, direction)
        if key not in worst or total > worst[key][0]:
            worst[key] = (total, bit, detail)
        if total > limit + TOLERANCE:
            misses.append(f"{bit} needs {total:.1f} ps with its {outside:g} ps outside, over the "
                          f"{limit:g} ps of the period less uncertainty")
    for (edge, direction), (total, bit, (arc, insertion, outside, point)) in sorted(worst.items()):
        sign = "+" if direction == "in" else "-"
        label = "setup" if direction == "in" else "clock-to-output"
        notes.append(f"ss {edge} {direction}puts: worst {bit}, {label} {arc:.1f} {sign} insertion {insertion:.1f} "
                     f"+ outside {outside:g} = {total:.1f} of {limit:g} ps (clock transition {point:g} ps)")
    return misses, len(worst)


def summarize_view(corner, pins, templates, notes):
    clock, _ = pins[CLOCK]
    trees = clock_tree(clock, templates)
    notes.append(f"{corner} {CLOCK}: capacitance {float(clock.value('capacitance')):.3f} fF (rise "
                 f"{float(clock.value('rise_capacitance')):.3f}, fall {float(clock.value('fall_capacitance')):.3f})"
                 + "".join(f", {kind.split('_')[0]} clock tree path {table.at({'input_net_transition': 0.0}):.1f} "
                           f"to {table.at({'input_net_transition': TRANSITION_LIMIT}):.1f} ps"
                           for kind, table in sorted(trees.items(), reverse=True)))
    summary = {}
    for bit, (direction, edge) in expected_bits().items():
        if untimed(bit) or bit not in pins:
            continue
        pin, parents = pins[bit]
        found = arcs(pin, parents, templates)
        load = float(pin.value("capacitance") or 0.0) + OUTPUT_LOAD
        kinds = ("setup_rising", "hold_rising") if direction == "in" else ("rising_edge",)
        for kind in kinds:
            tables = found.get((kind, CLOCK), [])
            if not tables:
                continue
            points = clock_points(tables, [])
            high = max(worst_at(tables, point, max, load) for point in points)
            low = min(worst_at(tables, point, min, load) for point in points)
            entry = summary.setdefault((edge, kind), [(-math.inf, ""), (math.inf, "")])
            entry[0] = max(entry[0], (high, bit))
            entry[1] = min(entry[1], (low, bit))
    for (edge, kind), ((high, high_bit), (low, low_bit)) in sorted(summary.items()):
        notes.append(f"{corner} {edge} {kind}: {low:.1f} ({low_bit}) to {high:.1f} ps ({high_bit})")


def check_liberty_arcs(pins, templates):
    misses = []
    for bit, (direction, _) in expected_bits().items():
        if bit == CLOCK or untimed(bit) or bit not in pins:
            continue
        pin, parents = pins[bit]
        found = arcs(pin, parents, templates)
        needed = ("setup_rising", "hold_rising") if direction == "in" else ("rising_edge",)
        for kind in needed:
            if not found.get((kind, CLOCK)):
                misses.append(f"{bit} has no {kind} arc related to {CLOCK}")
    return misses


def check_liberty_clock(pins):
    if CLOCK not in pins:
        return [f"{CLOCK} is missing"]
    pin, parents = pins[CLOCK]
    misses = []
    if pin_direction(pin, parents) != "in":
        misses.append(f"{CLOCK} is not an input")
    if pin.value("clock") != "true":
        misses.append(f"{CLOCK} lacks 'clock : true'")
    return misses


# Netlist: ports and nets of module kvc

DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;\s*")


def verilog_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^module\s+kvc\s*\(", text, re.M)
    if not start:
        raise Unreadable("the netlist has no module kvc")
    close = text.find(");", start.end())
    finish = text.find("\nendmodule", start.end())
    if close < 0 or finish < 0:
        raise Unreadable("module kvc has no end to its port list or no endmodule")
    listed = [verilog_name(name) for name in re.split(r"[\s,]+", text[start.end():close].strip()) if name]
    ports, nets = {}, set()
    for line in text[close + 2:finish].splitlines():
        if not re.match(r"\s*(input|output|inout|wire|reg|tri|supply[01])\b", line):
            continue
        match = DECLARATION.fullmatch(line)
        if not match:
            raise Unreadable(f"netlist declaration '{line.strip()[:60]}' cannot be read")
        kind, high, low, name = match.groups()
        name = verilog_name(name)
        width_bits = [name] if high is None else [f"{name}[{index}]" for index in
                                                  range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        if kind == "wire":
            nets.update(width_bits)
        else:
            if name not in listed:
                raise Unreadable(f"netlist port {name} is declared but not in the port list")
            for bit in width_bits:
                ports[bit] = {"input": "in", "output": "out"}.get(kind, kind)
    unlisted = [name for name in listed if not any(bit == name or bus_of(bit) == name for bit in ports)]
    if unlisted:
        raise Unreadable(f"netlist ports {', '.join(unlisted[:5])} have no declaration")
    return ports, nets | set(ports)


# SPEF: net names, through the name map and escapes

def spef_name(token, name_map, bus):
    if token.startswith("*") and token[1:].isdigit():
        if token not in name_map:
            raise Unreadable(f"SPEF name {token} is not in the name map")
        token = name_map[token]
    if bus != "[]":
        token = re.sub(r"(?<!\\)" + re.escape(bus[0]), "[", token)
        token = re.sub(r"(?<!\\)" + re.escape(bus[1]), "]", token)
    return re.sub(r"\\(.)", r"\1", token)


def read_spef(path):
    name_map, ports, nets, header = {}, set(), [], {}
    section, open_net, bus = None, False, "[]"
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            first = words[0]
            if first.startswith("*") and not first[1:2].isdigit():
                keyword = first
                if keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = keyword
                elif keyword == "*D_NET":
                    if open_net:
                        raise Unreadable(f"SPEF line {number}: *D_NET before the *END of the last one")
                    if len(words) != 3:
                        raise Unreadable(f"SPEF line {number}: *D_NET is not '*D_NET NET CAP'")
                    nets.append(spef_name(words[1], name_map, bus))
                    open_net, section = True, None
                elif keyword == "*END":
                    if not open_net:
                        raise Unreadable(f"SPEF line {number}: *END outside a net")
                    open_net = False
                elif open_net:
                    continue
                else:
                    section = None
                    header[keyword] = " ".join(words[1:])
                    if keyword == "*BUS_DELIMITER":
                        bus = "".join(words[1:])
                        if len(bus) not in (1, 2):
                            raise Unreadable(f"SPEF line {number}: bus delimiter '{bus}' cannot be read")
                        bus = bus if len(bus) == 2 else bus + bus
                continue
            if open_net:
                continue
            if section == "*NAME_MAP":
                if len(words) != 2 or not re.fullmatch(r"\*\d+", first):
                    raise Unreadable(f"SPEF line {number}: name map entry '{line.strip()[:40]}' cannot be read")
                name_map[first] = words[1]
            elif section == "*PORTS":
                ports.add(spef_name(first, name_map, bus))
            elif section in ("*POWER_NETS", "*GROUND_NETS"):
                continue
            else:
                raise Unreadable(f"SPEF line {number}: '{line.strip()[:40]}' lies outside any section")
    if open_net:
        raise Unreadable("SPEF ends inside a net")
    if header.get("*DESIGN") != '"kvc"':
        raise Unreadable(f"SPEF design is {header.get('*DESIGN')}, not \"kvc\"")
    if not nets:
        raise Unreadable("SPEF has no *D_NET")
    return ports, nets


# Runner

class Report:
    def __init__(self):
        self.passed, self.failed, self.notes = 0, 0, []

    def result(self, name, misses, detail):
        if misses:
            self.failed += 1
            for miss in misses[:SHOWN_MISSES]:
                print(f"FAIL {name}: {miss}")
            if len(misses) > SHOWN_MISSES:
                print(f"FAIL {name}: and {len(misses) - SHOWN_MISSES} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")

    def run(self, name, function, detail=""):
        try:
            outcome = function()
        except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
            self.result(name, [f"cannot be checked: {error}"], "")
            return None
        misses, found = outcome if isinstance(outcome, tuple) else (outcome, None)
        self.result(name, misses, detail.format(found=found))
        return not misses

    def load(self, name, function, dependents):
        try:
            return function()
        except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
            self.result(f"{name} read", [f"{error}"], "")
            for dependent in dependents:
                self.result(dependent, [f"not checked, since {name} could not be read"], "")
            return None


def period_text(period):
    return f"{period / 1000:g} ns" if period >= 1000 else f"{period:g} ps"


def main():
    global DIE
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir)
    parser = argparse.ArgumentParser(description="Arrival check of a kvc hand-off package")
    parser.add_argument("folder", metavar="PACKAGE_DIR")
    for mode, path in SOURCE_SDC.items():
        parser.add_argument(f"--{mode}-sdc", default=os.path.normpath(os.path.join(root, path)),
                            help=f"source constraints of the {mode} mode (default {path})")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), default=DIE,
                        help=f"the grade's die in um (default {DIE[0]} by {DIE[1]})")
    options = parser.parse_args()
    DIE = tuple(options.die)
    folder = options.folder
    paths = {mode: getattr(options, f"{mode}_sdc") for mode in MODES}
    resolved = [os.path.basename(paths[mode]) for mode in MODES]
    package = LAYOUT_FILES + resolved + [BOUNDARY]
    report = Report()
    file = lambda name: os.path.join(folder, name)

    # Manifest and constraints
    manifest = report.load("manifest", lambda: read_manifest(file("MANIFEST.txt")),
                           ["manifest files", "manifest run", "manifest sources"])
    if manifest:
        header, files = manifest
        report.run("manifest files", lambda: check_manifest_files(folder, files, package),
                   f"{len(files)} files present with their checksums")
        report.run("manifest run", lambda: check_manifest_run(header), "commit, flow run and views run recorded")
        report.run("manifest sources", lambda: check_manifest_sources(folder, header, package, resolved),
                   "{found} packaged files are those the layout and views were made from")
    sources = report.load("source constraints", lambda: read_sources(paths),
                          ["sdc clocks", "liberty ss port budgets"])
    report.run("sdc sources", lambda: check_sdc_sources(folder, resolved),
               "{found} source lines, each of a packaged file")
    if sources:
        report.run("sdc clocks", lambda: check_sdc_clocks(folder, sources),
                   f"clk at {period_text(sources['periods']['func'])} in func and "
                   f"{period_text(sources['periods']['shift'])} in shift")
    report.run("sdc budgets", lambda: check_sdc_budgets(folder, resolved),
               "{found} port budgets, each from the reference pin that the header names")

    # Layout
    def gds_misses():
        defined, referenced = read_gds(file("kvc.gds"))
        misses = [] if "kvc" in defined else ["the GDS has no structure kvc"]
        undefined = sorted(referenced - defined - MACROS_WITHOUT_LAYOUT)
        return misses + [f"structure {name} is referenced but not defined" for name in undefined], len(defined)
    report.run("gds", gds_misses, "whole stream, {found} structures with kvc among them, every reference "
               "defined but the SRAM macros")

    # Abstract
    lef_checks = ["lef size", "lef ports", "lef pin edges and layers", "lef supply pins", "netlist ports"]
    macros = report.load("lef", lambda: read_lef(file("kvc.lef")), lef_checks)
    lef_buses = None
    if macros is not None:
        if "kvc" not in macros:
            for name in lef_checks:
                report.result(name, ["the LEF has no macro kvc"], "")
        else:
            macro = macros["kvc"]
            pins = macro["pins"]
            report.run("lef size", lambda: [] if macro["size"] and all(
                abs(a - b) <= TOLERANCE for a, b in zip(macro["size"], DIE)) and macro["origin"] == (0.0, 0.0)
                else [f"SIZE {macro['size']} with ORIGIN {macro['origin']}, expected {DIE[0]} BY {DIE[1]} at 0 0"],
                f"{DIE[0]} by {DIE[1]} um")
            lef_buses, bus_misses = lef_ports(pins)
            report.run("lef ports", lambda: bus_misses + compare_ports(lef_buses, "the LEF"),
                       f"{len(PORTS)} ports with their directions and widths")
            report.run("lef pin edges and layers", lambda: check_lef_pins(pins),
                       "every pin on its edge and layers, west and east pins in the south half")
            report.run("lef supply pins", lambda: check_lef_supplies(pins), "VDD and VSS on M9")

    # Timing views
    for corner in CORNERS:
        checks = [f"liberty {corner} ports", f"liberty {corner} clock", f"liberty {corner} arcs"]
        if corner == "ss" and sources:
            checks.append("liberty ss port budgets")
        view = report.load(f"liberty {corner}", lambda: liberty_view(file(f"kvc_{corner}.lib")), checks)
        if view is None:
            continue
        pins, templates = view
        directions = {bit: pin_direction(pin, parents) for bit, (pin, parents) in pins.items()}
        buses, bus_misses = group_buses(directions, f"the {corner} view")
        report.run(f"liberty {corner} ports", lambda: bus_misses + compare_ports(buses, f"the {corner} view"),
                   f"{len(PORTS)} ports with their directions and widths")
        clock_ok = report.run(f"liberty {corner} clock", lambda: check_liberty_clock(pins), "clk with clock : true")
        report.run(f"liberty {corner} arcs", lambda: check_liberty_arcs(pins, templates),
                   f"setup and hold on inputs, rising_edge on outputs, related to clk; untimed: "
                   f"{', '.join(UNTIMED)}")
        if corner == "ss" and sources:
            if clock_ok:
                report.run("liberty ss port budgets", lambda: check_budgets(pins, templates, report.notes, sources),
                           "{found} edge and direction groups within the period less uncertainty")
            else:
                report.result("liberty ss port budgets", ["not checked, since the clock pin is wrong"], "")
        if clock_ok:
            try:
                summarize_view(corner, pins, templates, report.notes)
            except Unreadable as error:
                report.notes.append(f"{corner} figures could not be read: {error}")

    # Netlist and parasitics
    netlist = report.load("netlist", lambda: read_netlist(file("kvc.v")),
                          (["netlist ports"] if macros is not None and "kvc" in macros else [])
                          + ["spef nets", "spef ports"])
    if netlist is not None:
        ports, nets = netlist
        if lef_buses is not None:
            def netlist_ports():
                buses, misses = group_buses(ports, "the netlist")
                misses += [f"{name} is {describe(buses.get(name))} in the netlist and "
                           f"{describe(lef_buses.get(name))} in the LEF"
                           for name in sorted(set(buses) | set(lef_buses)) if buses.get(name) != lef_buses.get(name)]
                return misses
            report.run("netlist ports", netlist_ports, f"{len(ports)} port bits equal to the LEF's")
        parasitics = report.load("spef", lambda: read_spef(file("kvc.spef")), ["spef nets", "spef ports"])
        if parasitics is not None:
            spef_ports, spef_nets = parasitics
            report.run("spef nets", lambda: [f"*D_NET {name} is no net of the netlist"
                                             for name in spef_nets if name not in nets],
                       f"{len(spef_nets)} nets, each a net or port of the netlist")
            report.run("spef ports", lambda: [f"port {name} is neither a port nor a net of the SPEF"
                                              for name in sorted(ports) if name not in spef_ports
                                              and name not in set(spef_nets)],
                       f"every one of the {len(ports)} port bits named")

    report.notes += [f"untimed {port}: {reason}" for port, reason in UNTIMED.items()]
    for note in report.notes:
        print(f"note: {note}")
    print(f"check_handoff: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
