#!/usr/bin/env bash
# The scan flush must fail on netlists with one scan fault each, and on the
# faulty chain
set -euo pipefail
netlist=$1
chain_report=$2
work=$3
rm -rf "$work"
mkdir -p "$work"

tclsh tests/checks/scan_faults.tcl "$netlist" "$chain_report" "$work"

failed=0
for entry in "broken:FAIL chain 3:" "swapped:FAIL chain 5:" "no_shift:FAIL chain 12:"; do
  case=${entry%%:*}
  expected=${entry#*:}
  if cmp -s "$netlist" "$work/$case.v"; then
    echo "scan_flush_bad: $case: the fault was not put in"
    failed=1
  elif ${MAKE:-make} --no-print-directory scan-flush SCAN_NETLIST="$work/$case.v" SCAN_INPUT="$work/$case.v" SCAN_DIR="$work/$case" \
      > "$work/$case.log" 2>&1; then
    echo "scan_flush_bad: $case: the scan flush passed a bad netlist"
    failed=1
  elif ! grep -q "^scan_flush: $expected" "$work/$case.log"; then
    echo "scan_flush_bad: $case: the scan flush failed, but not on the chain with the fault"
    grep "^scan_flush: FAIL" "$work/$case.log" | head -3
    failed=1
  else
    echo "scan_flush_bad: $case: the scan flush failed on the fault put in"
    grep "^scan_flush: FAIL" "$work/$case.log"
  fi
done
exit $failed
