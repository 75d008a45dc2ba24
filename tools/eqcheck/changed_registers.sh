#!/usr/bin/env bash
# Registers whose next state differs between two netlists of kvc, proved register by register:
# changed_registers.sh FROZEN NEW BOXES WORK_DIR, with LIBERTY_FILES set. Writes WORK_DIR/registers.txt.
# With CHANGED_REGISTERS_LIST set, that list is proved instead of the one that the first step finds.
set -euo pipefail

frozen=$1
new=$2
boxes=$3
work=$(readlink -f "$4")
here=$(cd "$(dirname "$0")" && pwd)
scripts=$(cd "$here/../../scripts" && pwd)
rm -rf "$work"
mkdir -p "$work/diff/in" "$work/cut/in"

job() {
    echo "input_paths:"
    echo "  - ['in/frozen.v', 'in/boxes']"
    echo "  - ['in/new.v', 'in/boxes']"
    echo "verilog_design1_top: 'kvc'"
    echo "verilog_design2_top: 'kvc'"
    echo "liberty_files: [$(printf "'%s', " $LIBERTY_FILES | sed 's/, $//')]"
    echo "clock: ['clk']"
    echo "threads: 4"
    echo "budget_wall_s: 1800"
    echo "max_reported_differences: 100000"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
}

# Differences, each shown by a counterexample
if [ -n "${CHANGED_REGISTERS_LIST:-}" ]; then
    cp "$CHANGED_REGISTERS_LIST" "$work/registers.txt"
else
    cp "$frozen" "$work/diff/in/frozen.v"
    cp "$new" "$work/diff/in/new.v"
    cp "$boxes" "$work/diff/in/boxes"
    job > "$work/diff/job.yaml"
    status=0
    (cd "$work/diff" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    if [ $status -ne 1 ]; then
        tail -5 "$work/diff/run.log"
        echo "changed_registers: the first proof ended with exit $status, not with differences (exit 1)"
        exit 1
    fi
    python3 - "$work/diff/report.json" > "$work/registers.txt" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
points = set()
for difference in report["comparison"]["differences"]:
    golden, candidate = difference["golden"], difference["candidate"]
    if golden != candidate or not golden.endswith("$_DFF_P_:data"):
        sys.exit(f"a difference that is not a register's next state: {golden} / {candidate}")
    points.add(golden[: -len(":data")])
print("\n".join(sorted(points)))
PY
fi

# Every other point equal: the listed data pins become inputs of their own in both netlists
python3 "$scripts/cut_registers.py" "$frozen" "$work/registers.txt" > "$work/cut/in/frozen.v"
python3 "$scripts/cut_registers.py" "$new" "$work/registers.txt" > "$work/cut/in/new.v"
cp "$boxes" "$work/cut/in/boxes"
job > "$work/cut/job.yaml"
(cd "$work/cut" && eqcheck --config job.yaml > run.log 2>&1) || {
    tail -5 "$work/cut/run.log"
    echo "changed_registers: with the listed registers cut, the netlists are not proved equal"
    exit 1
}
grep -h 'Verdict' "$work"/*/run.log
echo "changed_registers: $(wc -l < "$work/registers.txt") registers differ, each by a counterexample, and every other point is proved equal"
