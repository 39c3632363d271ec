#!/usr/bin/env python3
"""Hold at the fast corner on the paths that A1 changes, against A0's reserve.

Usage: eco_hold.py RESERVE_PINS ECO_DIR A1_DEF A0_SIGNOFF A1_SIGNOFF RESERVE_PS
"""

import re
import sys

MODES = ("func", "scan_shift")


def fail(message):
    print(f"eco_hold: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def reserve_instances(path):
    names = {instance_of(line) for line in read_lines(path) if line and not line.startswith("#")}
    if not names:
        fail(f"no clock pin in {path}")
    return names


def touched_loads(eco_dir, def_path):
    """Data pins that the rerouted nets of A1 reach, by the A1 DEF."""
    touched = {line.strip() for line in read_lines(f"{eco_dir}/touched_nets.txt") if line.strip()}
    if not touched:
        fail(f"no net in {eco_dir}/touched_nets.txt")
    text = "\n".join(read_lines(def_path))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {def_path}")
    loads = set()
    found = set()
    for statement in text[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name not in touched:
            continue
        found.add(name)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if instance != "PIN":
                loads.add(f"{instance.replace(chr(92), '')}/{pin}")
    missing = touched - found
    if missing:
        fail(f"{len(missing)} rerouted nets missing from {def_path}, such as {sorted(missing)[0]}")
    return loads


def new_flops(eco_dir):
    flops = set()
    for line in read_lines(f"{eco_dir}/registers.txt"):
        fields = line.split()
        if len(fields) != 2:
            fail(f"unreadable line in {eco_dir}/registers.txt: {line}")
        flops.add(fields[1])
    if not flops:
        fail(f"no register in {eco_dir}/registers.txt")
    return flops


def hold_slacks(signoff_dir, mode):
    path = f"{signoff_dir}/timing/{mode}/FF/sta.tsv"
    slacks = {}
    for line in read_lines(path):
        fields = line.split("\t")
        if fields[:3] == ["slack", "min", "hold"]:
            if len(fields) != 7:
                fail(f"unreadable slack line in {path}: {line}")
            slacks[fields[5].replace("\\", "")] = float(fields[4]) * 1000.0
    if not slacks:
        fail(f"no hold slack in {path}")
    return slacks


def main():
    if len(sys.argv) != 7:
        fail(__doc__.strip().splitlines()[-1])
    reserve_pins, eco_dir, a1_def, a0_dir, a1_dir, reserve = sys.argv[1:]
    reserve = float(reserve)
    reserved = reserve_instances(reserve_pins)
    rerouted = touched_loads(eco_dir, a1_def)
    spares = new_flops(eco_dir)
    groups = [
        ("reserve set of A0", lambda pin: instance_of(pin) in reserved),
        ("loads of the rerouted nets", lambda pin: pin in rerouted),
        ("new paths into spare flops", lambda pin: instance_of(pin) in spares),
    ]
    failures = 0
    print(f"Hold at FF on the paths that A1 changes, reserve {reserve:.1f} ps (ps)")
    print(f"{'group':30} {'mode':10} {'ends':>5} {'A0 least':>9} {'A1 least':>9} {'worst change':>13}  end of worst change")
    for mode in MODES:
        before = hold_slacks(a0_dir, mode)
        after = hold_slacks(a1_dir, mode)
        for name, member in groups:
            ends = [pin for pin in after if member(pin)]
            if not ends:
                fail(f"{name}: no hold endpoint in {mode}")
            both = [pin for pin in ends if pin in before]
            least_after = min(after[pin] for pin in ends)
            least_before = min((before[pin] for pin in both), default=float("nan"))
            change, worst = min(((after[pin] - before[pin], pin) for pin in both), default=(float("nan"), "-"))
            print(f"{name:30} {mode:10} {len(ends):5d} {least_before:9.1f} {least_after:9.1f} {change:13.1f}  {worst}")
            if least_after < 0:
                failures += 1
                print(f"eco_hold: FAIL {name} in {mode}: A1 hold slack {least_after:.1f} ps")
            if change < -reserve:
                print(f"eco_hold: note {name} in {mode}: {worst} lost {-change:.1f} ps, more than the reserve")
    if failures:
        sys.exit(1)
    print("eco_hold: PASS")


if __name__ == "__main__":
    main()
