#!/usr/bin/env python3
"""Runs of the bench over tests, seeds and clock periods, side by side.

Each bench binary (NAME=PATH) runs every test at every period for every seed,
as the sign-off command runs the bench: a run passes when its last line is
BENCH PASS, with no BENCH FAIL, error, failed assertion or crash, and a zero
exit status. The lines of the loss monitor (tb/idr_loss_monitor.sv), which it
prints after the verdict, and the simulator's closing report (lines that
start with '- ') are set aside for that rule. A run that times out fails, and
so does a stall run whose monitor printed only some of its tracks.

Writes OUT/runs.csv (a row a run) and OUT/summary.rst (tables), and the log of
each run under OUT/logs. Exits 1 when a run of a judged binary fails, 2 on a
usage or run error.

    bench_seeds.py --binary mended=build/x/bench --tests stall,workload \\
        --seeds 1-30 --periods 1.0,1.111 --jobs 8 --out DIR [--judge mended]
"""

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import time

TRACKS = 8

RE_SUMMARY = re.compile(r"(\d+) beats in, (\d+) segments out \((\d+) decoded, (\d+) erased, (\d+) lost\), "
                        r"(\d+) erased bytes, (\d+) cycles")
RE_LOSS = re.compile(r"^LOSS track (\d) overrun (\d+) blocked_mark (\d+) dropped_beats (\d+)$")
RE_ROUNDS = re.compile(r"stall: (\d+) closing rounds after the last stall")
RE_TRACK_LOST = re.compile(r"stall: track (\d) lost (\d+) segments that C1 shows")
RE_MISMATCH = re.compile(r"MISMATCH (.*)$")


def seed_list(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    return seeds


def judge(log_lines, status):
    """Verdict and cause of one run from its log and exit status."""
    lines = [line for line in log_lines
             if line.strip() and not RE_LOSS.match(line.strip()) and not line.startswith("- ")]
    for line in lines:
        match = RE_MISMATCH.search(line)
        if match:
            return "fail", match.group(1)
    for line in lines:
        if "BENCH FAIL" in line:
            return "fail", line.strip()
    for line in lines:
        if "%Error" in line or "Assertion failed" in line:
            return "fail", line.strip()
    if status != 0:
        return "fail", f"exit status {status}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "fail", "last line is not BENCH PASS"
    return "pass", ""


def run_one(job):
    name, binary, test, period, seed, out, timeout = job
    log_path = os.path.join(out, "logs", f"{name}_{test}_{period}_{seed}.log")
    command = [binary, f"+test={test}", f"+seed={seed}", f"+period_ns={period}"]
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
        timed_out = False
    except subprocess.TimeoutExpired:
        status = -1
        timed_out = True
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    if timed_out:
        verdict, cause = "fail", f"time-out after {timeout} s"
    else:
        verdict, cause = judge(lines, status)

    row = {"bench": name, "test": test, "period_ns": period, "seed": seed, "verdict": verdict,
           "cause": cause, "seconds": f"{seconds:.1f}", "cycles": "", "lost_c1": "", "rounds": ""}
    for track in range(TRACKS):
        row[f"t{track}_lost_c1"] = ""
        row[f"t{track}_overrun"] = ""
        row[f"t{track}_blocked"] = ""
    loss_seen = 0
    for line in lines:
        text = line.strip()
        match = RE_SUMMARY.search(text)
        if match:
            row["cycles"] = match.group(7)
            row["lost_c1"] = match.group(5)
        match = RE_ROUNDS.search(text)
        if match:
            row["rounds"] = match.group(1)
        match = RE_TRACK_LOST.search(text)
        if match:
            row[f"t{match.group(1)}_lost_c1"] = match.group(2)
        match = RE_LOSS.match(text)
        if match:
            track = match.group(1)
            row[f"t{track}_overrun"] = match.group(2)
            row[f"t{track}_blocked"] = match.group(3)
            loss_seen += 1
    if loss_seen not in (0, TRACKS):
        row["verdict"] = "fail"
        row["cause"] = (row["cause"] + "; " if row["cause"] else "") + f"{loss_seen} of {TRACKS} loss lines"
    return row


def summary(rows, benches, tests, periods, seeds):
    columns = [(name, period) for name in benches for period in periods]
    out = ["Runs of the bench over seeds", "============================", "",
           f"Seeds {seeds[0]} to {seeds[-1]} at {', '.join(periods)} ns, written by scripts/bench_seeds.py. A column",
           "names the bench and simulator, then the period in ns.", ""]

    def table(title, header, body):
        # reStructuredText simple table
        widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        out.extend([title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
                    rule])
        for row in body:
            out.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        out.extend([rule, ""])

    def pick(name, period, test=None, seed=None):
        return [r for r in rows if r["bench"] == name and r["period_ns"] == period
                and (test is None or r["test"] == test) and (seed is None or r["seed"] == seed)]

    header = ["test"] + [f"{name} {period}" for name, period in columns]
    body = []
    for test in tests:
        line = [test]
        for name, period in columns:
            mine = pick(name, period, test)
            passed = sum(1 for r in mine if r["verdict"] == "pass")
            failing = [str(r["seed"]) for r in sorted(mine, key=lambda r: r["seed"]) if r["verdict"] != "pass"]
            line.append(f"{passed} of {len(mine)}" + (f" (fails {', '.join(failing)})" if failing else ""))
        body.append(line)
    table("Runs passed, by test", header, body)

    failures = sorted((r for r in rows if r["verdict"] != "pass"),
                      key=lambda r: (r["bench"], r["test"], r["period_ns"], r["seed"]))
    if failures:
        out.extend(["Failing runs and their first error:", ""])
        for r in failures:
            out.append(f"- {r['bench']}, {r['test']}, {r['period_ns']} ns, seed {r['seed']}: {r['cause']}")
        out.append("")

    if "stall" in tests:
        header = ["seed"] + [f"{name} {period}" for name, period in columns]
        body = []
        for seed in seeds:
            line = [str(seed)]
            for name, period in columns:
                match = pick(name, period, "stall", seed)
                if not match:
                    line.append("(no run)")
                    continue
                text = "pass" if match[0]["verdict"] == "pass" else "FAIL"
                if match[0]["rounds"] != "":
                    text += f" ({match[0]['rounds']})"
                line.append(text)
            body.append(line)
        table("test=stall, seed by seed, with the closing rounds after the last stall where the bench prints them",
              header, body)

        header = ["track"] + [f"{name} {period}" for name, period in columns]
        counted = {}
        for name, period in columns:
            counted[(name, period)] = [r for r in pick(name, period, "stall")
                                       if all(r[f"t{t}_overrun"] != "" for t in range(TRACKS))]
        body = []
        for track in range(TRACKS):
            line = [str(track)]
            for name, period in columns:
                mine = counted[(name, period)]
                overrun = [int(r[f"t{track}_overrun"]) for r in mine]
                blocked = [int(r[f"t{track}_blocked"]) for r in mine]
                line.append(f"{sum(overrun)} / {sum(blocked)} ({sum(1 for v in blocked if v > 0)})")
            body.append(line)
        line = ["runs"]
        for name, period in columns:
            line.append(f"{len(counted[(name, period)])} of {len(pick(name, period, 'stall'))}")
        body.append(line)
        table("test=stall, lost segments by kind: overrun / blocked mark summed over the runs that print the "
              "loss monitor's counts (tb/idr_loss_monitor.sv), and in brackets the runs with a blocked-mark loss "
              "on the track. A run that stops on an error prints no counts.", header, body)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--binary", action="append", required=True, help="NAME=PATH of a bench binary")
    parser.add_argument("--tests", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--periods", required=True)
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--judge", action="append", default=None,
                        help="names whose failures set the exit status (default: all)")
    args = parser.parse_args()

    binaries = []
    for item in args.binary:
        if "=" not in item:
            print(f"bench_seeds: --binary {item} is not NAME=PATH", file=sys.stderr)
            return 2
        name, path = item.split("=", 1)
        if not os.access(path, os.X_OK):
            print(f"bench_seeds: {path} is not an executable", file=sys.stderr)
            return 2
        binaries.append((name, os.path.abspath(path)))
    tests = args.tests.split(",")
    periods = args.periods.split(",")
    seeds = seed_list(args.seeds)
    os.makedirs(os.path.join(args.out, "logs"), exist_ok=True)

    jobs = [(name, path, test, period, seed, args.out, args.timeout)
            for name, path in binaries for test in tests for period in periods for seed in seeds]
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row in pool.map(run_one, jobs):
            rows.append(row)

    fields = list(rows[0].keys())
    with open(os.path.join(args.out, "runs.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    text = summary(rows, [name for name, _ in binaries], tests, periods, seeds)
    with open(os.path.join(args.out, "summary.rst"), "w") as handle:
        handle.write(text)

    judged = args.judge or [name for name, _ in binaries]
    failed = [r for r in rows if r["bench"] in judged and r["verdict"] != "pass"]
    for name, _ in binaries:
        mine = [r for r in rows if r["bench"] == name]
        passed = sum(1 for r in mine if r["verdict"] == "pass")
        print(f"bench_seeds: {name}: {passed} of {len(mine)} runs passed")
    print(f"bench_seeds: {len(failed)} failing runs of {', '.join(judged)}; table in {args.out}/summary.rst")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
