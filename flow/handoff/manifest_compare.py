#!/usr/bin/env python3
"""Compare a hand-off manifest with the manifest of the run it repeats, file by file."""
import argparse
import csv
import sys


def read_manifest(path):
    try:
        with open(path, newline="") as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
    except OSError as error:
        sys.exit(f"handoff-compare: {path}: {error.strerror}")
    if not rows or any(not row.get("file") or not row.get("sha256") for row in rows):
        sys.exit(f"handoff-compare: {path}: no file and sha256 columns, or no files")

    files = {}
    for row in rows:
        if row["file"] in files:
            sys.exit(f"handoff-compare: {path}: {row['file']} listed twice")
        files[row["file"]] = row
    return files


def label(files):
    runs = sorted({row.get("run") or "?" for row in files.values()})
    commits = sorted({row.get("commit") or "?" for row in files.values()})
    return f"run {', '.join(runs)}, commit {', '.join(commits)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("manifest", help="the manifest of this run")
    parser.add_argument("reference", help="the manifest of the run repeated")
    args = parser.parse_args()

    current = read_manifest(args.manifest)
    reference = read_manifest(args.reference)
    print(f"this run:  {args.manifest} ({label(current)})")
    print(f"reference: {args.reference} ({label(reference)})")

    width = max(len(name) for name in current.keys() | reference.keys())
    print(f"{'state':8} {'file':{width}} {'sha256, this run':64} sha256, reference")
    differ = []
    for name in sorted(current.keys() & reference.keys()):
        mine, theirs = current[name]["sha256"], reference[name]["sha256"]
        state = "equal" if mine == theirs else "differs"
        if mine != theirs:
            differ.append(name)
        print(f"{state:8} {name:{width}} {mine:64} {theirs}")

    only_current = sorted(current.keys() - reference.keys())
    only_reference = sorted(reference.keys() - current.keys())
    for name in only_current:
        print(f"{'only':8} {name:{width}} {current[name]['sha256']:64} (not in the reference)")
    for name in only_reference:
        print(f"{'missing':8} {name:{width}} {'(not in this run)':64} {reference[name]['sha256']}")

    equal = len(current.keys() & reference.keys()) - len(differ)
    summary = (f"{equal} equal, {len(differ)} differ, {len(only_current)} in this run only, "
               f"{len(only_reference)} in the reference only")
    if differ or only_current or only_reference:
        print(f"handoff-compare: failed ({summary})")
        sys.exit(1)
    print(f"handoff-compare: passed ({summary})")


if __name__ == "__main__":
    main()
