#!/usr/bin/env python3
# ============================================================================
# compare_layers.py : mask layers that differ between two GDS files
# ============================================================================

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db

ROUTING_NAME = re.compile(r'(M[1-9]|V[1-8])(\.(PIN|LABEL))?$')
MAP_ENTRY = re.compile(r"'\s*([^':;]+?)\s*:\s*(\d+)\s*/\s*(\d+)\s*'")
LYP_NAME = re.compile(r'\s*\d+\s*/\s*\d+\s+(.+)$')
AREA_SHAPE_LIMIT = 2_000_000
CAUSES_SHOWN = 3


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer classes from the kit's technology
# ----------------------------------------------------------------------------

class Layers:
    def __init__(self, technology):
        path = Path(technology)
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise InputError(f'cannot read the technology {path}: {error}')
        lefdef = root.find('reader-options/lefdef')
        mapping = lefdef.findtext('layer-map') if lefdef is not None else None
        if not mapping:
            raise InputError(f'{path} has no LEF/DEF layer map')

        self.names = {}
        routing_numbers = {}
        for name, number, datatype in MAP_ENTRY.findall(mapping):
            self.names[(int(number), int(datatype))] = name
            match = ROUTING_NAME.match(name)
            if match:
                routing_numbers.setdefault(match.group(1), int(number))
        wanted = [f'M{index}' for index in range(1, 10)] + [f'V{index}' for index in range(1, 9)]
        lacking = [name for name in wanted if name not in routing_numbers]
        if lacking:
            raise InputError(f'the layer map of {path} lacks {", ".join(lacking)}')

        # Drawing, pin and label datatypes of the metal and via layers
        datatypes = {0}
        for tag in ('routing-datatype', 'pins-datatype', 'labels-datatype'):
            text = lefdef.findtext(tag)
            if text is None or not text.strip().isdigit():
                raise InputError(f'{path} has no {tag} for the LEF/DEF reader')
            datatypes.add(int(text))
        self.routing = {(number, datatype) for number in routing_numbers.values() for datatype in datatypes}
        self.routing |= {key for key, name in self.names.items() if ROUTING_NAME.match(name)}
        self.metal_of = {number: name for name, number in routing_numbers.items()}

        # Display names of the other layers from the layer properties
        properties = root.findtext('layer-properties_file')
        self.display = {}
        if properties:
            lyp = path.parent / properties.strip()
            try:
                for entry in ElementTree.parse(lyp).getroot().iter('properties'):
                    source = re.match(r'\s*(\d+)/(\d+)', entry.findtext('source') or '')
                    label = LYP_NAME.match(entry.findtext('name') or '')
                    if source and label:
                        self.display[(int(source.group(1)), int(source.group(2)))] = label.group(1).strip()
            except (OSError, ElementTree.ParseError):
                pass

    def name(self, key):
        if key in self.names:
            return self.names[key]
        if key in self.routing:
            return f'{self.metal_of[key[0]]}/{key[1]}'
        return self.display.get(key, '-')

    def kind(self, key):
        return 'routing' if key in self.routing else 'base'


# ----------------------------------------------------------------------------
# Hierarchical content
# ----------------------------------------------------------------------------

def shape_key(shape):
    if shape.is_box():
        return 'B' + str(shape.box)
    if shape.is_path():
        return 'W' + str(shape.path)
    if shape.is_text():
        return 'T' + str(shape.text)
    if shape.is_polygon() or shape.is_simple_polygon():
        return 'P' + str(shape.polygon)
    return 'O' + str(shape)


def instance_key(layout, array):
    trans = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    grid = (str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() else None
    return layout.cell_name(array.cell_index), trans, grid


class Side:
    def __init__(self, path, top_name):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except RuntimeError as error:
            raise InputError(f'cannot read {path}: {str(error).splitlines()[0]}')
        if top_name:
            if not self.layout.has_cell(top_name):
                raise InputError(f'{path} has no cell {top_name}')
            self.top = self.layout.cell(top_name)
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise InputError(f'{path} has {len(tops)} top cells, name one with --top')
            self.top = tops[0]
        self.layer_of = {index: (self.layout.get_info(index).layer, self.layout.get_info(index).datatype)
                         for index in self.layout.layer_indexes()}
        self.index_of = {key: index for index, key in self.layer_of.items()}
        self.instances = {}
        self.drawn = {}
        self.counts = {}
        self.regions = {}

    def cell(self, name):
        return self.layout.cell(name) if self.layout.has_cell(name) else None

    def children(self, name):
        if name not in self.instances:
            cell = self.layout.cell(name)
            self.instances[name] = Counter(instance_key(self.layout, instance.cell_inst)
                                           for instance in cell.each_inst())
        return self.instances[name]

    def shapes(self, name, key):
        index = self.index_of.get(key)
        if index is None:
            return Counter()
        return Counter(shape_key(shape) for shape in self.layout.cell(name).shapes(index).each())

    def layers_drawn(self, name):
        # Layers that a cell draws on, with everything below it
        if name not in self.drawn:
            cell = self.layout.cell(name)
            drawn = {key for index, key in self.layer_of.items() if not cell.shapes(index).is_empty()}
            for child in {key[0] for key in self.children(name)}:
                drawn |= self.layers_drawn(child)
            self.drawn[name] = drawn
        return self.drawn[name]

    def shape_counts(self, name):
        # Shapes per layer as the masks would be made
        if name not in self.counts:
            cell = self.layout.cell(name)
            counts = Counter({key: cell.shapes(index).size() for index, key in self.layer_of.items()})
            for (child, _, grid), number in self.children(name).items():
                copies = number * (grid[2] * grid[3] if grid else 1)
                for key, count in self.shape_counts(child).items():
                    counts[key] += copies * count
            self.counts[name] = +counts
        return self.counts[name]

    def region(self, name, key):
        # The flat region of a cell on one layer, for areas of moved cells
        if (name, key) not in self.regions:
            index = self.index_of.get(key)
            if index is None:
                self.regions[(name, key)] = db.Region()
            else:
                self.regions[(name, key)] = db.Region(self.layout.cell(name).begin_shapes_rec(index))
        return self.regions[(name, key)]


def place(trans, dbu):
    micrometres = db.CplxTrans(dbu) * db.ICplxTrans.from_s(trans) * db.VCplxTrans(1 / dbu)
    return str(micrometres).replace(' *1 ', ' ') + ' um'


def matching_arrays(side, name, instances):
    # Differing instances are found again by their keys, so that no array is
    # kept for the hundreds of thousands that are the same
    return [instance.cell_inst.dup() for instance in side.layout.cell(name).each_inst()
            if instance_key(side.layout, instance.cell_inst) in instances]


def placed_region(side, arrays, key):
    region = db.Region()
    for array in arrays:
        child = side.region(side.layout.cell_name(array.cell_index), key)
        for row in range(array.na if array.is_regular_array() else 1):
            for column in range(array.nb if array.is_regular_array() else 1):
                placed = child.transformed(array.cplx_trans)
                region += placed.moved(array.a * row + array.b * column) if row or column else placed
    return region


class Difference:
    def __init__(self):
        self.layers = set()
        self.causes = defaultdict(list)
        self.regions = defaultdict(lambda: (db.Region(), db.Region()))
        self.area_known = defaultdict(lambda: True)

    def mark(self, key, cause):
        self.layers.add(key)
        if len(self.causes[key]) < CAUSES_SHOWN:
            self.causes[key].append(cause)
        elif len(self.causes[key]) == CAUSES_SHOWN:
            self.causes[key].append('...')


def compare(new, reference, layers_of_interest):
    difference = Difference()
    placements = {}
    compared = set()
    pending = [new.top.name]

    while pending:
        name = pending.pop()
        if name in compared:
            continue
        compared.add(name)
        cell_new, cell_reference = new.cell(name), reference.cell(name)
        where = 'the top' if name == new.top.name else f'cell {name}'

        # Own shapes per layer
        for key in sorted(layers_of_interest):
            shapes_new, shapes_reference = new.shapes(name, key), reference.shapes(name, key)
            if shapes_new == shapes_reference:
                continue
            added, removed = shapes_new - shapes_reference, shapes_reference - shapes_new
            difference.mark(key, f'{sum(added.values())} shapes added and {sum(removed.values())} '
                                 f'removed in {where}')
            if name == new.top.name:
                for shapes, side, slot in ((added, new, 0), (removed, reference, 1)):
                    index = side.index_of[key]
                    region = difference.regions[key][slot]
                    for shape in side.layout.cell(name).shapes(index).each():
                        if shape_key(shape) in shapes and not shape.is_text():
                            region.insert(shape.polygon)
            else:
                difference.area_known[key] = False

        # Instances with their transforms
        children_new, children_reference = new.children(name), reference.children(name)
        only_new = children_new - children_reference
        only_reference = children_reference - children_new
        for instances, side, slot, verb in ((only_new, new, 0, 'only in the new file'),
                                            (only_reference, reference, 1, 'only in the reference')):
            touched = set()
            for instance, number in instances.items():
                child, trans, _ = instance
                for key in side.layers_drawn(child):
                    difference.mark(key, f'{child} at {place(trans, new.layout.dbu)} in {where} {verb}')
                    touched.add(key)
            if not instances:
                continue
            shapes = sum(sum(side.shape_counts(child).values()) * number
                         for (child, _, _), number in instances.items())
            arrays = (matching_arrays(side, name, instances)
                      if name == new.top.name and shapes <= AREA_SHAPE_LIMIT else None)
            for key in touched:
                if arrays is None:
                    difference.area_known[key] = False
                else:
                    difference.regions[key][slot].insert(placed_region(side, arrays, key))

        # Cells placed in both are compared in turn, by name
        for child in {key[0] for key in children_new} & {key[0] for key in children_reference}:
            if child not in compared:
                pending.append(child)
    return difference


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(rows, right):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return [('  '.join(cell.rjust(widths[column]) if column in right else cell.ljust(widths[column])
                       for column, cell in enumerate(row))).rstrip() for row in rows]


def run(args):
    started = time.monotonic()
    layers = Layers(args.technology)
    for path in (args.new, args.reference):
        if not Path(path).is_file():
            raise InputError(f'{path} does not exist')
    new = Side(args.new, args.top)
    reference = Side(args.reference, args.top or new.top.name)
    if new.top.name != reference.top.name:
        raise InputError(f'top cell {new.top.name} against {reference.top.name}')
    if abs(new.layout.dbu - reference.layout.dbu) > 1e-12:
        raise InputError(f'database unit {new.layout.dbu} against {reference.layout.dbu}')

    all_layers = set(new.index_of) | set(reference.index_of)
    difference = compare(new, reference, all_layers)
    counts_new = new.shape_counts(new.top.name)
    counts_reference = reference.shape_counts(reference.top.name)
    unit = new.layout.dbu ** 2

    lines = [f'layer comparison of {new.top.name}: {args.new} against {args.reference}',
             'method: hierarchical, cell definitions compared by name and content per layer, the '
             'instances of each cell with their transforms and its own shapes per layer; a moved or '
             'changed instance marks every layer that its cell draws on; properties are ignored',
             f'layer map: {args.technology}', '']
    rows = [('layer', 'name', 'class', 'shapes new', 'shapes reference', 'differs', 'area um2')]
    drawn = sorted(key for key in all_layers if counts_new[key] or counts_reference[key]
                   or key in difference.layers)
    for key in drawn:
        differs = key in difference.layers
        area = '-'
        if differs and difference.area_known[key]:
            region_new, region_reference = difference.regions[key]
            area = f'{(region_new ^ region_reference).area() * unit:.4f}'
        rows.append((f'{key[0]}/{key[1]}', layers.name(key), layers.kind(key), str(counts_new[key]),
                     str(counts_reference[key]), 'yes' if differs else 'no', area if differs else ''))
    lines += table(rows, {3, 4, 6})
    lines.append('')

    routing = [key for key in drawn if key in difference.layers and layers.kind(key) == 'routing']
    base = [key for key in drawn if key in difference.layers and layers.kind(key) == 'base']
    lines.append('routing layers that differ: ' +
                 (', '.join(f'{layers.name(key)} ({key[0]}/{key[1]})' for key in routing) or 'none'))
    for key in routing:
        for cause in difference.causes[key]:
            lines.append(f'  {layers.name(key)}: {cause}')
    for key in base:
        lines.append(f'FAIL  base layer {key[0]}/{key[1]} ({layers.name(key)}) differs: '
                     f'{"; ".join(difference.causes[key])}')
    lines.append(f'compared in {time.monotonic() - started:.1f} s')
    lines.append('layer check: PASS' if not base else
                 f'layer check: FAIL ({len(base)} base layer{"s differ" if len(base) != 1 else " differs"})')
    return '\n'.join(lines) + '\n', bool(base)


def main():
    parser = argparse.ArgumentParser(description='Compare two GDS files layer by layer.')
    parser.add_argument('--new', required=True, help='GDS after the change')
    parser.add_argument('--reference', required=True, help='GDS of the release')
    parser.add_argument('--technology', required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument('--top', help='top cell, by default the single top cell of the new file')
    parser.add_argument('--report', help='report file, also printed')
    args = parser.parse_args()

    try:
        report, failed = run(args)
    except InputError as error:
        report, failed = f'FAIL  cannot compare: {error}\nlayer check: FAIL (not run)\n', True

    sys.stdout.write(report)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(report)
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
