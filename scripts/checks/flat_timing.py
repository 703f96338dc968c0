#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SLACK_KEYS = ("setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing",
              "setup_register_wns_ps", "setup_register_tns_ps", "setup_register_failing",
              "hold_register_wns_ps", "hold_register_tns_ps", "hold_register_failing")
COUNT_KEYS = ("unannotated_loaded", "unannotated_unloaded", "elapsed_s", "peak_kb")
BOUNDARIES = [(direction, check) for direction in ("into", "out") for check in ("setup", "hold")]

NUMBER = r"-?\d+(?:\.\d+)?"
SESSION = re.compile(r"^session (\S+) (\S+)$")
FIGURE = re.compile(rf"^(\w+) ({NUMBER})$")
BOUNDARY = re.compile(rf"^boundary (into|out) (setup|hold) ({NUMBER}) (\S+) (\S+)$")
CLOCK = re.compile(rf"^clock (\S+) (\S+) (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")


def read_summary(path):
    if not Path(path).is_file():
        raise ValueError(f"{path}: no summary, the session did not finish (see {Path(path).with_suffix('.log')})")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path}: no end line, the session did not finish")
    summary = {"figures": {}, "boundary": {}, "clocks": []}
    for line in lines[:-1]:
        if match := SESSION.match(line):
            summary["mode"], summary["corner"] = match[1], match[2]
        elif match := BOUNDARY.match(line):
            summary["boundary"].setdefault((match[1], match[2]), []).append((float(match[3]), match[4], match[5]))
        elif match := CLOCK.match(line):
            summary["clocks"].append((match[1], match[2], int(match[3]), *map(float, match.groups()[3:])))
        elif (match := FIGURE.match(line)) and match[1] in SLACK_KEYS + COUNT_KEYS:
            summary["figures"][match[1]] = float(match[2])
        else:
            raise ValueError(f"{path}: line not understood: {line}")
    missing = [key for key in SLACK_KEYS + COUNT_KEYS if key not in summary["figures"]]
    missing += [f"boundary {d} {c}" for d, c in BOUNDARIES if (d, c) not in summary["boundary"]]
    if "mode" not in summary:
        missing.append("session")
    if not any(group == "chip" for _, group, *_ in summary["clocks"]):
        missing.append("chip clock arrival")
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summaries", nargs="+", help="summary of each session")
    parser.add_argument("--balance-ps", type=float, required=True,
                        help="largest difference between a partition's mean clock arrival and the top's own")
    args = parser.parse_args()

    failures = []
    print("all paths, and (in brackets) paths between registers, which the check judges")
    print(f"{'session':<12} {'setup ps':>9} {'tns ps':>10} {'fail':>5} {'hold ps':>8} {'tns ps':>8} {'fail':>5}"
          f" {'into ps':>8} {'out ps':>8} {'time s':>7} {'peak GB':>8}")
    sessions = []
    for path in args.summaries:
        name = Path(path).stem
        try:
            summary = read_summary(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            print(f"{name:<12} no result")
            continue
        sessions.append((name, summary))
        figures = summary["figures"]
        into = summary["boundary"][("into", "setup")][0][0]
        out = summary["boundary"][("out", "setup")][0][0]
        print(f"{name:<12} {figures['setup_wns_ps']:>9.1f} {figures['setup_tns_ps']:>10.1f}"
              f" {figures['setup_failing']:>5.0f} {figures['hold_wns_ps']:>8.1f} {figures['hold_tns_ps']:>8.1f}"
              f" {figures['hold_failing']:>5.0f} {into:>8.1f} {out:>8.1f} {figures['elapsed_s']:>7.0f}"
              f" {figures['peak_kb'] / 2**20:>8.1f}")
        print(f"{'':<12} {'(' + format(figures['setup_register_wns_ps'], '.1f') + ')':>9}"
              f" {'(' + format(figures['setup_register_tns_ps'], '.1f') + ')':>10}"
              f" {'(' + format(figures['setup_register_failing'], '.0f') + ')':>5}"
              f" {'(' + format(figures['hold_register_wns_ps'], '.1f') + ')':>8}"
              f" {'(' + format(figures['hold_register_tns_ps'], '.1f') + ')':>8}"
              f" {'(' + format(figures['hold_register_failing'], '.0f') + ')':>5}")
        for check in ("setup", "hold"):
            if figures[f"{check}_register_wns_ps"] < 0:
                failures.append(f"{name}: {check} slack between registers {figures[f'{check}_register_wns_ps']:.1f} ps"
                                f" at {figures[f'{check}_register_failing']:.0f} endpoints")
        if figures["unannotated_loaded"] > 0:
            failures.append(f"{name}: {figures['unannotated_loaded']:.0f} loaded drivers without parasitics")

    print()
    print(f"{'session':<12} {'clock':<10} {'group':<14} {'registers':>9} {'min ps':>8} {'max ps':>8}"
          f" {'mean ps':>8} {'skew ps':>8}")
    for name, summary in sessions:
        for clock, group, count, low, high, mean, skew in summary["clocks"]:
            print(f"{name:<12} {clock:<10} {group:<14} {count:>9} {low:>8.1f} {high:>8.1f} {mean:>8.1f} {skew:>8.1f}")

    for name, summary in sessions:
        means = {}
        for clock, group, count, low, high, mean, skew in summary["clocks"]:
            means.setdefault(clock, {})[group] = mean
        balanced = 0
        for clock, groups in means.items():
            partitions = {group: mean for group, mean in groups.items() if group.startswith("u_partition")}
            if "hif_top" not in groups or not partitions:
                continue
            balanced += 1
            for group, mean in partitions.items():
                offset = mean - groups["hif_top"]
                if abs(offset) > args.balance_ps:
                    failures.append(f"{name}: {clock} reaches {group}'s registers {offset:+.1f} ps from the top's"
                                    f" own mean arrival, more than {args.balance_ps:.0f} ps")
        if not balanced:
            failures.append(f"{name}: no clock reaches both the top's own registers and a partition's")

    print()
    for name, summary in sessions:
        for direction, check in BOUNDARIES:
            slack, start, end = summary["boundary"][(direction, check)][0]
            print(f"{name:<12} {direction:<4} {check:<5} {slack:>8.1f} {start} -> {end}")

    for failure in failures:
        print(f"check-flat: {failure}")
    print(f"check-flat: {'fail' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
