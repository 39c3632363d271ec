#!/usr/bin/env bash
# Width of the frozen exception of A1 (eco/a1.mk, a1-except-probe)
#   except_probe.sh A1.def EXCEPT_LIST CONFIG BUILD_VAR WORK
# One M1 wire, 0.27 um long from a V1 cut of its net, is added to a copy of
# A1's DEF on a net outside the exception list, and on another copy to the
# first listed net. The sign-off command's frozen check runs on both copies;
# the GDS of the second copy goes through make a1-layers. The script passes
# when the frozen check fails on the first copy for its net and make
# a1-layers fails on the second for M1.
set -uo pipefail
a1_def=$1
except_list=$2
config=$3
build_var=$4
work=$5
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
report=$work/report.txt

# Planted copies
python3 - "$a1_def" "$except_list" "$work" > "$work/plant.log" <<'PYTHON' || { cat "$work/plant.log"; exit 1; }
import re
import sys

a1_def, except_list, work = sys.argv[1:4]
listed = [line.strip() for line in open(except_list) if line.strip()]
text = open(a1_def).read()
begin = re.search(r"^NETS \d+ ;$", text, re.M).end()
end = text.index("\nEND NETS", begin)
entries = [e for e in re.split(r"\n(?=\s*- )", text[begin:end]) if e.strip()]


def first_cut(entry):
    """Place of the first V1 cut of a net's wiring, or None."""
    x = y = None
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return None
    for token in re.findall(r"\([^)]*\)|[^\s()]+", routing[1]):
        if token.startswith("("):
            values = token[1:-1].split()
            if len(values) >= 2 and all(re.fullmatch(r"-?\d+|\*", value) for value in values[:2]):
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
        elif token == "VIA12" and x is not None:
            return x, y
        elif token in ("NEW", "ROUTED"):
            x = y = None
    return None


def name_of(entry):
    return re.match(r"\s*- (\S+)", entry).group(1)


outside = next(e for e in entries if name_of(e) not in listed and not name_of(e).startswith(("spare_", "a1_"))
               and "USE CLOCK" not in e and "USE POWER" not in e and "USE GROUND" not in e and first_cut(e))
inside = next(e for e in entries if name_of(e) == listed[0] and first_cut(e))
for case, entry in (("outside", outside), ("listed", inside)):
    x, y = first_cut(entry)
    wire = f"\n      NEW M1 ( {x} {y} ) ( {x + 270} * )"
    body = entry.rstrip()
    if not body.endswith(";"):
        sys.exit(f"except_probe: the entry of {name_of(entry)} does not end in ';'")
    planted = body[:-1].rstrip() + wire + " ;"
    start = begin + text[begin:end].index(entry)
    with open(f"{work}/{case}.def", "w") as handle:
        handle.write(text[:start] + planted + text[start + len(entry.rstrip()):])
    print(f"{case} {name_of(entry)} {x / 1000:.3f} {y / 1000:.3f}")
PYTHON

read -r _ outside_net ox oy < <(grep "^outside " "$work/plant.log")
read -r _ listed_net lx ly < <(grep "^listed " "$work/plant.log")
{
  echo "except_probe: A1 layout $a1_def, exception list $except_list ($(grep -c . "$except_list") nets)"
  echo "except_probe: outside the list: M1 wire on $outside_net from ($ox, $oy) um, 0.27 um long"
  echo "except_probe: listed: M1 wire on $listed_net from ($lx, $ly) um, 0.27 um long"
} > "$report"

# Frozen check of the sign-off command on both copies
frozen_item() {
  python3 - "$1" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
items = [item for item in report["checks"]["frozen"]["items"] if item["name"] == "layer/M1"]
if not items:
    sys.exit("no layer/M1 item in the report")
print(items[0]["status"], items[0].get("text", ""))
PYTHON
}

# The configuration takes its files from the revision file that it includes,
# so each case gets a copy of both.
revision=$(grep -o '"signoff/revision_[a-z0-9]*\.toml"' "$config" | tr -d '"')
if [ -z "$revision" ]; then
  echo "except_probe: FAIL $config includes no revision file" | tee -a "$report"
  exit 1
fi

status=0
for case in outside listed; do
  sed -e "s#^def = .*#def = \"$work/$case.def\"#" "$revision" > "$work/$case.revision.toml"
  sed -e "s#\"$revision\"#\"$work/$case.revision.toml\"#" "$config" > "$work/$case.toml"
  signoff run "$work/$case.toml" -D build="$build_var" --only frozen --out "$work/frozen_$case" > "$work/frozen_$case.log" 2>&1
  item=$(frozen_item "$work/frozen_$case/report.json" 2>&1) || { echo "except_probe: $case: $item" >> "$report"; status=1; continue; }
  echo "except_probe: $case: frozen layer/M1 $item" >> "$report"
done
if ! grep -q "^except_probe: outside: frozen layer/M1 fail .*$outside_net" "$report"; then
  echo "except_probe: FAIL the frozen check did not fail on the M1 wire of $outside_net, outside the list" >> "$report"
  status=1
fi

# GDS of the listed copy through make a1-layers
if ! $python flow/gds.py "$work/listed.def" "$work/listed.gds" > "$work/listed_gds.log" 2>&1; then
  echo "except_probe: FAIL no GDS of the listed copy" >> "$report"
  tail -3 "$work/listed_gds.log" >> "$report"
  status=1
elif ${MAKE:-make} --no-print-directory a1-layers A1_GDS="$work/listed.gds" A1_LAYER_REPORT="$work/listed_layers.txt" \
    > "$work/listed_layers.log" 2>&1; then
  echo "except_probe: FAIL make a1-layers passed the M1 wire of $listed_net" >> "$report"
  status=1
elif grep -q "layer_compare: FAIL layer 19/0 differs" "$work/listed_layers.log"; then
  echo "except_probe: listed: make a1-layers failed: $(grep -m 1 'layer_compare: FAIL layer 19/0' "$work/listed_layers.log")" >> "$report"
else
  echo "except_probe: FAIL make a1-layers failed, but not on M1" >> "$report"
  tail -3 "$work/listed_layers.log" >> "$report"
  status=1
fi
cat "$report"
exit $status
