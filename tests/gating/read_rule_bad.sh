#!/usr/bin/env bash
# The SRAM read rule's assertions must fail the bench on copies of the RTL
# with one faulty read qualifier each, at the assertion that the patch names,
# and the unchanged copy must pass the same run.
set -euo pipefail
work=$1
rm -rf "$work"
mkdir -p "$work"

run() {
  ${MAKE:-make} --no-print-directory read-rule-run READ_RULE_RTL="$1/rtl" READ_RULE_DIR="$2" > "$2.log" 2>&1
}

failed=0
mkdir -p "$work/unchanged/source"
cp -r rtl "$work/unchanged/source/"
if run "$work/unchanged/source" "$work/unchanged/run"; then
  echo "read_rule_bad: unchanged: the run passed"
else
  echo "read_rule_bad: unchanged: the run failed without a fault"
  tail -5 "$work/unchanged/run.log"
  failed=1
fi

for fault in tests/gating/*.patch; do
  case=$(basename "$fault" .patch)
  expected=$(sed -n 's/^Expected failure: //p' "$fault")
  file=${expected%%: *}
  marker=${expected#*: }
  copy=$work/$case/source
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  if [ -z "$expected" ] || [ "$file" = "$expected" ]; then
    echo "read_rule_bad: $case: the patch names no expected failure as FILE: TEXT"
    failed=1
    continue
  fi
  if ! patch -d "$copy" -p1 --quiet --no-backup-if-mismatch < "$fault" || cmp -s "$file" "$copy/$file"; then
    echo "read_rule_bad: $case: the fault did not apply"
    failed=1
    continue
  fi
  marker_line=$(grep -nF -- "$marker" "$copy/$file" | head -1 | cut -d: -f1)
  if [ -z "$marker_line" ]; then
    echo "read_rule_bad: $case: no line of $file holds '$marker'"
    failed=1
    continue
  fi
  assert_line=$(head -n "$marker_line" "$copy/$file" | grep -n "assert property" | tail -1 | cut -d: -f1)
  message="$(basename "$file"):$assert_line: Assertion failed"
  if run "$copy" "$work/$case/run"; then
    echo "read_rule_bad: $case: the run passed with the fault"
    failed=1
  elif ! grep -q -- "$message" "$work/$case/run/sim.log"; then
    echo "read_rule_bad: $case: the run failed, but not at $file:$assert_line"
    grep -m 3 "Assertion failed\|Error\|BENCH" "$work/$case/run/sim.log" || tail -3 "$work/$case/run.log"
    failed=1
  else
    echo "read_rule_bad: $case: failed at $file:$assert_line"
    grep -m 1 -- "$message" "$work/$case/run/sim.log"
  fi
done
exit $failed
