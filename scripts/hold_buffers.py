#!/usr/bin/env python3
"""Hold buffers of a final netlist by the class of path that they delay."""

import argparse
import collections
import os
import re
import sys

from netlist import KIT_DIR, Design, InputError, read_records, write_report

PORT = "port"
SRAM = "SRAM input"
ACROSS = "scan link across leaves"
WITHIN = "scan link within a leaf"
OTHER = "other data path"

# A buffer whose endpoints fall in several classes takes the first of these.
# Port paths come first because their hold is set by the interface budgets,
# which neither the leaf order nor the SRAM clock offset changes.
PRIORITY = [PORT, SRAM, ACROSS, WITHIN, OTHER]

# Interfaces of the ports, in the order that settles a buffer touching several
INTERFACES = [
    ("read channel", re.compile(r"rc_.+")),
    ("C1 decoder", re.compile(r"c1_.+")),
    ("pass-through", re.compile(r"pt_.+")),
    ("register ring", re.compile(r"ring_.+")),
    ("scan", re.compile(r"scan_in.*|scan_out.*|scan_en")),
]
INTERFACE_NAMES = [name for name, _ in INTERFACES]

Row = collections.namedtuple("Row", "name cell area chosen classes interface interfaces launch ports")


class Unclassified(Exception):
    pass


def interface_of(port):
    bare = port.split("[")[0]
    for name, pattern in INTERFACES:
        if pattern.fullmatch(bare):
            return name
    raise Unclassified(f"port {port} belongs to no interface of: {', '.join(INTERFACE_NAMES)}")


class HoldBuffers:
    def __init__(self, design, recorded):
        self.design = design
        self.recorded = recorded
        self.net_endpoints = {}

    def endpoints(self, net):
        """Endpoint kinds that a net reaches through combinational cells.

        A kind is ('port', name), ('sram', None), ('data', None), ('gate', None)
        or ('scan', leaf of the capturing register).
        """
        found = self.net_endpoints.get(net)
        if found is not None:
            if found == "visiting":
                raise Unclassified(f"combinational loop through net {net}")
            return found
        self.net_endpoints[net] = "visiting"
        design = self.design
        found = set()
        for instance, pin in design.loads.get(net, []):
            if instance is None:
                found.add(("port", pin))
                continue
            cell = design.cell(instance)
            if design.is_register(instance):
                if pin == "SI":
                    found.add(("scan", design.clock_net(instance)))
                elif pin in ("D", "SE"):
                    found.add(("data", None))
                else:
                    raise Unclassified(f"endpoint {instance}/{pin} of {cell.name} is of an unknown kind")
            elif cell.macro:
                if pin in cell.clock_pins:
                    raise Unclassified(f"endpoint {instance}/{pin} is the clock pin of an SRAM")
                found.add(("sram", None))
            elif cell.clock_gate:
                if pin in cell.clock_pins:
                    raise Unclassified(f"endpoint {instance}/{pin} is the clock pin of a clock gate")
                found.add(("gate", None))
            else:
                for output in cell.outputs():
                    if output in design.instances[instance].pins:
                        found |= self.endpoints(design.instances[instance].pins[output])
        self.net_endpoints[net] = frozenset(found)
        return self.net_endpoints[net]

    def launch(self, name):
        """Start of the recorded chain that holds a buffer: (kind, text, point),
        where point is the input port or the clock leaf of the register."""
        design = self.design
        seen = set()
        while True:
            seen.add(name)
            net = design.input_net(name)
            if net not in design.driver:
                raise Unclassified(f"input net {net} of {name} has no driver")
            instance, pin = design.driver[net]
            if instance is None:
                return "port", pin, pin
            if instance in self.recorded:
                if instance in seen:
                    raise Unclassified(f"recorded buffers {name} and {instance} form a loop")
                name = instance
                continue
            cell = design.cell(instance)
            if cell.is_buffer() or cell.is_inverter():
                port = self.port_behind(instance)
                if port:
                    return "port", f"{port} through port buffer {instance}", port
            if design.is_register(instance):
                return "register", f"{instance}/{pin}", design.clock_net(instance)
            if cell.macro:
                return "sram", f"{instance}/{pin}", None
            return "logic", f"{instance}/{pin}", self.register_behind(instance)

    def source_behind(self, name):
        """Input port or register behind a run of buffers and inverters ending at name."""
        design = self.design
        for _ in range(64):
            cell = design.cell(name)
            if not (cell.is_buffer() or cell.is_inverter()):
                return None
            source = design.driver.get(design.input_net(name))
            if source is None:
                return None
            if source[0] is None:
                return "port", source[1]
            name = source[0]
            if design.is_register(name):
                return "register", name
        return None

    def port_behind(self, name):
        source = self.source_behind(name)
        return source[1] if source and source[0] == "port" else None

    def register_behind(self, name):
        """Clock leaf of the register behind a run of buffers and inverters."""
        source = self.source_behind(name)
        return self.design.clock_net(source[1]) if source and source[0] == "register" else None

    def check_cells(self, names):
        for name in names:
            cell = self.design.cell(name)
            if cell is None or not cell.is_buffer():
                kind = self.design.instances[name].cell
                raise Unclassified(f"recorded cell {name} is a {kind}, not a buffer or delay cell")

    def classify(self, name):
        design = self.design
        output = design.output_net(name)
        reached = self.endpoints(output) if output else frozenset()
        if not reached:
            raise Unclassified(f"the output of recorded buffer {name} reaches no endpoint")
        launch_kind, launch_text, launch_point = self.launch(name)
        classes = set()
        for kind, detail in reached:
            if launch_kind == "port" or kind == "port":
                classes.add(PORT)
            elif kind == "sram":
                classes.add(SRAM)
            elif kind == "scan":
                if launch_point is None:
                    raise Unclassified(f"buffer {name} ends at a scan input, and no register launches "
                                       f"its chain ({launch_text})")
                classes.add(WITHIN if launch_point == detail else ACROSS)
            else:
                classes.add(OTHER)
        chosen = min(classes, key=PRIORITY.index)
        ports = sorted(detail for kind, detail in reached if kind == "port")
        touched = ports + [launch_point] if launch_kind == "port" else ports
        interfaces = {interface_of(port) for port in touched}
        if launch_kind == "port":
            launch_text = f"input port {launch_text}"
        return chosen, classes, interfaces, launch_text, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the final stage")
    parser.add_argument("--records", required=True, nargs="+", help="hold repair records (hold_buffers.txt)")
    parser.add_argument("--out", required=True, help="folder for hold_buffers.tsv and summary.txt")
    parser.add_argument("--platform", default=KIT_DIR, help="the kit's folder (default: %(default)s)")
    options = parser.parse_args()

    try:
        names, counts = read_records(options.records)
        design = Design(options.netlist, options.platform)
    except InputError as error:
        sys.exit(f"hold_buffers: FAIL {error}")

    present = []
    missing = []
    for name in dict.fromkeys(names):
        (present if name in design.instances else missing).append(name)
    recorded = set(present)
    study = HoldBuffers(design, recorded)
    sys.setrecursionlimit(100000)

    rows = []
    try:
        study.check_cells(present)
        for name in present:
            chosen, classes, interfaces, launch, ports = study.classify(name)
            interface = min(interfaces, key=INTERFACE_NAMES.index) if interfaces else None
            rows.append(Row(name, design.instances[name].cell, design.cell(name).area, chosen, classes,
                            interface, interfaces, launch, ports))
    except Unclassified as error:
        sys.exit(f"hold_buffers: FAIL {error}")

    # Class table
    cell_area = sum(design.cells[instance.cell].area for instance in design.instances.values()
                    if instance.name not in design.physical and not design.cells[instance.cell].macro)
    lines = [f"hold_buffers: netlist {options.netlist}"]
    for path, count in counts:
        lines.append(f"hold_buffers: record {path}: {count} names")
    lines.append(f"hold_buffers: {len(missing)} recorded names are not in the netlist (removed by a later "
                 f"repair), {len(names) - len(present) - len(missing)} are recorded twice")
    lines.append("")
    lines.append(f"{'class':<26} {'buffers':>8} {'area um2':>10} {'share':>7}")

    def table_line(label, members):
        area = sum(row.area for row in members)
        share = 100.0 * len(members) / len(rows) if rows else 0.0
        lines.append(f"{label:<26} {len(members):>8} {area:>10.3f} {share:>6.1f}%")

    for kind in PRIORITY:
        table_line(kind, [row for row in rows if row.chosen == kind])
        if kind == PORT:
            for interface in INTERFACE_NAMES:
                table_line(f"  port: {interface}", [row for row in rows if row.interface == interface])
    table_line("total", rows)
    lines.append("")
    mixed = sum(1 for row in rows if len(row.classes) > 1)
    lines.append(f"hold_buffers: {mixed} buffers serve endpoints of several classes and take the first "
                 f"of: {', '.join(PRIORITY)}")
    mixed = sum(1 for row in rows if len(row.interfaces) > 1)
    lines.append(f"hold_buffers: {mixed} port buffers touch ports of several interfaces and take the first "
                 f"of: {', '.join(INTERFACE_NAMES)}")
    total_area = sum(row.area for row in rows)
    share = 100.0 * total_area / cell_area if cell_area else 0.0
    lines.append(f"hold_buffers: hold buffer area {total_area:.3f} um2 of {cell_area:.3f} um2 standard cell "
                 f"area ({share:.1f}%), by Liberty area, without macros, fill, decap and tap cells")
    write_report(options.out, "summary.txt", lines)
    with open(os.path.join(options.out, "hold_buffers.tsv"), "w") as handle:
        handle.write("instance\tcell\tarea_um2\tclass\tinterface\tclasses\tlaunch\toutput_ports\n")
        for row in rows:
            others = ",".join(kind for kind in PRIORITY if kind in row.classes)
            handle.write(f"{row.name}\t{row.cell}\t{row.area:.5f}\t{row.chosen}\t{row.interface or '-'}\t"
                         f"{others}\t{row.launch}\t{','.join(row.ports) or '-'}\n")


if __name__ == "__main__":
    main()
