#!/usr/bin/env bash
# The clock report must fail on a read-channel budget that eats the setup
# reserve, and on a layout in which it finds no status read register
set -euo pipefail
build=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

# Read-channel inputs 300 ps later than the grade's budget, on the final
# database
sed 's/-max $read_channel_budget /-max [expr {$read_channel_budget + 300}] /' constraints/read_channel.sdc \
  > "$work/read_channel.sdc"
sed "s|source constraints/read_channel.sdc|source $work/read_channel.sdc|" constraints/func.sdc > "$work/budget.sdc"

# Status and read-data registers renamed, on the tree's database
cat > "$work/rename.tcl" <<'SCRIPT'
read_db $::env(RENAME_INPUT)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_ring\.u_registers\.(own_read_data|status)\\?\[} [$inst getName]]} {
    $inst rename "renamed_[incr renamed]"
  }
}
puts "renamed $renamed registers"
write_db $::env(RENAME_OUTPUT)
SCRIPT
RENAME_INPUT="$build/cts/turmeric_idr.odb" RENAME_OUTPUT="$work/renamed.odb" \
  $LAYOUT_TOOL -log "$work/rename.log" "$work/rename.tcl" > /dev/null 2>&1

failed=0
if cmp -s constraints/read_channel.sdc "$work/read_channel.sdc"; then
  echo "clock_report_bad: budget: the fault was not put in"
  failed=1
fi
if ! grep -Eq "^renamed [1-9]" "$work/rename.log"; then
  echo "clock_report_bad: renamed: the fault was not put in"
  failed=1
fi

run_case() {
  local case=$1 expected=$2
  shift 2
  if env "$@" CLOCK_REPORT_FILE="$work/$case.txt" $LAYOUT_TOOL -log "$work/$case.log" \
      scripts/clock_report.tcl > /dev/null 2>&1; then
    echo "clock_report_bad: $case: the report passed a bad input"
    failed=1
  elif ! grep -Eq "clock_report: FAIL $expected" "$work/$case.log"; then
    echo "clock_report_bad: $case: the report failed, but not on the fault put in"
    grep -E "clock_report: FAIL|Error" "$work/$case.log" | head -3
    failed=1
  else
    echo "clock_report_bad: $case: the report failed on the fault put in"
    grep -E -m 2 "clock_report: FAIL $expected" "$work/$case.log"
  fi
}
run_case budget "read channel rc_[a-z_]+: setup slack" CLOCK_REPORT_SDC="$work/budget.sdc"
run_case renamed "status into the (read data|status) register: no timed path" \
  CLOCK_REPORT_STAGE=cts CLOCK_REPORT_DB="$work/renamed.odb"
exit $failed
