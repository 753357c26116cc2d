"""Compares the pins of two abstracts (LEF) of one block: the same pins, each on the same side, in the same order
along its side. Prints both outlines, the pins per side and how far the pins moved along their sides.

Fails on a pin that one abstract lacks, a pin that changed sides, or a change of order along a side.
"""
import argparse
import re
import sys

SIDES = ("west", "east", "south", "north")


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL)
    if not macro:
        sys.exit(f"compare abstracts: FAIL, no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.MULTILINE)
    if not size:
        sys.exit(f"compare abstracts: FAIL, no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
        name, pin = found.groups()
        if re.search(r"^\s*USE\s+(POWER|GROUND)", pin, re.MULTILINE):
            continue
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin)]
        if not rects:
            sys.exit(f"compare abstracts: FAIL, pin {name} of {path} has no shape")
        x = sum((r[0] + r[2]) / 2 for r in rects) / len(rects)
        y = sum((r[1] + r[3]) / 2 for r in rects) / len(rects)
        distance = {"west": x, "east": width - x, "south": y, "north": height - y}
        side = min(distance, key=distance.get)
        along = y if side in ("west", "east") else x
        pins[name] = (side, along)
    if not pins:
        sys.exit(f"compare abstracts: FAIL, no signal pin in {path}")
    return macro.group(1), width, height, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    first, second = read_abstract(arguments.first), read_abstract(arguments.second)
    failures = []
    for label, (name, width, height, pins) in (("first", first), ("second", second)):
        print(f"{label}: {name}, {width:.2f} x {height:.2f} um, {len(pins)} signal pins, {arguments.first if label == 'first' else arguments.second}")
    pins_a, pins_b = first[3], second[3]
    for name in sorted(set(pins_a) ^ set(pins_b)):
        failures.append(f"pin {name} is in one abstract only")
    common = sorted(set(pins_a) & set(pins_b))
    for name in common:
        if pins_a[name][0] != pins_b[name][0]:
            failures.append(f"pin {name} moved from the {pins_a[name][0]} side to the {pins_b[name][0]}")
    for side in SIDES:
        on_side = [name for name in common if pins_a[name][0] == side and pins_b[name][0] == side]
        order_a = sorted(on_side, key=lambda name: (pins_a[name][1], name))
        order_b = sorted(on_side, key=lambda name: (pins_b[name][1], name))
        if order_a != order_b:
            first_change = next(i for i, (a, b) in enumerate(zip(order_a, order_b)) if a != b)
            failures.append(f"the {side} side's order differs from pin {first_change + 1} on ({order_a[first_change]} "
                            f"against {order_b[first_change]})")
        shifts = [pins_b[name][1] - pins_a[name][1] for name in on_side]
        if shifts:
            print(f"{side}: {len(on_side)} pins, moved along the side by {min(shifts):+.2f} to {max(shifts):+.2f} um")
    for failure in failures:
        print(f"compare abstracts: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("compare abstracts: PASS, the same pins on the same sides in the same order")


if __name__ == "__main__":
    main()
