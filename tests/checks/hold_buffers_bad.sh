#!/usr/bin/env bash
# The hold buffer count must stop on a record or netlist that it cannot
# classify or a port of no interface, and pass on the good ones
set -euo pipefail
netlist=$1
work=$2
shift 2
records=("$@")
rm -rf "$work"
mkdir -p "$work"

# Faults
# nonbuffer: the first record names a scan flop as well
# cut: the first recorded buffer drives a net of its own that nothing reads
# clock: that buffer's output also reaches the scan flop's clock pin
# empty: the first record is an empty file
# unparsed: the netlist holds a statement that the reader does not know
# interface: the port of the first port buffer on the good inputs takes a name of no interface
register=$(grep -m 1 -oE '^ SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ [A-Za-z_][A-Za-z0-9_]* ' "$netlist" | awk '{print $2}')
first=$(sed -n 2p "${records[0]}")
output=$(awk -v name="$first" '
  $2 == name && $3 ~ /^\(/ { inside = 1 }
  inside && match($0, /\.Y\([^)]*\)/) { print substr($0, RSTART + 3, RLENGTH - 4); exit }
' "$netlist")
{ cat "${records[0]}"; echo "$register"; } > "$work/nonbuffer.txt"
: > "$work/empty.txt"

# rewire INSTANCE PIN NET: the netlist with that pin on NET, and a spare wire cut_net
rewire() {
  awk -v name="$1" -v pin="$2" -v net="$3" '
    !declared && /^ wire / { print " wire cut_net;"; declared = 1 }
    $2 == name && $3 ~ /^\(/ { inside = 1 }
    inside { changed += sub("\\." pin "\\([^)]*\\)", "." pin "(" net ")") }
    inside && /;$/ { inside = 0 }
    { print }
    END { if (changed != 1) exit 1 }
  ' "$netlist"
}
failed=0
rewire "$first" Y cut_net > "$work/cut.v" || { echo "hold_buffers_bad: cut: the fault was not put in"; failed=1; }
rewire "$register" CLK "$output" > "$work/clock.v" || { echo "hold_buffers_bad: clock: the fault was not put in"; failed=1; }
sed '0,/^ wire /s//  assign spare_low = 1'"'"'b0;\n wire /' "$netlist" > "$work/unparsed.v"
if [ -z "$register" ] || [ -z "$first" ] || [ -z "$output" ]; then
  echo "hold_buffers_bad: no scan flop, recorded name or buffer output to put in"
  failed=1
fi
if cmp -s "$netlist" "$work/unparsed.v"; then
  echo "hold_buffers_bad: unparsed: the fault was not put in"
  failed=1
fi

# The good inputs pass
if python3 scripts/hold_buffers.py --netlist "$netlist" --records "${records[@]}" --out "$work/good" \
    > "$work/good.log" 2>&1; then
  echo "hold_buffers_bad: good: the script passed the good inputs"
else
  echo "hold_buffers_bad: good: the script failed on the good inputs"
  tail -3 "$work/good.log"
  failed=1
fi

# Bus of the first port that a port buffer touches, from its launch or output ports
port=$(awk -F'\t' 'NR > 1 && $5 != "-" {
  port = ($7 ~ /^input port /) ? $7 : $8
  sub(/^input port /, "", port); sub(/[[ ,].*/, "", port); print port; exit }' "$work/good/hold_buffers.tsv" 2>/dev/null || true)
if [ -n "$port" ]; then
  sed "s/\b$port\b/other_$port/g" "$netlist" > "$work/interface.v"
fi
if [ -z "$port" ] || cmp -s "$netlist" "$work/interface.v"; then
  echo "hold_buffers_bad: interface: the fault was not put in"
  failed=1
fi

run_case() {
  local case=$1 expected=$2 case_netlist=$3
  shift 3
  if python3 scripts/hold_buffers.py --netlist "$case_netlist" --records "$@" --out "$work/$case" \
      > "$work/$case.log" 2>&1; then
    echo "hold_buffers_bad: $case: the script passed a bad input"
    failed=1
  elif ! grep -q "FAIL.*$expected" "$work/$case.log"; then
    echo "hold_buffers_bad: $case: the script failed, but not on the fault put in"
    tail -3 "$work/$case.log"
    failed=1
  else
    echo "hold_buffers_bad: $case: the script failed on the fault put in"
    grep "FAIL" "$work/$case.log"
  fi
}
run_case nonbuffer "$register is a SDF.*not a buffer or delay cell" "$netlist" "$work/nonbuffer.txt" "${records[@]:1}"
run_case cut "output of recorded buffer $first reaches no endpoint" "$work/cut.v" "${records[@]}"
run_case clock "endpoint $register/CLK .* is of an unknown kind" "$work/clock.v" "${records[@]}"
run_case empty "empty.txt is empty" "$netlist" "$work/empty.txt" "${records[@]:1}"
run_case unparsed "unparsed statement 'assign" "$work/unparsed.v" "${records[@]}"
run_case interface "port other_$port\(\[[0-9]*\]\)\? belongs to no interface" "$work/interface.v" "${records[@]}"
exit $failed
