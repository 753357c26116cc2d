import json
import pathlib
import re
import sys

DEFINITION = re.compile(r"^\s*(?:module|package|interface)\s+(\w+)", re.MULTILINE)


def definitions(design_path):
    design = json.loads(pathlib.Path(design_path).read_text())
    names = {}
    for name in design["files"]:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"module names: {design_path} lists {name}, which does not exist")
        for found in DEFINITION.findall(path.read_text()):
            names.setdefault(found, []).append(name)
    if not names:
        sys.exit(f"module names: no module defined in the files of {design_path}")
    return names


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: module_clash.py DESIGN_JSON DESIGN_JSON [...]")
    seen = {}
    for design_path in sys.argv[1:]:
        names = definitions(design_path)
        print(f"module names: {design_path}: {len(names)} modules")
        for name, files in names.items():
            seen.setdefault(name, []).extend(files)
    shared = {name: files for name, files in seen.items() if len(files) > 1}
    for name, files in sorted(shared.items()):
        print(f"module names: {name} is defined in {' and '.join(files)}")
    if shared:
        sys.exit(f"module names: FAIL, {len(shared)} names defined more than once")
    print(f"module names: PASS, {len(seen)} names, each defined once")


if __name__ == "__main__":
    main()
