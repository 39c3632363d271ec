#!/usr/bin/env bash
# The spare count must fail on copies of the changed cell list with one
# fault each
set -euo pipefail
start=$1
changed=$2
work=$3
rm -rf "$work"
mkdir -p "$work"

# A plain logic cell and a free spare gate of the changed list
cell=$(awk '$1 == "cell" && $2 ~ /^_[0-9]+_$/ && $3 ~ /^(NAND2|NOR2|INV)/ { print $2; exit }' "$changed")
output=$(awk -v cell="$cell" '$1 == "pin" && $2 == cell && $4 == "OUTPUT" { print $3; exit }' "$changed")
spare=$(awk '$1 == "pin" && $2 ~ /^spare_[0-9]+_[0-9]+$/ && $5 ~ /^spare_[0-9]+_low$/ { print $2; exit }' "$changed")
if [ -z "$cell" ] || [ -z "$output" ] || [ -z "$spare" ]; then
  echo "spare_count_bad: no plain cell or free spare in $changed"
  exit 1
fi

awk -v cell="$cell" '$1 == "cell" && $2 == cell { $4 += 54 } { print }' "$changed" > "$work/moved.cells"
awk -v cell="$cell" '$1 == "cell" && $2 == cell { sub(/x1_/, "x2_", $3) } { print }' "$changed" > "$work/resized.cells"
awk -v cell="$cell" '$2 != cell { print }' "$changed" > "$work/removed.cells"
awk -v cell="$cell" -v pin="$output" '$1 == "pin" && $2 == cell && $3 == pin { $5 = "a1_edge_next" } { print }' "$changed" > "$work/rewired.cells"
awk -v spare="$spare" '$1 == "pin" && $2 == spare && !done { $5 = "_00001_"; done = 1 } { print }' "$changed" > "$work/stray_spare.cells"
sed 's/a1_edge_/a1_dropout_/g' "$changed" > "$work/over_limit.cells"

failed=0
for entry in \
  "moved:cell $cell was moved" \
  "resized:cell $cell was resized" \
  "removed:cell $cell .* was removed" \
  "rewired:cell $cell, not a spare, has pin $output moved" \
  "stray_spare:spare $spare was rewired with the nets of no change" \
  "over_limit:change A uses [0-9]+ spare cells, more than 30"; do
  case=${entry%%:*}
  expected=${entry#*:}
  if cmp -s "$changed" "$work/$case.cells"; then
    echo "spare_count_bad: $case: the fault was not put in"
    failed=1
  elif tclsh scripts/spare_count.tcl "$start" "$work/$case.cells" 30 A:a1_dropout_ B:a1_edge_ > "$work/$case.log" 2>&1; then
    echo "spare_count_bad: $case: the count passed a bad input"
    failed=1
  elif ! grep -Eq "spare_count: FAIL $expected" "$work/$case.log"; then
    echo "spare_count_bad: $case: the count failed, but not on the fault put in"
    grep "spare_count: FAIL" "$work/$case.log" | head -3
    failed=1
  else
    echo "spare_count_bad: $case: the count failed on the fault put in"
    grep -E -m 1 "spare_count: FAIL $expected" "$work/$case.log"
  fi
done
exit $failed
