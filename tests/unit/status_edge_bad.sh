#!/usr/bin/env bash
# The STATUS unit test must fail on copies of the A1 register module with one fault each
set -euo pipefail
rtl=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

failed=0
for fault in tests/unit/*.patch; do
  case=$(basename "$fault" .patch)
  expected=$(sed -n 's/^Expected failure: //p' "$fault")
  copy=$work/$case/source
  mkdir -p "$copy/rtl"
  cp "$rtl/idr_pkg.sv" "$rtl/idr_ring_registers.sv" "$copy/rtl/"

  if [ -z "$expected" ]; then
    echo "status_edge_bad: $case: the patch names no expected failure"
    failed=1
  elif ! patch -d "$copy" -p1 --quiet --no-backup-if-mismatch < "$fault" \
      || cmp -s "$rtl/idr_ring_registers.sv" "$copy/rtl/idr_ring_registers.sv"; then
    echo "status_edge_bad: $case: the fault did not apply"
    failed=1
  elif ${MAKE:-make} --no-print-directory a1-unit UNIT_RTL="$copy/rtl" UNIT_DIR="$work/$case/run" \
      > "$work/$case.log" 2>&1; then
    echo "status_edge_bad: $case: the unit test passed with the fault"
    failed=1
  elif ! grep -q "^status_edge: FAIL $expected:" "$work/$case/run/sim.log"; then
    echo "status_edge_bad: $case: the unit test failed, but not on $expected"
    grep -m 3 "^status_edge: FAIL" "$work/$case/run/sim.log" || tail -3 "$work/$case.log"
    failed=1
  else
    echo "status_edge_bad: $case: failed on $expected, $(grep -c "^status_edge: FAIL $expected:" "$work/$case/run/sim.log") times"
    grep -m 1 "^status_edge: FAIL $expected:" "$work/$case/run/sim.log"
  fi
done
exit $failed
