import argparse
import hashlib
import os
import pathlib
import struct
import sys

from gds_dates import BGNLIB, BGNSTR, EPOCH


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


# A layout's GDS is digested with its library and cell stamps at the epoch, as the flow writes them,
# because a build made before the flow fixed the stamps carries its time of writing there.
def layout_digest(path):
    if path.suffix != ".gds":
        return digest(path)
    data = bytearray(path.read_bytes())
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            break
        if kind in (BGNLIB, BGNSTR) and length == 4 + len(EPOCH):
            data[position + 4:position + length] = EPOCH
        position += length
    return hashlib.sha256(data).hexdigest()


def pair(text):
    name, separator, path = text.partition("=")
    if not separator or not name or not path:
        raise argparse.ArgumentTypeError(f"{text} is not NAME=PATH")
    return name, path


def read_record(record):
    entries = []
    for number, line in enumerate(record.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        if line.startswith("version "):
            entries.append(("version", None, line[len("version "):]))
            continue
        words = line.split(" ", 3)
        if len(words) != 4 or words[0] != "sha256" or words[2] not in ("layout", "kit") or len(words[1]) != 64:
            sys.exit(f"masks: FAIL, unread line {number} of {record}: {line}")
        entries.append((words[2], words[1], words[3]))
    return entries


# A recorded layout name under a recorded home is read under the home given now, so that a
# build elsewhere, or a copy of one, can be compared with the record.
def layout_path(name, homes):
    for recorded, now in homes:
        if name.startswith(recorded.rstrip("/") + "/"):
            return pathlib.Path(now, name[len(recorded.rstrip("/")) + 1:])
    return pathlib.Path(name)


def main():
    parser = argparse.ArgumentParser(description="compare layout and kit files with a mask record")
    parser.add_argument("record", type=pathlib.Path, nargs="?")
    parser.add_argument("--digest", type=pathlib.Path, metavar="LAYOUT",
                        help="print the digest of a layout file as a record holds it, and nothing else")
    parser.add_argument("--home", type=pair, action="append", default=[], metavar="RECORDED=NOW",
                        help="read recorded layout names under RECORDED from NOW")
    parser.add_argument("--file", type=pair, action="append", default=[], metavar="NAME=PATH",
                        help="compare PATH with the recorded layout NAME, and nothing else")
    arguments = parser.parse_args()
    if arguments.digest:
        print(layout_digest(arguments.digest))
        return
    if arguments.record is None:
        parser.error("give a record, or --digest LAYOUT")

    record = arguments.record
    if not record.is_file():
        sys.exit(f"masks: FAIL, no record {record}")
    entries = read_record(record)
    for kind, _, text in entries:
        if kind == "version":
            print(f"masks: recorded {text}")
    recorded_layouts = {name: expected for kind, expected, name in entries if kind == "layout"}
    if not recorded_layouts:
        sys.exit(f"masks: FAIL, {record} records no layout file")

    # files named on the command line, or every file of the record
    checks = []
    if arguments.file:
        for name, path in arguments.file:
            if name not in recorded_layouts:
                sys.exit(f"masks: FAIL, {record} records no layout {name}")
            checks.append(("layout", recorded_layouts[name], name, pathlib.Path(path)))
    else:
        kit_root = os.environ.get("PDK_ROOT")
        for kind, expected, name in entries:
            if kind == "layout":
                checks.append((kind, expected, name, layout_path(name, arguments.home)))
            elif kind == "kit":
                if not kit_root:
                    sys.exit("masks: FAIL, PDK_ROOT is not set")
                checks.append((kind, expected, name, pathlib.Path(kit_root, name)))

    compared = {"layout": 0, "kit": 0}
    differences = []
    for kind, expected, name, path in checks:
        shown = name if str(path) == name else f"{name} (read from {path})"
        if not path.is_file():
            differences.append(f"{kind} {shown}: missing")
            continue
        found = layout_digest(path) if kind == "layout" else digest(path)
        compared[kind] += 1
        if found != expected:
            differences.append(f"{kind} {shown}: {found[:16]} against {expected[:16]} recorded")
        elif arguments.file:
            print(f"masks: equal, {path} is the recorded {name}")
    for difference in differences:
        print(f"masks: differs, {difference}")
    verdict = "FAIL" if differences else "PASS"
    print(f"masks: {verdict}, {compared['layout']} layout and {compared['kit']} kit files compared, "
          f"{len(differences)} differ")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
