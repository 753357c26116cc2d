#!/usr/bin/env python3
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers up to Cont come first in the kit's layer properties, in process order. The metal
# stack runs from Metal1 to Passiv. Every layer outside that stack is compared, so that
# wells, implants and marker layers listed further down count too.
FIRST_METAL = 'Metal1'
LAST_METAL = 'Passiv'
# The standard cells draw no nSD, so it may be empty.
REQUIRED = ['Activ.drawing', 'GatPoly.drawing', 'Cont.drawing', 'NWell.drawing', 'pSD.drawing']
TILE_UM = 200.0


def fail(message):
    print(f'xor: FAIL, {message}')
    sys.exit(1)


def kit_layers(path):
    if not os.path.isfile(path):
        fail(f'no layer properties file {path}')
    entries = []
    for properties in ElementTree.parse(path).getroot().iter('properties'):
        name = properties.findtext('name') or ''
        source = (properties.findtext('source') or '').split('@')[0].strip()
        if '/' not in source or '.' not in name:
            continue
        layer, datatype = source.split('/')
        entries.append((name, int(layer), int(datatype)))
    bases = [name.split('.')[0] for name, _, _ in entries]
    if FIRST_METAL not in bases or LAST_METAL not in bases:
        fail(f'{path} lists no {FIRST_METAL} or no {LAST_METAL}')
    first = bases.index(FIRST_METAL)
    last = len(bases) - 1 - bases[::-1].index(LAST_METAL)
    front = {(layer, datatype): name for name, layer, datatype in entries[:first]}
    for name in ('Activ', 'GatPoly', 'Cont'):
        if name not in bases[:first]:
            fail(f'{path} does not list {name} ahead of {FIRST_METAL}')
    metal_layers = {layer for _, layer, _ in entries[first:last + 1]}
    names = {(layer, datatype): name for name, layer, datatype in entries}
    return front, metal_layers, names


def read_top(path, top_name):
    if not os.path.isfile(path):
        fail(f'no layout {path}')
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f'cannot read {path}: {error}')
    if top_name:
        if not layout.has_cell(top_name):
            fail(f'{path} has no cell {top_name}')
        top = layout.cell(top_name)
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            fail(f'{path} has {len(tops)} top cells, name one with --top')
        top = tops[0]
    return layout, top


def flat_counts(layout, top):
    # instances of each cell in the flat view of the top cell
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + count * instance.size()
    return counts


def shape_count(layout, counts, layer_index):
    return sum(count * layout.cell(index).shapes(layer_index).size() for index, count in counts.items())


def layer_index(layout, layer, datatype):
    found = layout.find_layer(layer, datatype)
    if found is None:
        return layout.layer(layer, datatype)
    return found


def xor_layer(base, stage, layer, datatype, threads):
    (base_layout, base_top), (stage_layout, stage_top) = base, stage
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.input('a', base_layout, base_top.cell_index(), layer_index(base_layout, layer, datatype))
    processor.input('b', stage_layout, stage_top.cell_index(), layer_index(stage_layout, layer, datatype))
    processor.output('o', difference)
    processor.dbu = base_layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.queue('_output(o, a ^ b)')
    processor.execute(f'xor {layer}/{datatype}')
    difference.merge()
    return difference


def main():
    parser = argparse.ArgumentParser(description='XOR of the layers through Cont of two GDS files, flattened')
    parser.add_argument('base')
    parser.add_argument('stage')
    parser.add_argument('--top', default='')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--layers', default=os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'),
                                                          'ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp'))
    options = parser.parse_args()

    front, metal_layers, names = kit_layers(options.layers)
    base = read_top(options.base, options.top)
    stage = read_top(options.stage, options.top)
    if base[1].name != stage[1].name:
        fail(f'top cells differ: {base[1].name} and {stage[1].name}')
    if abs(base[0].dbu - stage[0].dbu) > 1e-12:
        fail(f'database units differ: {base[0].dbu} and {stage[0].dbu}')

    # the kit's front-end layers, and any other layer in either file outside the metal stack
    layers = set(front)
    for layout, _ in (base, stage):
        for info in layout.layer_infos():
            if info.layer not in metal_layers:
                layers.add((info.layer, info.datatype))
    base_counts = flat_counts(*base)
    stage_counts = flat_counts(*stage)

    print(f'xor: {options.base} against {options.stage}, top cell {base[1].name}, flattened, '
          f'{len(layers)} layers outside the metal stack')
    print(f'{"layer":<22} {"gds":>8} {"group":<10} {"base":>12} {"stage":>12} {"xor":>8} {"xor um2":>10}')
    problems = []
    totals = [0, 0]
    present = {}
    empty = []
    for layer, datatype in sorted(layers):
        name = names.get((layer, datatype), 'unlisted')
        group = 'front-end' if (layer, datatype) in front else 'other'
        counts = [shape_count(layout, cell_counts, layer_index(layout, layer, datatype))
                  for (layout, _), cell_counts in ((base, base_counts), (stage, stage_counts))]
        present[name] = counts
        if sum(counts) == 0:
            empty.append(f'{name} {layer}/{datatype}')
            continue
        difference = xor_layer(base, stage, layer, datatype, options.threads)
        area = difference.area() * base[0].dbu ** 2
        print(f'{name:<22} {f"{layer}/{datatype}":>8} {group:<10} {counts[0]:>12} {counts[1]:>12} '
              f'{difference.count():>8} {area:>10.3f}')
        if not difference.is_empty():
            box = difference.bbox().to_dtype(base[0].dbu)
            problems.append(f'{name} {layer}/{datatype} differs in {difference.count()} shapes within '
                            f'({box.left:.2f} {box.bottom:.2f}) ({box.right:.2f} {box.top:.2f})')
        totals = [total + count for total, count in zip(totals, counts)]
    print(f'xor: {len(empty)} layers without shapes in either file: {", ".join(empty)}')

    for name in REQUIRED:
        counts = present.get(name, [0, 0])
        if 0 in counts:
            problems.append(f'layer {name} is empty in {"the base" if counts[0] == 0 else "the stage"}')
    if 0 in totals:
        problems.append('no shape on the compared layers in ' + ('the base' if totals[0] == 0 else 'the stage'))
    if problems:
        for problem in problems:
            print(f'xor: {problem}')
        fail(f'{len(problems)} problems')
    print(f'xor: PASS, {len(layers)} layers equal, {totals[0]} shapes')


if __name__ == '__main__':
    main()
