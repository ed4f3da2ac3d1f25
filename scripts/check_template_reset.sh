#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_template_reset.sh
# Template SRAM inputs under an asynchronous core reset
# ----------------------------------------------------------------------------
#
# Usage: scripts/check_template_reset.sh          runs the design of rtl/,
#                                                 which must pass
#        scripts/check_template_reset.sh --bad    runs a copy patched with
#                                                 tests/cases/template_write_combinational.patch,
#                                                 which must fail
# A zero-delay simulation cannot show a macro write corrupted by a reset
# inside its setup and hold window, so the bench watches the macro's input
# pins between clock edges and compares the contents before and after.

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/crossing_checks/template_reset
patch_file=tests/cases/template_write_combinational.patch
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
liberty=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib

give_up() {
    echo "check_template_reset: FAIL, $1"
    exit 1
}

# Build and run one copy; 0 pass, 1 fail, 2 no result
run_one() {
    local name=$1 rtl=$2
    local dir=$out/$name
    local sources=()
    for file in "${rtl_files[@]}"; do
        sources+=("$rtl/${file#rtl/}")
    done
    rm -rf "$dir/obj" "$dir/build.log" "$dir/run.log"
    mkdir -p "$dir"
    # FUNCTIONAL selects the kit model without timing checks, which
    # Verilator cannot take
    if ! timeout 900 verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
            -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
            --top-module template_reset_tb --Mdir "$dir/obj" -o sim \
            "$out/cells.v" scripts/sim_clock_gates.v "${models[@]}" "${sources[@]}" \
            scripts/template_reset_tb.sv > "$dir/build.log" 2>&1; then
        grep -m5 '%Error' "$dir/build.log"
        echo "check_template_reset: Verilator build failed, see $dir/build.log"
        return 2
    fi
    timeout 600 "$dir/obj/sim" > "$dir/run.log" 2>&1
    local code=$?
    grep -E '^TEMPLATE RESET' "$dir/run.log" | head -40
    if [ "$code" -eq 124 ]; then
        echo "check_template_reset: time-out of the simulator, see $dir/run.log"
        return 2
    fi
    if grep -qE '%Error|Assertion failed' "$dir/run.log"; then
        echo "check_template_reset: simulator error, see $dir/run.log"
        return 2
    fi
    if grep -q '^TEMPLATE RESET FAIL' "$dir/run.log"; then
        return 1
    fi
    if [ "$code" -eq 0 ] && grep -q '^TEMPLATE RESET PASS' "$dir/run.log"; then
        return 0
    fi
    echo "check_template_reset: simulator exit $code without a result line, see $dir/run.log"
    return 2
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

start=$SECONDS
for tool in verilator yosys python3 patch; do
    command -v "$tool" > /dev/null || give_up "no $tool"
done
for model in "${models[@]}" "$liberty"; do
    [ -s "$model" ] || give_up "missing $model"
done
mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
[ "${#rtl_files[@]}" -gt 0 ] || give_up "no files in design.json"
for file in "${rtl_files[@]}"; do
    [ -s "$file" ] || give_up "missing $file"
done
mkdir -p "$out"

# Cell models from the kit's Liberty, as the BIST fault check builds them
if ! yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
        > "$out/cells.log" 2>&1; then
    tail -5 "$out/cells.log"
    give_up "cell models not written"
fi

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

if [ "${1:-}" = "--bad" ]; then
    [ -s "$patch_file" ] || give_up "missing $patch_file"
    bad=$out/bad_rtl
    rm -rf "$bad"
    mkdir -p "$bad"
    cp -r rtl "$bad/"
    # No fuzz: a patch that no longer matches the RTL must stop the check
    if ! patch -s -p1 -F0 --no-backup-if-mismatch -d "$bad" < "$patch_file"; then
        give_up "$patch_file does not apply to rtl/"
    fi
    run_one bad "$bad/rtl"
    result=$?
    [ "$result" -eq 2 ] && give_up "the patched copy did not run"
    [ "$result" -eq 0 ] && give_up "the patched copy passed (${patch_file##*/})"
    grep -q '^TEMPLATE RESET FAIL pins' "$out/bad/run.log" \
        || give_up "the patched copy failed without a pin fault"
    echo "check_template_reset --bad: PASS, the patched copy failed as it must, in $((SECONDS - start)) s"
    exit 0
fi

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

run_one rtl rtl
result=$?
[ "$result" -eq 0 ] || give_up "see $out/rtl/run.log, in $((SECONDS - start)) s"
echo "check_template_reset: PASS in $((SECONDS - start)) s"
