#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="the locked bench runs of a copy as NAME|PLUSARGS lines")
    parser.add_argument("design")
    parser.add_argument("--only", nargs="*", help="runs to keep, by name")
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        tests = [word.split("=", 1)[1] for word in plusargs.split() if word.startswith("+test=")]
        if len(tests) != 1:
            sys.exit(f"run '{plusargs}' has no single +test")
        runs.append((tests[0].replace(",", "+"), plusargs))
    if arguments.only:
        unknown = set(arguments.only) - {name for name, _ in runs}
        if unknown:
            sys.exit(f"no such runs: {' '.join(sorted(unknown))}")
        runs = [run for run in runs if run[0] in arguments.only]
    if not runs:
        sys.exit("no runs")
    # the core clock's period, as the bench's own runs give it
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(periods) != 1:
        sys.exit("no single core_clk in the design's clocks")
    for name, plusargs in runs:
        if "+period_ns=" not in plusargs:
            plusargs += f" +period_ns={periods[0]}"
        print(f"{name}|{plusargs}")


if __name__ == "__main__":
    main()
