import argparse
import json
import pathlib
import sys

# The sign-off reads every path of a design description from the project's root, so the description of a
# patched copy names the copy's files through its folder. The bench data stays as the bench opens it.
PATH_LISTS = [("files",), ("inc",), ("verilog",), ("bench", "files"), ("bench", "inc"), ("flow", "sdc")]
PATH_VALUES = [("spec",), ("model",), ("flow", "config")]


def lookup(design, keys):
    for key in keys[:-1]:
        design = design.get(key) or {}
    return design, keys[-1]


def rebase(design, folder):
    for keys in PATH_LISTS:
        parent, key = lookup(design, keys)
        if parent.get(key):
            parent[key] = [f"{folder}/{path}" for path in parent[key]]
    for keys in PATH_VALUES:
        parent, key = lookup(design, keys)
        if parent.get(key):
            parent[key] = f"{folder}/{parent[key]}"
    return design


def strip(path, folder):
    if not path.startswith(folder + "/"):
        sys.exit(f"{path} is not inside {folder}")
    return path[len(folder) + 1:]


# A speed grade runs its clock at another period: the description's clock, and the testbench's +period_ns on
# every run, so that the bench drives the core clock at it.
def set_period(design, port, period_ns):
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        sys.exit(f"{len(clocks)} clocks on port {port}, expected one")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period_ns)
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        if "+period_ns=" in plusargs:
            sys.exit(f"run '{plusargs}' already sets a period")
        runs.append(f"{plusargs} +period_ns={period_ns}")
    design["bench"]["plusargs"] = runs
    return design


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    rebase_command = commands.add_parser("rebase", help="name the files through the copy's folder")
    rebase_command.add_argument("design")
    rebase_command.add_argument("folder")
    list_command = commands.add_parser("list", help="RTL files inside the copy, or the bench's run names")
    list_command.add_argument("design")
    list_command.add_argument("what", choices=["files", "runs"])
    period_command = commands.add_parser("period", help="set the core clock's period, in the clocks and on every bench run")
    period_command.add_argument("design")
    period_command.add_argument("port")
    period_command.add_argument("period_ns")
    period_command.add_argument("--sdc", nargs="+", help="the grade's constraints, in place of the flow's")
    macros_command = commands.add_parser("macros", help="name the copy's memories, for a revision on other macros")
    macros_command.add_argument("design")
    macros_command.add_argument("names", nargs="+")
    arguments = parser.parse_args()

    path = pathlib.Path(arguments.design)
    design = json.loads(path.read_text())

    if arguments.command == "rebase":
        folder = arguments.folder.rstrip("/")
        path.write_text(json.dumps(rebase(design, folder), indent=2) + "\n")
        return

    if arguments.command == "period":
        design = set_period(design, arguments.port, arguments.period_ns)
        if arguments.sdc:
            design["flow"]["sdc"] = arguments.sdc
        path.write_text(json.dumps(design, indent=2) + "\n")
        return

    if arguments.command == "macros":
        if not design.get("macros"):
            sys.exit(f"{path} names no memories")
        design["macros"] = arguments.names
        path.write_text(json.dumps(design, indent=2) + "\n")
        return

    folder = str(path.parent)
    if arguments.what == "files":
        print(" ".join(strip(name, folder) for name in design["files"]))
        return

    runs = []
    for plusargs in design["bench"]["plusargs"]:
        tests = [word[len("+test="):] for word in plusargs.split() if word.startswith("+test=")]
        if len(tests) != 1 or "+seed=1" not in plusargs.split():
            sys.exit(f"run '{plusargs}' is not one test with seed 1")
        runs.append(tests[0])
    print(" ".join(runs))


if __name__ == "__main__":
    main()
