#!/usr/bin/env python3
# Every fill path ends at a D pin of a lane's tone output register, so the least slack that
# sign-off's timing gives those pins bounds each fill path's slack from below.
import argparse
import re
import sys
from pathlib import Path

ENDPOINT = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.u_tone_out\.tone_bits\[(\d+)\][^/]*/D$")
FILL_START = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.u_fill\.")
TONE_BITS = 12


def fail(text):
    print(f"fill path from sign-off: FAIL, {text}")
    sys.exit(1)


def corner_table(timing, mode, role):
    folders = sorted(path for path in (timing / mode).glob(f"{role}_*") if path.is_dir())
    if len(folders) != 1:
        fail(f"{len(folders)} {role} corners in {timing / mode}, not 1")
    table = folders[0] / "sta.tsv"
    if not table.is_file():
        fail(f"no timing facts {table}")
    return folders[0].name, table


def endpoint_slacks(table, kind):
    slacks = {}
    ended = False
    with open(table) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
                continue
            if fields[0] != "slack" or len(fields) < 7 or fields[1] != kind:
                continue
            match = ENDPOINT.match(fields[5])
            if not match:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"unparsed slack in {table}: {line.strip()}")
            key = (int(match.group(1)), int(match.group(2)))
            if key not in slacks or slack < slacks[key][0]:
                slacks[key] = (slack, fields[6], fields[2])
    if not ended:
        fail(f"{table} has no end line, so sign-off's timing did not finish")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the revision")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup", type=float, default=1.0, help="least setup slack at the slow corner, ns")
    parser.add_argument("--hold", type=float, default=0.0, help="least hold slack at the fast corner, ns")
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    timing = arguments.signoff / "timing"
    lines = []
    failures = 0
    for role, kind, bar in (("slow", "max", arguments.setup), ("fast", "min", arguments.hold)):
        corner, table = corner_table(timing, arguments.mode, role)
        slacks = endpoint_slacks(table, kind)
        check = "setup" if kind == "max" else "hold"
        lines.append(f"{check} at {corner}, mode {arguments.mode}, from {table}")
        for lane in range(arguments.lanes):
            bits = [bit for bit in range(TONE_BITS) if (lane, bit) in slacks]
            if len(bits) != TONE_BITS:
                lines.append(f"lane {lane}: FAIL, {len(bits)} of {TONE_BITS} tone register D pins have a {check} slack")
                failures += 1
                continue
            slack, start, _ = min(slacks[(lane, bit)] for bit in bits)
            worst_bit = min(bits, key=lambda bit: slacks[(lane, bit)][0])
            from_fill = sum(1 for bit in bits if FILL_START.match(slacks[(lane, bit)][1]))
            verdict = "PASS" if slack >= bar else "FAIL"
            failures += verdict == "FAIL"
            lines.append(f"lane {lane}: least {check} slack {slack:.3f} ns at tone_bits[{worst_bit}] from {start}, "
                         f"bar {bar:.3f}, {from_fill} of {TONE_BITS} worst paths start at the fill scrambler, {verdict}")
    lines.append("PASS" if failures == 0 else f"FAIL, {failures} lanes under a bar")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        arguments.report.write_text(text)
    for line in lines:
        print(f"fill path from sign-off: {line}")
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
