#!/usr/bin/env bash
# The mask comparison must fail on a copy of the changed GDS with one M8
# rectangle added, a mask that the change may not alter
set -euo pipefail
start=$1
changed=$2
layers=$3
work=$4
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"

"$python" tests/eco/plant_gds.py "$changed" "$work/m8_shape.gds" rect 80 0

if "$python" scripts/mask_compare.py "$start" "$work/m8_shape.gds" "$layers" > "$work/m8_shape.log" 2>&1; then
  echo "mask_compare_bad: m8_shape: the comparison passed a bad input"
  exit 1
elif ! grep -q "mask_compare: FAIL mask M8 differs" "$work/m8_shape.log"; then
  echo "mask_compare_bad: m8_shape: the comparison failed, but not on the fault put in"
  grep "mask_compare: FAIL" "$work/m8_shape.log" | head -3
  exit 1
fi
echo "mask_compare_bad: m8_shape: the comparison failed on the fault put in"
grep -m 1 "mask_compare: FAIL mask M8 differs" "$work/m8_shape.log"
