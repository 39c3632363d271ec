#!/usr/bin/env bash
# The hold correlation must stop on an endpoint that one side lacks, on a line
# that it cannot read and on a missing table, and pass on the good inputs
set -euo pipefail
netlist=$1
estimate=$2
signoff=$3
work=$4
shift 4
records=("$@")
rm -rf "$work"
mkdir -p "$work"

# Sign-off folders that link the good tables
for case in good dropped garbled missing slackline; do
  for mode in func scan_shift; do
    mkdir -p "$work/$case/timing/$mode/FF"
    ln -s "$(realpath "$signoff/timing/$mode/FF/sta.tsv")" "$work/$case/timing/$mode/FF/sta.tsv"
  done
done

# Faults
# dropped: the estimate lacks its first endpoint
# garbled: the estimate ends with a slack that is not a number
# missing: no scan_shift table at FF
# slackline: the first hold line of func lost its startpoint
first=$(awk -F'\t' 'NR == 2 {print $1}' "$estimate")
sed 2d "$estimate" > "$work/dropped.tsv"
{ cat "$estimate"; printf '%s\tn/a\n' "$first"; } > "$work/garbled.tsv"
rm "$work/missing/timing/scan_shift/FF/sta.tsv"
rm "$work/slackline/timing/func/FF/sta.tsv"
awk -F'\t' -v OFS='\t' '!done && $1 == "slack" && $3 == "hold" { NF = 6; done = 1 } { print }' \
  "$signoff/timing/func/FF/sta.tsv" > "$work/slackline/timing/func/FF/sta.tsv"

failed=0
if [ -z "$first" ] || cmp -s "$signoff/timing/func/FF/sta.tsv" "$work/slackline/timing/func/FF/sta.tsv"; then
  echo "hold_correlation_bad: the faults were not put in"
  failed=1
fi

run_case() {
  local case=$1 case_estimate=$2
  python3 scripts/hold_correlation.py --netlist "$netlist" --records "${records[@]}" \
    --estimate "$case_estimate" --signoff "$work/$case" --out "$work/$case" > "$work/$case.log" 2>&1
}
for entry in "dropped|$work/dropped.tsv|and 1 only in sign-off ($first)" \
    "garbled|$work/garbled.tsv|unparsed line '$first" \
    "missing|$estimate|scan_shift/FF/sta.tsv is unreadable" \
    "slackline|$estimate|unparsed slack line 'slack"; do
  IFS='|' read -r case case_estimate expected <<< "$entry"
  if run_case "$case" "$case_estimate"; then
    echo "hold_correlation_bad: $case: the script passed a bad input"
    failed=1
  elif ! grep -qF "$expected" "$work/$case.log"; then
    echo "hold_correlation_bad: $case: the script failed, but not on the fault put in"
    tail -3 "$work/$case.log"
    failed=1
  else
    echo "hold_correlation_bad: $case: the script failed on the fault put in"
    grep "FAIL" "$work/$case.log"
  fi
done

if run_case good "$estimate"; then
  echo "hold_correlation_bad: good: the script passed the good inputs"
else
  echo "hold_correlation_bad: good: the script failed on the good inputs"
  tail -3 "$work/good.log"
  failed=1
fi
exit $failed
