import glob
import json
import re
import sys
from pathlib import Path

MACROS = re.compile(r"^(fakeram|fakeregfile)\w*$")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def expand(patterns, root):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(str(root / pattern)))
        if not matches:
            raise SystemExit(f"check_lists: {pattern} names no file")
        files += [Path(match).relative_to(root) for match in matches]
    return files


def code(path, root):
    return COMMENTS.sub(" ", (root / path).read_text(errors="replace"))


def declared(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def instantiated(text):
    names = re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?\w+\s*\(", text, re.M | re.S)
    return {name for name in names if name not in ("module", "if", "for", "case", "assign", "function", "task")}


def once(name, listed, sources):
    problems = []
    counts = {path: listed.count(path) for path in sources}
    problems += [f"{name}: {path} is not listed" for path, count in counts.items() if count == 0]
    problems += [f"{name}: {path} is listed {count} times" for path, count in counts.items() if count > 1]
    return problems


def package_order(name, files, root):
    problems = []
    seen = set()
    for path in files:
        text = code(path, root)
        used = set(re.findall(r"\b(\w+)::", text)) | set(re.findall(r"\bimport\s+(\w+)\s*::", text))
        own = set(re.findall(r"^\s*package\s+(\w+)", text, re.M))
        problems += [f"{name}: {path} uses package {package} ahead of its file" for package in sorted(used - own - seen)
                     if any(re.search(rf"^\s*package\s+{package}\b", code(other, root), re.M) for other in files)]
        seen |= own
    return problems


def closure(name, files, root):
    texts = {path: code(path, root) for path in files}
    defined = set().union(*map(declared, texts.values()))
    wanted = set().union(*map(instantiated, texts.values()))
    everywhere = {module for path in root.glob("rtl/**/*.sv") for module in declared(code(path.relative_to(root), root))}
    return [f"{name}: module {module} is instantiated but its file is not listed"
            for module in sorted(wanted - defined) if module in everywhere and not MACROS.match(module)]


def main(argv):
    root = Path(__file__).resolve().parent.parent
    top_json, partition_json = (Path(arg) for arg in argv) if len(argv) == 2 else (
        root / "designs/hif_top.json", root / "designs/hif_partition.json")
    top, partition = (json.loads(path.read_text()) for path in (top_json, partition_json))
    sources = [path.relative_to(root) for path in sorted(root.glob("rtl/**/*.sv"))]
    if not sources:
        raise SystemExit("check_lists: no RTL under rtl/")

    top_files = expand(top["files"], root)
    own = expand(partition["files"], root)
    bench = expand(partition["bench"]["files"], root)
    problems = once("hif_top files", top_files, sources)
    # The partition's own bench drives its ports alone, so its lists hold
    # only the RTL that it instantiates, each file once.
    listed = own + [path for path in bench if path.parts[0] == "rtl"]
    problems += once("hif_partition files and bench", listed, sorted(set(listed)))
    problems += [f"hif_partition files: {path} is not RTL" for path in own if path.parts[0] != "rtl"]
    problems += package_order("hif_top files", top_files, root)
    problems += package_order("hif_partition files", own, root)
    problems += closure("hif_partition files", own, root)
    problems += closure("hif_top files", top_files, root)

    for problem in problems:
        print(problem)
    print(f"check_lists: {len(sources)} RTL files, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
