#!/usr/bin/env bash
# The four-state run must fail on copies of the RTL with one reset removed
set -euo pipefail
work=$1
shift
sources=("$@")
rm -rf "$work"
mkdir -p "$work"

# Case, file, line of the reset to remove, output expected unknown
cases=(
  "c1_valid|rtl/idr_c1_skid.sv|      c1_valid <= 1'b0;|c1_valid is"
  "ring_line|rtl/idr_ring_frame.sv|      line <= '0;|ring_out is"
)

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r case file line expected <<< "$entry"
  copy=$work/$case/source
  mkdir -p "$copy/rtl"
  cp rtl/*.sv "$copy/rtl/"
  grep -vxF "$line" "$file" > "$copy/$file" || true
  copies=$(printf "$copy/%s " "${sources[@]}")
  if cmp -s "$file" "$copy/$file"; then
    echo "xcheck_bad: $case: the reset was not removed"
    failed=1
  elif ${MAKE:-make} --no-print-directory xcheck XCHECK_SOURCES="$copies" XCHECK_DIR="$work/$case" \
      > "$work/$case.log" 2>&1; then
    echo "xcheck_bad: $case: the four-state run passed without the reset"
    failed=1
  elif ! grep -q "^xcheck: FAIL at .*: $expected" "$work/$case.log"; then
    echo "xcheck_bad: $case: the four-state run failed, but not on $expected"
    grep "^xcheck: FAIL" "$work/$case.log" | head -3
    failed=1
  else
    echo "xcheck_bad: $case: the four-state run failed on the reset removed"
    grep -m 2 "^xcheck: FAIL at .*: $expected" "$work/$case.log"
  fi
done
exit $failed
