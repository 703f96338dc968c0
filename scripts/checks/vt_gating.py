#!/usr/bin/env python3

import re
import sys

LINE = re.compile(r"^VT (\S+) cells (\d+) L (\d+) R (\d+) SL (\d+) flops (\d+) gated (\d+)")
INSTANCES = {"hif_top": 1, "hif_partition": 4}
SLVT_LIMIT = 35.0
GATED_LIMIT = 95.0


def main():
    levels = {}
    for path in sys.argv[1:]:
        for line in open(path, errors="replace"):
            if match := LINE.match(line):
                levels[match[1]] = [int(value) for value in match.groups()[1:]]

    problems = [f"no result for {level}" for level in INSTANCES if level not in levels]
    rows = [(level, INSTANCES.get(level, 1), counts) for level, counts in levels.items()]
    if not problems:
        design = [sum(copies * counts[i] for _, copies, counts in rows) for i in range(6)]
        rows.append(("design", 1, design))

    print(f"{'':14} {'x':>2} {'cells':>8} {'SLVT':>7} {'flops':>7} {'gated':>7}")
    for name, copies, (cells, _, _, slvt, flops, gated) in rows:
        slvt_share = 100.0 * slvt / max(1, cells)
        gated_share = 100.0 * gated / max(1, flops)
        print(f"{name:14} {copies:2} {cells:8} {slvt_share:6.2f}% {flops:7} {gated_share:6.2f}%")
        if cells == 0 or flops == 0:
            problems.append(f"{name}: no cells or no flops read")
        if slvt_share > SLVT_LIMIT:
            problems.append(f"{name}: SLVT cells {slvt_share:.2f}%, at most {SLVT_LIMIT:.0f}%")
        if gated_share < GATED_LIMIT:
            problems.append(f"{name}: {gated_share:.2f}% of flops behind clock gates, at least {GATED_LIMIT:.0f}%")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"check-vt: {len(problems)} failed")
        sys.exit(1)
    print("check-vt: passed")


if __name__ == "__main__":
    main()
