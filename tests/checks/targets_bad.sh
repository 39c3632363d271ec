#!/usr/bin/env bash
# The target check must fail on DEFs with one fault each: half the logic
# cells turned SLVT, the spare flops renamed out of their groups, and one
# spare flop's scan input or scan output taken off its net
set -euo pipefail
def=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

# Every other logic cell SLVT (fill, decap and tap cells stay)
awk '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && /^    - / && $3 ~ /_ASAP7_75t_R$/ && $3 !~ /^(FILLER|DECAP|TAPCELL)/ {
    if (count++ % 2 == 0) sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ")
  }
  { print }
' "$def" > "$work/slvt.def"

# Spare flops renamed, so no group holds a flop
awk '/^    - spare_[0-9]+_[0-9]+ SDF/ { print $2 }' "$def" > "$work/spare_flops.txt"
if [ ! -s "$work/spare_flops.txt" ]; then
  echo "targets_bad: no spare flop in $def"
  exit 1
fi
sed 's/.*/s\/\\<&\\>\/renamed_&\/g/' "$work/spare_flops.txt" > "$work/rename.sed"
sed -f "$work/rename.sed" "$def" > "$work/no_spare_flop.def"

# The first spare flop's scan input, and its scan output, taken off their nets
first_flop=$(head -1 "$work/spare_flops.txt")
sed "s/( $first_flop SI )//" "$def" > "$work/no_scan_in.def"
sed "s/( $first_flop QN )//" "$def" > "$work/no_scan_out.def"

failed=0
for entry in "slvt:FAIL slvt:" "no_spare_flop:FAIL spares: group [0-9]+ holds [0-9]+ gates and 0 scan flops" \
    "no_scan_in:FAIL spares: spare flop $first_flop has no driven SI" \
    "no_scan_out:FAIL spares: spare flop $first_flop: its QN reaches no scan input"; do
  case=${entry%%:*}
  expected=${entry#*:}
  if cmp -s "$def" "$work/$case.def"; then
    echo "targets_bad: $case: the fault was not put in"
    failed=1
  elif TARGETS_DEF="$work/$case.def" $LAYOUT_TOOL -log "$work/$case.log" scripts/check_targets.tcl > /dev/null 2>&1; then
    echo "targets_bad: $case: the check passed a bad input"
    failed=1
  elif ! grep -Eq "check_targets: $expected" "$work/$case.log"; then
    echo "targets_bad: $case: the check failed, but not on the fault put in"
    grep "check_targets: FAIL" "$work/$case.log" | head -3
    failed=1
  else
    echo "targets_bad: $case: the check failed on the fault put in"
    grep -E -m 2 "check_targets: $expected" "$work/$case.log"
  fi
done
exit $failed
