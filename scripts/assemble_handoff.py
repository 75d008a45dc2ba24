"""Copy the kvc hand-off files into one folder with a manifest: assemble_handoff.py --out DIR [options] FILE..."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_handoff import Unreadable, period_text, read_clock  # noqa: E402

PURPOSE = {
    "kvc.gds": "layout with cells, routing and pins; the SRAM macros are referenced without a layout, for the chip merge to fill",
    "kvc.lef": "abstract for placement and routing at the top",
    "kvc.v": "routed netlist with scan and the clock tree, for LVS and gate-level simulation",
    "kvc.spef": "parasitics of the routed netlist, for flat timing at the top",
    "kvc_ss.lib": "timing view at SS (0.63 V, 100 C), for setup at the top",
    "kvc_tt.lib": "timing view at TT",
    "kvc_ff.lib": "timing view at FF, for hold at the top",
}
# The grade's two SDC files, written from the source constraints of the same name by the package's
# SDC stage, go between the views and the boundary file
MODE_PURPOSE = {
    "func": "constraints of the functional mode ({period}), port budgets resolved on the routed layout",
    "shift": "constraints of the scan shift mode ({period}), port budgets resolved on the routed layout",
}
BOUNDARY = ("kvc_boundary.tcl", "drivers, loads and derates, sourced by both SDC files")
ABSOLUTE_SOURCE = re.compile(r"^\s*source\s+(/\S+)\s*$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if changes.stdout.strip() else "")


# Lines "HASH  PATH" of a stage's inputs.hash, by file name, for the files that are packaged
def made_from(hash_file, packaged):
    found = {}
    with open(hash_file) as stream:
        for line in stream:
            match = re.match(r"^([0-9a-f]{64})  (\S+)$", line.rstrip("\n"))
            if match and os.path.basename(match.group(2)) in packaged:
                found[os.path.basename(match.group(2))] = match.group(1)
    if not found:
        sys.exit(f"assemble_handoff: {hash_file} names no packaged file")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layout-hash", required=True)
    parser.add_argument("--views-hash", required=True)
    parser.add_argument("--func-sdc", required=True, help="source constraints of the functional mode")
    parser.add_argument("--shift-sdc", required=True, help="source constraints of the scan shift mode")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    resolved = {"func": os.path.basename(options.func_sdc), "shift": os.path.basename(options.shift_sdc)}
    expected = list(PURPOSE) + list(resolved.values()) + [BOUNDARY[0]]
    names = [os.path.basename(path) for path in options.files]
    if sorted(names) != sorted(expected):
        sys.exit(f"assemble_handoff: the package holds {', '.join(sorted(expected))}, not {', '.join(sorted(names))}")

    # Copies first, then hashes of the copies, so the manifest is true of the folder even
    # when the layout is rebuilt during the copy
    shutil.rmtree(options.out, ignore_errors=True)
    os.makedirs(options.out)
    for path in options.files:
        shutil.copyfile(path, os.path.join(options.out, os.path.basename(path)))
    checksums = {name: sha256(os.path.join(options.out, name)) for name in names}

    # The constraints read nothing from outside the package
    for name in names:
        if name.endswith((".sdc", ".tcl")):
            with open(os.path.join(options.out, name)) as stream:
                for line in stream:
                    match = ABSOLUTE_SOURCE.match(line)
                    if match:
                        sys.exit(f"assemble_handoff: {name} sources {match.group(1)}, outside the package")

    # Purposes, with each mode's period as its packaged SDC file clocks it
    purposes = dict(PURPOSE)
    for mode, name in resolved.items():
        try:
            period = read_clock(os.path.join(options.out, name))[1]
        except Unreadable as error:
            sys.exit(f"assemble_handoff: {error}")
        purposes[name] = MODE_PURPOSE[mode].format(period=period_text(period))
    purposes[BOUNDARY[0]] = BOUNDARY[1]

    lines = [
        "Hand-off package of the kvc hard macro",
        "",
        "design: kvc",
        f"commit: {commit()}",
        f"flow run: {sha256(options.layout_hash)} (sha256 of the routed stage's input hashes)",
        f"routed DEF: {sha256(options.def_file)}",
        f"views run: {sha256(options.views_hash)} (sha256 of the views' input hashes)",
    ]
    # A packaged SDC file is written from the source of the same name, whose checksum its header
    # gives; the stages were made from the source
    for stage, hash_file in (("layout", options.layout_hash), ("views", options.views_hash)):
        for name, checksum in sorted(made_from(hash_file, purposes).items()):
            key = f"{stage} made from source" if name in resolved.values() else f"{stage} made from"
            lines.append(f"{key}: {name} {checksum}")
    width = max(18, max(len(name) for name in purposes) + 2)
    lines += ["", f"{'file':<{width}}{'sha256':<66}purpose"]
    for name, purpose in purposes.items():
        lines.append(f"{name:<{width}}{checksums[name]:<66}{purpose}")

    with open(os.path.join(options.out, "MANIFEST.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"assemble_handoff: {len(names)} files and MANIFEST.txt in {options.out}")


if __name__ == "__main__":
    main()
