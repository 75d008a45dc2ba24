#!/usr/bin/env bash
# Every kvc_wide bench run at LANES = 8, on a copy of kvc_wide's sources
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=$root/kvc_wide.json
source_dir=build/kvc_wide/src
work=$root/build/bench/lanes8_wide

cd "$root"
mkdir -p "$root/build/bench"
if ! make --no-print-directory wide-src > "$root/build/bench/lanes8_wide.src.log" 2>&1; then
  tail -5 "$root/build/bench/lanes8_wide.src.log"
  echo "run_lanes8_wide: make wide-src failed"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"
cp -r "$source_dir/rtl" "$source_dir/tb" "$work/"
sed -i -E 's/^(\s*parameter int LANES = )16;/\18;/' "$work/rtl/kvc_pkg.sv"
if ! grep -qE '^\s*parameter int LANES = 8;' "$work/rtl/kvc_pkg.sv"; then
  echo "run_lanes8_wide: no 'parameter int LANES = 16;' line in $source_dir/rtl/kvc_pkg.sv"
  exit 1
fi

# Design and bench files in the order of kvc_wide.json, with the sources taken from the copy
mapfile -t sources < <(python3 - "$design" "$source_dir" "$work" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
prefix = sys.argv[2] + "/"
for name in design["files"] + design["bench"]["files"]:
    print(sys.argv[3] + "/" + name[len(prefix):] if name.startswith(prefix) else name)
EOF
)
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# Build as sign-off does
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 --top-module kvc_tb \
    -I"$work/rtl" --Mdir "$work/obj" -o bench "${sources[@]}" > "$work/build.log" 2>&1; then
  grep -m 5 '%Error' "$work/build.log" || tail -5 "$work/build.log"
  echo "run_lanes8_wide: the bench does not build at LANES = 8, see $work/build.log"
  exit 1
fi

# Runs, one after another from the project root
failed=0
for index in "${!runs[@]}"; do
  run=${runs[$index]}
  log=$work/run.$index.log
  read -r -a words <<< "$run"
  status=0
  "$work/obj/bench" "${words[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  verdict=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^\s*$' | tail -n 1)
  seconds=$(sed -n -E 's/^- Verilator: cpu ([0-9.]+) s.*/\1/p' "$log")
  if [[ $status -ne 0 || $verdict != "BENCH PASS" ]] || grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    failed=$((failed + 1))
    echo "FAIL  $run  ($(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal' "$log" || echo "$verdict"))"
  else
    echo "pass  $run  (${seconds:-?} s)"
  fi
  grep '^FIGURE ' "$log" || true
done

echo "run_lanes8_wide: $((${#runs[@]} - failed)) passed, $failed failed"
[[ $failed -eq 0 ]]
