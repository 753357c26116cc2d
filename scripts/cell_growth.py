#!/usr/bin/env python3
"""Cells that the layout added to the synthesized netlist and those it removed, by instance name,
from a final DEF and the synthesized Verilog netlist. Macros and fill cells are left out of every count."""
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Classes by instance name, first match wins. Tie cells are named after the pin they feed, so
# they are told by their cell.
CLASSES = [
    ("spares", r"spare_"),
    ("ECO-stage buffers", r"eco_"),
    ("scan-enable tree and scan-out buffers", r"scan_(en|out)_buffer_"),
    ("clock tree buffers", r"clkbuf_"),
    ("memory clock buffers", r"memory_clock_buffer_"),
    ("clock-gate enable buffers", r"clock_gate_enable_buffer"),
    ("reset and scan-enable trees", r"(ahb_reset|reset|scan_enable)_tree_"),
    ("hold buffers", r"hold\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("timing and electrical repair", r"(load_slew|rebuffer|fanout|remap|split|max_cap|max_length|wire|clone)\d+$"),
    ("antenna diodes", r"ANTENNA_"),
]
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
FILL = re.compile(r"sg13g2_(fill|decap)_")
MACRO = re.compile(r"RM_IHPSG13_")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def unescaped(name):
    return name.replace("\\", "")


def netlist_cells(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    cells = {}
    modules = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            modules += 1
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
        if words[0] in KEYWORDS:
            continue
        found = re.match(r"\s*(\S+)\s+(\\\S+|[^\s(]+)\s*\(", statement)
        if not found:
            raise SystemExit(f"{path}: unparsed statement: {' '.join(words)[:100]}")
        master, name = found.groups()
        if not (master.startswith("sg13g2_") or MACRO.match(master)):
            raise SystemExit(f"{path}: instance {name} of {master}, which is no kit cell")
        if unescaped(name) in cells:
            raise SystemExit(f"{path}: instance {name} twice")
        cells[unescaped(name)] = master
    if modules != 1:
        raise SystemExit(f"{path}: {modules} modules, where one flat module is expected")
    return cells


def def_cells(path):
    cells = {}
    declared = None
    inside = False
    with path.open() as handle:
        for line in handle:
            if not inside:
                found = re.match(r"COMPONENTS (\d+) ;", line)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*- (\S+) (\S+)", line)
            if found:
                if unescaped(found.group(1)) in cells:
                    raise SystemExit(f"{path}: component {found.group(1)} twice")
                cells[unescaped(found.group(1))] = found.group(2)
            elif line.lstrip().startswith("-"):
                raise SystemExit(f"{path}: unparsed component line: {line.strip()}")
    if declared is None or len(cells) != declared:
        raise SystemExit(f"{path}: {len(cells)} components read, {declared} declared")
    return cells


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: cell_growth.py FINAL_DEF SYNTHESIZED_NETLIST")
    for path in sys.argv[1:]:
        if not Path(path).is_file():
            raise SystemExit(f"missing file {path}")
    final_all = def_cells(Path(sys.argv[1]))
    synthesized_all = netlist_cells(Path(sys.argv[2]))

    fill = sum(1 for master in final_all.values() if FILL.match(master))
    final = {name: master for name, master in final_all.items() if not FILL.match(master) and not MACRO.match(master)}
    synthesized = {name: master for name, master in synthesized_all.items() if not MACRO.match(master)}
    final_macros = sum(1 for master in final_all.values() if MACRO.match(master))
    synthesized_macros = len(synthesized_all) - len(synthesized)

    added = {name: master for name, master in final.items() if name not in synthesized}
    removed = {name: master for name, master in synthesized.items() if name not in final}
    resized = sum(1 for name, master in final.items() if name in synthesized and synthesized[name] != master)

    counts = Counter()
    patterns = defaultdict(Counter)
    for name, master in added.items():
        kind = next((label for label, rule in CLASSES if re.match(rule, name)), None)
        if kind is None:
            kind = "tie cells" if TIE.match(master) else "rest"
        counts[kind] += 1
        prefix = re.sub(r"\d+", "N", name) if kind == "rest" else re.match(r"[A-Za-z_]*", name).group(0)
        patterns[kind][prefix or "N"] += 1

    removed_kinds = Counter()
    for master in removed.values():
        if re.match(r"sg13g2_buf_", master):
            removed_kinds["buffers"] += 1
        elif re.match(r"sg13g2_inv_", master):
            removed_kinds["inverters"] += 1
        else:
            removed_kinds["logic"] += 1

    order = [label for label, _ in CLASSES] + ["tie cells", "rest"]
    if sum(counts.values()) != len(added):
        raise SystemExit(f"classes hold {sum(counts.values())} cells, {len(added)} were added")
    if len(synthesized) + len(added) - len(removed) != len(final):
        raise SystemExit(f"{len(synthesized)} synthesized + {len(added)} added - {len(removed)} removed"
                         f" is not the {len(final)} final cells")
    if final_macros != synthesized_macros:
        raise SystemExit(f"{synthesized_macros} macros synthesized, {final_macros} in the layout")

    print("| class | name prefixes | cells |")
    print("| --- | --- | ---: |")
    for kind in order:
        if not counts[kind]:
            continue
        shown = ", ".join(f"{prefix} {count:,}" for prefix, count in patterns[kind].most_common(12))
        if len(patterns[kind]) > 12:
            shown += f", {len(patterns[kind]) - 12} more"
        print(f"| {kind} | {shown} | {counts[kind]:,} |")
    print(f"| added | | {len(added):,} |")
    removed_shown = ", ".join(f"{kind} {count:,}" for kind, count in removed_kinds.most_common())
    print(f"| removed from the synthesized netlist | {removed_shown} | -{len(removed):,} |")
    growth = len(final) - len(synthesized)
    print(f"| growth | | {growth:,} |")
    print()
    print(f"synthesized {len(synthesized):,} cells, final {len(final):,} cells, growth {growth:,}"
          f" ({100.0 * growth / len(synthesized):.1f}%); {final_macros} macros and {fill:,} fill cells left out;"
          f" {resized:,} kept cells changed their cell (scan flops, sizing)")
    rest = counts["rest"]
    print(f"rest: {rest} cells" + (f" ({', '.join(patterns['rest'])})" if rest else ""))


main()
