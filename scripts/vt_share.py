#!/usr/bin/env python3
"""Threshold-voltage shares of a netlist by unit, SLVT kept to the clock network and a list of
instances, and leakage by threshold class from the sign-off command's instance power."""

import argparse
import collections
import json
import os
import re
import sys

import netlist
from netlist import KIT_DIR, Design, InputError, read_lines, read_rows, write_report

SLVT_LIMIT_PCT = 32.0
TOLERANCE_MW = 0.001
THRESHOLDS = ("RVT", "LVT", "SLVT")
CELL_THRESHOLD = re.compile(r".+_ASAP7_75t_(R|L|SL)")
SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Cells that the layout adds, by name
CLOCK = "clock network"
LAYOUT_CLASSES = [
    (CLOCK, re.compile(r"clkbuf_.+|clock_.+|sram_clock_\d+")),
    ("hold buffers", re.compile(r"hold\d+")),
    ("repair cells", re.compile(r"(rebuffer|remap|load_slew)\d+")),
    ("port buffers", re.compile(r"(input|output)\d+|dropout_buffer")),
    ("scan output gates", re.compile(r"scan_out_gate_\d+")),
    ("spare cells", re.compile(r"spare_\d+_(\d+|tie)")),
    ("scan lockup latches", re.compile(r"scan_lockup_\d+")),
]
SYNTHESIZED = re.compile(r"_\d+_")
BETWEEN = "logic between units"
FILL = "fill, decap and tap cells"
SRAMS = "SRAMs"
OTHER = "other"
LISTED = "named instances"
REST = "rest"


def fail(message):
    sys.exit(f"vt_share: FAIL {message}")


class StageNetlist(netlist.Netlist):
    """The placed netlist joins each scan output port to its gate with an
    assign statement, which the final netlist does not have. The assigns are
    kept as (driven net, driving net) pairs."""

    def _statements(self):
        self.aliases = []
        for tokens in super()._statements():
            if tokens[0][1] != "assign":
                yield tokens
                continue
            driven, index = self._expression(tokens, 1, "assign")
            if tokens[index][1] != "=":
                self._error(tokens[index][2], "unparsed assign statement")
            driving, index = self._expression(tokens, index + 1, "assign")
            if tokens[index][1] != ";" or len(driven) != len(driving) or not driven:
                self._error(tokens[0][2], "unparsed assign statement")
            self.aliases.extend(zip(driven, driving))


def read_design(path, platform):
    # Design reads its netlist through netlist.Netlist.
    netlist.Netlist = StageNetlist
    design = Design(path, platform)
    aliases = dict(design.netlist.aliases)
    if len(aliases) != len(design.netlist.aliases):
        raise InputError(f"{path}: a net is driven by two assign statements")
    for driven, driving in aliases.items():
        if driven in design.driver:
            raise InputError(f"{path}: net {driven} is driven by an assign and by "
                             f"{design.pin_name(design.driver[driven])}")
        root = driving
        for _ in range(len(aliases)):
            if root not in aliases:
                break
            root = aliases[root]
        else:
            raise InputError(f"{path}: assign statements form a loop through net {driven}")
        design.loads[root].extend(design.loads.pop(driven, []))
    return design


def unit_of(name):
    head = name.split(".")[0]
    return head if "." in name and head.startswith("u_") else None


class Units:
    """Unit of each synthesized cell, from the registers, SRAMs and clock gates
    around it. Synthesis flattens the hierarchy and names its gates _N_, so
    only the registers keep their unit in their names."""

    def __init__(self, design):
        self.design = design
        self.forward = {}
        self.backward = {}

    def is_boundary(self, name):
        cell = self.design.cell(name)
        return self.design.is_register(name) or cell.macro or cell.clock_gate

    def reached(self, net):
        """Units whose registers, SRAMs or clock gates a net reaches through logic."""
        found = self.forward.get(net)
        if found is not None:
            if found == "visiting":
                raise InputError(f"combinational loop through net {net}")
            return found
        self.forward[net] = "visiting"
        design = self.design
        found = set()
        for instance, _ in design.loads.get(net, []):
            if instance is None:
                continue
            if self.is_boundary(instance):
                found.add(unit_of(instance))
                continue
            pins = design.instances[instance].pins
            for output in design.cell(instance).outputs():
                if output in pins:
                    found |= self.reached(pins[output])
        found.discard(None)
        self.forward[net] = frozenset(found)
        return self.forward[net]

    def sources(self, net):
        """Units whose registers, SRAMs or clock gates drive a net through logic."""
        found = self.backward.get(net)
        if found is not None:
            if found == "visiting":
                raise InputError(f"combinational loop through net {net}")
            return found
        self.backward[net] = "visiting"
        design = self.design
        found = set()
        instance = design.driver.get(net, (None, None))[0]
        if instance is not None:
            if self.is_boundary(instance):
                found.add(unit_of(instance))
            else:
                pins = design.instances[instance].pins
                for pin in design.cell(instance).inputs():
                    if pin in pins:
                        found |= self.sources(pins[pin])
        found.discard(None)
        self.backward[net] = frozenset(found)
        return self.backward[net]

    def unit(self, name):
        """The one unit that the cell's output reaches, else the one of those
        that also drives its inputs, else none."""
        design = self.design
        pins = design.instances[name].pins
        cell = design.cell(name)
        reached = set()
        for pin in cell.outputs():
            if pin in pins:
                reached |= self.reached(pins[pin])
        if len(reached) == 1:
            return next(iter(reached))
        sources = set()
        for pin in cell.inputs():
            if pin in pins:
                sources |= self.sources(pins[pin])
        common = reached & sources if reached else sources
        return next(iter(common)) if len(common) == 1 else None


def clock_cells(design):
    """Buffers and inverters whose output reaches a clock pin through buffers and inverters."""
    reaches = {}

    def reaches_clock(net):
        found = reaches.get(net)
        if found is not None:
            if found == "visiting":
                raise InputError(f"buffers and inverters form a loop through net {net}")
            return found
        reaches[net] = "visiting"
        found = False
        for instance, pin in design.loads.get(net, []):
            if instance is None:
                continue
            cell = design.cell(instance)
            if pin in cell.clock_pins:
                found = True
            elif cell.is_buffer() or cell.is_inverter():
                output = design.output_net(instance)
                if output and reaches_clock(output):
                    found = True
        reaches[net] = found
        return found

    members = set()
    for name in design.instances:
        cell = design.cell(name)
        if name in design.physical or not (cell.is_buffer() or cell.is_inverter()):
            continue
        output = design.output_net(name)
        if output and reaches_clock(output):
            members.add(name)
    return members


def sram_clock_gates(design):
    """Clock gates whose output drives the clock pin of an SRAM."""
    gates = set()
    for name in design.instances:
        cell = design.cell(name)
        if name in design.physical or not cell.clock_gate:
            continue
        output = design.output_net(name)
        for instance, pin in design.loads.get(output, []) if output else []:
            if instance is not None and design.is_macro(instance) and pin in design.cell(instance).clock_pins:
                gates.add(name)
    return gates


def classify(design):
    """Class of every instance: a unit, a class of layout cells, SRAMs or fill,
    with the clock network's names and the cells found on it by connection."""
    units = Units(design)
    classes = {}
    unknown = []
    for name in design.instances:
        if name in design.physical:
            classes[name] = FILL
        elif design.is_macro(name):
            classes[name] = SRAMS
        elif unit_of(name):
            classes[name] = unit_of(name)
        elif SYNTHESIZED.fullmatch(name):
            classes[name] = None
        else:
            kind = next((kind for kind, pattern in LAYOUT_CLASSES if pattern.fullmatch(name)), None)
            if kind is None:
                unknown.append(name)
            classes[name] = kind
    if unknown:
        fail(f"{len(unknown)} instances fit no unit and no class of layout cells "
             f"({', '.join(unknown[:5])}); add their names to LAYOUT_CLASSES")

    # Clock network by name and by connection
    named = {name for name, kind in classes.items() if kind == CLOCK}
    misnamed = sorted(name for name in named
                      if not (design.cell(name).is_buffer() or design.cell(name).is_inverter()))
    if misnamed:
        fail(f"{len(misnamed)} instances have a clock tree name and are neither buffers nor inverters "
             f"({', '.join(f'{name} {design.instances[name].cell}' for name in misnamed[:5])})")
    connected = clock_cells(design)
    for name in connected:
        classes[name] = CLOCK
    # Each SRAM's clock gate stands on the SRAM branch of the clock network,
    # where a clock buffer stood before release 1.5.
    for name in sram_clock_gates(design):
        classes[name] = CLOCK
    for name, kind in classes.items():
        if kind is None:
            if units.is_boundary(name):
                fail(f"register, SRAM or clock gate {name} has no unit in its name")
            classes[name] = units.unit(name) or BETWEEN
    return classes, named, connected


def threshold(cell):
    match = CELL_THRESHOLD.fullmatch(cell)
    return SUFFIXES[match.group(1)] if match else None


def read_list(path):
    """Instance names of the SLVT list in order, and the line numbers of repeated names."""
    names = []
    seen = set()
    repeats = []
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if not re.fullmatch(r"\S+", text):
            raise InputError(f"{path}:{number}: unparsed line '{line[:80]}'")
        name = text.removeprefix("\\")
        if name in seen:
            repeats.append(number)
        else:
            seen.add(name)
            names.append(name)
    return names, repeats


def listing(names):
    """The first few names in parentheses, or nothing."""
    names = sorted(names)
    return f" ({', '.join(names[:5])}{', ...' if len(names) > 5 else ''})" if names else ""


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def leakage(options, design, classes, counted):
    """Leakage in mW by threshold class, SRAMs and other, with report lines."""
    report_path = os.path.join(options.signoff, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        leakage_mw = float(figures["leakage_power_mw"])
        workload = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        fail(f"{report_path}: no leakage_power_mw or power total item ({error})")
    table_path = os.path.join(options.signoff, "power", "instances.tsv")
    heading = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    try:
        rows = read_rows(table_path, heading, 6, 4)
    except InputError as error:
        fail(str(error))

    # Both lists hold the same instances of the same cells
    extra = sorted(set(rows) - set(design.instances))
    if not design.physical:
        extra = [name for name in extra if not rows[name][0][1].startswith(("FILLER", "DECAP", "TAPCELL"))]
    missing = sorted(set(design.instances) - set(rows))
    if extra or missing:
        fail(f"{len(missing)} netlist instances are not in {table_path} ({', '.join(missing[:3]) or '-'}) and "
             f"{len(extra)} of its rows are not in the netlist ({', '.join(extra[:3]) or '-'})")
    for name, (fields, _) in rows.items():
        if name in design.instances and design.instances[name].cell != fields[1]:
            fail(f"instance {name} is a {fields[1]} in {table_path} and a {design.instances[name].cell} "
                 f"in the netlist")

    groups = list(THRESHOLDS) + [SRAMS, OTHER]
    power = dict.fromkeys(groups, 0.0)
    cells = dict.fromkeys(groups, 0)
    for name, (fields, watts) in rows.items():
        kind = classes.get(name, FILL)
        if kind == SRAMS:
            group = SRAMS
        elif name in counted:
            group = threshold(fields[1])
        else:
            group = OTHER
        power[group] += watts * 1e3
        cells[group] += 1
    total = sum(power.values())

    lines = [f"vt_share: leakage from {table_path}, the instance power of the command's run ({workload})",
             f"{'threshold class':<16} {'cells':>7} {'leakage mW':>11} {'share':>7}"]
    for group in groups:
        lines.append(f"{group:<16} {cells[group]:>7} {power[group]:>11.5f} {percent(power[group], total):>6.1f}%")
    lines.append(f"{'total':<16} {len(rows):>7} {total:>11.5f} {100.0:>6.1f}%")
    lines.append(f"vt_share: other holds the {FILL}, whose rows read "
                 f"{power[OTHER]:.5f} mW")
    difference = total - leakage_mw
    failures = []
    if abs(difference) > TOLERANCE_MW:
        failures.append(f"leakage {total:.4f} mW against leakage_power_mw {leakage_mw:.4f} mW of {report_path}")
    lines.append(f"vt_share: leakage total {total:.4f} mW against leakage_power_mw {leakage_mw:.4f} mW "
                 f"({difference:+.5f} mW, at most {TOLERANCE_MW} mW apart)")
    placed = figures.get("placed_cells")
    if placed is None:
        lines.append(f"vt_share: {report_path} has no placed_cells, which only a run with the placement "
                     f"check gives, so the count is not compared with the command's")
    elif int(placed) != len(counted):
        failures.append(f"{len(counted)} counted instances against placed_cells {int(placed)} of {report_path}")
    else:
        lines.append(f"vt_share: the {len(counted)} counted instances equal placed_cells of {report_path}")
    table = [(group, cells[group], power[group]) for group in groups]
    return lines, failures, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of a stage")
    parser.add_argument("--signoff", help="output folder of a sign-off run with the power check")
    parser.add_argument("--slvt-list", required=True, help="instances that may take SLVT cells")
    parser.add_argument("--out", required=True, help="prefix of the files written: PREFIX.txt, PREFIX.tsv, PREFIX_unlisted_slvt.txt and with --signoff PREFIX_leakage.tsv")
    parser.add_argument("--platform", default=KIT_DIR, help="the kit's folder (default: %(default)s)")
    options = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        listed, repeats = read_list(options.slvt_list)
        design = read_design(options.netlist, options.platform)
        classes, clock_named, clock_connected = classify(design)
        sram_gates = sram_clock_gates(design)
    except InputError as error:
        fail(str(error))

    # Counted instances: every one but the SRAMs and the fill, decap and tap
    # cells, as the command's placed_cells figure counts them
    counted = {}
    for name, kind in classes.items():
        if kind in (FILL, SRAMS):
            continue
        vt = threshold(design.instances[name].cell)
        if vt is None:
            fail(f"instance {name} is a {design.instances[name].cell}, which has no threshold suffix")
        counted[name] = vt
    if not counted:
        fail(f"{options.netlist} holds no standard cell")

    table = collections.defaultdict(collections.Counter)
    for name, vt in counted.items():
        table[classes[name]][vt] += 1
    units = sorted(kind for kind in table if kind.startswith("u_"))
    order = units + [kind for kind, _ in LAYOUT_CLASSES if kind in table] + ([BETWEEN] if BETWEEN in table else [])
    totals = collections.Counter(counted.values())
    physical = collections.Counter(threshold(design.instances[name].cell) or OTHER
                                   for name, kind in classes.items() if kind == FILL)
    srams = sum(1 for kind in classes.values() if kind == SRAMS)

    # SLVT list
    names = set(design.instances)
    absent = [name for name in listed if name not in names]
    listed_set = set(listed)
    # A cell with a clock tree name that reaches no clock pin may not be SLVT
    # unlisted, so that a name alone cannot take SLVT into the data path. The
    # SRAMs' clock gates drive an SRAM's clock pin themselves.
    unlisted = sorted(name for name, vt in counted.items()
                      if vt == "SLVT" and name not in listed_set and name not in clock_connected
                      and name not in sram_gates)
    unused = [name for name in listed if name in counted and counted[name] != "SLVT"]
    uncounted = [name for name in listed if name in names and name not in counted]

    lines = [f"vt_share: netlist {options.netlist}",
             f"vt_share: SLVT list {options.slvt_list}, {len(listed)} names",
             f"vt_share: counted {len(counted)} instances, every one but the {srams} SRAMs and the "
             f"{sum(physical.values())} {FILL}, as the command's placed_cells figure counts them",
             f"vt_share: synthesized cells take the unit of the registers, SRAMs and clock gates that they "
             f"reach, or if several, the one of those that also drives them; the rest are {BETWEEN}",
             f"vt_share: {CLOCK}: {len(clock_named | clock_connected)} buffers and inverters, "
             f"{len(clock_named & clock_connected)} by name and by a clock pin that they reach, "
             f"{len(clock_named - clock_connected)} by name alone{listing(clock_named - clock_connected)}, "
             f"{len(clock_connected - clock_named)} by connection alone{listing(clock_connected - clock_named)}",
             f"vt_share: {CLOCK}: also {len(sram_gates)} SRAM clock gates, each driving an SRAM's clock pin",
             "",
             f"{'class':<24} {'instances':>9} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT cells':>10}"]
    rows = []
    for kind in order + ["total"]:
        counts = totals if kind == "total" else table[kind]
        count = sum(counts.values())
        shares = [percent(counts[vt], count) for vt in THRESHOLDS]
        lines.append(f"{kind:<24} {count:>9} {shares[0]:>6.1f}% {shares[1]:>6.1f}% {shares[2]:>6.1f}% "
                     f"{counts['SLVT']:>10}")
        rows.append([kind, count] + [counts[vt] for vt in THRESHOLDS] + shares)
    lines.append("")
    lines.append(f"vt_share: not counted: {srams} SRAMs and {sum(physical.values())} {FILL} "
                 f"({', '.join(f'{vt} {physical[vt]}' for vt in THRESHOLDS + (OTHER,) if physical[vt])})")

    # SLVT by class. A clock cell that the list also names counts with the
    # clock network.
    groups = {CLOCK: collections.Counter(), LISTED: collections.Counter(), REST: collections.Counter()}
    for name, vt in counted.items():
        group = CLOCK if classes[name] == CLOCK else LISTED if name in listed_set else REST
        groups[group][vt] += 1
    lines.append("")
    lines.append(f"{'SLVT by class':<24} {'instances':>9} {'SLVT':>7} {'of class':>9} {'of all':>7}")
    for group, counts in list(groups.items()) + [("total", totals)]:
        count = sum(counts.values())
        lines.append(f"{group:<24} {count:>9} {counts['SLVT']:>7} {percent(counts['SLVT'], count):>8.1f}% "
                     f"{percent(counts['SLVT'], len(counted)):>6.2f}%")
    lines.append("")

    failures = []
    slvt_share = percent(totals["SLVT"], len(counted))
    lines.append(f"vt_share: SLVT {totals['SLVT']} of {len(counted)} instances ({slvt_share:.2f}%, at most "
                 f"{SLVT_LIMIT_PCT:.0f}%), LVT {totals['LVT']} ({percent(totals['LVT'], len(counted)):.2f}%)")
    if slvt_share > SLVT_LIMIT_PCT:
        failures.append(f"SLVT share {slvt_share:.2f}% is above {SLVT_LIMIT_PCT:.0f}%")
    if unlisted:
        by_class = collections.Counter(classes[name] for name in unlisted)
        failures.append(f"{len(unlisted)} SLVT instances reach no clock pin and are not in the SLVT list "
                        f"({', '.join(unlisted[:5])}{', ...' if len(unlisted) > 5 else ''}; by class: "
                        f"{', '.join(f'{kind} {count}' for kind, count in by_class.most_common())})")

    # A listed name that the netlist lacks admits no SLVT cell, so it cannot
    # hide one outside the list. It is a note, because the placement stage,
    # which applies the list, already stops on such a name, and a later
    # repair may remove a listed cell.
    if absent:
        lines.append(f"vt_share: note: {len(absent)} listed names are not in the netlist "
                     f"({', '.join(absent[:5])}{', ...' if len(absent) > 5 else ''})")
    if repeats:
        lines.append(f"vt_share: note: lines {', '.join(map(str, repeats[:5]))} repeat a listed name")
    if uncounted:
        lines.append(f"vt_share: note: {len(uncounted)} listed names are SRAMs or {FILL} "
                     f"({', '.join(uncounted[:5])})")
    lines.append(f"vt_share: {len(listed) - len(absent) - len(uncounted) - len(unused)} listed instances are "
                 f"SLVT and {len(unused)} are not")

    leakage_table = None
    if options.signoff:
        leakage_lines, leakage_failures, leakage_table = leakage(options, design, classes, counted)
        lines.append("")
        lines.extend(leakage_lines)
        failures.extend(leakage_failures)

    lines.append("")
    for failure in failures:
        lines.append(f"vt_share: FAIL {failure}")
    if not failures:
        lines.append(f"vt_share: PASS SLVT {slvt_share:.2f}% of the instances, each on the {CLOCK} or listed")

    folder, base = os.path.split(options.out)
    folder = folder or "."
    write_report(folder, f"{base}.txt", lines)
    with open(f"{options.out}.tsv", "w") as handle:
        handle.write("class\tinstances\trvt\tlvt\tslvt\trvt_pct\tlvt_pct\tslvt_pct\n")
        for row in rows:
            handle.write("\t".join(map(str, row[:5])) + "\t" + "\t".join(f"{value:.2f}" for value in row[5:]) + "\n")
    with open(f"{options.out}_unlisted_slvt.txt", "w") as handle:
        handle.write(f"# SLVT instances of {options.netlist} off the {CLOCK} that {options.slvt_list} "
                     f"does not name\n")
        for name in unlisted:
            handle.write(f"{name}\t{design.instances[name].cell}\t{classes[name]}\n")
    if leakage_table:
        with open(f"{options.out}_leakage.tsv", "w") as handle:
            handle.write("threshold_class\tcells\tleakage_mw\n")
            for group, cells, milliwatts in leakage_table:
                handle.write(f"{group}\t{cells}\t{milliwatts:.6f}\n")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
