#!/usr/bin/env bash
# The report of A1's hold on its changed paths must fail on copies of its
# inputs with one fault each, and pass on the inputs themselves
set -euo pipefail
work=$1
reserve_pins=$2
eco_dir=$3
a1_def=$4
a0_signoff=$5
a1_signoff=$6
reserve=$7
rm -rf "$work"
mkdir -p "$work"

# Copies of the inputs that a fault changes
copy_signoff() {
  for mode in func scan_shift; do
    mkdir -p "$1/timing/$mode/FF"
    ln -s "$(realpath "$a1_signoff/timing/$mode/FF/sta.tsv")" "$1/timing/$mode/FF/sta.tsv"
  done
}
copy_eco() {
  mkdir -p "$1"
  cp "$eco_dir/touched_nets.txt" "$eco_dir/registers.txt" "$1/"
}

# negative: A1's hold at the first register of the reserve set below zero
# unknown_net: a rerouted net that the A1 DEF does not hold
# garbled: a hold slack line of A1 that lost its endpoint
# no_spares: no spare flop in the ECO's register list
register=$(awk '!/^#/ && NF { sub(/\/[^\/]*$/, ""); print; exit }' "$reserve_pins")
copy_signoff "$work/negative"
rm "$work/negative/timing/func/FF/sta.tsv"
awk -F'\t' -v OFS='\t' -v register="$register" '$1 == "slack" && $3 == "hold" {
    name = $6; gsub(/\\/, "", name); if (index(name, register "/") == 1) $5 = "-0.005" } { print }' \
  "$a1_signoff/timing/func/FF/sta.tsv" > "$work/negative/timing/func/FF/sta.tsv"
copy_eco "$work/unknown_net"
echo "eco_hold_no_such_net" >> "$work/unknown_net/touched_nets.txt"
copy_signoff "$work/garbled"
rm "$work/garbled/timing/scan_shift/FF/sta.tsv"
awk -F'\t' -v OFS='\t' '!done && $1 == "slack" && $3 == "hold" { NF = 6; done = 1 } { print }' \
  "$a1_signoff/timing/scan_shift/FF/sta.tsv" > "$work/garbled/timing/scan_shift/FF/sta.tsv"
copy_eco "$work/no_spares"
: > "$work/no_spares/registers.txt"

failed=0
if [ -z "$register" ] || cmp -s "$a1_signoff/timing/func/FF/sta.tsv" "$work/negative/timing/func/FF/sta.tsv"; then
  echo "eco_hold_bad: the faults were not put in"
  failed=1
fi

for entry in \
  "negative|$reserve_pins|$eco_dir|$work/negative|A1 hold slack -5.0 ps" \
  "unknown_net|$reserve_pins|$work/unknown_net|$a1_signoff|1 rerouted nets missing" \
  "garbled|$reserve_pins|$eco_dir|$work/garbled|unreadable slack line" \
  "no_spares|$reserve_pins|$work/no_spares|$a1_signoff|no register in"; do
  IFS='|' read -r case pins eco a1 expected <<< "$entry"
  if python3 scripts/eco_hold.py "$pins" "$eco" "$a1_def" "$a0_signoff" "$a1" "$reserve" > "$work/$case.log" 2>&1; then
    echo "eco_hold_bad: $case: the report passed a bad input"
    failed=1
  elif ! grep -qF "$expected" "$work/$case.log"; then
    echo "eco_hold_bad: $case: the report failed, but not on the fault put in"
    tail -3 "$work/$case.log"
    failed=1
  else
    echo "eco_hold_bad: $case: the report failed on the fault put in"
    grep "FAIL" "$work/$case.log" | head -1
  fi
done

if python3 scripts/eco_hold.py "$reserve_pins" "$eco_dir" "$a1_def" "$a0_signoff" "$a1_signoff" "$reserve" \
    > "$work/good.log" 2>&1; then
  echo "eco_hold_bad: good: the report passed the real inputs"
else
  echo "eco_hold_bad: good: the report failed on the real inputs"
  tail -3 "$work/good.log"
  failed=1
fi
exit $failed
