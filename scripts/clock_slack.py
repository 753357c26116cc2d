#!/usr/bin/env python3
"""Worst setup and hold slack for each clock, mode and corner, read from the sign-off
timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt of a sign-off run)."""
import re
import sys
from pathlib import Path

CLOCKS = {"func": ["core_clk", "ahb_clk"], "shift": ["core_clk", "ahb_clk"]}
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def worst_by_group(report):
    worst = {}
    group = None
    for line in report.read_text().splitlines():
        found = re.match(r"Path Group: (.+)$", line.strip())
        if found:
            group = found.group(1)
            continue
        found = re.match(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if found:
            if group is None:
                raise SystemExit(f"{report}: slack line before any path group")
            value = float(found.group(1))
            worst[group] = min(value, worst.get(group, value))
            group = None
    return worst


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: clock_slack.py SIGNOFF_RUN_FOLDER")
    timing = Path(sys.argv[1]) / "timing"
    rows = []
    for mode, clocks in CLOCKS.items():
        for corner in CORNERS:
            slacks = {}
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    raise SystemExit(f"missing report {report}")
                worst = worst_by_group(report)
                for clock in clocks:
                    if clock not in worst:
                        raise SystemExit(f"{report}: no path group {clock}")
                    slacks[(clock, check)] = worst[clock]
            for clock in clocks:
                rows.append((mode, corner, clock, slacks[(clock, "setup")], slacks[(clock, "hold")]))
    print("| mode | corner | clock | setup slack (ns) | hold slack (ns) |")
    print("| --- | --- | --- | --- | --- |")
    for mode, corner, clock, setup, hold in rows:
        print(f"| {mode} | {corner} | {clock} | {setup:+.3f} | {hold:+.3f} |")


main()
