#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

# accesses of the whole design per frame (F), drained image (I), frame that
# adds to a stored sum (F-I) and table word written (T), as derived in the
# chapter Own checks, section Accesses
ACCESSES = {
    "fakeram7_256x256": {"instances": 16, "reads": {"F": 12288}, "writes": {"F": 12288}},
    "fakeram_256x128": {"instances": 16, "reads": {"I": 16384, "F-I": 4096}, "writes": {"F": 4096}},
    "fakeram7_128x64": {"instances": 4, "reads": {"F": 16384}, "writes": {"T": 4}},
    "fakeregfile_128x64": {"instances": 8, "reads": {"F": 98304}, "writes": {"F": 98304}},
    "fakeregfile_64x64": {"instances": 8, "reads": {"F": 131072}, "writes": {"F": 131072}},
}

MIN_CYCLES = 1000

WINDOW = re.compile(r"^WINDOW from_ns (\S+) to_ns (\S+) cycles (\d+) frames (\d+) images (\d+) table_writes (\d+)")
SRAM = re.compile(r"^SRAM (\S+) (\S+) reads (\d+) writes (\d+)")
ASSERTION = re.compile(r"^\s*Time: (\d+)")


# a simulator error is followed by a line with its time, in ps
def read_run(path):
    run = {"window": None, "macros": [], "passed": False, "late_assertions": 0}
    failing = []
    with open(path, errors="replace") as log:
        for line in log:
            if line.startswith("BENCH PASS"):
                run["passed"] = True
            elif match := WINDOW.match(line):
                start, end, cycles, frames, images, table = match.groups()
                run["window"] = {"from_ns": float(start), "to_ns": float(end), "cycles": int(cycles),
                                 "F": int(frames), "I": int(images), "T": int(table)}
            elif match := SRAM.match(line):
                kind, name, reads, writes = match.groups()
                run["macros"].append((kind, name, int(reads), int(writes)))
            elif line.startswith("ERROR:"):
                failing.append(None)
            elif (match := ASSERTION.match(line)) and failing:
                failing[-1] = int(match.group(1))
    if run["window"]:
        opened_ps = run["window"]["from_ns"] * 1000.0
        run["late_assertions"] = sum(1 for time in failing if time is None or time >= opened_ps)
    return run


def allowed(terms, window):
    counts = {"F": window["F"], "I": window["I"], "T": window["T"], "F-I": window["F"] - window["I"]}
    return sum(per * counts[name] for name, per in terms.items())


def check_run(name, run):
    problems = []
    if run["window"] is None:
        return [f"{name}: no window line, the run did not finish"]
    if run["window"]["cycles"] < MIN_CYCLES:
        return [f"{name}: the window held {run['window']['cycles']} cycles, at least {MIN_CYCLES} needed"]
    if not run["passed"]:
        problems.append(f"{name}: the testbench did not pass")
    if run["late_assertions"]:
        problems.append(f"{name}: {run['late_assertions']} assertion failures after the window opened")
    window = run["window"]
    totals = defaultdict(lambda: [0, 0, 0])
    for kind, _, reads, writes in run["macros"]:
        totals[kind][0] += 1
        totals[kind][1] += reads
        totals[kind][2] += writes
    frames = window["F"]
    print(f"{name}: {window['cycles']} cycles from {window['from_ns']:.1f} ns, {frames} frames, "
          f"{window['I']} images, {window['T']} table words")
    print(f"  {'macro':20} {'inst':>4} {'reads':>10} {'allowed':>10} {'writes':>10} {'allowed':>10}"
          f" {'reads/frame':>12} {'writes/frame':>12}")
    for kind, rule in ACCESSES.items():
        count, reads, writes = totals.get(kind, [0, 0, 0])
        read_limit = allowed(rule["reads"], window)
        write_limit = allowed(rule["writes"], window)
        per_frame = (f"{reads / frames:12.0f} {writes / frames:12.0f}" if frames else f"{'-':>12} {'-':>12}")
        print(f"  {kind:20} {count:4} {reads:10} {read_limit:10} {writes:10} {write_limit:10} {per_frame}")
        if count != rule["instances"]:
            problems.append(f"{name}: {count} instances of {kind} counted, {rule['instances']} expected")
        if reads > read_limit:
            problems.append(f"{name}: {kind} read {reads} times, {reads - read_limit} more than its accesses")
        if writes > write_limit:
            problems.append(f"{name}: {kind} written {writes} times, {writes - write_limit} more than its accesses")
    for kind in totals:
        if kind not in ACCESSES:
            problems.append(f"{name}: unknown macro kind {kind}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="NAME=LOG")
    args = parser.parse_args()

    problems = []
    for item in args.runs:
        name, _, path = item.partition("=")
        try:
            run = read_run(path)
        except OSError as error:
            problems.append(f"{name}: {error}")
            continue
        problems += check_run(name, run)

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"check-sram-enables: {len(problems)} failed")
        sys.exit(1)
    print("check-sram-enables: passed")


if __name__ == "__main__":
    main()
