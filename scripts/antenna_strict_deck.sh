#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# antenna_strict_deck.sh
# Strict copy of the kit's antenna deck, and its run
# ----------------------------------------------------------------------------
#
# Usage: scripts/antenna_strict_deck.sh DIR GDS TOPCELL THREADS
# Writes DIR/strict.drc, DIR/antenna.lyrdb and DIR/antenna.log.

set -uo pipefail

give_up() {
    echo "FAIL antenna_strict_deck: $1"
    exit 1
}

[ $# -eq 4 ] || give_up "usage: $0 DIR GDS TOPCELL THREADS"
dir=$1 gds=$2 top=$3 threads=$4
klayout_run=${KLAYOUT:-klayout -b -r}

[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit=$decks/antenna.drc
[ -f "$kit" ] || give_up "$kit: no such file"
[ -f "$gds" ] || give_up "$gds: no such file"
command -v "${klayout_run%% *}" > /dev/null || give_up "no ${klayout_run%% *} on PATH"
[[ $threads =~ ^[1-9][0-9]*$ ]] || give_up "thread count '$threads' is not a number"

# Deck
diode_flag_off='s/area(d) > 0.16 ? 1 : 0/0/'
diode_per_layer='s/{ var =>/{ "d" => diode, var =>/'
ratio_after_join='s/area(#{var})/area(d) > 0.16 ? 0 : &/'
kit_folder="s|^ *script_dir = .*|script_dir = '$decks'|"

mkdir -p "$dir" || give_up "cannot make $dir"
deck=$dir/strict.drc
sed -e "$diode_flag_off; $diode_per_layer; $ratio_after_join" -e "$kit_folder" "$kit" > "$deck" \
    || give_up "sed failed on $kit"

# A kit update that moves any of these lines must stop the check, not
# quietly give back the kit's own weaker deck
for expression in "$diode_flag_off" "$diode_per_layer" "$ratio_after_join" "$kit_folder"; do
    if sed -e "$expression" "$kit" | cmp -s - "$kit"; then
        give_up "'$expression' changes nothing in $kit"
    fi
done
grep -qF '$threads' "$deck" || give_up "$deck does not read \$threads"

# Run
# KLayout puts a relative report beside the input layout, so every path is
# made absolute
gds=$(realpath -s "$gds")
deck=$(realpath -s "$deck")
report=$(realpath -ms "$dir/antenna.lyrdb")
log=$(realpath -ms "$dir/antenna.log")
rm -f "$report"

echo "antenna_strict_deck: $gds ($top) at $threads threads, log in $log"
start=$(date +%s)
$klayout_run "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd threads="$threads" \
    > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
    tail -20 "$log"
    give_up "the deck stopped with status $status after $seconds s"
fi
[ -s "$report" ] || give_up "the deck wrote no report $report"
grep -q "Executing rule Ant.i" "$log" || give_up "the deck did not reach its last rule, see $log"
echo "antenna_strict_deck: $seconds s, report $report"
