import argparse
import json
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
LANE_COUNT = re.compile(r"\b((?:parameter|localparam)\s+int\s+LANES\s*=\s*)(\d+)\b")


def defined_modules(files):
    names = []
    for path in files:
        names += MODULE.findall(path.read_text())
    return names


def rename(text, names):
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda found: names[found.group(1)], text)


def set_lanes(path, lanes):
    text, count = LANE_COUNT.subn(lambda found: found.group(1) + str(lanes), path.read_text())
    if count != 1:
        sys.exit(f"{path}: {count} LANES declarations, expected one")
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="turn a copy of the tree into the derivative's sources")
    parser.add_argument("copy", help="root of the copy, changed in place")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--lane-files", nargs="+", required=True, help="files that declare the lane count")
    arguments = parser.parse_args()

    root = pathlib.Path(arguments.copy)
    design_path = root / "design.json"
    design = json.loads(design_path.read_text())
    rtl = [root / name for name in design["files"]]
    old_top = design["top"]

    # every module of the RTL gets the prefix, and the top its own name
    names = {}
    for name in defined_modules(rtl):
        if name in names:
            sys.exit(f"module {name} is defined twice")
        names[name] = arguments.top if name == old_top else arguments.prefix + name
    if old_top not in names:
        sys.exit(f"top {old_top} is not defined in the RTL")

    # the RTL instantiates every module, the testbenches only the top
    bench = [root / name for name in design["bench"]["files"]]
    benches = bench + sorted((root / "tests").glob("*.sv"))
    for path, renamed in [(path, names) for path in rtl] + [(path, {old_top: arguments.top}) for path in benches]:
        text = path.read_text()
        changed = rename(text, renamed)
        if changed != text:
            path.write_text(changed)
    left = set(defined_modules(rtl)) - {arguments.top}
    unprefixed = sorted(name for name in left if not name.startswith(arguments.prefix))
    if unprefixed:
        sys.exit(f"modules without the prefix: {' '.join(unprefixed)}")

    for name in arguments.lane_files:
        set_lanes(root / name, arguments.lanes)

    design["top"] = arguments.top
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"derive: {len(names)} modules renamed, top {arguments.top}, {arguments.lanes} lanes")


if __name__ == "__main__":
    main()
