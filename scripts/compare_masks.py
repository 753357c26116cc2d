import hashlib
import os
import pathlib
import sys


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: compare_masks.py RECORD")
    record = pathlib.Path(sys.argv[1])
    if not record.is_file():
        sys.exit(f"masks: FAIL, no record {record}")
    kit_root = os.environ.get("PDK_ROOT")
    compared = {"layout": 0, "kit": 0}
    differences = []
    for number, line in enumerate(record.read_text().splitlines(), 1):
        if not line or line.startswith("#") or line.startswith("version "):
            if line.startswith("version "):
                print(f"masks: recorded {line[len('version '):]}")
            continue
        words = line.split(" ", 3)
        if len(words) != 4 or words[0] != "sha256" or words[2] not in compared:
            sys.exit(f"masks: FAIL, unread line {number} of {record}: {line}")
        expected, kind, name = words[1], words[2], words[3]
        path = pathlib.Path(name) if kind == "layout" else pathlib.Path(kit_root or "", name)
        if kind == "kit" and not kit_root:
            sys.exit("masks: FAIL, PDK_ROOT is not set")
        if not path.is_file():
            differences.append(f"{kind} {name}: missing")
            continue
        found = digest(path)
        compared[kind] += 1
        if found != expected:
            differences.append(f"{kind} {name}: {found[:16]} against {expected[:16]} recorded")
    if compared["layout"] == 0:
        sys.exit(f"masks: FAIL, {record} records no layout file")
    for difference in differences:
        print(f"masks: differs, {difference}")
    verdict = "FAIL" if differences else "PASS"
    print(f"masks: {verdict}, {compared['layout']} layout and {compared['kit']} kit files compared, "
          f"{len(differences)} differ")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
