#!/usr/bin/env python3

import argparse
import gzip
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Liberty gives the clock gates no function, so the models made from it leave
# them out. These follow the statetable: a latch open while CLK is low,
# enabled by ENA or SE.
GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open_q;
  always @(CLK or ENA or SE) if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
"""


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    gates = set()
    with tempfile.TemporaryDirectory() as scratch:
        plain = []
        for number, name in enumerate(args.libs):
            text = read_text(Path(name))
            gates.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+)", text))
            copy = Path(scratch) / f"lib{number}.lib"
            copy.write_text(text)
            plain.append(str(copy))
        models = Path(scratch) / "cells.v"
        reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in plain)
        result = subprocess.run([args.yosys, "-q", "-p", f"{reads}; write_verilog -noattr {models}"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not models.exists():
            sys.exit(f"cell models: yosys failed\n{result.stderr[-2000:]}")
        text = models.read_text()

    written = set(re.findall(r"^module\s+(\w+)", text, re.M))
    missing = sorted(gates - written)
    if not missing and not gates:
        sys.exit("cell models: no clock gate in the libraries")
    text += "".join(GATE_MODEL.format(name=name) for name in missing)
    Path(args.output).write_text(text)
    print(f"cell models: {len(written) + len(missing)} cells, {len(missing)} clock gates added")


if __name__ == "__main__":
    main()
