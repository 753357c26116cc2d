#!/usr/bin/env python3
import argparse
import sys

# The layout's netlist is flat, so a register bit of the RTL is a net named by its whole path
# (g_lane[0].u_lane.u_rs.stage[3]) and a cell that the RTL places is an instance of that path with its
# pins (g_lane[0].u_lane.u_lane_gate.u_cell/GCLK). Every signal below the design's scope is therefore
# declared twice, under both names, and a timing tool that reads the dump finds nets and cell pins alike.


def main():
    parser = argparse.ArgumentParser(description="join the scopes below the design's own into flat names")
    parser.add_argument("dump")
    parser.add_argument("flat")
    parser.add_argument("--scope", required=True, help="the design's instance in the dump, such as tb.dut")
    arguments = parser.parse_args()
    design = arguments.scope.split(".")

    path = []
    found = False
    signals = 0
    with open(arguments.dump) as dump, open(arguments.flat, "w") as flat:
        for line in dump:
            words = line.split()
            if words[:1] == ["$enddefinitions"]:
                flat.write(line)
                break
            if words[:1] == ["$scope"]:
                path.append(words[2])
                if path == design:
                    found = True
                if len(path) <= len(design):
                    flat.write(line)
                continue
            if words[:1] == ["$upscope"]:
                if not path:
                    sys.exit(f"{arguments.dump}: $upscope outside every scope")
                if len(path) <= len(design):
                    flat.write(line)
                path.pop()
                continue
            if words[:1] == ["$var"] and len(path) > len(design) and path[:len(design)] == design:
                if len(words) < 6:
                    sys.exit(f"{arguments.dump}: unreadable declaration: {line.strip()}")
                inner = path[len(design):]
                name = words[4]
                words[4] = ".".join(inner + [name])
                flat.write(" ".join(words) + "\n")
                words[4] = ".".join(inner) + "/" + name
                flat.write(" ".join(words) + "\n")
                signals += 1
                continue
            flat.write(line)
        else:
            sys.exit(f"{arguments.dump}: no $enddefinitions")
        for line in dump:
            flat.write(line)

    if not found:
        sys.exit(f"{arguments.dump}: no scope {arguments.scope}")
    if not signals:
        sys.exit(f"{arguments.dump}: no signal below {arguments.scope}")
    print(f"flat dump: {signals} signals below {arguments.scope}, each as a net and as a cell pin")


if __name__ == "__main__":
    main()
