#!/usr/bin/env bash
# The LEF comparison must pass the built views as they are, and fail on a
# copy of the LEF with one pin moved and on a copy of the pin order with two
# pins swapped
set -euo pipefail
reference_lef=$1
reference_pins=$2
lef=$3
pins=$4
work=$5
rm -rf "$work"
mkdir -p "$work"

# moved: c1_valid one M4 track (0.048 um) north
awk '
  $1 == "PIN" && $2 == "c1_valid" { found = 1 }
  found && $1 == "RECT" {
    $3 = sprintf("%.3f", $3 + 0.048)
    $5 = sprintf("%.3f", $5 + 0.048)
    $0 = "        " $0
    found = 0
  }
  { print }
' "$lef" > "$work/moved.lef"

# swapped: c1_data[0] and c1_data[1] trade places in the pin order
awk -F, -v OFS=, '
  $1 == "c1_data[0]" { $1 = "c1_data[1]"; print; next }
  $1 == "c1_data[1]" { $1 = "c1_data[0]" }
  { print }
' "$pins" > "$work/swapped.csv"

cp "$lef" "$work/good.lef"
cp "$pins" "$work/good.csv"

failed=0
for fault in "moved.lef:$lef" "swapped.csv:$pins"; do
  if cmp -s "$work/${fault%%:*}" "${fault#*:}"; then
    echo "lef_compare_bad: ${fault%%:*}: the fault was not put in"
    failed=1
  fi
done

# Each case: name, LEF, pin order, and the lines that its failure must print
run_case() {
  local case=$1 case_lef=$2 case_pins=$3
  shift 3
  local status=0
  python3 scripts/lef_compare.py "$reference_lef" "$reference_pins" "$case_lef" "$case_pins" "$case" \
    > "$work/$case.log" 2>&1 || status=$?
  if [ $# -eq 0 ]; then
    if [ $status -ne 0 ]; then
      echo "lef_compare_bad: $case: the unmodified views failed"
      cat "$work/$case.log"
      failed=1
    else
      echo "lef_compare_bad: $case: the unmodified views passed"
    fi
    return
  fi
  if [ $status -ne 1 ]; then
    echo "lef_compare_bad: $case: the comparison exited $status, where 1 is expected"
    cat "$work/$case.log"
    failed=1
    return
  fi
  local expected
  for expected in "$@"; do
    if ! grep -qF -- "$expected" "$work/$case.log"; then
      echo "lef_compare_bad: $case: the comparison failed, but not on the fault put in ('$expected' missing)"
      cat "$work/$case.log"
      failed=1
      return
    fi
  done
  echo "lef_compare_bad: $case: the comparison failed on the fault put in"
  cat "$work/$case.log"
}

run_case good "$work/good.lef" "$work/good.csv"
run_case moved "$work/moved.lef" "$work/good.csv" "pin c1_valid: shape" "pin shapes 2"
run_case swapped "$work/good.lef" "$work/swapped.csv" "c1_data[1],OUTPUT,east,23," "c1_data[0],OUTPUT,east,24," \
  "pin order 2"
exit $failed
