#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)")
NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(TZ \d+\))? \(TX (\d+)\)(?: \(TB \d+\))? \(TC (\d+)\)\)")
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "endmodule"}


# cell pins of each net of a flat netlist module
def connections(netlist, module):
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        sys.exit(f"saif_pins: no module {module} in {netlist}")
    end = text.index("endmodule", start.end())
    pins = {}
    for statement in text[start.end():end].split(";"):
        match = STATEMENT.match(statement)
        if not match or match[1] in KEYWORDS:
            continue
        instance = match[2].lstrip("\\")
        for pin, net in PIN.findall(match[3]):
            pins.setdefault(net.lstrip("\\"), []).append((instance, pin))
    return pins


# Net activities of one scope of the simulator's SAIF, by the net's own name.
# The file is indented by depth: an instance at indent i is at depth i, and
# its nets are at indent i + 2.
def activities(saif, scope):
    header, nets, path = [], {}, []
    target = scope.split("/")
    with open(saif) as lines:
        for line in lines:
            indent = len(line) - len(line.lstrip())
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                path = path[:indent - 1] + [stripped.split(None, 1)[1]]
            elif not path:
                if stripped:
                    header.append(line)
            elif (match := NET.match(line)) and path[:indent - 2] == target and len(path) >= indent - 2:
                nets[match[1].replace("\\", "")] = match.groups()[1:]
    return header, nets


# The power tool takes a SAIF's activities for the pins of the cells in it, so
# the nets that the simulator counts are given to every cell pin on them.
# Cell names are written as they are, without escapes, which is how the power
# tool finds them.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("saif")
    parser.add_argument("scope")
    parser.add_argument("output")
    args = parser.parse_args()

    pins = connections(args.netlist, args.module)
    header, nets = activities(args.saif, args.scope)
    if not nets:
        sys.exit(f"saif_pins: no nets of {args.scope} in {args.saif}")
    cells = {}
    for net, values in nets.items():
        for instance, pin in pins.get(net, []):
            cells.setdefault(instance, []).append((pin, values))

    with open(args.output, "w") as out:
        out.writelines(header)
        path = args.scope.split("/")
        for level, name in enumerate(path):
            out.write(" " * level + f"(INSTANCE {name}\n")
        for instance, entries in cells.items():
            out.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, (low, high, unknown, toggles) in entries:
                out.write(f"({pin} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n")
            out.write("))\n")
        out.write(")" * len(path) + "\n)\n")
    print(f"saif_pins: {len(nets)} nets of {args.scope}, {sum(len(v) for v in cells.values())} pins of "
          f"{len(cells)} cells")


if __name__ == "__main__":
    main()
