#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# SRAM power at one access a cycle, mW (estimates)
MACRO_MW = {"fakeram7_256x256": 8.0, "fakeram_256x128": 4.5, "fakeram7_128x64": 2.0,
            "fakeregfile_128x64": 2.0, "fakeregfile_64x64": 2.0}
SINGLE_PORT = {"fakeram7_256x256", "fakeram_256x128", "fakeram7_128x64"}
LIMITS = {"idle": 0.14, "halfrate": 0.62}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
MIN_ANNOTATED = 0.90
PARTITIONS = 4

WINDOW = re.compile(r"^WINDOW from_ns (\S+) to_ns (\S+) cycles (\d+) frames (\d+)")
SRAM = re.compile(r"^SRAM (\S+) \S+ reads (\d+) writes (\d+)")
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
ANNOTATED = re.compile(r"^(saif|vcd|unannotated)\s+(\d+)")


def read_log(path):
    window, macros = None, []
    for line in Path(path).read_text(errors="replace").splitlines():
        if match := WINDOW.match(line):
            window = {"from_ns": float(match[1]), "to_ns": float(match[2]), "cycles": int(match[3]),
                      "frames": int(match[4])}
        elif match := SRAM.match(line):
            macros.append((match[1], int(match[2]), int(match[3])))
    return window, macros


def read_report(path):
    groups, annotated, unannotated = {}, 0, 0
    for line in Path(path).read_text(errors="replace").splitlines():
        if match := GROUP.match(line):
            groups[match[1]] = float(match[5]) * 1e3
        elif match := ANNOTATED.match(line):
            if match[1] == "unannotated":
                unannotated = int(match[2])
            else:
                annotated += int(match[2])
    if "Total" not in groups:
        raise ValueError(f"{path}: no power table")
    return groups, annotated, unannotated


def macro_power(macros, cycles):
    total = 0.0
    for kind, reads, writes in macros:
        accesses = reads + writes if kind in SINGLE_PORT else max(reads, writes)
        total += MACRO_MW[kind] * accesses / cycles
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with WORKLOAD.log and WORKLOAD.SCOPE.rpt")
    parser.add_argument("--partitions", nargs="+", required=True, help="partition instances measured")
    parser.add_argument("--top", action="store_true", help="the top level's own cells are measured as well")
    parser.add_argument("--workloads", nargs="+", default=["workload", "halfrate", "idle"])
    args = parser.parse_args()

    # the mean of the partitions measured stands in for the others
    weight = PARTITIONS / len(args.partitions)
    scopes = [(scope, weight) for scope in args.partitions] + ([("top", 1.0)] if args.top else [])

    folder = Path(args.dir)
    problems = []
    cells = {}
    print(f"{'workload':10} {'cycles':>7} {'scope':16} {'seq mW':>8} {'comb mW':>8} {'clock mW':>8} "
          f"{'cells mW':>9} {'annotated':>9}")
    for workload in args.workloads:
        try:
            window, macros = read_log(folder / f"{workload}.log")
        except OSError as error:
            problems.append(str(error))
            continue
        if window is None or window["cycles"] < 1000:
            problems.append(f"{workload}: no activity window in the log")
            continue
        total = 0.0
        for scope, weight in scopes:
            try:
                groups, annotated, unannotated = read_report(folder / f"{workload}.{scope}.rpt")
            except (OSError, ValueError) as error:
                problems.append(str(error))
                continue
            share = annotated / max(1, annotated + unannotated)
            power = sum(groups.get(group, 0.0) for group in CELL_GROUPS)
            total += power * weight
            print(f"{workload:10} {window['cycles']:7} {scope + f' x{weight:g}':16} {groups.get('Sequential', 0):8.2f} "
                  f"{groups.get('Combinational', 0):8.2f} {groups.get('Clock', 0):8.2f} {power:9.2f} {share:9.1%}")
            if share < MIN_ANNOTATED:
                problems.append(f"{workload} {scope}: {share:.1%} of pins annotated from the simulation, "
                                f"{MIN_ANNOTATED:.0%} needed")
        cells[workload] = total
        print(f"{workload:10} standard cells {total:.2f} mW, macros {macro_power(macros, window['cycles']):.2f} mW "
              f"(estimate)")

    if "workload" in cells and cells["workload"] > 0:
        for workload, limit in LIMITS.items():
            if workload not in cells:
                continue
            ratio = cells[workload] / cells["workload"]
            verdict = "ok  " if ratio <= limit else "FAIL"
            print(f"{verdict} {workload}/workload standard-cell power {ratio:.1%} (at most {limit:.0%})")
            if ratio > limit:
                problems.append(f"{workload}: {ratio:.1%} of the sustained workload's power, limit {limit:.0%}")
    else:
        problems.append("no standard-cell power of the sustained workload")
    if not args.top:
        problems.append("the top level's cells are not measured, so the ratios are the partitions' alone")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"check-power: {len(problems)} failed")
        sys.exit(1)
    print("check-power: passed")


if __name__ == "__main__":
    main()
