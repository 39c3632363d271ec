#!/usr/bin/env bash
# Power by group must stop on an instance table that lacks a netlist instance,
# on a total that differs from the sign-off report and on an activity table
# that lacks an SRAM's clock pin, and pass on the good inputs
set -euo pipefail
netlist=$1
signoff=$2
hold=$3
work=$4
config=$5
rm -rf "$work"
mkdir -p "$work"

# Copies of the sign-off output with one fault each
# row: the first hold buffer's row is gone from instances.tsv
# total: power_mw is 0.05 mW higher in report.json
first=$(awk -F'\t' 'NR == 2 {print $1}' "$hold")
# sramclk: the activity table lacks the first SRAM's clock pin
for case in good row total sramclk; do
  mkdir -p "$work/$case/power"
  cp "$signoff/report.json" "$work/$case/report.json"
  cp "$signoff/power/instances.tsv" "$work/$case/power/instances.tsv"
done
for case in good row total; do
  ln -s "$(realpath "$signoff/activity")" "$work/$case/activity"
done
mkdir -p "$work/sramclk/activity"
clock_pin=$(grep -m 1 -o '::so::activity(u_[^)]*u_macro\.clk)' "$signoff/activity/activity.tcl" || true)
grep -vF "$clock_pin" "$signoff/activity/activity.tcl" > "$work/sramclk/activity/activity.tcl" || true
awk -F'\t' -v name="$first" '$1 != name' "$signoff/power/instances.tsv" > "$work/row/power/instances.tsv"
python3 - "$work/total/report.json" <<'SCRIPT'
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] += 0.05
json.dump(report, open(sys.argv[1], "w"))
SCRIPT

failed=0
if [ -z "$first" ] || cmp -s "$signoff/power/instances.tsv" "$work/row/power/instances.tsv"; then
  echo "power_groups_bad: row: the fault was not put in"
  failed=1
fi
if [ -z "$clock_pin" ] || cmp -s "$signoff/activity/activity.tcl" "$work/sramclk/activity/activity.tcl"; then
  echo "power_groups_bad: sramclk: the fault was not put in"
  failed=1
fi
if cmp -s "$signoff/report.json" "$work/total/report.json"; then
  echo "power_groups_bad: total: the fault was not put in"
  failed=1
fi

run_case() {
  local case=$1
  python3 scripts/power_groups.py --netlist "$netlist" --signoff "$work/$case" --hold-buffers "$hold" \
    --config "$config" --out "$work/$case" > "$work/$case.log" 2>&1
}
for entry in "row:1 netlist instances are not in instances.tsv ($first)" "total:FAIL total .* against power_mw" \
    "sramclk:no activity of .*u_macro.clk"; do
  case=${entry%%:*}
  expected=${entry#*:}
  if run_case "$case"; then
    echo "power_groups_bad: $case: the script passed a bad input"
    failed=1
  elif ! grep -q "$expected" "$work/$case.log"; then
    echo "power_groups_bad: $case: the script failed, but not on the fault put in"
    tail -3 "$work/$case.log"
    failed=1
  else
    echo "power_groups_bad: $case: the script failed on the fault put in"
    grep "FAIL" "$work/$case.log"
  fi
done

if run_case good; then
  echo "power_groups_bad: good: the script passed the good inputs"
else
  echo "power_groups_bad: good: the script failed on the good inputs"
  tail -3 "$work/good.log"
  failed=1
fi
exit $failed
