#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FIGURES = ["longest_read_run", "largest_wait_count", "largest_added_bridge_wait", "errors"]


def main():
    parser = argparse.ArgumentParser(description="the memory monitors' figures of E0's runs, run by run and largest")
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass only if the figures fail, as on a copy with a planted fault")
    arguments = parser.parse_args()

    largest = {name: (-1, "") for name in FIGURES}
    failed = 0
    broken = 0
    print(f"{'run':<48} {'read run':>9} {'waiting':>8} {'added wait':>11} {'errors':>7}")
    for log in arguments.logs:
        path = pathlib.Path(log)
        text = path.read_text(errors="replace") if path.is_file() else ""
        values = {}
        for name in FIGURES:
            found = re.findall(rf"^E0_WATCH FIGURE {name} (\d+)$", text, re.MULTILINE)
            if len(found) != 1:
                break
            values[name] = int(found[0])
        run = f"{path.parent.name}/{path.stem}"
        if len(values) != len(FIGURES):
            print(f"{run:<48} no figures (missing log or monitor output)")
            broken += 1
            continue
        print(f"{run:<48} {values['longest_read_run']:>9} {values['largest_wait_count']:>8} "
              f"{values['largest_added_bridge_wait']:>11} {values['errors']:>7}")
        for line in re.findall(r"^E0_WATCH ERROR.*$", text, re.MULTILINE)[:3]:
            print(f"    {line}")
        if values["errors"]:
            failed += 1
        for name in FIGURES:
            if values[name] > largest[name][0]:
                largest[name] = (values[name], run)

    for name in FIGURES[:-1]:
        value, run = largest[name]
        print(f"FIGURE {name} {value} ({run})" if value >= 0 else f"FIGURE {name} none")
    # bounds: two waiting words, and one core cycle of added wait for a table access
    if largest["largest_wait_count"][0] > 2:
        print("FAIL: more than 2 words waited")
        failed += 1
    if largest["largest_added_bridge_wait"][0] > 1:
        print("FAIL: a table access waited more than 1 core cycle beyond its request")
        failed += 1
    if arguments.expect_failure:
        seen = failed > 0 and not broken
        print("EXPECTED FAILURE: the figures fail" if seen else "FAIL: the planted fault was not seen by the monitors")
        return 0 if seen else 1
    print("MONITORS FAIL" if failed or broken else "MONITORS PASS")
    return 1 if failed or broken else 0


if __name__ == "__main__":
    sys.exit(main())
