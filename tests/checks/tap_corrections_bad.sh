#!/usr/bin/env bash
# The tap corrections must stop on a tap that the global-route log lacks, on
# a tap line that they cannot read, on register counts that differ and on a
# clock report without its section of column taps, and pass on the good
# inputs
set -euo pipefail
grt_log=$1 report=$2 work=$3
rm -rf "$work" && mkdir -p "$work"

# Faults
# dropped: the global-route log lacks the ACS tap's line
# garbled: the BMU tap's line lost its aim
# counted: the clock report gives the survivor tap one register more
# section: the clock report lost its heading of column taps
grep -v '^global_route: tap acs ' "$grt_log" > "$work/dropped.log"
sed -E 's/^(global_route: tap bmu .*), aim [-0-9.]+ ps$/\1/' "$grt_log" > "$work/garbled.log"
awk '$1 == "clock_tap_survivor" { $2 = $2 + 1 } { print }' "$report" > "$work/counted.txt"
grep -v '^Column taps of the clk trunk' "$report" > "$work/section.txt"

failed=0
for pair in "$grt_log $work/dropped.log" "$grt_log $work/garbled.log" "$report $work/counted.txt" "$report $work/section.txt"; do
  if cmp -s $pair; then
    echo "tap_corrections_bad: the fault in ${pair##* } was not put in"
    failed=1
  fi
done

run_case() {
  python3 scripts/tap_corrections.py --grt-log "$2" --clock-report "$3" --run "$1" --out "$work/$1.tcl" > "$work/$1.out" 2>&1
}
for entry in "dropped|$work/dropped.log|$report|taps reported, not 7" \
    "garbled|$work/garbled.log|$report|unparsed tap line" \
    "counted|$grt_log|$work/counted.txt|registers at global route" \
    "section|$grt_log|$work/section.txt|no section of column taps"; do
  IFS='|' read -r case log text expected <<< "$entry"
  if run_case "$case" "$log" "$text"; then
    echo "tap_corrections_bad: $case passed"
    failed=1
  elif ! grep -q "$expected" "$work/$case.out"; then
    echo "tap_corrections_bad: $case failed without '$expected': $(tail -1 "$work/$case.out")"
    failed=1
  else
    echo "tap_corrections_bad: $case failed as it should: $(tail -1 "$work/$case.out")"
  fi
done
if ! run_case good "$grt_log" "$report"; then
  echo "tap_corrections_bad: the good inputs failed: $(tail -1 "$work/good.out")"
  failed=1
fi
exit $failed
