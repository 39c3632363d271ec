#!/usr/bin/env python3
"""Clock arrivals of gated and ungated registers, and the clock cells above them.

Reads a sign-off run's final netlist (layout/final.v) and its clock-pin
arrivals at one corner and mode (the 'sink' rows of timing/MODE/CORNER/sta.tsv),
walks each clk sink's clock net up through buffers and clock gates to the
column taps, and prints, for sinks below a clock gate and for the rest, the
count and the arrival (minimum, mean, maximum), the buffer levels below the
tap, and the clock buffers by threshold class; then the same means for the
registers below each column tap, and the latest and earliest sinks with
their path of clock cells.

    clock_branches.py SIGNOFF_OUT [--corner SS] [--mode func] [--top 8]

Exits 2 when a file or section is missing or a line cannot be read.
"""

import argparse
import os
import re
import statistics
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN"}


def fail(message):
    print(f"clock_branches: {message}", file=sys.stderr)
    sys.exit(2)


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), and net -> driving (instance, pin)."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path).read()
    body = text.split(";")
    instances = {}
    drivers = {}
    for statement in body:
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "input", "output", "wire", "assign",
                                                  "//", "inout", "supply")):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        connections = {}
        for pin, net in PIN.findall(pins):
            connections[pin] = net.strip().lstrip("\\")
        instances[name] = (cell, connections)
        for pin in OUTPUT_PINS & connections.keys():
            drivers[connections[pin]] = (name, pin)
    if not instances:
        fail(f"no instance read from {path}")
    return instances, drivers


def read_sinks(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    sinks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink" and len(fields) >= 4 and fields[1] == "clk":
            try:
                sinks[fields[2]] = float(fields[3]) * 1000.0
            except ValueError:
                fail(f"unreadable sink line in {path}: {line.strip()}")
    if not sinks:
        fail(f"no clk sink rows in {path}")
    return sinks


def vt_class(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return name
    return "other"


def climb(instances, drivers, pin_name):
    """Clock cells from the sink up to the first trunk cell (clock_*), nearest first."""
    instance, pin = pin_name.rsplit("/", 1)
    if instance not in instances:
        return None
    net = instances[instance][1].get(pin)
    path = []
    for _ in range(64):
        if net is None or net not in drivers:
            return path
        name, _ = drivers[net]
        cell, connections = instances[name]
        path.append((name, cell))
        if name.startswith("clock_"):
            return path
        net = connections.get("CLK") if cell.startswith("ICG") else connections.get("A")
    fail(f"clock path of {pin_name} longer than 64 cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff_out")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()

    instances, drivers = read_netlist(os.path.join(args.signoff_out, "layout", "final.v"))
    sinks = read_sinks(os.path.join(args.signoff_out, "timing", args.mode, args.corner, "sta.tsv"))

    classes = {"gated": [], "ungated": []}
    buffers = {"gated": {}, "ungated": {}}
    seen_buffers = {"gated": set(), "ungated": set()}
    paths = {}
    unresolved = 0
    for pin, arrival in sinks.items():
        path = climb(instances, drivers, pin)
        if path is None:
            unresolved += 1
            continue
        below_tap = [(name, cell) for name, cell in path if not name.startswith("clock_")]
        gated = any(cell.startswith("ICG") for _, cell in below_tap)
        kind = "gated" if gated else "ungated"
        levels = sum(1 for _, cell in below_tap if not cell.startswith("ICG"))
        classes[kind].append((arrival, levels, pin))
        paths[pin] = path
        for name, cell in below_tap:
            if cell.startswith("ICG") or name in seen_buffers[kind]:
                continue
            seen_buffers[kind].add(name)
            buffers[kind][vt_class(cell)] = buffers[kind].get(vt_class(cell), 0) + 1
    if unresolved:
        print(f"clock_branches: {unresolved} sinks are not in the netlist (macro pins or renamed)")

    print(f"clk sinks at {args.corner}, mode {args.mode}: {len(sinks)}")
    for kind in ("gated", "ungated"):
        rows = classes[kind]
        if not rows:
            print(f"{kind}: none")
            continue
        arrivals = [row[0] for row in rows]
        levels = [row[1] for row in rows]
        vt = ", ".join(f"{name} {count}" for name, count in sorted(buffers[kind].items()))
        print(f"{kind}: {len(rows)} sinks, arrival min {min(arrivals):.1f} mean {statistics.mean(arrivals):.1f} "
              f"max {max(arrivals):.1f} ps; buffer levels below the tap mean {statistics.mean(levels):.2f} "
              f"max {max(levels)}; clock buffers below the taps: {vt}")
    taps = {}
    for kind in classes:
        for arrival, levels, pin in classes[kind]:
            tap = next((name for name, _ in paths[pin] if name.startswith("clock_tap_")), "(no tap)")
            taps.setdefault(tap, {"gated": [], "ungated": []})[kind].append(arrival)
    print("by tap: sinks, mean arrival of the ungated and of the gated sinks, and of all")
    for tap in sorted(taps):
        parts = []
        for kind in ("ungated", "gated"):
            values = taps[tap][kind]
            parts.append(f"{kind} {len(values)} at {statistics.mean(values):.1f}" if values else f"{kind} 0")
        both = taps[tap]["gated"] + taps[tap]["ungated"]
        print(f"  {tap}: {', '.join(parts)}; all {statistics.mean(both):.1f} ps")
    everything = sorted((row for kind in classes for row in classes[kind]), key=lambda row: row[0])
    print(f"skew over these sinks: {everything[-1][0] - everything[0][0]:.1f} ps")
    for title, rows in (("latest", everything[::-1][:args.top]), ("earliest", everything[:args.top])):
        print(f"{title}:")
        for arrival, levels, pin in rows:
            chain = " < ".join(f"{name} ({cell})" for name, cell in paths[pin])
            print(f"  {arrival:.1f} ps {pin}: {chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
