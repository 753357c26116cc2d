#!/usr/bin/env python3
"""Worst setup and hold slack for every path group, mode and corner, read from the sign-off
timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt of a sign-off run)."""
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
PATH_TYPE = {"setup": "max", "hold": "min"}


def worst_by_group(report, check):
    worst = {}
    group = None
    path_type = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        where = f"{report}:{number}"
        found = re.match(r"\s*Path Group: (.+)$", line)
        if found:
            if group is not None:
                raise SystemExit(f"{where}: path group {found.group(1)} before the slack of group {group}")
            group = found.group(1).strip()
            path_type = None
            continue
        found = re.match(r"\s*Path Type: (\S+)$", line)
        if found:
            path_type = found.group(1)
            continue
        if "slack" not in line:
            continue
        found = re.match(r"^\s*(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)\s*$", line)
        if not found:
            raise SystemExit(f"{where}: unparsed slack line: {line.strip()}")
        if group is None:
            raise SystemExit(f"{where}: slack line outside a path group")
        if path_type != PATH_TYPE[check]:
            raise SystemExit(f"{where}: path type {path_type} in a {check} report")
        value = float(found.group(1))
        worst[group] = min(value, worst.get(group, value))
        group = None
    if group is not None:
        raise SystemExit(f"{report}: path group {group} without a slack line")
    if not worst:
        raise SystemExit(f"{report}: no path group")
    return worst


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: clock_slack.py SIGNOFF_RUN_FOLDER")
    timing = Path(sys.argv[1]) / "timing"
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            slacks = {}
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    raise SystemExit(f"missing report {report}")
                slacks[check] = worst_by_group(report, check)
            groups = list(slacks["setup"]) + [group for group in slacks["hold"] if group not in slacks["setup"]]
            for group in groups:
                rows.append((mode, corner, group, slacks["setup"].get(group), slacks["hold"].get(group)))

    def shown(value):
        return "no paths" if value is None else f"{value:+.3f}"

    print("| mode | corner | path group | setup or recovery slack (ns) | hold or removal slack (ns) |")
    print("| --- | --- | --- | --- | --- |")
    for mode, corner, group, setup, hold in rows:
        print(f"| {mode} | {corner} | {group} | {shown(setup)} | {shown(hold)} |")


main()
