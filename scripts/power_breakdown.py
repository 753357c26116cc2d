"""Sums sign-off's per-instance power (power/instances.tsv) by kind of cell and by unit and lane.

Fails when a row can't be read, when report.json has no power_mw, or when the sum of the rows is more
than 1% off power_mw.
"""
import argparse
import json
import pathlib
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LANE = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.(u_\w+|[^.]+)")
TOP_UNIT = re.compile(r"^(u_\w+)\.")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$|^sg13g2_dl[hl]\w*$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)\w*$")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|memory_clock_buffer_)")
HOLD_BUFFER = re.compile(r"^(hold|eco_hold_buffer)\d+$")

# The order decides: a spare flop counts as a spare cell, and a spare region's clock gate and its tie cell as a
# spare clock gate.
KINDS = ["spare cells", "spare clock gates", "macros", "clock gates", "flops", "hold buffers", "clock buffers", "physical cells",
         "combinational cells"]


def kind_of(instance, cell):
    if instance.startswith("spare_"):
        return "spare cells"
    if instance.startswith("clock_gate_spare_"):
        return "spare clock gates"
    if cell.startswith("RM_"):
        return "macros"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if FLOP.match(cell):
        return "flops"
    if HOLD_BUFFER.match(instance):
        return "hold buffers"
    if CLOCK_BUFFER.match(instance):
        return "clock buffers"
    if PHYSICAL.match(cell):
        return "physical cells"
    return "combinational cells"


def unit_of(instance, kind):
    found = LANE.match(instance)
    if found:
        unit = found.group(2)
        return f"lane {found.group(1)}", unit if unit.startswith("u_") else "lane-level cells"
    found = TOP_UNIT.match(instance)
    if found:
        return "top", found.group(1)
    if kind in ("spare cells", "spare clock gates", "clock buffers", "hold buffers", "physical cells"):
        return "top", kind
    return "top", "other top-level cells"


def read_rows(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"power breakdown: FAIL, {path} has the header {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                sys.exit(f"power breakdown: FAIL, {path} line {number} can't be read: {line.rstrip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                sys.exit(f"power breakdown: FAIL, {path} line {number} has a field that is not a number: {line.rstrip()!r}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        sys.exit(f"power breakdown: FAIL, {path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", help="a sign-off run's folder, with report.json and power/instances.tsv")
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.signoff_dir)
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"power breakdown: FAIL, {folder}/report.json has no power_mw")
    rows = read_rows(folder / "power" / "instances.tsv")

    by_kind = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in KINDS}
    by_unit = {}
    total = 0.0
    for instance, cell, internal, switching, leakage, power in rows:
        if abs(internal + switching + leakage - power) > 1e-9 + 1e-6 * abs(power):
            sys.exit(f"power breakdown: FAIL, {instance}: internal, switching and leakage don't add up to the total")
        kind = kind_of(instance, cell)
        entry = by_kind[kind]
        entry[0] += 1
        entry[1] += power
        entry[2] += internal
        entry[3] += switching
        entry[4] += leakage
        place = unit_of(instance, kind)
        unit = by_unit.setdefault(place, {"cells": 0, "flops": 0, "mw": 0.0, "flop_mw": 0.0})
        unit["cells"] += 1
        unit["mw"] += power * 1e3
        if kind == "flops":
            unit["flops"] += 1
            unit["flop_mw"] += power * 1e3
        total += power

    total_mw = total * 1e3
    signoff_mw = figures["power_mw"]
    off_pct = 100 * abs(total_mw - signoff_mw) / signoff_mw
    print(f"run: {folder}")
    print(f"rows: {len(rows)}, sum {total_mw:.3f} mW, sign-off's power_mw {signoff_mw:.3f} mW, {off_pct:.3f}% apart")
    for name in ("clock", "sequential", "combinational", "macro", "internal", "switching", "leakage"):
        key = f"{name}_power_mw"
        if key not in figures:
            sys.exit(f"power breakdown: FAIL, report.json has no {key}")
        print(f"sign-off {key} {figures[key]:.3f}")
    print()
    print("kind\tcells\tmW\tshare %\tinternal mW\tswitching mW\tleakage mW")
    for kind in KINDS:
        count, power, internal, switching, leakage = by_kind[kind]
        print(f"{kind}\t{count}\t{power * 1e3:.3f}\t{100 * power / total:.1f}\t{internal * 1e3:.3f}"
              f"\t{switching * 1e3:.3f}\t{leakage * 1e3:.4f}")
    print()
    print("place\tunit\tcells\tflops\tmW\tflops mW")
    for (place, unit), entry in sorted(by_unit.items(), key=lambda item: (item[0][0], -item[1]["mw"])):
        print(f"{place}\t{unit}\t{entry['cells']}\t{entry['flops']}\t{entry['mw']:.3f}\t{entry['flop_mw']:.3f}")
    if off_pct > arguments.tolerance_pct:
        sys.exit(f"power breakdown: FAIL, the rows sum to {total_mw:.3f} mW, {off_pct:.2f}% off power_mw "
                 f"{signoff_mw:.3f} (at most {arguments.tolerance_pct}%)")
    print(f"power breakdown: pass, the rows are within {arguments.tolerance_pct}% of power_mw")


if __name__ == "__main__":
    main()
