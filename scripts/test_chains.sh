#!/usr/bin/env bash
# Runs make stages in chains side by side, at most JOBS chains at a time. Within a chain the
# stages run in order, and a failed stage stops the stages after it. Each chain's output is
# printed whole when it ends, then a line per stage and the totals; the exit status is 1 when
# any stage failed or did not run.
#
# Usage: test_chains.sh LOG_DIR JOBS 'name: stage stage ...' ...
set -uo pipefail

log_dir=$1
jobs=$2
shift 2
if [ $# -eq 0 ] || ! [[ $jobs =~ ^[1-9][0-9]*$ ]]; then
    echo "test_chains: give a log folder, a job count and at least one chain" >&2
    exit 2
fi

rm -rf "$log_dir"
mkdir -p "$log_dir"

run_chain() {
    local name=$1
    shift
    local broken=""
    local stage start
    for stage in "$@"; do
        if [ -n "$broken" ]; then
            echo "NOT RUN: $stage, since $broken failed" >> "$log_dir/$name.result"
            continue
        fi
        start=$(date +%s)
        if make --no-print-directory "$stage" >> "$log_dir/$name.log" 2>&1; then
            echo "PASSED: $stage ($(( $(date +%s) - start )) s)" >> "$log_dir/$name.result"
        else
            echo "FAILED: $stage ($(( $(date +%s) - start )) s)" >> "$log_dir/$name.result"
            broken=$stage
        fi
    done
    {
        echo "==== chain $name"
        cat "$log_dir/$name.log"
        cat "$log_dir/$name.result"
    } > "$log_dir/$name.done"
    cat "$log_dir/$name.done"
}

names=()
for chain in "$@"; do
    name=${chain%%:*}
    stages=${chain#*:}
    if [ "$name" = "$chain" ] || [ -z "${stages// /}" ]; then
        echo "test_chains: '$chain' is not 'name: stage ...'" >&2
        exit 2
    fi
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    # shellcheck disable=SC2086
    run_chain "$name" $stages &
done
wait

passed=0
failed=0
for name in "${names[@]}"; do
    if [ ! -f "$log_dir/$name.done" ]; then
        echo "FAILED: chain $name ended without a result"
        failed=$((failed + 1))
        continue
    fi
    passed=$((passed + $(grep -c '^PASSED: ' "$log_dir/$name.result")))
    failed=$((failed + $(grep -c -E '^(FAILED|NOT RUN): ' "$log_dir/$name.result")))
done
echo "==== stages"
for name in "${names[@]}"; do
    sed "s/^/$name: /" "$log_dir/$name.result" 2>/dev/null
done
echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
