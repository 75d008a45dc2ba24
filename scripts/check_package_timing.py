"""Package timing check of the kvc hand-off: check_package_timing.py --package DIR --out DIR [options]

Times the package's own netlist and parasitics with its own constraints, one corner a session
(setup at SS, hold at FF, in the functional and the shift mode), in sessions that may open
nothing but the package, the kit's Liberty files given here, the session script and its report.
The same netlist and parasitics are timed again with the source constraints, which pick their
reference register through the sign-off SDC helper, with SS and FF loaded together as the
package's generator loaded them. The worst setup and hold slack at every port must agree within
0.1 ps, every port but the ones listed below must have a timed path, and every report must be
read whole. Each session's opened files come from the system's trace of it (strace).
"""

import argparse
import concurrent.futures
import csv
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_handoff import PORTS  # noqa: E402  (the interface's Ports table)

TOLERANCE_PS = 0.1
SHOWN_FAULTS = 20
MODES = ("func", "shift")
CHECK_CORNER = {"setup": "ss", "hold": "ff"}
NETLIST_FILES = ("kvc.v", "kvc.spef")
BOUNDARY = "kvc_boundary.tcl"

# Ports without a timed path, by mode and check, as the constraints state them
NO_PATH = {}
for mode in MODES:
    for check in CHECK_CORNER:
        NO_PATH[("clk", mode, check)] = "the clock itself"
        NO_PATH[("in_tag[11]", mode, check)] = "read by nothing, so its budget counts from the clock alone " \
                                                "and no path leaves it"
        NO_PATH[("scan_en", mode, check)] = ("held at 0 by case analysis" if mode == "func"
                                             else "held at 1 by case analysis")
NO_PATH[("rst_n", "func", "hold")] = "asynchronous, with set_false_path -hold from the port"
NO_PATH[("rst_n", "shift", "setup")] = "held at 1 by case analysis"
NO_PATH[("rst_n", "shift", "hold")] = "held at 1 by case analysis"

# Paths that a timing session may open besides the package, the libraries, its script and its
# report: the system's loader, libraries and process files
SYSTEM_PREFIXES = ("/lib/", "/lib64/", "/usr/lib/", "/usr/lib64/", "/proc/", "/sys/", "/dev/")
SYSTEM_FILES = ("/etc/ld.so.cache", "/etc/passwd", "/etc/nsswitch.conf", "/etc/localtime")
OPEN_CALL = re.compile(r'^(\d+\s+)?(open|openat|openat2|creat)\((?:AT_FDCWD, |\d+, )?"([^"]*)".*\)\s+=\s+(-?\d+)')
UNFINISHED = re.compile(r'^(\d+)\s+(?:open|openat|openat2|creat)\((?:AT_FDCWD, |\d+, )?"([^"]*)".*<unfinished \.\.\.>$')
RESUMED = re.compile(r'^(\d+)\s+<\.\.\. (?:open|openat|openat2|creat) resumed>.*\)\s+=\s+(-?\d+)')
EXITED = re.compile(r'^\d+\s+(\+\+\+ exited with \d+ \+\+\+|\+\+\+ killed by .*|--- SIG.*)$')


class Failure(Exception):
    pass


def port_bits():
    bits = []
    for name, (direction, width, edge) in PORTS.items():
        if width == 1:
            bits.append((name, direction, edge))
        else:
            bits += [(f"{name}[{index}]", direction, edge) for index in range(width)]
    return bits


def read_report(path):
    """{(port, check): (slack or None, other end, credit)} and {check: block slack} of one session"""
    if not os.path.isfile(path):
        raise Failure(f"{path} was not written")
    ports, block, ended = {}, {}, False
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("# package timing:"):
        raise Failure(f"{path} does not begin with its title line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if ended:
            raise Failure(f"{path} line {number} follows the end line")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "port" and len(fields) == 7 and fields[3] in CHECK_CORNER:
            slack = None if fields[4] == "none" else float(fields[4])
            credit = None if fields[6] == "-" else float(fields[6])
            if (slack is None) != (credit is None):
                raise Failure(f"{path} line {number} gives a slack without its credit, or the reverse")
            ports[(fields[1], fields[3])] = (slack, fields[5], credit)
        elif fields[0] == "block" and len(fields) == 4 and fields[1] in CHECK_CORNER:
            block[fields[1]] = float(fields[3])
        else:
            raise Failure(f"{path} line {number} cannot be read: {line}")
    if not ended:
        raise Failure(f"{path} ends before its end line")
    return ports, block


def read_trace(path, cwd):
    """Files that a session opened, by absolute path, and the ones it tried to open and could not"""
    opened, missing, pending = set(), set(), {}

    def settle(target, result):
        target = os.path.normpath(os.path.join(cwd, target))
        (opened if int(result) >= 0 else missing).add(target)

    with open(path) as stream:
        for line in stream:
            line = line.strip()
            whole = OPEN_CALL.match(line)
            started = UNFINISHED.match(line)
            resumed = RESUMED.match(line)
            if whole:
                settle(whole.group(3), whole.group(4))
            elif started:
                pending[started.group(1)] = started.group(2)
            elif resumed:
                if resumed.group(1) not in pending:
                    raise Failure(f"{path}: a resumed call without its start: {line}")
                settle(pending.pop(resumed.group(1)), resumed.group(2))
            elif not EXITED.match(line):
                raise Failure(f"{path}: a line that this check cannot read: {line}")
    if pending:
        raise Failure(f"{path}: {len(pending)} open calls that never returned")
    return opened, missing


def run_session(timer, script, environment, report, trace=None):
    command = shlex.split(timer) + [script]
    if trace:
        command = ["strace", "-f", "-qq", "-e", "trace=open,openat,openat2,creat", "-o", trace] + command
    log = report[:-len(".tsv")] + ".log"
    for stale in (report, log) + ((trace,) if trace else ()):
        if os.path.exists(stale):
            os.remove(stale)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=900)
        except subprocess.TimeoutExpired:
            return f"{os.path.basename(report)}: the session did not end within 900 s"
        except FileNotFoundError as error:
            return f"{os.path.basename(report)}: {error}"
    if result.returncode:
        with open(log) as stream:
            tail = stream.read().splitlines()[-5:]
        return f"{os.path.basename(report)}: the session exited with {result.returncode}: " + " | ".join(tail)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--func-sdc", required=True, help="source constraints of the functional mode")
    parser.add_argument("--shift-sdc", required=True, help="source constraints of the scan shift mode")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a timing script")
    parser.add_argument("--session", required=True, help="the session script, package_timing.tcl")
    parser.add_argument("--libs-ss", required=True)
    parser.add_argument("--libs-ff", required=True)
    parser.add_argument("--record", help="sign-off's recorded figures (name,figure,value)")
    parser.add_argument("--record-name", default="kvc", help="the design's name in the record")
    parser.add_argument("--source-reports", help="folder of an earlier run's source sessions, to reuse")
    parser.add_argument("--spef", help="parasitics to time with in place of the package's kvc.spef, for both "
                                       "corners and both sets of constraints")
    parser.add_argument("--measure", action="store_true",
                        help="report the port differences without judging them (with --spef); the sessions, "
                             "their files and reports are still checked")
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()

    package = os.path.abspath(options.package)
    out = os.path.abspath(options.out)
    session = os.path.abspath(options.session)
    os.makedirs(out, exist_ok=True)
    libs = {"ss": options.libs_ss.split(), "ff": options.libs_ff.split()}
    libs = {corner: [os.path.abspath(path) for path in paths] for corner, paths in libs.items()}
    failures, notes = [], []

    # The packaged SDC files carry the names of the source constraints they were written from
    sources = {"func": os.path.abspath(options.func_sdc), "shift": os.path.abspath(options.shift_sdc)}
    packaged = {mode: os.path.join(package, os.path.basename(path)) for mode, path in sources.items()}
    package_files = NETLIST_FILES + tuple(os.path.basename(path) for path in sources.values()) + (BOUNDARY,)
    missing = [name for name in package_files if not os.path.isfile(os.path.join(package, name))]
    missing += [path for paths in libs.values() for path in paths if not os.path.isfile(path)]
    if missing:
        print("FAIL package timing: missing " + ", ".join(missing))
        return 1
    if options.spef:
        notes.append(f"parasitics: {options.spef}, in place of the package's kvc.spef")
    if options.measure:
        notes.append(f"measurement: port differences are reported, not held to {TOLERANCE_PS} ps")

    spef = os.path.abspath(options.spef) if options.spef else os.path.join(package, "kvc.spef")
    if not os.path.isfile(spef):
        print(f"FAIL package timing: missing {spef}")
        return 1

    def environment(sdc, mode, corners, report):
        return {"PT_NETLIST": os.path.join(package, "kvc.v"), "PT_SPEF": spef,
                "PT_SDC": sdc, "PT_MODE": mode, "PT_CORNERS": " ".join(corners),
                "PT_LIBS_SS": " ".join(libs["ss"]), "PT_LIBS_FF": " ".join(libs["ff"]), "PT_REPORT": report}

    source_dir = os.path.abspath(options.source_reports) if options.source_reports else out
    jobs = []
    for mode in MODES:
        for corner in ("ss", "ff"):
            report = os.path.join(out, f"package_{mode}_{corner}.tsv")
            jobs.append((environment(packaged[mode], mode, [corner], report),
                         report, report[:-len(".tsv")] + ".strace"))
        if not options.source_reports:
            report = os.path.join(out, f"source_{mode}.tsv")
            sdc = sources[mode]
            jobs.append((environment(sdc, mode, ["ss", "ff"], report), report, None))
            # One corner a session, as sign-off times: a measurement, not judged
            for corner in ("ss", "ff"):
                report = os.path.join(out, f"source_{mode}_{corner}.tsv")
                jobs.append((environment(sdc, mode, [corner], report), report, None))
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        errors = list(pool.map(lambda job: run_session(options.timer, session, *job), jobs))
    failures += [error for error in errors if error]

    # What the package's sessions opened
    allowed = {os.path.join(package, name) for name in package_files} | {session, spef}
    allowed |= {path for paths in libs.values() for path in paths}
    for environment_of, report, trace in jobs:
        if not trace:
            continue
        if not os.path.isfile(trace):
            failures.append(f"{os.path.basename(trace)} was not written")
            continue
        try:
            opened, tried = read_trace(trace, out)
        except Failure as error:
            failures.append(str(error))
            continue
        outside = sorted(path for path in opened if path not in allowed and path != report
                         and not path.startswith(SYSTEM_PREFIXES) and path not in SYSTEM_FILES)
        failures += [f"{os.path.basename(report)}: the session opened {path}, outside the package and the kit"
                     for path in outside]
        reached = sorted(path for path in opened if path in allowed and path != session)
        notes.append(f"{os.path.basename(report)}: opened {len(reached)} package and library files; "
                     f"{len(tried)} paths tried and not found (the timer's own searches)")

    reports = {}
    for mode in MODES:
        for corner in ("ss", "ff"):
            try:
                reports[("package", mode, corner)] = read_report(os.path.join(out, f"package_{mode}_{corner}.tsv"))
            except Failure as error:
                failures.append(str(error))
        try:
            reports[("source", mode)] = read_report(os.path.join(source_dir, f"source_{mode}.tsv"))
        except Failure as error:
            failures.append(str(error))
        for corner in ("ss", "ff"):
            try:
                reports[("source", mode, corner)] = read_report(
                    os.path.join(source_dir, f"source_{mode}_{corner}.tsv"))
            except Failure as error:
                failures.append(str(error))

    bits = port_bits()
    summary = []
    edges, uncredited = {}, {}
    for mode in MODES:
        source = reports.get(("source", mode))
        for check, corner in CHECK_CORNER.items():
            package_report = reports.get(("package", mode, corner))
            if source is None or package_report is None:
                continue
            compared, largest, largest_port = 0, 0.0, "-"
            for name, direction, edge in bits:
                own = package_report[0].get((name, check))
                theirs = source[0].get((name, check))
                if own is None or theirs is None:
                    failures.append(f"{mode} {check}: {name} is missing from the "
                                    f"{'package' if own is None else 'source'} timing report")
                    continue
                expected_none = (name, mode, check) in NO_PATH
                if own[0] is None or theirs[0] is None:
                    if not expected_none:
                        failures.append(f"{mode} {check}: {name} has no timed path with the "
                                        f"{'package' if own[0] is None else 'source'} constraints")
                    elif own[0] is not None or theirs[0] is not None:
                        failures.append(f"{mode} {check}: {name} has a path with one set of constraints only")
                    continue
                if expected_none:
                    failures.append(f"{mode} {check}: {name} has a timed path, where the constraints "
                                    f"leave none ({NO_PATH[(name, mode, check)]})")
                    continue
                compared += 1
                difference = abs(own[0] - theirs[0])
                if difference >= largest:
                    largest, largest_port = difference, name
                if difference > TOLERANCE_PS and not options.measure:
                    failures.append(f"{mode} {check}: {name} has {own[0]:+.4f} ps with the package's constraints "
                                    f"and {theirs[0]:+.4f} ps with the source constraints")
                key = (mode, check, edge, direction)
                if key not in edges or own[0] < edges[key][0]:
                    edges[key] = (own[0], name, own[1], own[2])
                if key not in uncredited or own[0] - own[2] < uncredited[key][0]:
                    uncredited[key] = (own[0] - own[2], name)
            block = package_report[1].get(check)
            summary.append(f"{mode} {check} at {corner.upper()}: {compared} ports compared, largest difference "
                           f"{largest:.4f} ps ({largest_port}); whole block {block:+.2f} ps" if block is not None
                           else f"{mode} {check}: the report gives no whole-block slack")
            if block is None:
                failures.append(f"package_{mode}_{corner}.tsv gives no whole-block {check} slack")

    # The source constraints timed one corner a session pick the register nearest that corner's
    # mean, so they differ from the package's by about its offset there (reported, not judged)
    one_corner, alone_edges = [], {}
    for mode in MODES:
        for check, corner in CHECK_CORNER.items():
            own_report = reports.get(("package", mode, corner))
            alone = reports.get(("source", mode, corner))
            if own_report is None or alone is None:
                continue
            directions = {name: direction for name, direction, edge in port_bits()}
            for direction in ("in", "out"):
                differences = [own_report[0][key][0] - alone[0][key][0] for key in own_report[0]
                               if key[1] == check and key in alone[0] and directions.get(key[0]) == direction
                               and own_report[0][key][0] is not None and alone[0][key][0] is not None]
                if not differences:
                    failures.append(f"source_{mode}_{corner}.tsv shares no timed {direction}put with the "
                                    f"package's report")
                    continue
                one_corner.append(f"{mode} {check} at {corner.upper()}, {direction}puts: package minus source "
                                  f"from {min(differences):+.4f} to {max(differences):+.4f} ps over "
                                  f"{len(differences)} ports")
            for name, direction, edge in port_bits():
                slack = alone[0].get((name, check), (None,))[0]
                key = (mode, check, edge, direction)
                if slack is not None and (key not in alone_edges or slack < alone_edges[key][0]):
                    alone_edges[key] = (slack, name)

    record = {}
    if options.record:
        with open(options.record) as stream:
            record = {row["figure"]: float(row["value"]) for row in csv.DictReader(stream) if row["name"] == options.record_name}
        for figure in ("setup_slack_ns", "hold_slack_ns"):
            if figure not in record:
                failures.append(f"{options.record} has no {figure}")

    for line in summary:
        print(f"package timing: {line}")
    for line in one_corner:
        print(f"one corner a session (measured, not judged): {line}")
    if ("package", "func", "ss") in reports and ("package", "func", "ff") in reports and record:
        setup = reports[("package", "func", "ss")][1].get("setup")
        hold = reports[("package", "func", "ff")][1].get("hold")
        if setup is not None and hold is not None:
            print(f"package timing: whole block, functional mode: setup {setup:+.2f} ps at SS and hold "
                  f"{hold:+.2f} ps at FF, against sign-off's recorded {record['setup_slack_ns'] * 1000:+.2f} "
                  f"and {record['hold_slack_ns'] * 1000:+.2f} ps")
    for key, (slack, name, other, credit) in sorted(edges.items()):
        mode, check, edge, direction = key
        least, least_name = uncredited[key]
        print(f"edge: {mode} {check} {edge} {direction}s: worst {slack:+.2f} ps at {name} ({other}), "
              f"credit {credit:.2f} ps; less its credit, worst {least:+.2f} ps at {least_name}")
    for (mode, check, edge, direction), (slack, name) in sorted(alone_edges.items()):
        print(f"edge, source constraints one corner a session: {mode} {check} {edge} {direction}s: "
              f"worst {slack:+.2f} ps at {name}")
    for note in notes:
        print(f"note: {note}")
    for (name, mode, check), reason in sorted(NO_PATH.items()):
        print(f"note: no path, {mode} {check}: {name}: {reason}")
    for failure in failures[:SHOWN_FAULTS]:
        print(f"FAIL package timing: {failure}")
    if len(failures) > SHOWN_FAULTS:
        print(f"FAIL package timing: {len(failures) - SHOWN_FAULTS} more faults, not shown")
    verdict = "failed" if failures else ("measured, port differences not judged" if options.measure else "passed")
    print(f"check_package_timing: {verdict}, {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
