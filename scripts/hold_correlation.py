#!/usr/bin/env python3
"""Hold slack of the repair's estimate against sign-off's extracted slack at FF."""

import argparse
import math
import re
import os
import sys

from netlist import KIT_DIR, Design, InputError, read_lines, read_records, read_rows, write_report

# Kinds of line in the sign-off timing tables; only slack lines are read
TABLE_KINDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
               "reference", "register", "sdc", "sink", "slack", "width", "worst"}
MODES = ("func", "scan_shift")
# Bands of the estimate (ps). The loss grows with a path's delay and wire, so
# it is largest on long paths estimated far above the margin, which the
# repair never touches and whose own estimate covers their loss; the script
# fails where a band from --near up loses as much as its lower edge. The
# margin must cover the worst loss of the bands below --near, where the
# repaired endpoints end.
BANDS = [(-math.inf, 0.0), (0.0, 20.0), (20.0, 40.0), (40.0, 100.0), (100.0, math.inf)]
PASS_INPUT = re.compile(r"u_pass_north\.q\[\d+\]\S*/D")
PASS_BITS = 289
GROUPS = [("scan link", "bare"), ("scan link", "buffered"), ("other", "bare"), ("other", "buffered")]


def fail(message):
    sys.exit(f"hold_correlation: FAIL {message}")


def read_estimate(path):
    slacks = {name: value for name, (_, value) in read_rows(path, "#", 2, 1).items()}
    if not slacks:
        raise InputError(f"{path} holds no endpoint")
    return slacks


def read_signoff(path):
    """Least hold slack in ps of each endpoint of one sign-off timing table."""
    slacks = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] not in TABLE_KINDS:
            raise InputError(f"{path}:{number}: unparsed line of kind '{fields[0]}'")
        if fields[0] != "slack":
            continue
        try:
            if len(fields) != 7 or fields[1] not in ("min", "max") or fields[3] not in ("0", "1"):
                raise ValueError
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed slack line '{line[:80]}'")
        if fields[1] == "min" and fields[2] in ("hold", "output hold"):
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        raise InputError(f"{path} holds no hold slack line")
    return slacks


def endpoint_group(design, recorded, endpoint):
    """(scan link or other, bare or buffered) of an endpoint pin or output port."""
    if "/" in endpoint:
        instance, pin = endpoint.rsplit("/", 1)
        if instance not in design.instances or pin not in design.instances[instance].pins:
            fail(f"endpoint {endpoint} is not a connected pin of the netlist")
        net = design.instances[instance].pins[pin]
        kind = "scan link" if pin == "SI" and design.is_register(instance) else "other"
    elif design.ports.get(endpoint) == "output":
        net = endpoint
        kind = "other"
    else:
        fail(f"endpoint {endpoint} is neither a pin nor an output port of the netlist")
    chain, _ = buffer_chain(design, net)
    return kind, "buffered" if any(name in recorded for name in chain) else "bare"


def buffer_chain(design, net):
    """The buffers and inverters that drive a net, nearest first, and the cell behind them (None at a
    port or an undriven net)."""
    chain = []
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None or driver[0] is None:
            return chain, None
        cell = design.cell(driver[0])
        if not (cell.is_buffer() or cell.is_inverter()):
            return chain, driver[0]
        chain.append(driver[0])
        net = design.input_net(driver[0])
    return chain, None


def leaf_links(design, names):
    """Scan links within a leaf: SI pins of flops whose chain predecessor, through buffers and
    inverters, is a flop on the same clock net."""
    links = set()
    for name in names:
        if "/" not in name:
            continue
        instance, pin = name.rsplit("/", 1)
        if pin != "SI" or not design.is_register(instance):
            continue
        pins = design.instances[instance].pins
        _, source = buffer_chain(design, pins.get("SI"))
        if source is None or not design.is_register(source):
            continue
        if pins.get("CLK") is not None and design.instances[source].pins.get("CLK") == pins.get("CLK"):
            links.add(name)
    return links


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def class_line(label, names, estimate, signoff, guard):
    """Loss of a class of endpoints repaired to a margin of its own, and the margin that it asks."""
    losses = {name: estimate[name] - signoff[name] for name in names}
    worst = max(names, key=losses.get)
    return (f"{label}: mean loss {sum(losses.values()) / len(losses):.2f} ps, worst {losses[worst]:.1f} ps "
            f"({worst}), least slack {min(signoff[name] for name in names):.2f} ps; their margin = that loss + "
            f"guard = {losses[worst] + guard:.1f} ps")


def table(mode, estimate, signoff, groups, guard, near, leaves):
    lines = [f"{mode} at FF: loss = estimate - sign-off slack (ps)",
             f"{'group':<22} {'endpoints':>9} {'mean':>7} {'p99':>7} {'worst':>7} {'least slack':>11}  worst endpoint"]
    worst_all = None
    for kind, state in GROUPS:
        names = [name for name in estimate if groups[name] == (kind, state)]
        label = f"{kind}, {state}"
        if not names:
            lines.append(f"{label:<22} {0:>9}")
            continue
        losses = {name: estimate[name] - signoff[name] for name in names}
        worst = max(names, key=losses.get)
        mean = sum(losses.values()) / len(losses)
        least = min(signoff[name] for name in names)
        lines.append(f"{label:<22} {len(names):>9} {mean:>7.2f} {percentile(losses.values(), 0.99):>7.2f} "
                     f"{losses[worst]:>7.2f} {least:>11.2f}  {worst}")
        if worst_all is None or losses[worst] > worst_all:
            worst_all = losses[worst]
    lines.append(f"worst loss over every endpoint {worst_all:.1f} ps")
    lines.append("")
    lines.append(f"{mode} at FF by the estimate's band (ps)")
    lines.append(f"{'estimate':<22} {'endpoints':>9} {'mean':>7} {'p99':>7} {'worst':>7} {'least slack':>11}  worst endpoint")
    worst_near = None
    for low, high in BANDS:
        names = [name for name in estimate if low <= estimate[name] < high]
        label = (f"below {high:g}" if low == -math.inf else f"{low:g} and above" if high == math.inf
                 else f"{low:g} to {high:g}")
        if not names:
            lines.append(f"{label:<22} {0:>9}")
            continue
        losses = {name: estimate[name] - signoff[name] for name in names}
        worst = max(names, key=losses.get)
        least = min(signoff[name] for name in names)
        lines.append(f"{label:<22} {len(names):>9} {sum(losses.values()) / len(losses):>7.2f} "
                     f"{percentile(losses.values(), 0.99):>7.2f} {losses[worst]:>7.2f} {least:>11.2f}  {worst}")
        if high <= near and (worst_near is None or losses[worst] > worst_near):
            worst_near = losses[worst]
        if low >= near and losses[worst] >= low:
            fail(f"{mode}: an endpoint estimated at {low:g} ps or more loses {losses[worst]:.1f} ps ({worst}), "
                 f"so the band's own estimate does not cover its loss")
    if worst_near is None:
        fail(f"{mode}: no endpoint with an estimate below {near:g} ps")
    lines.append(f"every band from {near:g} ps up keeps its worst loss below its lower edge, so the estimate "
                 f"itself covers the loss there")
    lines.append(f"worst loss of the endpoints estimated below {near:g} ps, where the repair's margin acts, "
                 f"{worst_near:.1f} ps; margin = that loss + guard = {worst_near + guard:.1f} ps")
    # The data pins of pass-through stage one take the pt_* ports alone and
    # are repaired to a margin of their own (pass_hold_margin); so are the
    # scan links within a leaf, where the repair's margin acts.
    names = [name for name in estimate if PASS_INPUT.fullmatch(name)]
    if len(names) != PASS_BITS:
        fail(f"{mode}: {len(names)} data pins of pass-through stage one, not {PASS_BITS}")
    lines.append(class_line(f"pass-through inputs ({len(names)} data pins of u_pass_north)", names, estimate,
                            signoff, guard))
    names = [name for name in leaves if name in signoff and estimate[name] < near]
    if not names:
        fail(f"{mode}: no scan link within a leaf estimated below {near:g} ps")
    lines.append(class_line(f"scan links within a leaf estimated below {near:g} ps ({len(names)} of {len(leaves)})",
                            names, estimate, signoff, guard))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the final stage")
    parser.add_argument("--records", required=True, nargs="+", help="hold repair records (hold_buffers.txt)")
    parser.add_argument("--estimate", required=True, help="hold_estimate_fast.tsv of the global route stage")
    parser.add_argument("--signoff", required=True, help="output folder of a whole sign-off run")
    parser.add_argument("--guard", type=float, default=3.0, help="guard added to the worst loss (ps)")
    parser.add_argument("--near", type=float, default=40.0, choices=[0.0, 20.0, 40.0, 100.0],
                        help="upper edge of the bands whose worst loss sets the margin (ps)")
    parser.add_argument("--out", required=True, help="folder for hold_correlation.txt")
    parser.add_argument("--platform", default=KIT_DIR, help="the kit's folder (default: %(default)s)")
    options = parser.parse_args()

    try:
        estimate = read_estimate(options.estimate)
        tables = {mode: read_signoff(os.path.join(options.signoff, "timing", mode, "FF", "sta.tsv"))
                  for mode in MODES}
        names, _ = read_records(options.records)
        design = Design(options.netlist, options.platform)
    except InputError as error:
        fail(str(error))
    recorded = set(names) & set(design.instances)

    # The estimate comes from the layout's functional constraints, so it must
    # hold exactly func's endpoints. Scan shift may time a few more (scan_out),
    # which are listed and left out of its table.
    lines = [f"hold_correlation: estimate {options.estimate}", f"hold_correlation: sign-off {options.signoff}"]
    for mode in MODES:
        only_estimate = sorted(set(estimate) - set(tables[mode]))
        only_signoff = sorted(set(tables[mode]) - set(estimate))
        if mode != "func":
            only_signoff = [name for name in only_signoff if name in tables["func"]]
        if only_estimate or only_signoff:
            fail(f"{mode}: {len(only_estimate)} endpoints only in the estimate "
                 f"({', '.join(only_estimate[:3]) or '-'}) and {len(only_signoff)} only in sign-off "
                 f"({', '.join(only_signoff[:3]) or '-'})")
        left = sorted(set(tables[mode]) - set(estimate))
        if left:
            lines.append(f"hold_correlation: {mode}: {len(left)} endpoints that only this mode times have no "
                         f"estimate and are left out: {', '.join(left[:4])}{' ...' if len(left) > 4 else ''}")

    groups = {name: endpoint_group(design, recorded, name) for name in estimate}
    leaves = leaf_links(design, estimate)
    for mode in MODES:
        lines.append("")
        lines.extend(table(mode, estimate, tables[mode], groups, options.guard, options.near, leaves))
    write_report(options.out, "hold_correlation.txt", lines)


if __name__ == "__main__":
    main()
