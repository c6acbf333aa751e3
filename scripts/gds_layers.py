#!/usr/bin/env python3
"""Compare the geometry of two GDS files layer by layer, and list the layers that differ.

Only shapes and labels count, so the dates that a writer stamps, the order of records and the
names of cells make no difference.
"""

import argparse
import os
import re
import resource
import sys
import time
from collections import Counter

import klayout.db as db

DEFAULT_LYP = '$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp'


def fail(message):
    print(f'gds_layers: {message}', file=sys.stderr)
    sys.exit(2)


def layer_names(path):
    """Layer names of a KLayout layer properties file, by (layer, datatype)."""
    path = os.path.expandvars(path)
    if not os.path.exists(path):
        fail(f'no layer properties file {path}')
    with open(path) as handle:
        text = handle.read()
    names = {}
    for properties in re.findall(r'<properties>(.*?)</properties>', text, re.S):
        source = re.search(r'<source>\s*(?:\S+\s+)?(\d+)/(\d+)', properties)
        name = re.search(r'<name>([^<]+)</name>', properties)
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1).strip())
    if not names:
        fail(f'{path} names no layer')
    return names


class Side:
    def __init__(self, path, top_name):
        if not os.path.exists(path):
            fail(f'no file {path}')
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                fail(f'{path} has no cell {top_name}')
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                fail(f'{path} has {len(tops)} top cells; name one with --top')
            self.top = tops[0]
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.cells = {name: index for index, name in self.names.items()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.content = {}

    def index(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(*key)
        return self.layers[key]

    def content_layers(self, cell_index):
        """Layers on which a cell or any cell below it has shapes."""
        if cell_index not in self.content:
            cell = self.layout.cell(cell_index)
            self.content[cell_index] = {key for key, index in self.layers.items() if not cell.bbox(index).empty()}
        return self.content[cell_index]

    def instances(self, cell):
        keys = Counter()
        for instance in cell.each_inst():
            array = instance.cell_inst
            place = str(array.cplx_trans if array.is_complex() else array.trans)
            if array.is_regular_array():
                place += f' {array.a} {array.b} {array.na} {array.nb}'
            keys[(self.names[instance.cell_index], place)] += 1
        return keys


def local_texts(shapes):
    return sorted((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


def hierarchical_differences(first, second):
    """Layers on which the two hierarchies differ, cell by cell from the top down, with where."""
    found = {}
    memo = {}

    def note(key, where):
        found.setdefault(key, set()).add(where)

    def visit(name):
        if name in memo:
            return memo[name]
        memo[name] = set()
        cells = first.layout.cell(first.cells[name]), second.layout.cell(second.cells[name])
        layers = set()
        for key in set(first.layers) | set(second.layers):
            shapes = [side.layout.cell(side.cells[name]).shapes(side.index(key)) for side in (first, second)]
            if shapes[0].is_empty() and shapes[1].is_empty():
                continue
            regions = [db.Region(shape_set) for shape_set in shapes]
            if not (regions[0] ^ regions[1]).is_empty() or local_texts(shapes[0]) != local_texts(shapes[1]):
                layers.add(key)
                note(key, f'shapes of {name}')
        instances = first.instances(cells[0]), second.instances(cells[1])
        for side, extra in ((first, instances[0] - instances[1]), (second, instances[1] - instances[0])):
            for child, _ in extra:
                for key in side.content_layers(side.cells[child]):
                    layers.add(key)
                    note(key, f'placements of {child} in {name}')
        for child, _ in instances[0] & instances[1]:
            if child in first.cells and child in second.cells:
                layers |= visit(child)
        memo[name] = layers
        return layers

    if first.top.name != second.top.name:
        second.cells[first.top.name] = second.top.cell_index()
    visit(first.top.name)
    return found


def flat_difference(first, second, key, threads, tile):
    """Area in square microns of the exclusive-or of one layer of the two flattened tops, and whether
    the labels differ."""
    processor = db.TilingProcessor()
    processor.input('a', first.layout, first.top.cell_index(), first.index(key))
    processor.input('b', second.layout, second.top.cell_index(), second.index(key))
    processor.dbu = first.layout.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    result = db.Region()
    processor.output('o', result)
    processor.queue('_output(o, a ^ b)')
    processor.execute(f'layer {key[0]}/{key[1]}')
    texts = []
    for side in (first, second):
        iterator = side.top.begin_shapes_rec(side.index(key))
        iterator.shape_flags = db.Shapes.STexts
        labels = []
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            labels.append((text.string, text.x, text.y))
            iterator.next()
        texts.append(sorted(labels))
    return result.area() * first.layout.dbu ** 2, texts[0] != texts[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--top', help='top cell, where a file has several')
    parser.add_argument('--lyp', default=DEFAULT_LYP, help='layer names (default: the kit\'s)')
    parser.add_argument('--output', help='TSV of every layer with its result')
    parser.add_argument('--allow', nargs='*', default=[],
                        help='layers that may differ, by name (Metal1 is every datatype of Metal1) or as L/D')
    parser.add_argument('--quick', action='store_true',
                        help='trust the cell-by-cell pass and skip the flat check of the layers it flags')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--tile', type=float, default=400.0, help='tile side of the flat check in microns')
    args = parser.parse_args()

    started = time.time()
    names = layer_names(args.lyp)
    first = Side(args.first, args.top)
    second = Side(args.second, args.top)
    loaded = time.time()
    flagged = hierarchical_differences(first, second)
    walked = time.time()
    keys = sorted(set(first.layers) | set(second.layers))
    rows = []
    differing = []
    for key in keys:
        name = names.get(key, '')
        where = '; '.join(sorted(flagged.get(key, ())))
        area = ''
        labels = ''
        if key not in flagged:
            status = 'same'
        elif args.quick:
            status = 'differs'
        else:
            xor_area, labels_differ = flat_difference(first, second, key, args.threads, args.tile)
            area = f'{xor_area:.4f}'
            labels = 'differ' if labels_differ else 'same'
            status = 'differs' if xor_area > 0 or labels_differ else 'same'
            if status == 'same':
                where = f'hierarchy only: {where}'
        if status == 'differs':
            differing.append((key, name))
        rows.append((key[0], key[1], name, status, area, labels, where))
    finished = time.time()

    if args.output:
        with open(args.output, 'w') as handle:
            handle.write(f'# generated by scripts/gds_layers.py from {args.first} and {args.second}\n')
            handle.write('layer\tdatatype\tname\tstatus\txor_area_um2\tlabels\tfound_in\n')
            for row in rows:
                handle.write('\t'.join(str(value) for value in row) + '\n')

    allowed = set(args.allow)
    unexpected = [(key, name) for key, name in differing
                  if name not in allowed and name.split('.')[0] not in allowed and f'{key[0]}/{key[1]}' not in allowed]
    for key, name in differing:
        mark = '' if (key, name) not in unexpected or not allowed else '  (not allowed)'
        print(f'differs: {key[0]}/{key[1]} {name or "(no name)"}{mark}')
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f'gds_layers: {len(keys)} layers, {len(differing)} differ; read {loaded - started:.1f} s, '
          f'cells {walked - loaded:.1f} s, flat check {finished - walked:.1f} s, peak memory {memory:.0f} MB')
    return 1 if unexpected else 0


if __name__ == '__main__':
    sys.exit(main())
