#!/bin/bash
# ----------------------------------------------------------------------------
# check_bist_faults.sh
# Memory BIST pass and stuck-bit fails through the TAP
# ----------------------------------------------------------------------------
# check_bist_faults.sh SOURCE [WORK]
# check_bist_faults.sh --selftest SOURCE [WORK]
#
# SOURCE is rtl (the files of design.json, with Verilator) or a netlist
# (with Icarus and cell models from the kit's Liberty). The fault-free case
# must read BIST pass through the TAP, and each stuck bit on one SRAM's
# A_DOUT must read BIST fail naming that SRAM alone. Every case also checks
# that no macro's A_DOUT changes without a read.
#
# --selftest runs three bad inputs, each of which must make this script exit
# non-zero: the cases with their expectations inverted (--invert), a run
# time copy of the kit's SRAM model whose writes load A_DOUT
# (--write-through), and a netlist that does not exist.
set -uo pipefail

mode=check
case "${1:-}" in
    --selftest) mode=selftest; shift ;;
    --invert)   mode=invert;   shift ;;
    --write-through) mode=write_through; shift ;;
esac
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 [--selftest] rtl|NETLIST [WORK]"
    exit 2
fi

source_arg=$1
root=$(cd "$(dirname "$0")/.." && pwd)
if [ "$source_arg" = rtl ]; then
    tag=rtl
else
    case "$source_arg" in
        /*) ;;
        *)  source_arg=$PWD/$source_arg ;;
    esac
    tag=$(basename "$source_arg" .v)
fi
work=${2:-$root/build/bist_faults/$tag}
case "$work" in
    /*) ;;
    *)  work=$PWD/$work ;;
esac
cd "$root"

# ----------------------------------------------------------------------------
# Self-test: the script itself must fail on wrong expectations, on an SRAM
# model that breaks the hold, and on a missing input
# ----------------------------------------------------------------------------

if [ "$mode" = selftest ]; then
    mkdir -p "$work/selftest"
    caught=0
    echo "SELFTEST inverted expectations on $tag"
    bash "$root/scripts/check_bist_faults.sh" --invert "$source_arg" "$work/selftest/inverted" > "$work/selftest/inverted.log" 2>&1
    status=$?
    sed 's/^/    /' "$work/selftest/inverted.log"
    wrong=$(grep -c '^WRONG ' "$work/selftest/inverted.log")
    right=$(grep -c '^ok ' "$work/selftest/inverted.log")
    if [ "$status" -ne 0 ] && [ "$wrong" -eq 4 ] && [ "$right" -eq 0 ]; then
        echo "SELFTEST caught: inverted run exits $status with 4 of 4 cases wrong"
        caught=$((caught + 1))
    else
        echo "SELFTEST MISSED: inverted run exits $status with $wrong cases wrong and $right as expected"
    fi

    echo "SELFTEST SRAM model whose writes load A_DOUT"
    bash "$root/scripts/check_bist_faults.sh" --write-through "$source_arg" "$work/selftest/write_through" \
        > "$work/selftest/write_through.log" 2>&1
    status=$?
    sed 's/^/    /' "$work/selftest/write_through.log"
    wrong=$(grep -c '^WRONG .*A_DOUT changed without a read' "$work/selftest/write_through.log")
    if [ "$status" -ne 0 ] && [ "$wrong" -eq 4 ]; then
        echo "SELFTEST caught: write-through model exits $status with 4 of 4 cases failing the hold check"
        caught=$((caught + 1))
    else
        echo "SELFTEST MISSED: write-through model exits $status with $wrong cases failing the hold check"
    fi

    echo "SELFTEST missing netlist"
    bash "$root/scripts/check_bist_faults.sh" "$work/selftest/no_such_netlist.v" "$work/selftest/missing" > "$work/selftest/missing.log" 2>&1
    status=$?
    sed 's/^/    /' "$work/selftest/missing.log"
    if [ "$status" -ne 0 ] && grep -q '^BIST FAULTS FAIL' "$work/selftest/missing.log"; then
        echo "SELFTEST caught: missing netlist exits $status"
        caught=$((caught + 1))
    else
        echo "SELFTEST MISSED: missing netlist exits $status"
    fi

    if [ "$caught" -eq 3 ]; then
        echo "BIST FAULTS SELFTEST PASS $tag: 3 of 3 bad inputs made the check fail"
        exit 0
    fi
    echo "BIST FAULTS SELFTEST FAIL $tag: $caught of 3 bad inputs made the check fail"
    exit 1
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
instances=('u_desc_ram.u_macro' 'u_tmpl_ram.u_macro'
           'g_bank[0].u_bank_ram.u_macro' 'g_bank[1].u_bank_ram.u_macro'
           'g_bank[2].u_bank_ram.u_macro' 'g_bank[3].u_bank_ram.u_macro'
           'g_bank[4].u_bank_ram.u_macro' 'g_bank[5].u_bank_ram.u_macro'
           'g_bank[6].u_bank_ram.u_macro' 'g_bank[7].u_bank_ram.u_macro')

# Name, SRAM, bit, stuck value, expected outcome
cases=("fault-free none 0 0 pass"
       "bank3 bank3 17 0 fail"
       "desc desc 40 1 fail"
       "tmpl tmpl 63 0 fail")

give_up() {
    echo "BIST FAULTS FAIL $tag: $1"
    exit 1
}

mkdir -p "$work"
rm -f "$work"/*.log "$work/bist_fault.vvp" "$work/obj/sim"

for model in "${models[@]}" "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"; do
    [ -s "$model" ] || give_up "missing $model"
done

# Planted fault for the self-test: a copy of the kit's core model in which
# a write loads the read register as a write-through does
if [ "$mode" = write_through ]; then
    cp "${models[2]}" "$work/core_write_through.v"
    pattern="if (REN_MUX==1'b1) begin"
    [ "$(grep -cF "$pattern" "$work/core_write_through.v")" -eq 1 ] || give_up "planted fault does not apply"
    sed -i "s/if (REN_MUX==1'b1) begin/if (1'b1) begin/" "$work/core_write_through.v"
    models[2]=$work/core_write_through.v
fi

# Cell models from the kit's Liberty, as the scan shift check builds them
if ! yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
                  write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1; then
    tail -5 "$work/cells.log"
    give_up "cell models not written"
fi

build_start=$SECONDS
if [ "$tag" = rtl ]; then
    mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
    [ "${#rtl_files[@]}" -gt 0 ] || give_up "no files in design.json"
    for file in "${rtl_files[@]}"; do
        [ -s "$file" ] || give_up "missing $file"
    done
    # FUNCTIONAL selects the kit model without timing checks, which Verilator
    # cannot take; RTL assertions stay on
    if ! timeout 900 verilator --binary --timing --assert -j 3 --timescale 1ns/1ps \
            -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
            --top-module bist_fault_tb --Mdir "$work/obj" -o sim \
            "$work/cells.v" scripts/sim_clock_gates.v "${models[@]}" "${rtl_files[@]}" \
            scripts/bist_fault_tb.sv > "$work/build.log" 2>&1; then
        grep -m5 '%Error' "$work/build.log"
        give_up "Verilator build failed, see $work/build.log"
    fi
    simulate() { timeout 600 "$work/obj/sim" "$@"; }
    simulator="Verilator $(verilator --version | awk '{print $2}')"
else
    [ -s "$source_arg" ] || give_up "missing netlist $source_arg"
    for instance in "${instances[@]}"; do
        grep -qF "\\$instance " "$source_arg" || give_up "no instance \\$instance in $source_arg"
    done
    if ! timeout 900 iverilog -g2012 -DNETLIST -o "$work/bist_fault.vvp" -s bist_fault_tb \
            "$work/cells.v" scripts/sim_clock_gates.v "${models[@]}" \
            "$source_arg" scripts/bist_fault_tb.sv > "$work/build.log" 2>&1; then
        head -10 "$work/build.log"
        give_up "Icarus build failed, see $work/build.log"
    fi
    simulate() { timeout 600 vvp -n "$work/bist_fault.vvp" "$@"; }
    simulator="Icarus $(iverilog -V 2>&1 | awk 'NR == 1 {print $4}')"
fi
echo "BIST FAULTS $tag: built with $simulator in $((SECONDS - build_start)) s"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

passed=0
failed=0
for entry in "${cases[@]}"; do
    read -r name ram bit stuck expect <<< "$entry"
    if [ "$mode" = invert ]; then
        if [ "$expect" = pass ]; then expect=fail; else expect=pass; fi
    fi
    log=$work/$name.log
    start=$SECONDS
    simulate +name="$name" +ram="$ram" +bit="$bit" +stuck="$stuck" +expect="$expect" > "$log" 2>&1
    code=$?
    took=$((SECONDS - start))
    seen=$(grep -m1 -E '^BIST (PASS|FAIL|NO RESULT)' "$log")
    [ -n "$seen" ] || seen="BIST NO RESULT $name: status never read"
    verdict=$(grep -m1 -E '^CASE (OK|WRONG)' "$log")
    if [ "$code" -eq 0 ] && [[ "$verdict" == "CASE OK "* ]] && grep -q '^HOLD OK ' "$log" \
            && ! grep -qE '^CASE WRONG|^HOLD FAIL|%Error|Assertion failed' "$log"; then
        echo "ok    $seen; expected $expect; A_DOUT held; ${took} s"
        passed=$((passed + 1))
    else
        [ "$code" -eq 124 ] && verdict="time-out of the simulator after ${took} s"
        [ -n "$verdict" ] || verdict="simulator exit $code, no verdict"
        echo "WRONG $seen; expected $expect; ${verdict#CASE WRONG }; ${took} s, see $log"
        failed=$((failed + 1))
    fi
done

if [ "$failed" -eq 0 ] && [ "$passed" -eq "${#cases[@]}" ]; then
    echo "BIST FAULTS PASS $tag: $passed of ${#cases[@]} cases as expected"
    exit 0
fi
echo "BIST FAULTS FAIL $tag: $passed of ${#cases[@]} cases as expected, $failed wrong"
exit 1
