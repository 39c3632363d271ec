#!/usr/bin/env bash
# A unit test must fail on copies of its RTL with one fault each, on the check
# that each patch names
# Usage: fault_patches.sh PREFIX PATCH_DIR RTL_DIR CHANGED_FILE TARGET RTL_VARIABLE DIR_VARIABLE WORK
set -euo pipefail
prefix=$1
patches=$2
rtl=$3
changed=$4
target=$5
rtl_variable=$6
dir_variable=$7
work=$8
rm -rf "$work"
mkdir -p "$work"

failed=0
for fault in "$patches"/*.patch; do
  case=$(basename "$fault" .patch)
  expected=$(sed -n 's/^Expected failure: //p' "$fault")
  copy=$work/$case/source
  mkdir -p "$copy/rtl"
  cp "$rtl"/*.sv "$copy/rtl/"

  if [ -z "$expected" ]; then
    echo "${prefix}_bad: $case: the patch names no expected failure"
    failed=1
  elif ! patch -d "$copy" -p1 --quiet --no-backup-if-mismatch < "$fault" \
      || cmp -s "$rtl/$changed" "$copy/rtl/$changed"; then
    echo "${prefix}_bad: $case: the fault did not apply"
    failed=1
  elif ${MAKE:-make} --no-print-directory "$target" "$rtl_variable=$copy/rtl" "$dir_variable=$work/$case/run" \
      > "$work/$case.log" 2>&1; then
    echo "${prefix}_bad: $case: the unit test passed with the fault"
    failed=1
  elif ! grep -q "^$prefix: FAIL $expected:" "$work/$case/run/sim.log"; then
    echo "${prefix}_bad: $case: the unit test failed, but not on $expected"
    grep -m 3 "^$prefix: FAIL" "$work/$case/run/sim.log" || tail -3 "$work/$case.log"
    failed=1
  else
    echo "${prefix}_bad: $case: failed on $expected, $(grep -c "^$prefix: FAIL $expected:" "$work/$case/run/sim.log") times"
    grep -m 1 "^$prefix: FAIL $expected:" "$work/$case/run/sim.log"
  fi
done
exit $failed
