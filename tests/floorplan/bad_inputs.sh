#!/usr/bin/env bash
# The floorplan check must fail on placed DEFs with one fault each:
# a west-column SRAM turned to R0, a read-channel pin moved into the
# pass-through band on the south edge, and the die of the frozen A0 netlist's
# first outline (222.318 x 182.520 um, aspect 1.218).
set -euo pipefail
placed_def=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

# West-column SRAM unmirrored (MY is FN in DEF)
sed -e '/- u_ibuf\.g_track\\\[0\\\]\.u_sram\.u_macro /s/ FN / N /' "$placed_def" > "$work/flipped_macro.def"

# rc_valid on the south edge, next to the middle pass-through pin
middle_x=$(awk '/^    - pt_out\[144\] \+ NET / { pin = 1 } pin && /FIXED|PLACED/ { print $4; exit }' "$placed_def")
if [ -z "$middle_x" ]; then
  echo "bad_inputs: no place for pt_out[144] in $placed_def"
  exit 1
fi
awk -v x="$middle_x" '
  /^    - rc_valid / { pin = 1 }
  pin && /FIXED|PLACED/ { sub(/\( [0-9-]+ [0-9-]+ \) [NSEWF]+/, "( " x + 200 " 0 ) N"); pin = 0 }
  { print }
' "$placed_def" > "$work/pin_in_band.def"

# Die of aspect 1.218, core and cells left as they are
sed -e 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 222318 182520 ) ;/' "$placed_def" > "$work/short_aspect.def"

# Each case must fail, and for its own fault
failed=0
for entry in "flipped_macro:FAIL macros: u_ibuf.g_track.*0.*not MY" "pin_in_band:FAIL pins: rc_valid is on the south edge" \
             "short_aspect:FAIL outline: aspect 1.218"; do
  case=${entry%%:*}
  expected=${entry#*:}
  if cmp -s "$placed_def" "$work/$case.def"; then
    echo "bad_inputs: $case: the fault was not put in"
    failed=1
  elif CHECK_DEF="$work/$case.def" $LAYOUT_TOOL -log "$work/$case.log" scripts/check_floorplan.tcl > /dev/null 2>&1; then
    echo "bad_inputs: $case: the check passed a bad input"
    failed=1
  elif ! grep -q "check_floorplan: $expected" "$work/$case.log"; then
    echo "bad_inputs: $case: the check failed, but not on the fault put in"
    grep "check_floorplan: FAIL" "$work/$case.log" | head -3
    failed=1
  else
    echo "bad_inputs: $case: the check failed on the fault put in"
    grep "check_floorplan: $expected" "$work/$case.log"
  fi
done
exit $failed
