#!/usr/bin/env python3
"""Tap corrections from a routed pass of the layout flow.

Reads the global-route stage's log (flow/global_route.tcl prints, for each
column tap, its mean register arrival at the slow and the fast corner on
placement estimates, on the global routes before its pads were sized again,
and once balanced) and the clock report of the final stage
(scripts/clock_report.tcl, the same means on the routed extraction). Writes flow/tap_corrections.tcl:
for each tap, the routed mean less the balanced global-route estimate
(global), and that plus the global-route estimate less the placement
estimate before the sizing (placement), which the tree stage applies.
"""

import argparse
import re
import sys

TAP_LINE = re.compile(
    r"^global_route: tap (\w+) (\d+) registers, (\d+) pads, placement estimate ([-0-9.]+) ps, "
    r"global routes ([-0-9.]+) ps, balanced ([-0-9.]+) ps, aim ([-0-9.]+) ps$")
FAST_LINE = re.compile(
    r"^global_route: tap (\w+) at the fast corner, placement estimate ([-0-9.]+) ps, "
    r"global routes ([-0-9.]+) ps, balanced ([-0-9.]+) ps$")
REPORT_LINE = re.compile(r"^clock_tap_(\w+)\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)$")
EXPECTED = 7


def fail(message):
    sys.exit(f"tap_corrections: FAIL {message}")


def read_estimates(path):
    taps = {}
    fast = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("global_route: tap "):
                continue
            if " at the fast corner, " in line:
                match = FAST_LINE.match(line)
                if not match:
                    fail(f"{path}: unparsed tap line: {line}")
                name = match.group(1)
                if name in fast:
                    fail(f"{path}: tap {name} reported twice at the fast corner")
                fast[name] = tuple(float(value) for value in match.groups()[1:])
                continue
            match = TAP_LINE.match(line)
            if not match:
                fail(f"{path}: unparsed tap line: {line}")
            name, registers, _pads, placed, routed, balanced, _aim = match.groups()
            if name in taps:
                fail(f"{path}: tap {name} reported twice")
            taps[name] = (int(registers), float(placed), float(routed), float(balanced))
    if len(taps) != EXPECTED:
        fail(f"{path}: {len(taps)} taps reported, not {EXPECTED}")
    if set(fast) != set(taps):
        fail(f"{path}: taps at the fast corner {sorted(fast)}, at the slow corner {sorted(taps)}")
    return taps, fast


def read_report(path):
    taps = {}
    section = False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("Column taps of the clk trunk"):
                section = True
                continue
            if not section:
                continue
            if not line.strip():
                break
            if line.startswith("tap "):
                continue
            match = REPORT_LINE.match(line)
            if not match:
                fail(f"{path}: unparsed tap line: {line}")
            name, registers = match.group(1), int(match.group(2))
            slow, fast = float(match.group(3)), float(match.group(5))
            if "_repeater_" in name:
                continue
            if slow <= 0 or fast <= 0:
                fail(f"{path}: tap {name} has a mean arrival of {slow} ps slow, {fast} ps fast")
            taps[name] = (registers, slow, fast)
    if not section:
        fail(f"{path}: no section of column taps")
    return taps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grt-log", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--run", required=True, help="name of the layout run, for the file's header")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    estimates, fast_estimates = read_estimates(options.grt_log)
    routed = read_report(options.clock_report)
    if set(routed) != set(estimates):
        fail(f"taps differ: global route {sorted(estimates)}, clock report {sorted(routed)}")
    lines = [
        "# Column tap corrections from a routed pass, written by scripts/tap_corrections.py",
        f"# from run {options.run}: each tap's mean register arrival at the slow corner",
        "# on the routed extraction (the final stage's clock report) less its estimate",
        "# (ps). global: less the global-route estimate once the pads were sized;",
        "# placement: that plus the global-route estimate less the placement estimate",
        "# before the sizing, each at the slow corner against the late estimate; the",
        "# same at the fast corner (_fast), midway between early and late; registers:",
        "# the registers below the tap.",
        "# Do not edit; rerun the generator (make tap-corrections).",
        "set tap_corrections {",
    ]
    for name in sorted(estimates):
        registers, placed, before, balanced = estimates[name]
        routed_registers, slow, fast = routed[name]
        if routed_registers != registers:
            fail(f"tap {name}: {registers} registers at global route, {routed_registers} in the clock report")
        global_correction = slow - balanced
        placement_correction = global_correction + before - placed
        fast_placed, fast_before, fast_balanced = fast_estimates[name]
        global_fast = fast - fast_balanced
        placement_fast = global_fast + fast_before - fast_placed
        lines.append(f"  {name} {{placement {placement_correction:.1f} global {global_correction:.1f} "
                     f"placement_fast {placement_fast:.1f} global_fast {global_fast:.1f} registers {registers}}}")
    lines.append("}")
    with open(options.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[10:-1]:
        print(f"tap_corrections:{line}")


if __name__ == "__main__":
    main()
