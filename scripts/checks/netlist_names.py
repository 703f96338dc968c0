#!/usr/bin/env python3

import re
import sys
from pathlib import Path

NET = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;")
INSTANCE = re.compile(r"^(\s*\w+\s+)(\\\S+|\w+)(\s+\()")


# Verilator refuses an instance that has the name of a net of its module,
# which the layout writes for some clock buffers. Such instances get a suffix.
def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    renamed = 0
    nets = set()
    with source.open() as lines, target.open("w") as out:
        for line in lines:
            if line.startswith("module"):
                nets = set()
            if match := NET.match(line):
                nets.add(match[1])
            elif (match := INSTANCE.match(line)) and match[2] in nets:
                line = f"{match[1]}{match[2]}_cell{match[3]}{line[match.end():]}"
                renamed += 1
            out.write(line)
    print(f"netlist_names: {target}, {renamed} instances renamed")


if __name__ == "__main__":
    main()
