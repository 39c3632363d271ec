#!/usr/bin/env python3
"""Worst setup path by class of start and end, from a sign-off run's timing
table (OUT/timing/MODE/CORNER/sta.tsv) or a layout stage's estimate
(STAGE/setup_estimate.tsv), with the endpoints below zero and their total.

    python3 scripts/setup_classes.py SIGNOFF_OUT [MODE] [CORNER]
    python3 scripts/setup_classes.py STAGE/setup_estimate.tsv
"""

import os
import re
import sys

# Classes, first match wins: (name, start pattern, end pattern)
CLASSES = [
    ("BMU normal metrics into the ACS", r"^u_bmu\.step_normal", r"^u_acs\."),
    ("BMU insertion metrics into the ACS", r"^u_bmu\.step_insert", r"^u_acs\."),
    ("deletion penalty into the ACS", r"^u_bmu\.step_delete", r"^u_acs\."),
    ("other BMU into the ACS", r"^u_bmu\.", r"^u_acs\."),
    ("ACS recursion", r"^u_acs\.", r"^u_acs\."),
    ("ACS into the survivor memory", r"^u_acs\.", r"^u_surv\."),
    ("SRAM inputs", r".", r"SRAM"),
    ("SRAM outputs", r"SRAM", r"."),
    ("read channel inputs", r"^rc_", r"."),
    ("C1 inputs", r"^c1_", r"."),
    ("C1 outputs", r".", r"^c1_"),
    ("pass-through inputs", r"^pt_in", r"."),
    ("pass-through outputs", r".", r"^pt_out"),
    ("scan and ring ports", r"^(scan_|ring_)", r"."),
    ("scan and ring outputs", r".", r"^(scan_|ring_)"),
    ("other", r".", r"."),
]


def fail(message):
    sys.exit(f"setup_classes: FAIL {message}")


def main():
    if len(sys.argv) < 2:
        fail("usage: setup_classes.py SIGNOFF_OUT [MODE] [CORNER]")
    out = sys.argv[1]
    mode = sys.argv[2] if len(sys.argv) > 2 else "func"
    corner = sys.argv[3] if len(sys.argv) > 3 else "SS"
    table = out if out.endswith(".tsv") else os.path.join(out, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(table):
        fail(f"no timing table {table}")
    macro_instances = set()
    slacks = []
    for number, line in enumerate(open(table), 1):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#"):
            continue
        if fields[0] == "macro_pin":
            if len(fields) != 2 or "/" not in fields[1]:
                fail(f"{table}:{number}: unparsed macro pin line")
            macro_instances.add(fields[1].rsplit("/", 1)[0])
        elif fields[0] == "slack" and fields[1] == "max":
            if len(fields) != 7:
                fail(f"{table}:{number}: unparsed slack line")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{table}:{number}: slack {fields[4]} is no number")
            slacks.append((slack, fields[6], fields[5]))
    if not slacks:
        fail(f"{table} holds no setup slack")

    def role(pin):
        instance = pin.rsplit("/", 1)[0] if "/" in pin else None
        if instance in macro_instances or instance is not None and instance.endswith(".u_macro"):
            return "SRAM"
        return pin if instance is None else instance

    worst = {}
    for slack, start, end in slacks:
        start_role, end_role = role(start), role(end)
        for name, start_pattern, end_pattern in CLASSES:
            if re.search(start_pattern, start_role) and re.search(end_pattern, end_role):
                entry = worst.setdefault(name, [None, 0, 0.0, 0])
                if entry[0] is None or slack < entry[0][0]:
                    entry[0] = (slack, start, end)
                entry[3] += 1
                if slack < 0:
                    entry[1] += 1
                    entry[2] += slack
                break
    print(f"Setup at {mode} {corner} by class, from {table} ({len(slacks)} endpoints)")
    print(f"{'class':38} {'worst ps':>9} {'below 0':>8} {'total ps':>9} {'ends':>6}  worst path")
    for name, _, _ in CLASSES:
        if name not in worst:
            print(f"{name:38} {'-':>9} {'-':>8} {'-':>9} {0:6d}  no endpoint's worst path")
            continue
        (slack, start, end), below, total, count = worst[name]
        print(f"{name:38} {slack:9.1f} {below:8d} {total:9.1f} {count:6d}  {start} -> {end}")
    below = [s for s, _, _ in slacks if s < 0]
    print(f"{'all':38} {min(s for s, _, _ in slacks):9.1f} {len(below):8d} {sum(below):9.1f} {len(slacks):6d}")


main()
