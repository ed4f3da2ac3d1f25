#!/bin/bash
# ----------------------------------------------------------------------------
# check_scan_shift.sh
# Scan shift simulation of the final netlist
# ----------------------------------------------------------------------------
# check_scan_shift.sh NETLIST CHAINS WORK
set -euo pipefail

netlist=$1
chains=$2
work=$3
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$work"

# Cell models from the kit's Liberty, so that flops update at the end of a
# time step and a zero-delay clock tree cannot race them
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
             write_verilog -noattr $work/cells.v"

# Chain lengths from the stitching report
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
    count=$(awk -F'\t' -v c="$chain" 'NR > 1 && $1 == c' "$chains" | wc -l)
    if [ "$count" -eq 0 ]; then
        echo "SCAN FAIL chain $chain has no flops in $chains"
        exit 1
    fi
    lengths+=("+length$chain=$count")
done

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$work/cells.v" scripts/sim_clock_gates.v \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$netlist" scripts/scan_shift_tb.sv
vvp -n "$work/scan_shift.vvp" "${lengths[@]}" | tee "$work/scan_shift.log"

if ! grep -q "^8 passed, 0 failed" "$work/scan_shift.log"; then
    exit 1
fi
