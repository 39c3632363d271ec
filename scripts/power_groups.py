#!/usr/bin/env python3
"""Power of a final netlist by group, from the sign-off command's instance power."""

import argparse
import json
import os
import re
import sys
import tomllib

from netlist import KIT_DIR, Design, InputError, read_body, read_lines, read_rows, write_report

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


def read_activity(path):
    """Toggles per second and share of time high of each pin in the command's activity file."""
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    lines = read_lines(path)
    # The file ends in the loop that applies the table; each line before it
    # must be an entry.
    end = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), None)
    if end is None or "sta::set_power_pin_activity" not in lines[end]:
        raise InputError(f"{path}: no loop that applies the activity table")
    for number, line in enumerate(lines[:end], 1):
        if not line.strip():
            continue
        match = pattern.fullmatch(line)
        try:
            if not match:
                raise ValueError
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line '{line[:80]}'")
    return activity


def clock_pin_energy_pj(platform, cell):
    """Energy of one transition of an SRAM's clock pin, as its Liberty view states it (pJ): the
    rise_power and fall_power tables of pin clk, which must hold one value each."""
    path = os.path.join(platform, "lib", "NLDM", f"{cell}.lib")
    text = "\n".join(read_lines(path))
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*pin\s*\(", text, re.S)
    if not pin:
        raise InputError(f"{path}: no pin(clk) group")
    values = set()
    for kind in ("rise_power", "fall_power"):
        tables = re.findall(kind + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", pin.group(1), re.S)
        if len(tables) != 1:
            raise InputError(f"{path}: pin clk has {len(tables)} {kind} tables, not one")
        try:
            values |= {float(value) for value in tables[0].split(",")}
        except ValueError:
            raise InputError(f"{path}: unparsed {kind} values '{tables[0]}' of pin clk")
    if len(values) != 1:
        raise InputError(f"{path}: the clock pin's energies differ ({sorted(values)}), so no one figure stands")
    return values.pop()


def added_power_mw(config):
    """The power that the configuration adds to each macro (power.macro_mw), through its includes."""
    added = {}
    pending = [config]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        try:
            with open(path, "rb") as handle:
                data = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"{path} is unreadable: {error}")
        include = data.get("include", [])
        pending.extend([include] if isinstance(include, str) else include)
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            if cell in added and added[cell] != value:
                raise InputError(f"{path}: power.macro_mw.{cell} is stated twice, as {added[cell]} and {value}")
            added[cell] = float(value)
    return added


def read_instances(path):
    """Power in mW and the cell of each instance of power/instances.tsv."""
    heading = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    return {name: (fields[1], total * 1e3) for name, (fields, total) in read_rows(path, heading, 6, 5).items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the final stage")
    parser.add_argument("--signoff", required=True, help="output folder of a whole sign-off run")
    parser.add_argument("--hold-buffers", required=True, help="hold_buffers.tsv of hold_buffers.py")
    parser.add_argument("--config", required=True, help="the sign-off configuration of the run, for power.macro_mw")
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
        instance_rows = read_rows(os.path.join(options.signoff, "power", "instances.tsv"),
                                  "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w", 6, 5)
        pin_activity = read_activity(activity)
        added = added_power_mw(options.config)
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

    # SRAMs by instance
    # The clock pin's power is its transitions per second times the energy
    # that the macro's view states for each; the rest of the view's internal
    # and switching power is the other pins'. The access rate is the share of
    # the workload's time with ce_in high; with the clock gated by that
    # enable, the clock pin's rising edges per cycle of clk should match it.
    try:
        clock_toggles = pin_activity["clk"][0]
        if clock_toggles <= 0:
            raise InputError(f"{activity}: clk does not toggle")
        sram_rows = []
        for name in sorted(instances):
            if name not in design.instances or not design.is_macro(name):
                continue
            cell = instances[name][0]
            if cell not in added:
                raise InputError(f"{options.config}: no power.macro_mw for {cell}")
            for pin in ("clk", "ce_in"):
                if f"{name}.{pin}" not in pin_activity:
                    raise InputError(f"{activity}: no activity of {name}.{pin}")
            fields = instance_rows[name][0]
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            toggles = pin_activity[f"{name}.clk"][0]
            clock_pin = toggles * clock_pin_energy_pj(options.platform, cell) * 1e-9
            sram_rows.append((name, cell, toggles / clock_toggles, pin_activity[f"{name}.ce_in"][1], clock_pin,
                              internal + switching - clock_pin, leakage, added[cell]))
    except InputError as error:
        fail(str(error))
    if not sram_rows:
        fail("the netlist has no SRAM")
    lines += ["",
              "SRAMs by instance, estimates that rest on the macro views' stated energies and the configuration's "
              "power.macro_mw (mW)",
              f"{'instance':<36} {'cell':<18} {'edges/cycle':>11} {'access':>7} {'clock pin':>9} {'other pins':>10} "
              f"{'leakage':>8} {'added':>7} {'total':>7}"]
    sums = [0.0] * 5
    for name, cell, edges, access, clock_pin, other, leakage, budget in sram_rows:
        values = (clock_pin, other, leakage, budget, clock_pin + other + leakage + budget)
        sums = [total + value for total, value in zip(sums, values)]
        lines.append(f"{name:<36} {cell:<18} {edges:>11.4f} {access:>7.4f} " +
                     " ".join(f"{value:>{width}.3f}" for value, width in zip(values, (9, 10, 8, 7, 7))))
    lines.append(f"{'SRAMs':<36} {len(sram_rows):<18} {'':>11} {'':>7} " +
                 " ".join(f"{value:>{width}.3f}" for value, width in zip(sums, (9, 10, 8, 7, 7))))
    sram_difference = sums[4] - macro_mw
    sram_verdict = "PASS" if abs(sram_difference) <= TOLERANCE_MW else "FAIL"
    lines.append(f"power_groups: {sram_verdict} SRAM split {sums[4]:.3f} mW against macro_power_mw {macro_mw:.3f} mW "
                 f"({sram_difference:+.4f} mW, at most {TOLERANCE_MW} mW apart)")
    write_report(options.out, "power_groups.txt", lines)
    if verdict != "PASS" or sram_verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
