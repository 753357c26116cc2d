import argparse
import collections
import pathlib
import re
import sys

# Each endpoint goes into one class by the start and end of its worst path in sign-off's slack list.
CROSSING_STARTS = ("u_bridge_ahb.request", "u_bridge_ahb.ahb_down", "u_bridge_core.acknowledge",
                   "u_bridge_core.core_down", "u_bridge_core.response_rdata")
CLASSES = ["memory reads, DFB", "memory reads, tables", "memory inputs, DFB", "memory inputs, tables",
           "core reset bound", "input ports", "output ports", "crossings", "core reset tree", "scan paths", "other"]


def classify(kind, end, start):
    if kind in ("recovery", "removal"):
        return "core reset tree"
    if kind.startswith("output"):
        return "output ports"
    if re.search(r"u_dfb\.u_sram/", start):
        return "memory reads, DFB"
    if re.search(r"u_table[^/]*\.u_sram/", start):
        return "memory reads, tables"
    if re.search(r"u_dfb\.u_sram/", end):
        return "memory inputs, DFB"
    if re.search(r"u_table[^/]*\.u_sram/", end):
        return "memory inputs, tables"
    if start == "core_rst_n":
        return "core reset bound"
    if start.startswith(CROSSING_STARTS):
        return "crossings"
    if end.endswith("/SCD") or end.endswith("/SCE"):
        return "scan paths"
    if "/" not in start:
        return "input ports"
    return "other"


def read(path):
    worst = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"path classes: FAIL, unparsed slack line in {path}: {line}")
        _, bound, kind, _, slack, end, start = fields
        check = "setup" if bound == "max" else "hold"
        key = (check, end)
        value = float(slack)
        if key not in worst or value < worst[key][0]:
            worst[key] = (value, classify(kind, end, start))
    if not worst:
        sys.exit(f"path classes: FAIL, no slack line in {path}")
    return worst


def main():
    parser = argparse.ArgumentParser(description="worst slack by class of path from sign-off's slack lists")
    parser.add_argument("signoff", help="a sign-off run's folder")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    columns = [("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C"), ("hold", "slow_1p08V_125C")]
    tables = {}
    counts = collections.Counter()
    for check, corner in columns:
        path = pathlib.Path(arguments.signoff) / "timing" / arguments.mode / corner / "sta.tsv"
        if not path.is_file():
            sys.exit(f"path classes: FAIL, no slack list {path}")
        worst = collections.defaultdict(lambda: None)
        for (kind, end), (slack, name) in read(path).items():
            if kind != check:
                continue
            if (check, corner) == columns[0]:
                counts[name] += 1
            if worst[name] is None or slack < worst[name]:
                worst[name] = slack
        tables[(check, corner)] = worst

    print(f"path classes of {arguments.signoff}, mode {arguments.mode}, worst slack in ns")
    print(f"{'class':<24} {'endpoints':>9} {'setup, slow':>12} {'hold, fast':>11} {'hold, slow':>11}")
    for name in CLASSES:
        cells = []
        for column in columns:
            value = tables[column][name]
            cells.append("..".rjust(11) if value is None else f"{value:+11.3f}")
        print(f"{name:<24} {counts[name]:>9} {cells[0]:>12} {cells[1]} {cells[2]}")


if __name__ == "__main__":
    main()
