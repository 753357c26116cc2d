#!/usr/bin/env python3
import argparse
import pathlib
import sys

import e0_trace_compare

MATCH = "match"
DIFFER = "differ"
BROKEN = "broken"
LANES = 4
LANE_FIELDS = 4
BYTES = 4
# the assembled word and two waiting words
DROPPED_WORDS = 3
# a pushed word was read two edges before (read at r, read register at r+1, push sampled at r+2)
READ_TO_PUSH = 2


class Broken(Exception):
    pass


class Differ(Exception):
    pass


def read_header(handle, path, form):
    words = handle.readline().split()
    if words[:2] != ["#", "queue"] or len(words) != 4 + LANES * LANE_FIELDS or words[3] != "cycle":
        raise Broken(f"{path}: no queue trace header")
    if words[2] != form:
        raise Broken(f"{path}: a {words[2]} trace where a {form} one is expected")


class Lane:
    """One lane's DFB as each copy's write port leaves it, and the reads whose words are still to be pushed."""

    def __init__(self, index):
        self.index = index
        self.known = False
        self.reference_written = {}
        self.candidate_written = {}
        self.last_stop = -1
        self.run_start = 0
        self.reads = {}
        self.largest_drop = 0
        self.stops = 0
        self.started = False

    def excused(self, cycle, address):
        """Bytes of a word read at this edge that the candidate can hold otherwise: C0 wrote them, a stop came at
        or after that write and before the read, and the candidate never wrote them after C0 did."""
        mask = []
        for byte in range(BYTES):
            written = self.reference_written.get((address, byte))
            if written is None:
                mask.append(False)
                continue
            candidate = self.candidate_written.get((address, byte), -1)
            mask.append(candidate < written and written <= self.last_stop < cycle)
        return mask

    def dropped_words(self):
        """Words that C0 wrote in the run now stopped and the candidate did not write after C0 did."""
        words = set()
        for (address, byte), written in self.reference_written.items():
            if written >= self.run_start and self.candidate_written.get((address, byte), -1) < written:
                words.add(address)
        return words


def parse_write(field, cycle, lane):
    address, _, enables = field.partition(":")
    if len(address) != 9 or len(enables) != BYTES or not set(address + enables) <= {"0", "1"}:
        raise Differ(f"cycle {cycle} lane {lane}: write field {field} is not known")
    return int(address, 2), [enables[BYTES - 1 - byte] == "1" for byte in range(BYTES)]


def compare_queue(reference, candidate, until=None):
    """Compares two queue traces: (outcome, cycles, counts, lines of the report). Pushes are compared bit for
    bit in four states, byte by byte, a byte that a stop left unwritten on E0 (Lane.excused) failing; until stops the comparison
    before that cycle."""
    paths = [pathlib.Path(reference), pathlib.Path(candidate)]
    counts = {"pushes": 0, "bytes": 0, "unknown bytes": 0, "excused bytes": 0, "stops": 0, "largest drop": 0}
    for path in paths:
        if not path.is_file() or path.stat().st_size == 0:
            return BROKEN, 0, counts, [f"queue trace {path} is missing or empty"]
    lanes = [Lane(index) for index in range(LANES)]
    cycles = 0
    try:
        with open(paths[0]) as left_file, open(paths[1]) as right_file:
            read_header(left_file, paths[0], "two-port")
            read_header(right_file, paths[1], "single-port")
            for number, (left, right) in enumerate(zip(left_file, right_file), start=2):
                if not left.endswith("\n") or not right.endswith("\n"):
                    raise Broken(f"a queue trace is cut off at line {number}")
                left_fields = left.split()
                right_fields = right.split()
                if left_fields[:1] == ["end"] or right_fields[:1] == ["end"]:
                    if left_fields != right_fields:
                        raise Differ(f"the queue traces end at different cycles ({' '.join(left_fields)} against "
                                     f"{' '.join(right_fields)})")
                    if int(left_fields[1]) != cycles:
                        raise Broken(f"end line gives {left_fields[1]} cycles, the queue trace holds {cycles}")
                    break
                if until is not None and cycles >= until:
                    break
                for fields in (left_fields, right_fields):
                    if len(fields) != 1 + LANES * LANE_FIELDS:
                        raise Broken(f"line {number} does not have {1 + LANES * LANE_FIELDS} fields")
                    if fields[0] != str(cycles):
                        raise Broken(f"line {number} is not cycle {cycles}")
                for lane in lanes:
                    start = 1 + lane.index * LANE_FIELDS
                    compare_lane(lane, cycles, left_fields[start:start + LANE_FIELDS],
                                 right_fields[start:start + LANE_FIELDS], counts)
                cycles += 1
            else:
                raise Broken(f"a queue trace ends without its end line after {cycles} cycles (short trace)")
    except Broken as error:
        return BROKEN, cycles, counts, [str(error)]
    except Differ as error:
        return DIFFER, cycles, counts, [f"first difference at cycle {cycles}", str(error)]
    counts["stops"] = sum(lane.stops for lane in lanes)
    counts["largest drop"] = max(lane.largest_drop for lane in lanes)
    return MATCH, cycles, counts, []


def compare_lane(lane, cycle, left, right, counts):
    left_run, left_read, left_write, left_push = left
    right_run, right_read, right_write, right_push = right

    # cycles before the reset has reached the lane must be alike, and are not modelled
    if not lane.known:
        if left_run not in ("0", "1"):
            if left != right:
                raise Differ(f"lane {lane.index} before reset: {' '.join(left)} against {' '.join(right)}")
            return
        lane.known = True
    if left_run != right_run or left_run not in ("0", "1"):
        raise Differ(f"lane {lane.index} run {left_run} against {right_run}")
    for name, left_field, right_field in (("read", left_read, right_read), ("write", left_write, right_write),
                                          ("push", left_push, right_push)):
        if "x" in (left_field, right_field):
            raise Differ(f"lane {lane.index} {name} enable unknown ({left_field} against {right_field})")

    # pushes of the words read two edges before
    reads = lane.reads.pop(cycle - READ_TO_PUSH, None)
    if (left_push == "-") != (right_push == "-"):
        raise Differ(f"lane {lane.index} push {left_push} against {right_push}")
    if left_push != "-":
        if reads is None or reads[0] is None or reads[1] is None:
            raise Differ(f"lane {lane.index}: a push with no read {READ_TO_PUSH} cycles before on a copy")
        left_address, right_address, excused = reads
        if left_address != right_address:
            raise Differ(f"lane {lane.index} pushes words read at {left_address} against {right_address}")
        if len(left_push) != 32 or len(right_push) != 32:
            raise Broken(f"lane {lane.index}: a push field is not 32 bits")
        counts["pushes"] += 1
        for byte in range(BYTES):
            left_byte = left_push[32 - 8 * (byte + 1):32 - 8 * byte]
            right_byte = right_push[32 - 8 * (byte + 1):32 - 8 * byte]
            # E0 writes out the words that it still holds at a stop, so a byte that C0 wrote before a stop and E0
            # never wrote after it is a difference of its own, whatever the pushed values
            if excused[byte]:
                counts["excused bytes"] += 1
                raise Differ(f"lane {lane.index} push of word {left_address}, byte {byte}: C0 wrote it before a stop "
                             f"and E0 did not")
            counts["bytes"] += 1
            if left_byte != right_byte:
                raise Differ(f"lane {lane.index} push of word {left_address}, byte {byte}: {left_byte} against "
                             f"{right_byte} (words {left_push} against {right_push})")
            if set(left_byte) - {"0", "1"}:
                counts["unknown bytes"] += 1

    # reads at this edge see writes of earlier edges only
    left_address = None if left_read == "-" else int(left_read, 2)
    right_address = None if right_read == "-" else int(right_read, 2)
    if left_address is not None or right_address is not None:
        address = left_address if left_address is not None else right_address
        lane.reads[cycle] = (left_address, right_address, lane.excused(cycle, address))

    if left_write != "-":
        address, enables = parse_write(left_write, cycle, lane.index)
        for byte in range(BYTES):
            if enables[byte]:
                lane.reference_written[(address, byte)] = cycle
    if right_write != "-":
        address, enables = parse_write(right_write, cycle, lane.index)
        for byte in range(BYTES):
            if enables[byte]:
                lane.candidate_written[(address, byte)] = cycle

    # a stop: the candidate may drop at most its assembled word and its waiting words
    if left_run == "1":
        lane.started = True
    if left_run == "0":
        if lane.started and lane.last_stop != cycle - 1:
            dropped = lane.dropped_words()
            lane.largest_drop = max(lane.largest_drop, len(dropped))
            lane.stops += 1
            if len(dropped) > DROPPED_WORDS:
                raise Differ(f"lane {lane.index} stop drops {len(dropped)} words "
                             f"({' '.join(str(word) for word in sorted(dropped))})")
        lane.last_stop = cycle
        lane.run_start = cycle + 1


def summary(counts):
    return (f"{counts['pushes']} pushes, {counts['bytes']} bytes compared ({counts['unknown bytes']} unknown on both), "
            f"{counts['excused bytes']} excused after {counts['stops']} stops, at most {counts['largest drop']} "
            f"words dropped at a stop")


def print_report(report):
    for line in report:
        print(f"    {line}")


def add(total, counts):
    for key, value in counts.items():
        total[key] = max(total.get(key, 0), value) if key == "largest drop" else total.get(key, 0) + value


def command_directed(arguments):
    reference = pathlib.Path(arguments.reference)
    candidate = pathlib.Path(arguments.candidate)
    failed = 0
    total = {}
    cycles_total = 0
    for test in arguments.tests:
        outcome, cycles, counts, report = compare_queue(reference / f"{test}.queue", candidate / f"{test}.queue")
        left = e0_trace_compare.verdict(reference / f"{test}.log", r"^DIRECTED (PASS|FAIL)")
        right = e0_trace_compare.verdict(candidate / f"{test}.log", r"^DIRECTED (PASS|FAIL)")
        problems = []
        if outcome != MATCH:
            problems.append(f"queue {outcome}")
        if test in arguments.exercised and outcome == MATCH and counts["stops"] == 0:
            problems.append("no stop came, so the stop case went unexercised")
        if left != "DIRECTED PASS" or right != "DIRECTED PASS":
            problems.append("a run did not pass its own checks")
        print(f"{test}: {'PASS' if not problems else 'FAIL'}: queue {outcome}, {cycles} cycles, {summary(counts)}; "
              f"reference {left}; candidate {right}")
        print_report(report)
        if problems:
            print(f"    {'; '.join(problems)}")
            failed += 1
        add(total, counts)
        cycles_total += cycles
    if total:
        print(f"{len(arguments.tests) - failed} of {len(arguments.tests)} runs match, {cycles_total} cycles, "
              f"{summary(total)}")
    return 1 if failed else 0


# Where the port comparison finds that the bench's inputs depart (a table access one core cycle longer on E0),
# the queues are compared up to that cycle.
def command_runs(arguments):
    runs = [line.split("|", 1)[0] for line in pathlib.Path(arguments.list).read_text().splitlines() if line]
    reference = pathlib.Path(arguments.reference)
    candidate = pathlib.Path(arguments.candidate)
    failed = 0
    total = {}
    cycles_total = 0
    print(f"{'run':<42} result")
    for run in runs:
        ports, port_cycles, port_report = e0_trace_compare.compare_traces(reference / f"{run}.trace",
                                                                          candidate / f"{run}.trace")
        departs = ports == e0_trace_compare.STIMULUS and any("~ahb_hreadyout first differ" in line
                                                             for line in port_report)
        if ports != e0_trace_compare.MATCH and not departs:
            print(f"{run:<42} FAIL: ports {ports} after {port_cycles} cycles, so the queues are not compared")
            print_report(port_report)
            failed += 1
            continue
        until = port_cycles if departs else None
        outcome, cycles, counts, report = compare_queue(reference / f"{run}.queue", candidate / f"{run}.queue", until)
        scope = f"until the stimulus departs at cycle {until}" if departs else "every cycle"
        print(f"{run:<42} {outcome.upper()}, {cycles} cycles ({scope}), {summary(counts)}")
        print_report(report)
        if outcome != MATCH:
            failed += 1
        add(total, counts)
        cycles_total += cycles
    print(f"{len(runs) - failed} of {len(runs)} runs match, {cycles_total} cycles, {summary(total)}")
    return 1 if failed else 0


def command_planted(arguments):
    outcome, cycles, counts, report = compare_queue(pathlib.Path(arguments.reference) / f"{arguments.test}.queue",
                                                    pathlib.Path(arguments.candidate) / f"{arguments.test}.queue")
    right = e0_trace_compare.verdict(pathlib.Path(arguments.candidate) / f"{arguments.test}.log",
                                     r"^DIRECTED (PASS|FAIL)")
    if outcome == BROKEN:
        print(f"FAIL {arguments.name}: the planted run broke off, so its failure is not the expected one")
        print_report(report)
        return 1
    if outcome == MATCH:
        print(f"FAIL {arguments.name}: the planted fault was not seen ({cycles} cycles, {summary(counts)}; "
              f"candidate {right})")
        return 1
    print(f"EXPECTED FAILURE {arguments.name}: queue differs after {cycles} cycles, {counts['pushes']} pushes "
          f"matched before it; candidate {right}")
    print_report(report)
    return 0


def command_pair(arguments):
    outcome, cycles, counts, report = compare_queue(arguments.reference, arguments.candidate)
    print(f"{outcome.upper()} {arguments.name}: {cycles} cycles, {summary(counts)}")
    print_report(report)
    return 0 if outcome == MATCH else 1


def main():
    parser = argparse.ArgumentParser(description="queue pushes of C0 (reference) and E0 (candidate) compared")
    commands = parser.add_subparsers(dest="command", required=True)
    pair = commands.add_parser("pair", help="two queue traces")
    pair.add_argument("reference")
    pair.add_argument("candidate")
    pair.add_argument("--name", default="run")
    directed = commands.add_parser("directed", help="directed runs, as NAME.queue and NAME.log in two folders")
    directed.add_argument("reference")
    directed.add_argument("candidate")
    directed.add_argument("tests", nargs="+")
    directed.add_argument("--exercised", nargs="*", default=[], help="runs that must stop a lane")
    runs = commands.add_parser("runs", help="locked runs of a list, with their port traces")
    runs.add_argument("list")
    runs.add_argument("reference")
    runs.add_argument("candidate")
    planted = commands.add_parser("planted", help="a run on a copy with a planted fault, which must differ")
    planted.add_argument("reference")
    planted.add_argument("candidate")
    planted.add_argument("test")
    planted.add_argument("--name", required=True)
    arguments = parser.parse_args()
    handlers = {"pair": command_pair, "directed": command_directed, "runs": command_runs, "planted": command_planted}
    return handlers[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
