#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Model-check the replay and merge-bank Murphi models
# ----------------------------------------------------------------------------
#
# run.sh          checks both models, which must pass
# run.sh --bad    checks copies with planted faults, each of which must fail
#                 with its own message

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/model/murphi
out=$root/build/model
mkdir -p "$out"

for tool in rumur cc timeout; do
    command -v "$tool" > /dev/null || { echo "run.sh: $tool not found" >&2; exit 1; }
done

passed=0
failed=0

# ============================================================================
# One verifier
# ============================================================================

# verify NAME SOURCE builds the verifier on two threads and runs it for at
# most five minutes. It sets status to pass, fail, timeout or build.
verify() {
    local name=$1 source=$2
    status=build
    rumur --threads 2 --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1 || return 0
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1 || return 0

    local rc=0
    timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || rc=$?
    if [ "$rc" -eq 124 ]; then
        status=timeout
    elif [ "$rc" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
        status=pass
    else
        status=fail
    fi
}

summary() {
    grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' "$1" | sed 's/^[[:space:]]*//' || true
}

# ============================================================================
# Models
# ============================================================================

if [ "${1:-}" != "--bad" ]; then
    for name in replay merge_bank; do
        verify "$name" "$models/$name.m"
        echo "$name: $status, $(summary "$out/$name.log")"
        if [ "$status" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            grep -m1 -A2 'error trace for the error' "$out/$name.log" || true
        fi
    done
    echo "murphi: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi

# ============================================================================
# Planted faults
# ============================================================================

# plant NAME MODEL MESSAGE SED... copies MODEL with the sed edits applied and
# expects its verifier to stop on MESSAGE. An edit that no longer matches
# the model counts as a failure, so the faults cannot go stale unseen.
plant() {
    local name=$1 model=$2 message=$3
    shift 3
    local copy=$out/bad_$name.m
    cp "$models/$model.m" "$copy"
    for edit in "$@"; do
        local before
        before=$(sha256sum < "$copy")
        sed -i "$edit" "$copy"
        if [ "$(sha256sum < "$copy")" = "$before" ]; then
            echo "bad_$name: edit no longer applies: $edit"
            failed=$((failed + 1))
            return
        fi
    done

    verify "bad_$name" "$copy"
    if [ "$status" = fail ] && grep -qF "$message" "$out/bad_$name.log"; then
        echo "bad_$name: caught, \"$message\""
        passed=$((passed + 1))
    else
        echo "bad_$name: not caught ($status)"
        failed=$((failed + 1))
    fi
}

# A closed channel reopens on its next descriptor, the rule replaced by the
# joint reopen.
plant reopen_on_descriptor replay "channel issued past its last" \
    's/^    head\[c\]\.state := VALID;$/    head[c].state := VALID;\n    open[c] := true;/' \
    's/^    for c : chan_t do open\[c\] := true; end;$/    open[0] := open[0];/'

# Only enabled channels reopen, so a channel disabled while closed stays
# closed into a later acquisition.
plant reopen_enabled_only replay "issue out of timestamp order" \
    's/^    for c : chan_t do open\[c\] := true; end;$/    for c : chan_t do if enabled[c] then open[c] := true; end; end;/' \
    '/rule "host enables channel"/,/^  end;/s/^    done\[c\] := false;$/    done[c] := false;\n    reopenIfAllClosed();/'

# A host readout is served while the other kind of plane holds segments.
plant readout_across_kinds replay "readout mixes quarter and full segments" \
    's/^    !reading & command\[p\] & issued\[other(p)\] = 0$/    !reading \& command[p]/' \
    's/command\[p\] & issued\[other(p)\] = 0 end;/command[p] end;/'

# A hit merges into the entry whose drain is sent in the same cycle.
plant merge_into_drained merge_bank "bins hold every accepted hit" \
    's/if e < used & !(release & e = 0) then/if e < used then/'

# The freeze check counts the entry released in the same cycle as free.
plant free_count_early merge_bank "merge buffer overflow" \
    's/pass := hits() <= free;/pass := hits() <= free + (phase \& used > 0 ? 1 : 0);/'

# A drain is sent every cycle instead of every second one.
plant drain_every_cycle merge_bank "bank port reads and writes in one cycle" \
    's/release := phase & used > 0;/release := used > 0;/'

echo "murphi faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
