#!/usr/bin/env bash
# The layer comparison must fail on copies of the changed GDS with one fault
# each: an M1 rectangle added, and one cell moved by a site
set -euo pipefail
start=$1
changed=$2
free=$3
work=$4
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"

"$python" tests/eco/plant_gds.py "$changed" "$work/m1_shape.gds" rect 19 0
"$python" tests/eco/plant_gds.py "$changed" "$work/moved_cell.gds" move

failed=0
for entry in "m1_shape:layer 19/0 differs" "moved_cell:placed cells differ"; do
  case=${entry%%:*}
  expected=${entry#*:}
  if "$python" scripts/layer_compare.py "$start" "$work/$case.gds" "$free" > "$work/$case.log" 2>&1; then
    echo "layer_compare_bad: $case: the comparison passed a bad input"
    failed=1
  elif ! grep -q "layer_compare: FAIL $expected" "$work/$case.log"; then
    echo "layer_compare_bad: $case: the comparison failed, but not on the fault put in"
    grep "layer_compare: FAIL" "$work/$case.log" | head -3
    failed=1
  else
    echo "layer_compare_bad: $case: the comparison failed on the fault put in"
    grep -m 1 "layer_compare: FAIL $expected" "$work/$case.log"
  fi
done
exit $failed
