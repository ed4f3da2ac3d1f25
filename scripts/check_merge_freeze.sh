#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_merge_freeze.sh
# The merge buffer that applies the freeze itself against the one fed with
# frozen valid bits, in lockstep
# ----------------------------------------------------------------------------
#
# Usage: scripts/check_merge_freeze.sh        4, 6 and 8 entries, two seeds
#                                              each, which must all pass
#        scripts/check_merge_freeze.sh --bad  a copy whose fresh entries turn
#                                              valid in a freeze, which must fail
# The reference, tests/cases/merge_buffer_gated_valid.sv, is written by
# scripts/merge_reference.sh.

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/merge_freeze
mkdir -p "$out"

run_one() {
    local name=$1 entries=$2 seed=$3 rtl=$4
    local dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_merge_freeze -GMERGE_ENTRIES="$entries" -GSEED="$seed" -GCYCLES=200000 \
        --Mdir "$dir" -o sim \
        tests/unit/tb_merge_freeze.sv "$rtl" tests/cases/merge_buffer_gated_valid.sv \
        tests/unit/clock_gate_model.sv \
        > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; return 2; }
    "$dir/sim" > "$dir/run.log" 2>&1 || true
    grep -q '^LOCKSTEP PASS' "$dir/run.log" && ! grep -q 'LOCKSTEP FAIL' "$dir/run.log"
}

if [ "${1:-}" = "--bad" ]; then
    # Planted fault: an entry allocated in a frozen beat becomes valid
    bad=$out/bad_rtl
    rm -rf "$bad"
    mkdir -p "$bad"
    cp rtl/merge_buffer.sv "$bad/"
    grep -q 'assign taken  = fresh & {MERGE_ENTRIES{~freeze}};' "$bad/merge_buffer.sv" \
        || { echo "check_merge_freeze: planted fault does not apply"; exit 1; }
    sed -i 's/assign taken  = fresh & {MERGE_ENTRIES{~freeze}};/assign taken  = fresh;/' "$bad/merge_buffer.sv"
    if run_one bad 6 1 "$bad/merge_buffer.sv"; then
        echo "check_merge_freeze: a buffer that allocates in a freeze passed"
        exit 1
    fi
    grep -m1 'LOCKSTEP FAIL' "$out/bad/run.log" || { echo "check_merge_freeze: no failure line"; exit 1; }
    echo "check_merge_freeze: 1 passed, 0 failed (the planted fault was caught)"
    exit 0
fi

passed=0
failed=0
for entries in 4 6 8; do
    for seed in 1 2; do
        if run_one "me${entries}_s${seed}" "$entries" "$seed" rtl/merge_buffer.sv; then
            passed=$((passed + 1))
            grep -m1 '^LOCKSTEP PASS' "$out/me${entries}_s${seed}/run.log"
        else
            failed=$((failed + 1))
            echo "check_merge_freeze: $entries entries, seed $seed failed"
            grep -m3 'LOCKSTEP FAIL' "$out/me${entries}_s${seed}/run.log" || tail -5 "$out/me${entries}_s${seed}/run.log"
        fi
    done
done
echo "check_merge_freeze: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
