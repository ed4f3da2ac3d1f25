#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_tap_status.sh
# BIST status word through the TAP across skewed changes
# ----------------------------------------------------------------------------
#
# Usage: scripts/check_tap_status.sh          runs the TAP of rtl/, which must pass
#        scripts/check_tap_status.sh --bad    runs a copy patched with
#                                             tests/cases/tap_status_per_bit.patch,
#                                             which must fail
# The status bits of one change reach the TAP up to 8.5 ns apart, which a
# zero-delay simulation of the whole design never shows, so the unit bench
# drives each bit with its own delay.

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/crossing_checks/tap_status
patch_file=tests/cases/tap_status_per_bit.patch
files=(tap_controller.sv sync_2ff.sv)

give_up() {
    echo "check_tap_status: FAIL, $1"
    exit 1
}

# Build and run one copy; 0 pass, 1 fail, 2 no result
run_one() {
    local name=$1 rtl=$2
    local dir=$out/$name
    rm -rf "$dir/obj" "$dir/build.log" "$dir/run.log"
    mkdir -p "$dir"
    if ! timeout 600 verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
            -Wno-fatal -Wno-lint -Wno-style --top-module tap_status_tb --Mdir "$dir/obj" -o sim \
            scripts/tap_status_tb.sv "$rtl/tap_controller.sv" "$rtl/sync_2ff.sv" \
            > "$dir/build.log" 2>&1; then
        grep -m5 '%Error' "$dir/build.log"
        echo "check_tap_status: Verilator build failed, see $dir/build.log"
        return 2
    fi
    timeout 600 "$dir/obj/sim" > "$dir/run.log" 2>&1
    local code=$?
    grep -m12 '^TAP STATUS' "$dir/run.log"
    if [ "$code" -eq 124 ]; then
        echo "check_tap_status: time-out of the simulator, see $dir/run.log"
        return 2
    fi
    if grep -qE '%Error|Assertion failed' "$dir/run.log"; then
        echo "check_tap_status: simulator error, see $dir/run.log"
        return 2
    fi
    if grep -q '^TAP STATUS FAIL' "$dir/run.log"; then
        return 1
    fi
    if [ "$code" -eq 0 ] && grep -q '^TAP STATUS PASS' "$dir/run.log"; then
        return 0
    fi
    echo "check_tap_status: simulator exit $code without a result line, see $dir/run.log"
    return 2
}

command -v verilator > /dev/null || give_up "no verilator"
for file in "${files[@]}"; do
    [ -s "rtl/$file" ] || give_up "missing rtl/$file"
done
mkdir -p "$out"
start=$SECONDS

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

if [ "${1:-}" = "--bad" ]; then
    [ -s "$patch_file" ] || give_up "missing $patch_file"
    bad=$out/bad_rtl
    rm -rf "$bad"
    mkdir -p "$bad/rtl"
    for file in "${files[@]}"; do
        cp "rtl/$file" "$bad/rtl/"
    done
    # No fuzz: a patch that no longer matches the RTL must stop the check
    if ! patch -s -p1 -F0 --no-backup-if-mismatch -d "$bad" < "$patch_file"; then
        give_up "$patch_file does not apply to rtl/"
    fi
    run_one bad "$bad/rtl"
    result=$?
    [ "$result" -eq 2 ] && give_up "the patched copy did not run"
    [ "$result" -eq 0 ] && give_up "the patched copy passed (${patch_file##*/})"
    grep -m1 '^TAP STATUS FAIL mixed word' "$out/bad/run.log" > /dev/null \
        || give_up "the patched copy failed without a mixed word"
    echo "check_tap_status --bad: PASS, the patched copy failed as it must, in $((SECONDS - start)) s"
    exit 0
fi

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

run_one rtl rtl
result=$?
[ "$result" -eq 0 ] || give_up "see $out/rtl/run.log, in $((SECONDS - start)) s"
echo "check_tap_status: PASS in $((SECONDS - start)) s"
