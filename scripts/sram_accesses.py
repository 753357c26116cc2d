"""Counts each memory port's reads and writes in a simulation dump.

A port is read or written at a rising edge of its clock while its memory enable and its read or write
enable are high. Fails when a port's clock or enables are missing from the dump, or when a value is X or Z
at an edge.
"""
import argparse
import re
import sys

PORT_PINS = ("CLK", "MEN", "WEN", "REN")
SIGNAL = re.compile(r"^\$var\s+\w+\s+1\s+(\S+)\s+(\S+)\s+\$end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--memory", default=r"\.u_sram$", help="pattern of a memory instance's name")
    arguments = parser.parse_args()
    memory = re.compile(arguments.memory)

    # code -> list of (instance, port, pin)
    watched = {}
    ports = set()
    values = {}
    with open(arguments.vcd) as dump:
        for line in dump:
            if line.startswith("$enddefinitions"):
                break
            found = SIGNAL.match(line)
            if not found:
                continue
            code, name = found.groups()
            if "/" in name:
                continue
            instance, _, pin = name.rpartition(".")
            port, _, kind = pin.partition("_")
            if memory.search(instance) and port in ("A", "B") and kind in PORT_PINS:
                watched.setdefault(code, []).append((instance, port, kind))
                ports.add((instance, port))
        for instance, port in sorted(ports):
            for kind in PORT_PINS:
                if not any((instance, port, kind) in entries for entries in watched.values()):
                    sys.exit(f"sram accesses: FAIL, {instance} has no {port}_{kind} in the dump")
        if not ports:
            sys.exit("sram accesses: FAIL, no memory port in the dump")

        counts = {key: {"reads": 0, "writes": 0, "edges": 0} for key in ports}
        state = {}
        clock_codes = {code for code, entries in watched.items() for entry in entries if entry[2] == "CLK"}
        # Enables are sampled as they stood before the time step of the edge, since the dump lists the
        # registers that the edge loads in the same step.
        pending = []
        for line in dump:
            if line.startswith("#"):
                for entry, value in pending:
                    values[entry] = value
                pending = []
                continue
            if not line or line[0] not in "01xzXZ":
                continue
            value, code = line[0], line[1:].strip()
            if code not in watched:
                continue
            if code in clock_codes and value == "1" and state.get(code) == "0":
                for instance, port, kind in watched[code]:
                    if kind != "CLK":
                        continue
                    enables = [values.get((instance, port, name)) for name in ("MEN", "WEN", "REN")]
                    entry = counts[(instance, port)]
                    entry["edges"] += 1
                    if enables[0] == "1":
                        if "x" in enables or "z" in enables or None in enables:
                            sys.exit(f"sram accesses: FAIL, {instance} port {port} enabled with unknown "
                                     f"write or read enable at edge {entry['edges']}")
                        entry["writes"] += enables[1] == "1"
                        entry["reads"] += enables[2] == "1"
            state[code] = value
            for entry in watched[code]:
                pending.append((entry, value.lower()))

    print("memory\tport\tclock edges\treads\twrites")
    for instance, port in sorted(ports):
        entry = counts[(instance, port)]
        print(f"{instance}\t{port}\t{entry['edges']}\t{entry['reads']}\t{entry['writes']}")


if __name__ == "__main__":
    main()
