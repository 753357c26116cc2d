#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="source list of a copy for a simulation, one absolute path a line")
    parser.add_argument("design", help="the copy's design.json")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--rtl", help="a folder that stands in for the copy's rtl folder")
    parser.add_argument("--bench", action="store_true", help="the copy's testbench files first")
    parser.add_argument("--extra", nargs="*", default=[], help="more sources, after the testbench")
    arguments = parser.parse_args()

    design_path = pathlib.Path(arguments.design)
    design = json.loads(design_path.read_text())
    copy = design_path.parent
    kit = pathlib.Path(arguments.kit)

    sources = []
    if arguments.bench:
        sources += [pathlib.Path(path) for path in design["bench"]["files"]]
    sources += [pathlib.Path(path) for path in arguments.extra]
    for path in design["files"]:
        path = pathlib.Path(path)
        if arguments.rtl:
            relative = path.relative_to(copy / "rtl")
            path = pathlib.Path(arguments.rtl) / relative
        sources.append(path)

    # the memories' behavioral cores and the cell models, as the bench takes them
    models = kit / "sg13g2_sram" / "verilog"
    sources += [models / f"{macro}.v" for macro in design["macros"]]
    sources += [models / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                models / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
                kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
                kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]

    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        sys.exit("missing sources: " + " ".join(missing))
    for path in sources:
        print(path.resolve())


if __name__ == "__main__":
    main()
