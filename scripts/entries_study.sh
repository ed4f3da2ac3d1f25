#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# entries_study.sh
# Bench rates against the merge entry count
# ----------------------------------------------------------------------------
#
# Usage: scripts/entries_study.sh [ENTRIES ...]   (default 4 5 6 7 8 10 12)
# Prints one line per entry count with the workload, mix and no-merge rates.
# The bench cannot override parameters, so each count builds from a copy of
# the RTL under build/entries/ with the top's default changed.

set -euo pipefail
cd "$(dirname "$0")/.."

entries=("$@")
if [ "${#entries[@]}" -eq 0 ]; then
    entries=(4 5 6 7 8 10 12)
fi

sram=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# ============================================================================
# Build
# ============================================================================

build_one() {
    local count=$1
    local dir=build/entries/me$count
    rm -rf "$dir"
    mkdir -p "$dir/rtl" "$dir/obj"
    local sources=()
    for file in $files; do
        cp "$file" "$dir/rtl/"
        sources+=("$dir/rtl/$(basename "$file")")
    done
    grep -q 'parameter int MERGE_ENTRIES = 6' "$dir/rtl/wrangel_ras.sv" || {
        echo "entries_study: no MERGE_ENTRIES default in wrangel_ras.sv"
        return 1
    }
    sed -i "s/parameter int MERGE_ENTRIES = 6/parameter int MERGE_ENTRIES = $count/" "$dir/rtl/wrangel_ras.sv"
    verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps -DFUNCTIONAL --top-module wrangel_ras_tb \
        --Mdir "$dir/obj" -o bench \
        $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
        "${sources[@]}" $bench > "$dir/build.log" 2>&1
}

# ============================================================================
# Runs
# ============================================================================

# A missing figure or a failed run reads as FAIL, never as a rate
figure() {
    local log=$1 name=$2
    awk -v name="$name" '$1 == "FIGURE" && $2 == name {value = $3} END {print (value == "" ? "FAIL" : value)}' "$log"
}

run_one() {
    local count=$1
    local dir=build/entries/me$count
    local line="$count"
    for test in workload mix flags; do
        local log=$dir/$test.log
        if "$dir/obj/bench" +test=$test +no_rate_check +period_ns=8.5106 > "$log" 2>&1 \
            && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
            :
        else
            echo "entries_study: $test failed at $count entries, see $log" >&2
        fi
    done
    line+=" $(figure "$dir/workload.log" peak_samples_per_clock)"
    line+=" $(figure "$dir/mix.log" mix_samples_per_clock)"
    line+=" $(figure "$dir/flags.log" nomerge_samples_per_clock)"
    echo "$line"
}

for count in "${entries[@]}"; do
    build_one "$count" &
    if [ "$(jobs -r | wc -l)" -ge 2 ]; then
        wait -n
    fi
done
wait

echo "entries workload mix nomerge"
for count in "${entries[@]}"; do
    run_one "$count"
done
