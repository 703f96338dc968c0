#!/usr/bin/env python3
"""Compare the fresh sessions on the hand-off views with the sign-off and with flat timing."""
import argparse
import json
import math
import os
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
problems = []


def read_figures(path):
    if not os.path.isfile(path):
        problems.append(f"{path}: missing")
        return None
    figures = {"wns": {}, "port": {}, "boundary": {}, "path": {}}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "wns" and len(fields) == 3:
                figures["wns"][fields[1]] = float(fields[2])
            elif fields[0] == "port" and len(fields) == 4:
                figures["port"][fields[1]] = (fields[2], fields[3])
            elif fields[0] == "path" and len(fields) == 6:
                label, check, start, end = fields[1:5]
                # a path is known by its top register, and a path into a partition by the copy too
                key = (start, end.split("/")[0]) if label == "into" else (end,)
                paths = figures["path"].setdefault((label, check), {})
                paths[key] = min(float(fields[5]), paths.get(key, float("inf")))
            elif fields[0] == "boundary" and len(fields) >= 4:
                figures["boundary"].setdefault((fields[1], fields[2]), float(fields[3]))
            elif fields[0] not in ("session", "clock", "end") and "_" not in fields[0]:
                problems.append(f"{path}: line not understood: {line.strip()}")
    return figures


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--reports", required=True, help="folder with each level's sign-off report.json")
    parser.add_argument("--flat", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--slack-ps", type=float, required=True)
    parser.add_argument("--port-ps", type=float, required=True)
    parser.add_argument("--boundary-ps", type=float, required=True)
    args = parser.parse_args()

    lines = ["level          mode  corner   check  sign-off_ps  hand-off_ps  difference_ps  ports  worst_port_difference_ps"]
    for level in args.levels:
        report_path = os.path.join(args.reports, level, "report.json")
        if not os.path.isfile(report_path):
            problems.append(f"{report_path}: missing")
            continue
        with open(report_path) as source:
            report = json.load(source)
        if report.get("verdict") != "PASS":
            problems.append(f"{report_path}: verdict {report.get('verdict')}, not PASS")
        signed = report.get("figures", {})
        for mode in args.modes:
            for corner, key in CORNERS.items():
                reference = read_figures(os.path.join(args.handoff, level, "timing", f"{mode}_{corner}.txt"))
                fresh = read_figures(os.path.join(args.handoff, "check", f"{level}_{mode}_{corner}.txt"))
                if reference is None or fresh is None:
                    continue
                worst_port = 0.0
                if set(reference["port"]) != set(fresh["port"]) or not reference["port"]:
                    problems.append(f"{level} {mode} {corner}: the sessions time different ports")
                for port, sides in reference["port"].items():
                    for before, after in zip(sides, fresh["port"].get(port, (None, None))):
                        first, second = number(before), number(after or "")
                        if (first is None) != (second is None):
                            problems.append(f"{level} {mode} {corner}: {port} timed in one session only")
                        elif first is not None:
                            worst_port = max(worst_port, abs(first - second))
                if worst_port > args.port_ps:
                    problems.append(f"{level} {mode} {corner}: port slack moved {worst_port:.2f} ps")
                for check in ("setup", "hold"):
                    name = f"{check}_slack_{mode}_{key}_ns"
                    if name not in signed or check not in fresh["wns"]:
                        problems.append(f"{level} {mode} {corner}: no {check} figure")
                        continue
                    expected = signed[name] * 1000.0
                    measured = fresh["wns"][check]
                    difference = measured - expected
                    if abs(difference) > args.slack_ps:
                        problems.append(f"{level} {mode} {corner} {check}: {measured:.1f} ps against {expected:.1f} ps")
                    lines.append(f"{level:14} {mode:5} {corner:8} {check:6} {expected:11.1f} {measured:12.1f} "
                                 f"{difference:14.1f} {len(fresh['port']):6} {worst_port:25.2f}")

    lines.append("")
    lines.append("corner  paths                 flat_ps  partition_view_ps  difference_ps")
    for corner in ("slow", "fast"):
        flat = read_figures(os.path.join(args.flat, f"func_{corner}.txt"))
        view = read_figures(os.path.join(args.handoff, "check", f"hif_top_func_{corner}.txt"))
        if flat is None or view is None:
            continue
        for direction in ("into", "out"):
            for check in ("setup", "hold"):
                key = (direction, check)
                seen, listed = view["path"].get(key, {}), flat["path"].get(key, {})
                if not seen or not listed:
                    problems.append(f"boundary {corner} {direction} {check}: no paths listed")
                    continue
                difference = min(seen.values()) - min(listed.values())
                if abs(difference) > args.boundary_ps:
                    problems.append(f"boundary {corner} {direction} {check}: {difference:.1f} ps from flat timing")
                lines.append(f"{corner:7} worst {direction:4} {check:5} {min(listed.values()):8.1f} "
                             f"{min(seen.values()):18.1f} {difference:14.1f}")

        # path by path: the top register and the partition copy at the other end
        for direction in ("into", "out"):
            for check in ("setup", "hold"):
                key = (direction, check)
                seen, listed = view["path"].get(key, {}), flat["path"].get(key, {})
                common = set(seen) & set(listed)
                if not common:
                    problems.append(f"boundary {corner} {direction} {check}: no path in both sessions")
                    continue
                # The view may be pessimistic, but it must not show more slack
                # than the netlist by more than the margin.
                differences = sorted((seen[path] - listed[path], path) for path in common)
                optimistic = [item for item in differences if item[0] > args.boundary_ps]
                pessimistic = [item for item in differences if item[0] < -args.boundary_ps]
                for difference, path in (differences[-1], differences[0]):
                    lines.append(f"{corner:7} {len(common):5} {direction:4} {check:5} {listed[path]:8.1f} "
                                 f"{seen[path]:18.1f} {difference:14.1f}  {' '.join(path)}")
                lines.append(f"{'':13} {len(optimistic)} paths over +{args.boundary_ps} ps, {len(pessimistic)} under "
                             f"-{args.boundary_ps} ps, {len(seen) - len(common)} and {len(listed) - len(common)} "
                             f"in one session only")
                for difference, path in optimistic[::-1][:5]:
                    problems.append(f"boundary {corner} {direction} {check}: {' '.join(path)} "
                                    f"{seen[path]:.1f} ps through the view, {listed[path]:.1f} ps flat")

    print("\n".join(lines))
    for problem in problems:
        print(f"handoff-check: {problem}")
    if problems:
        sys.exit(1)
    print(f"handoff-check: passed (sign-off slack within {args.slack_ps} ps, ports within {args.port_ps} ps, "
          f"no path through the partition's view more than {args.boundary_ps} ps above flat timing)")


if __name__ == "__main__":
    main()
