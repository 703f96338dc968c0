#!/usr/bin/env python3

import argparse
import re
import sys

SHIFT = re.compile(r"^SHIFT (\d+) (\S+) (\S+)")
MIN_SAMPLES = 500


def bits(text, chains):
    value = []
    digits = text.rjust((chains + 3) // 4, "0")
    for digit in reversed(digits):
        for position in range(4):
            value.append(None if digit in "xXzZ" else (int(digit, 16) >> position) & 1)
    return value[:chains]


def read_shift(path, chains):
    inputs, outputs = [], []
    ended = False
    with open(path, errors="replace") as log:
        for line in log:
            if line.startswith("SHIFT END"):
                ended = True
            elif match := SHIFT.match(line):
                inputs.append(bits(match[2], chains))
                outputs.append(bits(match[3], chains))
    return inputs, outputs, ended


# the cycles from an input to the output, and whether the chain inverts; the
# output may stay unknown for an edge or two past the chain's length
def trace(sent, seen):
    cycles = len(sent)
    for delay in range(cycles - MIN_SAMPLES):
        known = next((c for c in range(delay, delay + 3) if seen[c] is not None), None)
        if known is None:
            continue
        inverted = seen[known] ^ sent[known - delay]
        if all(seen[c] == sent[c - delay] ^ inverted for c in range(known, cycles)):
            return delay, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--group", action="append", default=[], metavar="FIRST-LAST",
                        help="chains that must be balanced")
    parser.add_argument("--report", help="the layout's chain report, to compare lengths")
    args = parser.parse_args()

    inputs, outputs, ended = read_shift(args.log, args.chains)
    if not ended or not inputs:
        sys.exit(f"check-scan: {args.log} holds no complete shift")

    planned = {}
    if args.report:
        for line in open(args.report):
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                planned[int(fields[0])] = (int(fields[1]), int(fields[2]) % 2)

    problems = []
    lengths = {}
    for chain in range(args.chains):
        sent = [row[chain] for row in inputs]
        seen = [row[chain] for row in outputs]
        delay, inverted = trace(sent, seen)
        if delay is None:
            problems.append(f"chain {chain}: scan_out[{chain}] does not follow scan_in[{chain}]")
            continue
        # the output shows an edge's capture at that edge, so a chain of n flops is n - 1 edges late
        lengths[chain] = delay + 1
        note = ""
        if chain in planned:
            flops, odd = planned[chain]
            note = f", {flops} in the layout's report"
            if flops != lengths[chain] or odd != inverted:
                problems.append(f"chain {chain}: {lengths[chain]} flops shifted, inverting {inverted}, "
                                f"the report has {flops} flops, inverting {odd}")
        print(f"chain {chain:2}: {lengths[chain]} flops, {'inverting' if inverted else 'not inverting'}{note}")

    for group in args.group:
        first, _, last = group.partition("-")
        members = [lengths[c] for c in range(int(first), int(last or first) + 1) if c in lengths]
        if members and max(members) - min(members) > 1:
            problems.append(f"chains {group} unbalanced: {min(members)} to {max(members)} flops")
        elif members:
            print(f"chains {group}: {min(members)} to {max(members)} flops")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"check-scan: {len(problems)} failed")
        sys.exit(1)
    print(f"check-scan: {args.chains} chains shift")


if __name__ == "__main__":
    main()
