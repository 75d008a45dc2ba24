#!/usr/bin/env python3
"""Power and energy per token-head of a layout at global route, at TT with the sustained workload.

A measurement, not a check: it compares layouts at global route. Its macro power is the timer's from
the macros' Liberty with the port activity alone, lower than sign-off's, so a layout is judged by its
difference to another layout measured the same way.

The workload test of the bench runs on the stage's netlist with the kit's cell models and writes
the activity of every net (SAIF). A timer session then reads the database with its global routes,
the typical libraries and that activity, and reports the power of the macros and of the standard
cells. Energy per token-head is the power times the period times the bench's cycles per token-head.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"route_power: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, env=None):
    try:
        with log.open("w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env).returncode
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    if status != 0:
        print(log.read_text()[-3000:])
        fail(f"{command[0]} exited with {status}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="global_route")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--session", type=Path, required=True, help="the timer's script (scripts/route_power.tcl)")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--plusargs", default="+test=workload +seed=1")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--bench", type=Path, nargs="+", required=True, help="the bench's files")
    parser.add_argument("models", type=Path, nargs="+", help="cell and macro models")
    options = parser.parse_args()

    timer = os.environ.get("POWER_TIMER")
    simulator = os.environ.get("SIM_POWER")
    if not timer or not simulator:
        fail("POWER_TIMER and SIM_POWER, the timer's and simulator's command lines, must be set")
    for path in options.models + options.bench:
        if not path.is_file():
            fail(f"missing input {path}")

    options.work.mkdir(parents=True, exist_ok=True)
    netlist = options.work / "netlist.v"
    saif = options.work / "workload.saif"
    report = options.work / "power.txt"
    for stale in (netlist, saif, report):
        stale.unlink(missing_ok=True)

    env = dict(os.environ, POWER_STAGE=options.stage, POWER_STEP="netlist", POWER_NETLIST=str(netlist))
    run(shlex.split(timer) + [str(options.session)], options.work / "netlist.log", options.timeout, env)
    if not netlist.is_file():
        fail(f"no netlist written, see {options.work / 'netlist.log'}")

    sources = [str(path.resolve()) for path in options.models + [netlist] + options.bench]
    file_list = options.work / "files.f"
    file_list.write_text("\n".join(sources + options.plusargs.split()) + "\n")
    sim_log = options.work / "sim.log"
    run(shlex.split(simulator.format(list=file_list, top="kvc_tb", saif=saif)), sim_log, options.timeout)
    text = sim_log.read_text()
    if not re.search(r"^BENCH PASS", text, re.M):
        fail(f"the workload did not pass on the netlist, see {sim_log}")
    cycles = re.search(r"^FIGURE cycles_per_token_head (\d+)$", text, re.M)
    if not cycles:
        fail(f"the workload gave no cycles per token-head, see {sim_log}")
    if not saif.is_file() or saif.stat().st_size == 0:
        fail(f"the simulator wrote no activity to {saif}")

    env = dict(os.environ, POWER_STAGE=options.stage, POWER_STEP="power", POWER_SAIF=str(saif),
               POWER_SCOPE="kvc_tb/dut", POWER_REPORT=str(report))
    run(shlex.split(timer) + [str(options.session)], options.work / "power.log", options.timeout, env)
    if not report.is_file():
        fail(f"no power report, see {options.work / 'power.log'}")
    summary = report.read_text()
    total = re.search(r"global-route parasitics: ([0-9.]+) mW", summary)
    if not total:
        fail(f"no total power in {report}")

    # The share of pins that the activity annotated, from the timer's report
    log = (options.work / "power.log").read_text()
    nets = re.search(r"^route_power: (\d+) nets .*$", log, re.M)
    counts = dict(re.findall(r"^(user|saif|unannotated)\s+(\d+)$", log, re.M))
    power_mw = float(total.group(1))
    energy = power_mw * options.period_ns * int(cycles.group(1))
    print(summary.rstrip())
    if not nets or "user" not in counts or "saif" not in counts:
        fail(f"no count of annotated nets and pins in {options.work / 'power.log'}")
    print(nets.group(0))
    print(f"pins with the workload's activity: {counts['user']} driving pins of those nets, "
          f"{counts['saif']} port and macro pins; {counts.get('unannotated', '0')} load pins take their driver's")
    print(f"energy per token-head {energy:.1f} pJ ({power_mw:.2f} mW x {options.period_ns} ns x "
          f"{cycles.group(1)} cycles), at global route")

if __name__ == "__main__":
    main()
