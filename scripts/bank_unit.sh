#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bank_unit.sh
# Merge buffer and bank port unit test
# ----------------------------------------------------------------------------
#
# Usage: scripts/bank_unit.sh          runs 4, 6 and 8 entries, which must pass
#        scripts/bank_unit.sh --bad    runs a copy without count saturation,
#                                      which must fail
# The unit test drives one bin past 32,767, which the top-level bench cannot
# reach in its time budget.

set -euo pipefail
cd "$(dirname "$0")/.."

sram=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=build/unit
mkdir -p "$out"

run_one() {
    local name=$1 entries=$2 rtl=$3
    local dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module tb_bank -GMERGE_ENTRIES="$entries" -GSEED=1 -GRANDOM_CYCLES=40000 \
        --Mdir "$dir" -o sim \
        tests/unit/tb_bank.sv "$rtl/merge_buffer.sv" "$rtl/bank_port.sv" "$rtl/bist_collar.sv" \
        "$rtl/sram_512x64.sv" tests/unit/clock_gate_model.sv \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; return 2; }
    "$dir/sim" > "$dir/run.log" 2>&1 || true
    grep -q '^UNIT PASS' "$dir/run.log" && ! grep -q 'UNIT FAIL' "$dir/run.log"
}

if [ "${1:-}" = "--bad" ]; then
    # Planted fault: the low four bits of a count no longer saturate
    bad=$out/bad_rtl
    rm -rf "$bad"
    mkdir -p "$bad"
    cp rtl/merge_buffer.sv rtl/bank_port.sv rtl/bist_collar.sv rtl/sram_512x64.sv "$bad/"
    grep -q 'low_sum\[3:0\] | {4{overflow}}' "$bad/bank_port.sv" || { echo "bank_unit: planted fault does not apply"; exit 1; }
    sed -i 's/low_sum\[3:0\] | {4{overflow}}/low_sum[3:0]/' "$bad/bank_port.sv"
    if run_one bad 6 "$bad"; then
        echo "bank_unit: a bank port without saturation passed"
        exit 1
    fi
    grep -m1 'UNIT FAIL' "$out/bad/run.log" || { echo "bank_unit: no failure line"; exit 1; }
    echo "bank_unit: 1 passed, 0 failed (the planted fault was caught)"
    exit 0
fi

passed=0
failed=0
for entries in 4 6 8; do
    if run_one "me$entries" "$entries" rtl; then
        passed=$((passed + 1))
        echo "bank_unit: $entries entries pass"
    else
        failed=$((failed + 1))
        echo "bank_unit: $entries entries FAIL, see $out/me$entries/run.log"
    fi
done
echo "bank_unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
