"""Revision A1: the ECO's wires spliced into the patched layout, and the
list of nets whose V1 cuts the ECO changes.

    python3 flow/eco_splice.py START.def PATCHED.def ROUTED.def TOUCHED.txt OUT.def CUTS.txt MASKS.txt

START.def is A0's final layout, PATCHED.def the layout after the ECO's
edits (flow/eco.tcl), in which the touched nets listed in TOUCHED.txt have no
wires, and ROUTED.def the routing session's layout (flow/eco_route.tcl), in
which only the touched nets are regular nets. Each touched net's entry in the
NETS section of the patched layout is replaced by its routed entry, and vias
that the routing session defined are added to the VIAS section; everything
else stays as the patched layout has it. The result is OUT.def.

CUTS.txt lists the nets whose V1 cuts (vias from M1 to M2) differ between
START.def and OUT.def, compared place by place as the sign-off command's
frozen check compares the mask: a new cut is named by its A1 net, a cut that
A1 took away by A0's net there, and a cut that stays with the same via is no
change, whichever net it joins now (release 1.4's A1 turned cuts of a
spare's tie net over to the nets that the spare now takes, and the check saw
no change there). A cut whose via differs is named by its A1 net. The script
fails if a named net is not a touched net, since the ECO would then have
changed a cut that it did not route.

MASKS.txt gives, as a comma list in the order of the stack, the metal and
cut layers on which the touched nets have wires or vias in A0 or in A1: the
masks that the change may alter, since a touched net loses its A0 wiring
and gets new wiring. Signal vias are named VIAnm by the kit (cut layer Vn
between Mn and Mm) or defined in the VIAS section.
"""

import re
import sys

start_path, patched_path, routed_path, touched_path, out_path, cuts_path, masks_path = sys.argv[1:8]
touched = [line.strip() for line in open(touched_path) if line.strip()]
touched_set = set(touched)


def fail(text):
    sys.exit(f"eco_splice: FAIL {text}")


def read_sections(path):
    """The file's lines, with the VIAS and NETS sections cut into entries."""
    lines = open(path).read().split("\n")
    sections = {}
    for name in ("VIAS", "NETS"):
        begin = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
        end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
        if begin is None or end is None or end < begin:
            fail(f"{path} has no {name} section")
        entries = []
        for line in lines[begin + 1:end]:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                entries.append([match.group(1), [line]])
            elif entries:
                entries[-1][1].append(line)
            elif line.strip():
                fail(f"{path}: line before the first entry of {name}: {line.strip()[:60]}")
        sections[name] = (begin, end, entries)
    return lines, sections


patched_lines, patched = read_sections(patched_path)
routed_lines, routed = read_sections(routed_path)

# Touched nets: routed entries in place of the patched ones
routed_nets = {name: body for name, body in routed["NETS"][2]}
missing = [name for name in touched if name not in routed_nets]
if missing:
    fail(f"{len(missing)} touched nets missing from the routed layout, first {missing[:3]}")
unrouted = [name for name in touched if "ROUTED" not in " ".join(routed_nets[name])
            and len(re.findall(r"\( \S+ \S+ \)", " ".join(routed_nets[name]))) > 1]
if unrouted:
    fail(f"{len(unrouted)} touched nets with several pins have no wires, first {unrouted[:3]}")
net_entries = []
replaced = 0
for name, body in patched["NETS"][2]:
    if name in touched_set:
        body = routed_nets[name]
        replaced += 1
    net_entries.append((name, body))
if replaced != len(touched_set):
    fail(f"{replaced} of {len(touched_set)} touched nets found in the patched layout")

# Vias that the routing session defined
patched_vias = {name for name, body in patched["VIAS"][2]}
via_entries = list(patched["VIAS"][2])
added_vias = [(name, body) for name, body in routed["VIAS"][2] if name not in patched_vias]
via_entries += added_vias


def section(name, entries):
    out = [f"{name} {len(entries)} ;"]
    for entry_name, body in entries:
        out.extend(body)
    out.append(f"END {name}")
    return out


via_begin, via_end, _ = patched["VIAS"]
net_begin, net_end, _ = patched["NETS"]
if not via_end < net_begin:
    fail("the VIAS section does not come before the NETS section")
out = (patched_lines[:via_begin] + section("VIAS", via_entries) + patched_lines[via_end + 1:net_begin]
       + section("NETS", net_entries) + patched_lines[net_end + 1:])
with open(out_path, "w") as handle:
    handle.write("\n".join(out))
print(f"eco_splice: {replaced} touched nets spliced into {out_path}, {len(added_vias)} vias added")


# V1 cuts by place
def cut_places(path):
    """Every V1 cut of the NETS section: (x, y) -> (net, via)."""
    lines, sections = read_sections(path)
    cut_vias = set()
    for name, body in sections["VIAS"][2]:
        if "V1" in " ".join(body).split():
            cut_vias.add(name)
    cut_vias.add("VIA12")
    places = {}
    for name, body in sections["NETS"][2]:
        tokens = re.findall(r"\(|\)|[^\s()]+", " ".join(body))
        x = y = None
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token == "(":
                j = tokens.index(")", i)
                values = tokens[i + 1:j]
                if len(values) >= 2 and (values[0] == "*" or re.match(r"-?\d", values[0])):
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                i = j + 1
                continue
            if token in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
                x = y = None
            elif token in cut_vias and x is not None:
                if (x, y) in places and places[(x, y)][0] != name:
                    fail(f"{path}: two nets with a V1 cut at ({x}, {y})")
                places[(x, y)] = (name, token)
            i += 1
    return places


start_cuts = cut_places(start_path)
final_cuts = cut_places(out_path)
changed = {}
for place in set(start_cuts) | set(final_cuts):
    before = start_cuts.get(place)
    after = final_cuts.get(place)
    if before and after and before[1] == after[1]:
        continue
    if before != after:
        net = after[0] if after else before[0]
        changed[net] = changed.get(net, 0) + 1
strangers = sorted(net for net in changed if net not in touched_set)
if strangers:
    fail(f"{len(strangers)} nets that the ECO did not touch have changed V1 cuts, first {strangers[:3]}")
with open(cuts_path, "w") as handle:
    for net in sorted(changed):
        handle.write(f"{net}\n")
print(f"eco_splice: {sum(changed.values())} V1 cuts changed on {len(changed)} of the {len(touched_set)} touched nets "
      f"({len(start_cuts)} cuts in A0, {len(final_cuts)} in A1), listed in {cuts_path}")


# Layers of the touched nets' wiring, in A0 and in A1
def wiring_layers(path):
    lines, sections = read_sections(path)
    via_cuts = {}
    for name, body in sections["VIAS"][2]:
        cuts = [token for token in " ".join(body).split() if re.fullmatch(r"V\d", token)]
        if cuts:
            via_cuts[name] = cuts[0]
    layers = set()
    for name, body in sections["NETS"][2]:
        if name not in touched_set:
            continue
        text = " ".join(body)
        layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", text))
        for token in re.findall(r"\) (\w+)", text):
            match = re.fullmatch(r"VIA(\d)(\d)", token)
            if match:
                layers.add(f"V{min(match.groups())}")
            elif token in via_cuts:
                layers.add(via_cuts[token])
            elif token not in ("RECT", "MASK", "VIRTUAL"):
                fail(f"{path}: net {name} uses {token}, which is no via that the script knows")
    return layers


stack = ["V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
masks = (wiring_layers(start_path) | wiring_layers(out_path) | {"V1"}) - {"M1"}
unknown = sorted(masks - set(stack))
if unknown:
    fail(f"touched nets have wiring on {unknown}, outside the routing stack")
masks = [layer for layer in stack if layer in masks]
with open(masks_path, "w") as handle:
    handle.write(",".join(masks) + "\n")
print(f"eco_splice: the touched nets have wiring on {len(masks)} masks above M1 in A0 or A1: {' '.join(masks)}")
