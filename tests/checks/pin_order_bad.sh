#!/usr/bin/env bash
# The pin order must stop on a pin that it cannot read or place on one edge,
# and the A0 and A1 comparison must stop on a pin that moved
set -euo pipefail
def=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

# Faults, each in a copy of the DEF
# moved: c1_valid 0.48 um north, still on the east edge
# unread: c1_valid's placement without its orientation
# inside: c1_valid 5 um inside the die
for case in moved unread inside; do
  awk -v fault=$case '
    /^    - c1_valid / { found = 1 }
    found && /\+ (FIXED|PLACED) \(/ {
      if (fault == "moved") $5 = $5 + 480
      if (fault == "unread") sub(/ \) N ;/, " ) ;")
      if (fault == "inside") $4 = $4 - 5000
      found = 0
    }
    { print }
  ' "$def" > "$work/$case.def"
done

failed=0
for case in moved unread inside; do
  if cmp -s "$def" "$work/$case.def"; then
    echo "pin_order_bad: $case: the fault was not put in"
    failed=1
  fi
done

# The original and the moved pin both read, and their orders must differ
python3 scripts/pin_order.py "$def" "$work/good" > "$work/good.log" 2>&1 || { cat "$work/good.log"; exit 1; }
if ! python3 scripts/pin_order.py "$work/moved.def" "$work/moved" > "$work/moved.log" 2>&1; then
  echo "pin_order_bad: moved: the script failed on a readable DEF"
  cat "$work/moved.log"
  failed=1
elif diff "$work/good.csv" "$work/moved.csv" > "$work/moved.diff"; then
  echo "pin_order_bad: moved: the comparison passed a moved pin"
  failed=1
else
  echo "pin_order_bad: moved: the comparison failed on the moved pin"
  grep "^[<>] c1_valid," "$work/moved.diff"
fi

# Unreadable and misplaced pins stop the script
for entry in "unread:unread placement" "inside:touches 0 die edges"; do
  case=${entry%%:*}
  expected=${entry#*:}
  if python3 scripts/pin_order.py "$work/$case.def" "$work/$case" > "$work/$case.log" 2>&1; then
    echo "pin_order_bad: $case: the script passed a bad input"
    failed=1
  elif ! grep -q "c1_valid.*$expected\|$expected.*c1_valid" "$work/$case.log"; then
    echo "pin_order_bad: $case: the script failed, but not on the fault put in"
    cat "$work/$case.log"
    failed=1
  else
    echo "pin_order_bad: $case: the script failed on the fault put in"
    cat "$work/$case.log"
  fi
done
exit $failed
