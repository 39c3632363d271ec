#!/usr/bin/env bash
# A1's reserve report given A0's database as A1's must fail on rc_dropout,
# which has no path in A0, and show no cost on any group
set -euo pipefail
a0_database=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

report() {
  local case=$1
  shift
  env "$@" CLOCK_REPORT_DB="$a0_database" CLOCK_REPORT_FILE="$work/$case.txt" \
    $LAYOUT_TOOL -log "$work/$case.log" scripts/clock_report.tcl > /dev/null 2>&1
}

# A0's own report, from which A1's takes A0's slack
report a0 CLOCK_REPORT_STAGE=final || true
if ! tail -1 "$work/a0.txt" 2>/dev/null | grep -Eq "^[0-9]+ failures$"; then
  echo "a1_reserve_bad: A0's report did not run to its end"
  tail -5 "$work/a0.log"
  exit 1
fi

# A0's database as A1's
status=0
report a1 CLOCK_REPORT_STAGE=a1/final CLOCK_REPORT_A0="$work/a0.txt" || status=$?
if ! head -1 "$work/a1.txt" 2>/dev/null | grep -Fq "Timed $a0_database (A1)"; then
  echo "a1_reserve_bad: the fault was not put in, A1's report did not time $a0_database"
  tail -5 "$work/a1.log"
  exit 1
fi

# Costs of the A1 table, by fixed column, and every FAIL line
costs=$(sed -n '/^Setup slack at the slow corner of A1/,/^$/p' "$work/a1.txt" | sed '1,2d;/^$/d;/^  note:/d;/^FAIL/d' \
  | cut -c1-36,56-63)
failures=$(grep "^FAIL" "$work/a1.txt" || true)
expected="FAIL read channel rc_dropout: no timed path"
nonzero=$(echo "$costs" | grep -Ev " +0\.0$|^read channel rc_dropout +-$" || true)

if [ $status -eq 0 ]; then
  echo "a1_reserve_bad: the report passed A0's database as A1's"
  exit 1
elif [ "$failures" != "$expected" ]; then
  echo "a1_reserve_bad: the report failed, but not on rc_dropout alone"
  echo "$failures" | head -5
  exit 1
elif [ -z "$costs" ] || [ -n "$nonzero" ]; then
  echo "a1_reserve_bad: the report failed on rc_dropout, but showed a cost on a group"
  echo "$nonzero" | head -5
  exit 1
fi
echo "a1_reserve_bad: the report failed on A0's database given as A1's"
echo "$failures"
echo "$costs" | sed 's/^/a1_reserve_bad: cost /'
