#!/usr/bin/env python3
"""Excerpts of a whole sign-off run for its record in runs/."""

import hashlib
import json
import os
import re
import sys
import textwrap

SETUP_PATHS = [("func", "SS")]
HOLD_PATHS = [("func", "FF"), ("scan_shift", "FF")]
PATH_COUNT = 5

# What a register or pin does, by its instance name; the first match wins.
# A name that no entry matches stops the script, so the table grows with the
# design.
FUNCTIONS = [
    (r"u_bmu\.step_(normal|insert|delete)\[", "BMU branch metric register"),
    (r"u_bmu\.step_", "BMU step register"),
    (r"u_bmu\.window", "BMU soft-value window"),
    (r"u_bmu\.fifo_", "BMU prefetch FIFO"),
    (r"u_bmu\.u_known\.", "known-bit table"),
    (r"u_bmu\.", "BMU sequencing register"),
    (r"u_acs\.g_state\[(\d+)\]\.u_slice\.metric\[", "path metric of ACS state {0}"),
    (r"u_acs\.g_state\[(\d+)\]\.u_slice\.decision\[", "decision of ACS state {0}"),
    (r"u_acs\.g_state\[(\d+)\]\.u_slice\.valid", "valid bit of ACS state {0}"),
    (r"u_acs\.u_metric_gate\.", "clock gate of the ACS metrics"),
    (r"u_acs\.", "ACS decision and end-state register"),
    (r"u_surv\.g_bank\[(\d+)\]\.u_sram\.", "survivor SRAM {0}"),
    (r"u_surv\.stage_", "decision register east of the pass-through"),
    (r"u_surv\.(pack_|word)", "survivor write packing"),
    (r"u_surv\.(trace_|history_|read_|fetch_)", "traceback"),
    (r"u_surv\.", "survivor memory control"),
    (r"u_realign\.u_buffer\.g_row\[(\d+)\]\.row_change", "drift-change flags of byte-buffer row {0}"),
    (r"u_realign\.u_buffer\.g_row\[(\d+)\]\.row_weak", "weak flags of byte-buffer row {0}"),
    (r"u_realign\.u_buffer\.g_row\[(\d+)\]\.row_data", "data of byte-buffer row {0}"),
    (r"u_realign\.u_buffer\.", "byte-buffer row clock gate"),
    (r"u_realign\.u_skid\.", "C1 output skid buffer"),
    (r"u_realign\.input_", "realigner's traced bit pair"),
    (r"u_realign\.(slips|slip_)", "slip counter"),
    (r"u_realign\.", "realigner register"),
    (r"u_ibuf\.g_track\[(\d+)\]\.u_sram\.", "input SRAM of track {0}"),
    (r"u_ibuf\.g_track\[(\d+)\]\.u_writer\.", "segment writer of track {0}"),
    (r"u_ibuf\.g_track\[(\d+)\]\.", "write staging of track {0}"),
    (r"u_ibuf\.port_", "read-channel port register"),
    (r"u_ibuf\.u_queue\.", "descriptor queue"),
    (r"u_ibuf\.", "input buffer register"),
    (r"u_ring\.u_frame\.", "ring frame engine (ring_clk)"),
    (r"u_ring\.u_registers\.", "register bus of the ring node"),
    (r"u_ring\.u_(\w+)_sync\.", "{0} synchronizer of the ring node"),
    (r"u_(core|ring)_reset_sync\.", "{0} reset synchronizer"),
    (r"u_ring\.", "ring node register"),
    (r"u_pass_north\.", "pass-through stage one"),
    (r"u_pass_south\.", "pass-through stage two"),
    (r"spare_\d+_\d+$", "spare scan flop"),
    (r"rc_", "read-channel input"),
    (r"c1_", "C1 port"),
    (r"pt_(in|out)\[", "pass-through port"),
    (r"ring_(in|out)$", "ring port"),
    (r"scan_(in|out)\[", "scan port"),
]

# Lines of a timing report outside the path heads: warnings, rules, the
# column head, the rows of a path and its sums
REPORT_LINES = [
    r"\[WARNING [A-Z]+-\d+\] .*",
    r"-+",
    r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description",
    r"(\d+\s+)?(-?[\d.]+\s+){2,4}[v^] \S+ \(.+\)",
    r"(-?[\d.]+\s+){1,2}([v^] )?(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \(\w+\)|"
    r"clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|data (arrival|required) time|"
    r"max_delay|min_delay|output external delay|input external delay)",
    r"(-?[\d.]+\s+)slack \((MET|VIOLATED)\)",
]


def fail(message):
    sys.exit(f"run_record: {message}")


def paragraph(text):
    return textwrap.fill(text, width=79, break_long_words=False, break_on_hyphens=False)


def function_of(name):
    for pattern, text in FUNCTIONS:
        found = re.match(pattern, name)
        if found:
            return text.format(*found.groups())
    fail(f"no function is listed for '{name}': add a pattern to FUNCTIONS in scripts/run_record.py")


def read_paths(path):
    """Start, end, end pin and slack in ns of every path in a timing report."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    paths = []
    current = None
    last_pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            head = re.match(r"(Startpoint|Endpoint|Path Group|Path Type): (\S+( \S+)?)", text)
            if not text or re.fullmatch(r"\((input|output) port clocked by \S+\)|"
                                        r"\((rising|falling) edge-triggered flip-flop clocked by \S+\)", text):
                continue
            if head and head.group(1) == "Startpoint":
                if current is not None:
                    fail(f"{path}:{number}: a path starts before the last one has a slack")
                current = {"start": text.split()[1], "line": number}
            elif head:
                if current is None:
                    fail(f"{path}:{number}: '{head.group(1)}' outside a path")
                current[head.group(1)] = text.split(": ", 1)[1].split(" (")[0]
            elif not any(re.fullmatch(pattern, text) for pattern in REPORT_LINES):
                fail(f"{path}:{number}: unread line: {text}")
            elif text.endswith("data arrival time") and current is not None and "end_pin" not in current:
                current["end_pin"] = last_pin
            elif "slack (" in text:
                if current is None or not {"Endpoint", "Path Group", "Path Type", "end_pin"} <= set(current):
                    fail(f"{path}:{number}: a slack without the start, end, group, type and end pin of its path")
                current["slack"] = float(text.split()[0])
                paths.append(current)
                current = None
            pin = re.fullmatch(r".*[v^] (\S+) \(.+\)", text)
            if pin:
                last_pin = pin.group(1)
    if current is not None:
        fail(f"{path}: the last path has no slack")
    if not paths:
        fail(f"{path}: no paths")
    return paths


def describe(path):
    end_pin = path["end_pin"]
    start = function_of(path["start"])
    end = function_of(path["Endpoint"])
    if end_pin.endswith("/SI"):
        return f"scan chain link from the {start} into the {end}"
    if end_pin.endswith("/ENA"):
        return f"{start} to the enable of the {end}"
    return f"{start} to the {end}"


def slack_item(report, check, mode, corner):
    """Slack in ns that the sign-off report gives for CHECK/MODE/CORNER."""
    items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    name = f"{check}/{mode}/{corner}"
    if name not in items:
        fail(f"report.json has no slack item {name}")
    value = re.match(r"(-?[\d.e+-]+) ns ", items[name]["text"])
    if not value:
        fail(f"report.json: slack item {name} is unread: {items[name]['text']}")
    return float(value.group(1)), items[name]


def path_table(report, signoff_dir, kind, mode, corner):
    report_file = os.path.join(signoff_dir, "timing", mode, corner, f"{kind}.rpt")
    paths = sorted(read_paths(report_file), key=lambda path: path["slack"])
    if len(paths) < PATH_COUNT:
        fail(f"{report_file}: {len(paths)} paths, fewer than {PATH_COUNT}")
    check = "setup" if kind == "setup" else "hold"
    worst = min(slack_item(report, check, mode, corner)[0], slack_item(report, f"output_{check}", mode, corner)[0])
    if abs(worst - paths[0]["slack"]) > 0.00006:
        fail(f"{report_file}: worst slack {paths[0]['slack']} ns, where report.json gives {worst} ns")

    title = f"{check.capitalize()}, {mode} at {corner}"
    lines = [title, "-" * len(title), "",
             paragraph(f"From ``{os.path.relpath(report_file, signoff_dir)}``, whose item {check}/{mode}/{corner} "
                       f"reads {slack_item(report, check, mode, corner)[1]['status']} in the report."), "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 30 30 8 32", "",
             "   * - start", "     - end", "     - slack (ps)", "     - what the path does"]
    for path in paths[:PATH_COUNT]:
        lines += [f"   * - ``{path['start']}``", f"     - ``{path['end_pin']}``",
                  f"     - {path['slack'] * 1000:.1f}", f"     - {describe(path)}"]
    return lines + [""]


def congestion(route_dir):
    """The global router's final congestion table and the overflow after repair."""
    log = os.path.join(route_dir, "run.log")
    if not os.path.isfile(log):
        fail(f"{log} is missing")
    with open(log) as handle:
        text = handle.read()
    tables = re.findall(r"Final congestion report:\n(Layer +Resource +Demand +Usage \(%\) +Max H / Max V / Total Congestion\n"
                        r"-+\n(?:.*\n)*?)-+\n(Total .*)\n", text)
    if not tables:
        fail(f"{log}: no final congestion report of the global router")
    body, total = tables[-1]
    rows = []
    for line in body.splitlines()[2:] + [total]:
        fields = re.fullmatch(r"(\S+) +(\d+) +(\d+) +([\d.]+)% +(\d+) / +(\d+) / +(\d+)", line.strip())
        if not fields:
            fail(f"{log}: unread congestion row: {line}")
        rows.append(fields.groups())
    wire = re.findall(r"Total wirelength: (\d+) um", text)
    if not wire:
        fail(f"{log}: no total wirelength")

    repaired = os.path.join(route_dir, "congestion_repaired.rpt")
    if not os.path.isfile(repaired):
        fail(f"{repaired} is missing")
    overflows = []
    with open(repaired) as handle:
        entry = {}
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("violation type: "):
                entry = {"type": text.split(": ", 1)[1]}
            elif text.startswith("srcs: "):
                entry["nets"] = len(text.split()) - 1
            elif re.fullmatch(r"comment: capacity:\d+ usage:\d+ congestion:\d+", text):
                entry.update(dict(pair.split(":") for pair in text.split()[1:]))
            elif re.fullmatch(r"bbox = \(.+\) - \(.+\) on Layer \S+", text):
                entry["box"] = text.split("= ", 1)[1].removesuffix(" on Layer -")
                if set(entry) != {"type", "nets", "capacity", "usage", "congestion", "box"}:
                    fail(f"{repaired}:{number}: an overflow entry without its type, nets or capacity")
                overflows.append(entry)
                entry = {}
            elif text:
                fail(f"{repaired}:{number}: unread line: {text}")
    if entry:
        fail(f"{repaired}: the last overflow entry has no box")

    lines = ["Global-route congestion", "=======================", "",
             paragraph(f"The global router's final report in ``{log}``, before timing repair, with "
                       f"{int(wire[-1]):,} um of routed wire:"), "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - layer", "     - resource", "     - demand", "     - usage", "     - overflow (H / V / total)"]
    for layer, resource, demand, usage, horizontal, vertical, total in rows:
        lines += [f"   * - {layer}", f"     - {int(resource):,}", f"     - {int(demand):,}", f"     - {usage}%",
                  f"     - {horizontal} / {vertical} / {total}"]
    lines += [""]
    if overflows:
        lines += [paragraph(f"After timing repair the incremental route left {len(overflows)} gcell edges over "
                            f"their adjusted capacity (``{os.path.basename(repaired)}``):"), ""]
        lines += [f"- {entry['type']} at {entry['box']}: capacity {entry['capacity']}, usage {entry['usage']}, "
                  f"overflow {entry['congestion']}, {entry['nets']} nets" for entry in overflows]
    else:
        lines += [paragraph(f"After timing repair the incremental route left no gcell edge over its adjusted "
                            f"capacity (``{os.path.basename(repaired)}``).")]
    return lines + [""]


def main():
    if len(sys.argv) != 6:
        fail("usage: run_record.py SIGNOFF_DIR FINAL_DEF GLOBAL_ROUTE_DIR PICTURE OUTPUT")
    signoff_dir, def_file, route_dir, picture, output = sys.argv[1:]

    # The run's report, and the layout that it judged
    report_file = os.path.join(signoff_dir, "report.json")
    if not os.path.isfile(report_file):
        fail(f"{report_file} is missing")
    with open(report_file) as handle:
        report = json.load(handle)
    for key in ("verdict", "name", "checks", "inputs"):
        if key not in report:
            fail(f"{report_file} has no '{key}'")
    if "slack" not in report["checks"]:
        fail(f"{report_file}: the run has no slack check, so it was not a whole run")
    if def_file not in report["inputs"]:
        fail(f"{report_file}: the run did not read {def_file}")
    with open(def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest != report["inputs"][def_file]:
        fail(f"{def_file} has changed since the run read it")
    if not os.path.isfile(picture):
        fail(f"{picture} is missing")

    lines = [f".. Written by scripts/run_record.py from {signoff_dir} and {route_dir}; do not edit.", "",
             "Worst paths", "===========", "",
             paragraph(f"The run {report['name']} judged ``{def_file}`` (SHA-256 {digest[:12]}) and gave "
                       f"{report['verdict']}. Its timing reports list the five worst paths of each path group, "
                       "and the tables hold the five worst of all groups."), ""]
    notes = report["checks"]["slack"].get("notes", [])
    if notes:
        lines += [paragraph("Sign-off notes on these paths: " + "; ".join(notes) + "."), ""]
    for mode, corner in SETUP_PATHS:
        lines += path_table(report, signoff_dir, "setup", mode, corner)
    for mode, corner in HOLD_PATHS:
        lines += path_table(report, signoff_dir, "hold", mode, corner)
    lines += congestion(route_dir)
    lines += ["Layout", "======", "",
              f".. image:: {os.path.relpath(picture, 'runs')}", "   :width: 600px", "",
              paragraph(f"The routed layout of ``{def_file}``, signal wires on M3 to M7."), ""]

    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"run_record: wrote {output}")


if __name__ == "__main__":
    main()
