#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MATCH = "match"
DIFFER = "differ"
STIMULUS = "stimulus"
BROKEN = "broken"
INPUTS = ("core_rst_n", "sym_start", "dtu_valid", "dtu_first", "dtu_data", "tone_ready")


def read_header(handle, path):
    header = handle.readline()
    if not header.startswith("# cycle "):
        raise ValueError(f"{path}: no header line")
    return header[2:].split()


def compare_traces(reference, candidate):
    """Compares two port traces cycle by cycle: (outcome, cycles compared, lines of the report)."""
    paths = [pathlib.Path(reference), pathlib.Path(candidate)]
    for path in paths:
        if not path.is_file() or path.stat().st_size == 0:
            return BROKEN, 0, [f"trace {path} is missing or empty"]

    with open(paths[0]) as left_file, open(paths[1]) as right_file:
        try:
            names = read_header(left_file, paths[0])
            if read_header(right_file, paths[1]) != names:
                return BROKEN, 0, ["the traces name different fields"]
        except ValueError as error:
            return BROKEN, 0, [str(error)]

        # fields marked ~ may differ: their first difference is reported, and the ports decide
        compared = [not name.startswith("~") for name in names]
        noted = []
        cycles = 0
        for number, (left, right) in enumerate(zip(left_file, right_file), start=2):
            if not left.endswith("\n") or not right.endswith("\n"):
                return BROKEN, cycles, [f"a trace is cut off at line {number}"]
            left_fields = left.split()
            right_fields = right.split()
            if left_fields[:1] == ["end"] or right_fields[:1] == ["end"]:
                if left_fields != right_fields:
                    return DIFFER, cycles, [f"the traces end at different cycles ({' '.join(left_fields)} against "
                                            f"{' '.join(right_fields)})"] + noted
                if int(left_fields[1]) != cycles:
                    return BROKEN, cycles, [f"end line gives {left_fields[1]} cycles, the trace holds {cycles}"]
                return MATCH, cycles, noted
            if len(left_fields) != len(names) or len(right_fields) != len(names):
                return BROKEN, cycles, [f"line {number} does not have {len(names)} fields"]
            if left_fields[0] != str(cycles) or right_fields[0] != str(cycles):
                return BROKEN, cycles, [f"line {number} is not cycle {cycles}"]
            if left_fields != right_fields:
                differing = [index for index in range(len(names)) if left_fields[index] != right_fields[index]]
                if all(not compared[index] for index in differing):
                    if not noted:
                        noted = [f"note: {', '.join(names[index] for index in differing)} first differ at cycle "
                                 f"{cycles}"]
                else:
                    # the bench drove other inputs while every output still matched
                    inputs_only = all(names[index].split(".")[-1] in INPUTS for index in differing if compared[index])
                    if inputs_only:
                        report = [f"the bench's inputs diverge at cycle {cycles}, every output matched until then"] + noted
                        report += [f"{names[index]}: {left_fields[index]} against {right_fields[index]}"
                                   for index in differing]
                        return STIMULUS, cycles, report
                    report = [f"first difference at cycle {cycles}"] + noted
                    report += [f"{names[index]}: {left_fields[index]} against {right_fields[index]}"
                               for index in differing]
                    return DIFFER, cycles, report
            cycles += 1
        return BROKEN, cycles, [f"a trace ends without its end line after {cycles} cycles (short trace)"]


def compare_transfers(reference, candidate):
    """Compares two logs of AHB transfers in order, without their timing."""
    paths = [pathlib.Path(reference), pathlib.Path(candidate)]
    for path in paths:
        if not path.is_file():
            return BROKEN, 0, [f"transfer log {path} is missing"]
    lines = [path.read_text().splitlines() for path in paths]
    for path, content in zip(paths, lines):
        if not content or content[-1] != "end":
            return BROKEN, 0, [f"transfer log {path} has no end line"]
    for number, (left, right) in enumerate(zip(lines[0], lines[1]), start=1):
        if left != right:
            return DIFFER, number - 1, [f"transfer {number} differs: {left} against {right}"]
    if len(lines[0]) != len(lines[1]):
        return DIFFER, min(len(lines[0]), len(lines[1])), ["the logs hold different numbers of transfers"]
    return MATCH, len(lines[0]) - 1, []


def verdict(log, pattern):
    path = pathlib.Path(log)
    if not path.is_file():
        return "no log"
    found = [line.strip() for line in path.read_text(errors="replace").splitlines() if re.match(pattern, line)]
    return found[-1] if found else "no verdict"


def print_report(report):
    for line in report:
        print(f"    {line}")


def command_runs(arguments):
    runs = [line.split("|", 1)[0] for line in pathlib.Path(arguments.list).read_text().splitlines() if line]
    reference = pathlib.Path(arguments.reference)
    candidate = pathlib.Path(arguments.candidate)
    failed = 0
    total = 0
    print(f"{'run':<42} {'reference':<22} {'candidate':<22} result")
    for run in runs:
        outcome, cycles, report = compare_traces(reference / f"{run}.trace", candidate / f"{run}.trace")
        left = verdict(reference / f"{run}.log", r"^BENCH (PASS|FAIL)")
        right = verdict(candidate / f"{run}.log", r"^BENCH (PASS|FAIL)")
        # A table access that meets a mapper read takes one core cycle more on E0, as the specification
        # allows, so its AHB transfer can end an ahb_hclk cycle later. Where the bench then starts its next
        # stimulus later, the runs are compared up to that cycle: every output must match until the inputs
        # depart, and the first difference of all must be the AHB response.
        departs = outcome == STIMULUS and any("~ahb_hreadyout first differ" in line for line in report)
        if outcome == MATCH:
            result = f"MATCH, {cycles} cycles"
        elif departs:
            result = f"MATCH until the stimulus departs, {cycles} cycles"
        else:
            result = f"{outcome.upper()} after {cycles} cycles"
        print(f"{run:<42} {left:<22} {right:<22} {result}")
        print_report(report)
        total += cycles
        if (outcome != MATCH and not departs) or "no " in left or "no " in right:
            failed += 1
    print(f"{len(runs) - failed} of {len(runs)} runs match, {total} cycles compared")
    return 1 if failed else 0


def command_directed(arguments):
    reference = pathlib.Path(arguments.reference)
    candidate = pathlib.Path(arguments.candidate)
    failed = 0
    for test in arguments.tests:
        problems = []
        outcome, cycles, report = compare_traces(reference / f"{test}.trace", candidate / f"{test}.trace")
        transfers, count, transfer_report = compare_transfers(reference / f"{test}.transfers",
                                                              candidate / f"{test}.transfers")
        left = verdict(reference / f"{test}.log", r"^DIRECTED (PASS|FAIL)")
        right = verdict(candidate / f"{test}.log", r"^DIRECTED (PASS|FAIL)")
        cover = verdict(candidate / f"{test}.log", r"^E0_COVER (PASS|FAIL)")
        watch = verdict(candidate / f"{test}.log", r"^E0_WATCH FIGURE errors")
        if outcome != MATCH:
            problems.append(f"ports {outcome}")
        if transfers != MATCH:
            problems.append(f"transfers {transfers}")
        if left != "DIRECTED PASS" or right != "DIRECTED PASS":
            problems.append("a run did not pass its own checks")
        if cover != "E0_COVER PASS":
            problems.append("coverage not met")
        if watch != "E0_WATCH FIGURE errors 0":
            problems.append("writer or bridge monitor errors")
        print(f"{test}: {'PASS' if not problems else 'FAIL'}: ports {outcome}, {cycles} cycles; transfers {transfers}, "
              f"{count} compared; reference {left}; candidate {right}; {cover}; {watch}")
        print_report(report + transfer_report)
        if problems:
            print(f"    {'; '.join(problems)}")
            failed += 1
    return 1 if failed else 0


# A planted fault must be seen as a difference from the reference, in the ports, the transfers or the
# candidate's own checks; a run that broke off proves nothing.
def command_planted(arguments):
    reference = pathlib.Path(arguments.reference)
    candidate = pathlib.Path(arguments.candidate)
    outcome, cycles, report = compare_traces(reference / f"{arguments.test}.trace",
                                             candidate / f"{arguments.test}.trace")
    seen = []
    if outcome == DIFFER:
        seen.append(f"ports differ ({report[0]})")
    if arguments.transfers:
        transfers, _, transfer_report = compare_transfers(reference / f"{arguments.test}.transfers",
                                                          candidate / f"{arguments.test}.transfers")
        if transfers == DIFFER:
            seen.append(f"transfers differ ({transfer_report[0]})")
        if transfers == BROKEN:
            outcome = BROKEN
            report += transfer_report
    right = verdict(candidate / f"{arguments.test}.log", arguments.verdict)
    if outcome == BROKEN:
        print(f"FAIL {arguments.name}: the planted run broke off, so its failure is not the expected one")
        print_report(report)
        return 1
    if not seen:
        print(f"FAIL {arguments.name}: the planted fault was not seen ({cycles} cycles match; candidate {right})")
        return 1
    print(f"EXPECTED FAILURE {arguments.name}: {'; '.join(seen)}; candidate {right}")
    print_report(report[1:])
    return 0


def command_pair(arguments):
    outcome, cycles, report = compare_traces(arguments.reference, arguments.candidate)
    print(f"{outcome.upper()} {arguments.name}: {cycles} cycles compared")
    print_report(report)
    return 0 if outcome == MATCH else 1


def main():
    parser = argparse.ArgumentParser(description="port traces of two copies compared cycle by cycle")
    commands = parser.add_subparsers(dest="command", required=True)
    pair = commands.add_parser("pair", help="two traces")
    pair.add_argument("reference")
    pair.add_argument("candidate")
    pair.add_argument("--name", default="run")
    runs = commands.add_parser("runs", help="every run of a list, as NAME.trace and NAME.log in two folders")
    runs.add_argument("list")
    runs.add_argument("reference")
    runs.add_argument("candidate")
    directed = commands.add_parser("directed", help="directed runs: ports, transfers, checks and coverage")
    directed.add_argument("reference")
    directed.add_argument("candidate")
    directed.add_argument("tests", nargs="+")
    planted = commands.add_parser("planted", help="a run on a copy with a planted fault, which must differ")
    planted.add_argument("reference")
    planted.add_argument("candidate")
    planted.add_argument("test")
    planted.add_argument("--name", required=True)
    planted.add_argument("--transfers", action="store_true", help="compare the transfer logs too")
    planted.add_argument("--verdict", default=r"^(BENCH|DIRECTED) (PASS|FAIL)")
    arguments = parser.parse_args()
    handlers = {"pair": command_pair, "runs": command_runs, "directed": command_directed, "planted": command_planted}
    return handlers[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
