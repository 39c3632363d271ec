#!/usr/bin/env bash
# The threshold-voltage shares must stop on an SLVT cell that reaches no clock
# pin and that the list does not name (a clock gate or a data cell with a clock
# tree name among them), an SLVT share above the limit, an unparsed list line
# and a missing or unparsed instance power table, note a listed name that the
# netlist lacks, and pass on unlisted SLVT clock buffers and the good inputs
set -euo pipefail
netlist=$1
list=$2
signoff=$3
work=$4
rm -rf "$work"
mkdir -p "$work"

# Good list: the given one and every SLVT standard cell of the netlist but
# the clock tree's, so that the faults below are the only ones and the clock
# tree passes unlisted
slvt_names() {
  awk '$1 ~ /_ASAP7_75t_SL$/ && $1 !~ /^(FILLER|DECAP|TAPCELL)/ && $2 !~ /^(clkbuf_|clock_|sram_clock_)/ &&
    $3 ~ /^\(/ { sub(/^\\/, "", $2); print $2 }' "$1"
}
{ cat "$list"; slvt_names "$netlist"; } > "$work/good.txt"

# Faults
# unlisted: the first synthesized RVT cell that the list lacks becomes its SLVT twin
# gate: the first clock gate, a cell of its unit and not of the clock network, becomes SLVT
# named: the first synthesized RVT buffer or inverter takes a clock tree name and becomes SLVT
# share: every RVT and LVT standard cell becomes SLVT
# absent: the list names an instance that the netlist lacks
# unparsed: a list line holds two names
# nopower: the sign-off output has no instance power table
# row: a leakage field of the table is not a number
# Good inputs
# clock: every cell with a clock tree name becomes SLVT
# connected: the first clkbuf_ cell becomes an SLVT cell named as a repair
# cell, so that only its connection to the clock pins puts it on the network
failed=0
victim=$(awk '$1 ~ /_ASAP7_75t_R$/ && $1 !~ /^(FILLER|DECAP|TAPCELL)/ && $2 ~ /^_[0-9]+_$/ && $3 ~ /^\(/ { print $2 }' \
  "$netlist" | grep -vxFf "$work/good.txt" | head -1 || true)
awk -v name="$victim" '$2 == name && $3 ~ /^\(/ { changed += sub(/_ASAP7_75t_R$/, "_ASAP7_75t_SL", $1); $0 = " " $0 }
  { print } END { if (changed != 1) exit 1 }' "$netlist" > "$work/unlisted.v" || {
  echo "vt_share_bad: unlisted: the fault was not put in"; failed=1; }
awk '$1 ~ /_ASAP7_75t_(R|L)$/ && $1 !~ /^(FILLER|DECAP|TAPCELL)/ && $3 ~ /^\(/ {
  sub(/_ASAP7_75t_(R|L)$/, "_ASAP7_75t_SL", $1); $0 = " " $0 } { print }' "$netlist" > "$work/share.v"
gate=$(awk '$1 ~ /^ICGx.*_ASAP7_75t_(R|L)$/ && $3 ~ /^\(/ { sub(/^\\/, "", $2); print $2; exit }' "$netlist")
awk -v name="$gate" '{ bare = $2; sub(/^\\/, "", bare) }
  $1 ~ /^ICGx/ && bare == name && $3 ~ /^\(/ { changed += sub(/_ASAP7_75t_(R|L)$/, "_ASAP7_75t_SL", $1); $0 = " " $0 }
  { print } END { if (changed != 1) exit 1 }' "$netlist" > "$work/gate.v" || {
  echo "vt_share_bad: gate: the fault was not put in"; failed=1; }
awk '$2 ~ /^(clkbuf_|clock_|sram_clock_)/ && $3 ~ /^\(/ { sub(/_ASAP7_75t_(R|L)$/, "_ASAP7_75t_SL", $1); $0 = " " $0 }
  { print }' "$netlist" > "$work/clock.v"
named=clkbuf_named_data
named_victim=$(awk '$1 ~ /^(BUF|INV)x.*_ASAP7_75t_R$/ && $2 ~ /^_[0-9]+_$/ && $3 ~ /^\(/ { print $2; exit }' "$netlist")
awk -v name="$named_victim" -v named="$named" '$2 == name && $3 ~ /^\(/ {
  changed += sub(/_ASAP7_75t_R$/, "_ASAP7_75t_SL", $1); $2 = named; $0 = " " $0 }
  { print } END { if (changed != 1) exit 1 }' "$netlist" > "$work/named.v" || {
  echo "vt_share_bad: named: the fault was not put in"; failed=1; }
renamed=rebuffer999999
awk -v name="$renamed" '!done && $2 ~ /^clkbuf_/ && $3 ~ /^\(/ {
  sub(/_ASAP7_75t_(R|L)$/, "_ASAP7_75t_SL", $1); $2 = name; $0 = " " $0; done = 1 }
  { print } END { if (!done) exit 1 }' "$netlist" > "$work/connected.v" || {
  echo "vt_share_bad: connected: no clkbuf_ cell to rename"; failed=1; }
for name in "$named" "$renamed"; do
  if grep -q "\b$name\b" "$netlist"; then
    echo "vt_share_bad: the netlist already has an instance $name"
    failed=1
  fi
done
{ cat "$work/good.txt"; echo "u_acs.no_such_instance"; } > "$work/absent.txt"
{ cat "$work/good.txt"; echo "u_acs.first u_acs.second"; } > "$work/unparsed.txt"
for case in good nopower row; do
  mkdir -p "$work/signoff_$case/power"
  cp "$signoff/report.json" "$work/signoff_$case/report.json"
done
cp "$signoff/power/instances.tsv" "$work/signoff_good/power/instances.tsv"
awk -F'\t' -v OFS='\t' 'NR > 1 && $5 != "0.0" && !done { $5 = "n/a"; done = 1 } { print }' \
  "$signoff/power/instances.tsv" > "$work/signoff_row/power/instances.tsv"
if [ -z "$victim" ]; then
  echo "vt_share_bad: no synthesized RVT cell outside the list to change"
  failed=1
fi
if cmp -s "$signoff/power/instances.tsv" "$work/signoff_row/power/instances.tsv"; then
  echo "vt_share_bad: row: the fault was not put in"
  failed=1
fi

# run_case CASE NETLIST LIST [SIGNOFF]
run_case() {
  local case=$1 case_netlist=$2 case_list=$3
  local extra=()
  if [ $# -gt 3 ]; then
    extra=(--signoff "$4")
  fi
  python3 scripts/vt_share.py --netlist "$case_netlist" --slvt-list "$case_list" "${extra[@]}" \
    --out "$work/$case" > "$work/$case.log" 2>&1
}
expect_fail() {
  local case=$1 expected=$2
  shift 2
  if run_case "$case" "$@"; then
    echo "vt_share_bad: $case: the script passed a bad input"
    failed=1
  elif ! grep -q "FAIL.*$expected" "$work/$case.log"; then
    echo "vt_share_bad: $case: the script failed, but not on the fault put in"
    tail -3 "$work/$case.log"
    failed=1
  else
    echo "vt_share_bad: $case: the script failed on the fault put in"
    grep "FAIL.*$expected" "$work/$case.log" | cut -c1-200
  fi
}
expect_pass() {
  local case=$1 expected=$2
  shift 2
  if ! run_case "$case" "$@"; then
    echo "vt_share_bad: $case: the script failed on a good input"
    grep "FAIL" "$work/$case.log" | cut -c1-200 || tail -3 "$work/$case.log"
    failed=1
  elif ! grep -q "$expected" "$work/$case.log"; then
    echo "vt_share_bad: $case: the script passed without the line '$expected'"
    failed=1
  else
    echo "vt_share_bad: $case: the script passed, with the line expected"
    grep "$expected" "$work/$case.log" | cut -c1-200
  fi
}
expect_fail unlisted "1 SLVT instances reach no clock pin and are not in the SLVT list ($victim;" \
  "$work/unlisted.v" "$work/good.txt"
gate_pattern=$(printf '%s' "$gate" | sed 's/[].[*^$]/\\&/g')
expect_fail gate "1 SLVT instances reach no clock pin and are not in the SLVT list ($gate_pattern;" \
  "$work/gate.v" "$work/good.txt"
expect_fail named "1 SLVT instances reach no clock pin and are not in the SLVT list ($named;" \
  "$work/named.v" "$work/good.txt"
expect_fail share "SLVT share 100.00% is above 32%" "$work/share.v" "$work/good.txt"
expect_fail unparsed "unparsed.txt:[0-9]*: unparsed line" "$netlist" "$work/unparsed.txt"
expect_fail nopower "power/instances.tsv is unreadable" "$netlist" "$work/good.txt" "$work/signoff_nopower"
expect_fail row "instances.tsv:[0-9]*: unparsed line" "$netlist" "$work/good.txt" "$work/signoff_row"
expect_pass absent "note: 1 listed names are not in the netlist (u_acs.no_such_instance)" \
  "$netlist" "$work/absent.txt"
expect_pass clock "^clock network *\([0-9]*\) *\1 *100.0% " "$work/clock.v" "$work/good.txt"
expect_pass connected "by connection alone ($renamed)" "$work/connected.v" "$work/good.txt"
expect_pass good "vt_share: PASS" "$netlist" "$work/good.txt" "$work/signoff_good"
exit $failed
