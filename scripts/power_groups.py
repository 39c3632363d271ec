#!/usr/bin/env python3
"""Power of a final netlist by group, from the sign-off command's instance power."""

import argparse
import json
import os
import sys

from netlist import KIT_DIR, Design, InputError, read_body, read_rows, write_report

CLOCK_PORTS = ("clk", "ring_clk")
TOLERANCE_MW = 0.01
GROUPS = ["clock network", "registers", "combinational logic", "hold buffers", "SRAMs", "fill and tap cells"]


def fail(message):
    sys.exit(f"power_groups: FAIL {message}")


def clock_network(design):
    """Buffers, inverters and clock gates from the clock ports to the clock pins."""
    members = set()
    pending = list(CLOCK_PORTS)
    for port in CLOCK_PORTS:
        if design.ports.get(port) != "input":
            fail(f"the netlist has no input port {port}")
    while pending:
        net = pending.pop()
        for instance, pin in design.loads.get(net, []):
            if instance is None:
                fail(f"clock net {net} reaches output port {pin}")
            cell = design.cell(instance)
            if pin in cell.clock_pins and (design.is_register(instance) or cell.macro):
                continue
            if cell.clock_gate and pin in cell.clock_pins or cell.is_buffer() or cell.is_inverter():
                if instance not in members:
                    members.add(instance)
                    pending.append(design.output_net(instance))
                continue
            fail(f"clock net {net} drives {instance}/{pin} ({cell.name}), which is neither a clock "
                 f"buffer, an inverter, a clock gate nor a clock pin")
    return members


def read_instances(path):
    """Power in mW and the cell of each instance of power/instances.tsv."""
    heading = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    return {name: (fields[1], total * 1e3) for name, (fields, total) in read_rows(path, heading, 6, 5).items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the final stage")
    parser.add_argument("--signoff", required=True, help="output folder of a whole sign-off run")
    parser.add_argument("--hold-buffers", required=True, help="hold_buffers.tsv of hold_buffers.py")
    parser.add_argument("--out", required=True, help="folder for power_groups.txt")
    parser.add_argument("--platform", default=KIT_DIR, help="the kit's folder (default: %(default)s)")
    options = parser.parse_args()

    report_path = os.path.join(options.signoff, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        power_mw = float(figures["power_mw"])
        macro_mw = float(figures["macro_power_mw"])
        workload = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        fail(f"{report_path}: no power_mw, macro_power_mw or power total item ({error})")
    activity = os.path.join(options.signoff, "activity", "activity.tcl")
    if not os.path.isfile(activity):
        fail(f"the workload activity {activity} is missing")
    try:
        instances = read_instances(os.path.join(options.signoff, "power", "instances.tsv"))
        hold = {line.split("\t")[0] for _, line in read_body(options.hold_buffers, "instance\tcell\t")}
        design = Design(options.netlist, options.platform)
    except InputError as error:
        fail(str(error))

    # Both lists hold the same instances of the same cells
    netlist_names = set(design.instances)
    extra = sorted(set(instances) - netlist_names)
    if not design.physical:
        extra = [name for name in extra if not instances[name][0].startswith(("FILLER", "DECAP", "TAPCELL"))]
    missing = sorted(netlist_names - set(instances))
    if extra or missing:
        fail(f"{len(missing)} netlist instances are not in instances.tsv ({', '.join(missing[:3]) or '-'}) "
             f"and {len(extra)} rows of instances.tsv are not in the netlist ({', '.join(extra[:3]) or '-'})")
    for name, (cell, _) in instances.items():
        if name in design.instances and design.instances[name].cell != cell:
            fail(f"instance {name} is a {cell} in instances.tsv and a {design.instances[name].cell} in the netlist")
    unknown = sorted(hold - netlist_names)
    if unknown:
        fail(f"{len(unknown)} hold buffers of {options.hold_buffers} are not in the netlist ({', '.join(unknown[:3])})")

    # Groups
    clock = clock_network(design)
    if clock & hold:
        fail(f"hold buffers on the clock network: {', '.join(sorted(clock & hold)[:3])}")
    power = dict.fromkeys(GROUPS, 0.0)
    counts = dict.fromkeys(GROUPS, 0)
    macro_liberty_mw = 0.0
    for name, (cell, milliwatts) in instances.items():
        if name in clock:
            group = "clock network"
        elif name in hold:
            group = "hold buffers"
        elif name in design.physical or name not in design.instances:
            group = "fill and tap cells"
        elif design.is_macro(name):
            group = "SRAMs"
            macro_liberty_mw += milliwatts
        elif design.is_register(name):
            group = "registers"
        else:
            group = "combinational logic"
        power[group] += milliwatts
        counts[group] += 1

    # The command adds its SRAM budgets to the Liberty power of each macro
    # and states the sum as macro_power_mw, so that figure stands for the SRAMs.
    budget_mw = macro_mw - macro_liberty_mw
    if budget_mw < -TOLERANCE_MW:
        fail(f"macro_power_mw {macro_mw:.3f} mW is below the SRAMs' {macro_liberty_mw:.3f} mW in instances.tsv")
    power["SRAMs"] = macro_mw
    total = sum(power.values())

    lines = [f"power_groups: netlist {options.netlist}",
             f"power_groups: sign-off output {options.signoff}",
             f"power_groups: activity is the command's own workload ({workload}), annotated from {activity}",
             f"power_groups: SRAMs at macro_power_mw of report.json: {macro_liberty_mw:.3f} mW from their "
             f"Liberty in instances.tsv and {budget_mw:.3f} mW of the budgets that the command adds",
             "",
             f"{'group':<22} {'cells':>7} {'mW':>9} {'share':>7}"]
    for group in GROUPS:
        if group == "fill and tap cells" and power[group] == 0.0:
            continue
        share = 100.0 * power[group] / total if total else 0.0
        lines.append(f"{group:<22} {counts[group]:>7} {power[group]:>9.3f} {share:>6.1f}%")
    lines.append(f"{'total':<22} {len(instances):>7} {total:>9.3f} {100.0:>6.1f}%")
    if power["fill and tap cells"] == 0.0:
        lines.append(f"power_groups: {counts['fill and tap cells']} fill, decap and tap cells draw 0 mW and "
                     f"have no row")
    command = ", ".join(f"{key.replace('_power_mw', '')} {float(figures[key]):.3f}"
                        for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                    "macro_power_mw") if key in figures)
    lines.append(f"power_groups: the command's own split (mW): {command}")
    difference = total - power_mw
    verdict = "PASS" if abs(difference) <= TOLERANCE_MW else "FAIL"
    lines.append(f"power_groups: {verdict} total {total:.3f} mW against power_mw {power_mw:.3f} mW "
                 f"({difference:+.4f} mW, at most {TOLERANCE_MW} mW apart)")
    write_report(options.out, "power_groups.txt", lines)
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
