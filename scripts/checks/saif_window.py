#!/usr/bin/env python3

import re
import sys
from pathlib import Path

WINDOW = re.compile(r"^WINDOW from_ns (\S+) to_ns (\S+)")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


# The dump starts when the window opens, but the simulator counts the
# duration and the time at each value from zero. The duration is set to the
# window, and the times at 0 and 1 are scaled to it, so only the toggle counts
# are exact.
def main():
    log, saif = sys.argv[1], Path(sys.argv[2])
    window = None
    for line in Path(log).read_text(errors="replace").splitlines():
        if match := WINDOW.match(line):
            window = float(match[2]) - float(match[1])
        elif line.startswith("BENCH FAIL"):
            sys.exit(f"saif_window: the testbench failed in {log}: {line}")
    if not window or window <= 0 or not saif.exists():
        sys.exit(f"saif_window: no activity window in {log}, or no {saif}")

    text = saif.read_text()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        sys.exit(f"saif_window: {saif} has no TIMESCALE or DURATION")
    unit_ns = int(scale[1]) * UNITS[scale[2]]
    ticks = round(window / unit_ns)
    ratio = ticks / int(duration[1])

    def scaled(match):
        return f"({match[1]} {round(int(match[2]) * ratio)})"

    text = text[:duration.start()] + f"(DURATION {ticks})" + text[duration.end():]
    text = re.sub(r"\((T0|T1|TX|TZ)\s+(\d+)\)", scaled, text)
    saif.write_text(text)
    print(f"saif_window: {saif.name} over {window:.1f} ns")


if __name__ == "__main__":
    main()
