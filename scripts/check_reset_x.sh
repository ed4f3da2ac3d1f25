#!/bin/bash
# ----------------------------------------------------------------------------
# check_reset_x.sh
# Four-state reset simulation of the final netlist
# ----------------------------------------------------------------------------
# check_reset_x.sh NETLIST WORK
set -euo pipefail

netlist=$1
work=$2
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$work"
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
             write_verilog -noattr $work/cells.v"

iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb \
    "$work/cells.v" scripts/sim_clock_gates.v \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$netlist" scripts/reset_x_tb.sv
vvp -n "$work/reset_x.vvp" | tee "$work/reset_x.log"

if ! grep -q "^15 passed, 0 failed" "$work/reset_x.log"; then
    exit 1
fi
