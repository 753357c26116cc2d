import argparse
import pathlib
import sys


def modules(folder, prefix):
    found = {}
    for path in sorted(pathlib.Path(folder).glob("*.sv")):
        name = path.stem
        if prefix and name.startswith(prefix):
            name = name[len(prefix):]
        found[name] = path
    return found


def main():
    parser = argparse.ArgumentParser(description="modules of two copies compared file for file")
    parser.add_argument("reference")
    parser.add_argument("revision")
    parser.add_argument("--prefix", default="")
    parser.add_argument("--changed", nargs="+", required=True, help="the modules that the revision's patch changes")
    arguments = parser.parse_args()

    reference = modules(arguments.reference, arguments.prefix)
    revision = modules(arguments.revision, arguments.prefix)
    if not reference or not revision:
        sys.exit("same modules: FAIL, a copy holds no modules")

    failures = []
    if set(reference) != set(revision):
        failures.append(f"module sets differ: only in the reference {sorted(set(reference) - set(revision))}, "
                        f"only in the revision {sorted(set(revision) - set(reference))}")
    unknown = sorted(set(arguments.changed) - set(reference))
    if unknown:
        failures.append(f"changed modules not in the reference: {unknown}")

    same = 0
    for name in sorted(set(reference) & set(revision)):
        equal = reference[name].read_bytes() == revision[name].read_bytes()
        if name in arguments.changed:
            if equal:
                failures.append(f"{name} is listed as changed but equals the reference")
            continue
        if not equal:
            failures.append(f"{name} differs from the reference but is not listed as changed")
            continue
        same += 1

    for failure in failures:
        print(f"same modules: {failure}")
    if failures:
        print(f"same modules: FAIL, {len(failures)} findings")
        sys.exit(1)
    print(f"same modules: PASS, {same} modules equal file for file, {len(arguments.changed)} changed by the patch "
          f"({' '.join(sorted(arguments.changed))})")


if __name__ == "__main__":
    main()
