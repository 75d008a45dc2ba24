#!/usr/bin/env python3
"""Mutation check of an ECO: each mutant of the patched RTL must make a testbench run fail."""

import argparse
import concurrent.futures
import json
import os
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"eco_mutants: FAIL: {message}")
    sys.exit(1)


def read_mutants(path):
    mutants = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        old, arrow, new = fields[1].partition(" => ") if len(fields) == 2 else ("", "", "")
        if not arrow or not old.strip() or old == new:
            fail(f"{path}:{number}: not a mutant (name, then old => new): {line!r}")
        if fields[0] in [name for name, _, _ in mutants] or fields[0] == "unmutated":
            fail(f"{path}:{number}: name {fields[0]} given twice")
        mutants.append((fields[0], old.strip(), new.strip()))
    if not mutants:
        fail(f"{path} lists no mutant")
    return mutants


def patched_copy(root, folder, patches):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for source in ("rtl", "tb"):
        shutil.copytree(root / source, folder / source)
    for patch in patches:
        result = subprocess.run(["patch", "-d", str(folder), "-p1", "--forward", "--no-backup-if-mismatch",
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")


def mutate(folder, target, name, old, new):
    path = folder / target
    text = path.read_text()
    found = text.count(old)
    if found != 1:
        fail(f"mutant {name}: the text {old!r} is in {target} {found} times, not once")
    path.write_text(text.replace(old, new))


def file_list(root, folder, design, target):
    # Sources of the copy stand in for the project's own or a patched copy's, the models stay where they are
    paths = []
    for name in design["files"] + design["bench"]["files"]:
        parts = Path(name).parts
        copied = [index for index, part in enumerate(parts) if part in ("rtl", "tb")]
        path = folder.joinpath(*parts[copied[-1]:]) if copied else root / name
        paths.append(str(path.resolve()))
    if str((folder / target).resolve()) not in paths:
        fail(f"the design's files do not include {target}, so no mutant would be simulated")
    listing = folder / "files.f"
    listing.write_text("\n".join(paths) + "\n")
    return listing


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run_bench(root, command, listing, top, plusargs, period, log, timeout):
    words = shlex.split(command.format(list=listing, top=top)) + plusargs.split() + [f"+period_ns={period}"]
    start = time.monotonic()
    try:
        with log.open("w") as output:
            status = subprocess.run(words, cwd=root, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return "hang", time.monotonic() - start
    seconds = time.monotonic() - start
    verdicts = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.startswith("BENCH")]
    if status != 0:
        return f"exit {status}", seconds
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        return "fail", seconds
    return "pass", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants", type=Path, help="list of mutants, one a line: name old => new")
    parser.add_argument("--patch", type=Path, action="append", required=True, help="ECO patch, in order")
    parser.add_argument("--target", required=True, help="file of the patched copy that the mutants change")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time, and the CPUs they may use")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    options = parser.parse_args()

    command = os.environ.get("SIM_CHECK")
    if not command:
        fail("SIM_CHECK, the simulator's command with {list} and {top}, is not set")
    root = Path.cwd()
    design = json.loads(options.design.read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    mutants = read_mutants(options.mutants)
    for patch in options.patch:
        if not patch.is_file():
            fail(f"missing patch {patch}")

    # The simulator's threads share the CPUs that the runs are given
    cpus = sorted(os.sched_getaffinity(0))[:max(1, options.jobs)]
    os.sched_setaffinity(0, cpus)

    # Every mutant on a fresh copy of the patched sources
    work = options.work.resolve()
    patched_copy(root, work / "unmutated", options.patch)
    variants = [("unmutated", None, None)] + mutants
    for name, old, new in mutants:
        folder = work / name
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(work / "unmutated", folder)
        mutate(folder, options.target, name, old, new)
    listings = {name: file_list(root, work / name, design, options.target) for name, _, _ in variants}

    started = time.monotonic()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(cpus)) as pool:
        jobs = {}
        for name, _, _ in variants:
            for plusargs in bench["plusargs"]:
                log = work / name / f"run.{run_name(plusargs)}.log"
                future = pool.submit(run_bench, root, command, listings[name], bench["top"], plusargs, period, log,
                                     options.timeout)
                jobs[future] = (name, run_name(plusargs))
        for future in concurrent.futures.as_completed(jobs):
            results[jobs[future]] = future.result()

    # Verdicts
    runs = [run_name(plusargs) for plusargs in bench["plusargs"]]
    lines = []
    for run in runs:
        verdict, seconds = results[("unmutated", run)]
        lines.append(f"unmutated {run:28} {verdict:8} {seconds:6.1f} s")
    broken = [run for run in runs if results[("unmutated", run)][0] != "pass"]
    survivors = []
    lines.append("")
    lines.append(f"{'mutant':26} {'verdict':9} runs failed")
    for name, _, _ in mutants:
        failed = [f"{run.split(',')[0].removeprefix('test=')} ({results[(name, run)][0]})"
                  for run in runs if results[(name, run)][0] != "pass"]
        if not failed:
            survivors.append(name)
        verdict = "killed" if failed else "SURVIVED"
        lines.append(f"{name:26} {verdict:9} {len(failed)} of {len(runs)}: {', '.join(failed) or 'none'}")
    lines.append("")
    lines.append(f"{len(mutants) - len(survivors)} of {len(mutants)} mutants killed, "
                 f"{len(variants) * len(runs)} runs in {time.monotonic() - started:.0f} s on {len(cpus)} CPUs")
    report = "\n".join(lines) + "\n"
    (work / "summary.txt").write_text(report)
    print(report, end="")

    if broken:
        fail(f"the unmutated copy fails {', '.join(broken)}, so no mutant is judged")
    if survivors:
        fail(f"surviving mutants: {', '.join(survivors)}")
    print("eco_mutants: PASS")


if __name__ == "__main__":
    main()
