#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare islands against their plan
# ============================================================================

import argparse
import math
import re
import statistics
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L', 'GCLK'}
CLOCK_CELLS = ('BUF', 'INV', 'HB', 'CKINV')
REGISTERS = ('SDFH', 'DFF')
CLOCKED_KINDS = ('SDF', 'DFF')
FREE_CELLS = ('FILLER', 'DECAP')
DRIVE = re.compile(r'x[0-9p]+_ASAP7_75t_[A-Z]+$')
PLACE = re.compile(r'\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)')
PAIR = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
SPARE_NAME = re.compile(r'spare_(.+)_[A-Z][A-Z0-9]*_\d+$')
WINDOW_UM = 10.0


class InputError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def kind_of(master):
    kind = DRIVE.sub('', master)
    return kind if kind != master else None


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')


# ----------------------------------------------------------------------------
# Plan and positions
# ----------------------------------------------------------------------------

class Island:
    def __init__(self, name, clock, serves):
        self.name = name
        self.clock = clock
        self.serves = serves
        self.rows = []
        self.instances = {}
        self.ties = 0

    def pattern(self):
        choices = ['.*'.join(re.escape(part) for part in plain(glob.strip()).split('*'))
                   for glob in self.serves.split(',') if glob.strip()]
        return re.compile('(?:%s)$' % '|'.join(choices)) if choices else None


def read_plan(path):
    islands, bound, tree_clocks = {}, None, None
    with open_text(path) as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip('\r\n')
            where = f'{path}:{number}'
            if not text.strip():
                continue
            if text.startswith('#'):
                words = text[1:].split()
                if words[:1] == ['bound_um']:
                    try:
                        bound = float(words[1])
                    except (IndexError, ValueError):
                        raise InputError(f'{where}: cannot read the bound in {text!r}')
                if words[:1] == ['clocked_by_tree']:
                    tree_clocks = {word for word in words[1:] if word != '-'}
                continue
            fields = [field.strip() for field in text.split('\t')]
            if len(fields) != 5 or not all(fields):
                raise InputError(f'{where}: wanted island, clock, serves, master and count '
                                 f'separated by tabs, read {text!r}')
            name, clock, serves, master, count = fields
            kind = kind_of(master)
            if kind is None:
                raise InputError(f'{where}: master {master} has no drive strength to strip')
            if not count.isdigit():
                raise InputError(f'{where}: count {count!r} is not a whole number')
            island = islands.setdefault(name, Island(name, clock, serves))
            if (island.clock, island.serves) != (clock, serves):
                raise InputError(f'{where}: island {name} already has clock {island.clock} '
                                 f'and serves {island.serves}')
            if any(row[0] == master for row in island.rows):
                raise InputError(f'{where}: island {name} lists {master} twice')
            island.rows.append((master, kind, int(count)))

    # Instance names number each kind from 0 across the island's rows
    for island in islands.values():
        numbers = Counter()
        for master, kind, count in island.rows:
            for _ in range(count):
                name = f'spare_{island.name}_{kind}_{numbers[kind]}'
                island.instances[name] = (kind, master)
                numbers[kind] += 1
        island.ties = numbers['TIELO']
    if tree_clocks is None:
        raise InputError(f'{path} has no "# clocked_by_tree" line')
    for island in islands.values():
        island.tree = island.clock in tree_clocks
    return islands, bound


def read_placed(path):
    placed = {}
    with open_text(path) as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip('\r\n')
            if not text.strip() or text.startswith('#'):
                continue
            fields = text.split('\t')
            try:
                instance, master, x, y, orient = (field.strip() for field in fields)
                placed[instance] = (master, float(x), float(y), orient)
            except ValueError:
                raise InputError(f'{path}:{number}: wanted instance, master, x_um, y_um and orient '
                                 f'separated by tabs, read {text!r}')
    return placed


def read_changes(path):
    uses = {}
    with open_text(path) as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip('\r\n')
            if not text.strip() or text.startswith('#'):
                continue
            fields = [field.strip() for field in text.split('\t')]
            where = f'{path}:{number}'
            if len(fields) < 2 or not re.fullmatch(r'\w+', fields[0]) or not fields[1]:
                raise InputError(f'{where}: wanted change, object and detail separated by tabs, read {text!r}')
            if fields[0] != 'use_spare':
                continue
            if len(fields) != 3 or not fields[2]:
                raise InputError(f'{where}: wanted use_spare, the spare and its new name, read {text!r}')
            spare, name = plain(fields[1]), plain(fields[2])
            if spare in uses:
                raise InputError(f'{where}: {spare} is used twice')
            if name in uses.values():
                raise InputError(f'{where}: {name} is the new name of two spares')
            uses[spare] = name
    return uses


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        name, pin, use = None, None, None
        with open_text(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO' and len(words) > 1:
                    name = words[1]
                    macros[name] = {'size': None, 'pins': set()}
                elif name and pin is None and words[0] == 'SIZE':
                    try:
                        macros[name]['size'] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f'{path}: cannot read the size of {name}')
                elif name and words[0] == 'PIN' and len(words) > 1:
                    pin, use = words[1], 'SIGNAL'
                elif pin and words[0] == 'USE' and len(words) > 1:
                    use = words[1].rstrip(';')
                elif words[0] == 'END' and len(words) > 1:
                    if pin and words[1] == pin:
                        if use not in ('POWER', 'GROUND'):
                            macros[name]['pins'].add(pin)
                        pin = None
                    elif name and words[1] == name:
                        name = None
    return macros


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.rows = []
        self.components = {}
        self.row_cells = defaultdict(list)
        self.nets = {}
        self.net_of = {}
        self.spare_pins = defaultdict(dict)
        self.master_pins = defaultdict(set)

    def master(self, instance):
        component = self.components.get(instance)
        return component[0] if component else None


def read_def(path):
    layout = Layout()
    masters = {}
    closed = set()
    section, statement, connections = None, '', None

    with open_text(path) as source:
        for line in source:

            # Nets, the bulk of a routed DEF
            if section == 'NETS':
                stripped = line.lstrip()
                if stripped.startswith('- '):
                    name, _, rest = stripped[2:].partition(' ')
                    connections = layout.nets[plain(name)] = []
                    text = rest
                elif connections is not None and stripped.startswith('('):
                    text = stripped
                elif stripped.startswith('END NETS'):
                    section = None
                    closed.add('NETS')
                    continue
                else:
                    connections = None
                    continue
                cut = min((text.find(mark) for mark in ('+', ';') if mark in text), default=-1)
                if cut >= 0:
                    text = text[:cut]
                for instance, pin in PAIR.findall(text):
                    connections.append((plain(instance), pin))
                if cut >= 0:
                    connections = None
                continue

            # Components, one statement per line as a rule
            if section == 'COMPONENTS':
                if line.startswith('END COMPONENTS'):
                    section = None
                    closed.add('COMPONENTS')
                    continue
                statement += line
                if ';' not in line:
                    continue
                words = statement.split()
                place = PLACE.search(statement)
                statement = ''
                if len(words) < 3 or words[0] != '-':
                    continue
                master = masters.setdefault(words[2], words[2])
                if place:
                    status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
                    layout.row_cells[y].append((x, master))
                else:
                    status, x, y, orient = 'UNPLACED', None, None, None
                if not master.startswith(FREE_CELLS):
                    layout.components[plain(words[1])] = (master, status, x, y, orient)
                continue

            # Header and section starts
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == 'DESIGN':
                    layout.design = words[1]
                elif words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    layout.units = int(words[3])
                elif words[0] == 'ROW':
                    x, y, count_x, count_y, step_x, step_y = (int(words[index]) for index in (3, 4, 7, 9, 11, 12))
                    for index in range(count_y):
                        layout.rows.append((x, y + index * step_y, count_x, step_x))
            except (IndexError, ValueError):
                raise InputError(f'{path}: cannot parse {line.strip()!r}')
            if words[0] in ('COMPONENTS', 'NETS'):
                section = words[0]

    lacking = [f'a complete {name} section' for name in ('COMPONENTS', 'NETS') if name not in closed]
    lacking += (['UNITS'] if layout.units is None else []) + ([] if layout.rows else ['ROW lines'])
    if lacking:
        raise InputError(f'{path} lacks {" and ".join(lacking)}')

    for net, connections in layout.nets.items():
        for instance, pin in connections:
            layout.net_of[(instance, pin)] = net
            master = layout.master(instance)
            if master:
                layout.master_pins[master].add(pin)
            if instance.startswith('spare_'):
                layout.spare_pins[instance][pin] = net
    return layout


# ----------------------------------------------------------------------------
# Cell sizes
# ----------------------------------------------------------------------------

class Sizes:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        heights = sorted({row[1] for row in layout.rows})
        steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
        self.row_height = min(steps) if steps else round(0.27 * layout.units)
        self.site = min(row[3] for row in layout.rows)
        self.inferred = None
        self.tall = None

    def infer(self):
        # Without a LEF a width is the spacing that a master most often has
        # to the next cell of its row, which fillers make exact
        gaps = defaultdict(Counter)
        for cells in self.layout.row_cells.values():
            cells.sort()
            for (x, master), (after, _) in zip(cells, cells[1:]):
                if after > x and not master.startswith(FREE_CELLS):
                    gaps[master][after - x] += 1
        self.inferred = {master: min(counts.items(), key=lambda item: (-item[1], item[0]))[0]
                         for master, counts in gaps.items()}

    def size(self, master):
        macro = self.macros.get(master)
        if macro and macro['size']:
            width, height = macro['size']
            return round(width * self.layout.units), round(height * self.layout.units)
        if self.inferred is None:
            self.infer()
        return self.inferred.get(master, self.site), self.row_height

    def tall_cells(self):
        if self.tall is None:
            self.tall = []
            for master, status, x, y, orient in self.layout.components.values():
                width, height = self.size(master)
                if x is not None and height > self.row_height:
                    self.tall.append((x, y, width, height))
        return self.tall

    def pins(self, master):
        macro = self.macros.get(master)
        if macro and macro['pins']:
            return set(macro['pins'])
        return set(self.layout.master_pins.get(master, ()))

    def centre(self, master, x, y, orient):
        width, height = self.size(master)
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return x + width / 2, y + height / 2


def free_sites(layout, sizes, centre_x, centre_y):
    half = WINDOW_UM * layout.units / 2
    left, right, bottom, top = centre_x - half, centre_x + half, centre_y - half, centre_y + half

    free = 0
    for row_x, row_y, count, step in layout.rows:
        if not bottom <= row_y + sizes.row_height / 2 < top:
            continue
        first = max(0, math.ceil((left - row_x) / step - 0.5))
        last = min(count - 1, math.floor((right - row_x) / step - 0.5))
        if last < first:
            continue
        spans = [(x, x + sizes.size(master)[0]) for x, master in layout.row_cells.get(row_y, ())
                 if not master.startswith(FREE_CELLS)]
        spans += [(x, x + width) for x, y, width, height in sizes.tall_cells()
                  if y < row_y + sizes.row_height and row_y < y + height]
        covered = set()
        for start, end in spans:
            low = max(first, (start - row_x) // step)
            high = min(last, -((row_x - end) // step) - 1)
            covered.update(range(low, high + 1))
        free += last - first + 1 - len(covered)
    return free


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Failures(list):
    def add(self, island, instance, reason):
        self.append((island, instance, reason))


def clock_source(layout, net):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        connections = layout.nets.get(net, [])
        drivers = [(instance, pin) for instance, pin in connections
                   if instance != 'PIN' and pin in OUTPUT_PINS]
        ports = [pin for instance, pin in connections if instance == 'PIN']
        if not drivers:
            return ports[0] if ports else None, f'{net} has no driver'
        if len(drivers) > 1:
            return None, f'{net} has {len(drivers)} drivers'
        instance, pin = drivers[0]
        master = layout.master(instance) or 'no master'
        if not master.startswith(CLOCK_CELLS):
            return None, f'{net} is driven by {instance} {pin} ({master})'
        net = layout.net_of.get((instance, 'A'))
    return None, 'the path loops' if net is not None else 'a buffer input is on no net'


def same_cell_at(layout, places, master, x, y, orient):
    return next((name for name in places.get((x, y), ())
                 if layout.components[name][0] == master and layout.components[name][4] == orient), None)


def check_island(island, layout, sizes, placed, planned, failures, uses, places):
    tie_net = re.compile(re.escape(f'spare_{island.name}_lo') + r'(\d+)$')
    found = {}
    used = {}

    # Presence, master and placement; a used spare under its new name
    for instance, (kind, master) in island.instances.items():
        name = uses.get(instance, instance)
        as_new = f'as {name}, ' if name != instance else ''
        if name != instance and instance in layout.components:
            failures.add(island.name, instance, f'not renamed (the change list uses it as {name})')
            continue
        component = layout.components.get(name)
        if component is None and name != instance:
            failures.add(island.name, instance, f'used spare not found (no instance {name}, '
                                                f'its name in the change list)')
            continue
        if component is None:
            want = placed.get(instance)
            other = want and same_cell_at(layout, places, master, round(want[1] * layout.units),
                                          round(want[2] * layout.units), want[3])
            if other:
                failures.add(island.name, instance, f'used without a change-list entry ({other}, '
                                                    f'{master} at its place)')
            else:
                failures.add(island.name, instance, f'missing ({master} planned)')
            continue
        found[instance] = component
        if name != instance:
            used[instance] = name
        actual, status, x, y, orient = component
        if actual != master:
            failures.add(island.name, instance, f'resized ({as_new}{actual}, planned {master})')
        if status not in ('FIRM', 'FIXED') and name == instance:
            failures.add(island.name, instance, f'not held ({status})')
        if x is None:
            if name != instance:
                failures.add(island.name, instance, f'moved ({as_new}not placed)')
            continue
        here = f'{x / layout.units:.3f} {y / layout.units:.3f} {orient}'
        if instance not in placed:
            failures.add(island.name, instance, f'moved ({as_new}{here}, no position in the placed list)')
            continue
        _, want_x, want_y, want_orient = placed[instance]
        if (x, y, orient) != (round(want_x * layout.units), round(want_y * layout.units), want_orient):
            failures.add(island.name, instance,
                         f'moved ({as_new}{here}, placed at {want_x:.3f} {want_y:.3f} {want_orient})')

    # Connections
    for instance, component in found.items():
        if instance in used:
            continue
        kind = island.instances[instance][0]
        connected = layout.spare_pins.get(instance, {})
        pins = sizes.pins(component[0]) | set(connected)
        if kind.startswith(CLOCKED_KINDS):
            pins.add('CLK')
        for pin in sorted(pins):
            net = connected.get(pin)
            if kind == 'TIELO' and pin in OUTPUT_PINS:
                wanted = f'spare_{island.name}_lo{instance.rsplit("_", 1)[1]}'
                if net is not None and net != wanted:
                    failures.add(island.name, instance, f'connected to function ({pin} on {net}, not {wanted})')
            elif pin in OUTPUT_PINS:
                if net is not None:
                    failures.add(island.name, instance, f'connected to function ({pin} on {net})')
            elif pin == 'CLK' and island.tree:
                port, fault = clock_source(layout, net) if net else (None, 'CLK on no net')
                if port != island.clock:
                    failures.add(island.name, instance,
                                 f'clock ({fault if port is None else f"{net} traced to PIN {port}"}, '
                                 f'wanted {island.clock})')
            elif net is None:
                failures.add(island.name, instance, f'open input ({pin} on no net)')
            else:
                match = tie_net.match(net)
                if not match or int(match.group(1)) >= island.ties:
                    failures.add(island.name, instance, f'connected to function ({pin} on {net})')

    # Tie nets carry only the island's own tie cell and spare inputs
    renamed = set(uses.values())
    for index in range(island.ties):
        net = f'spare_{island.name}_lo{index}'
        tie = f'spare_{island.name}_TIELO_{index}'
        driver = (uses.get(tie, tie), 'L')
        connections = layout.nets.get(net, [])
        for instance, pin in connections:
            if instance not in planned and instance not in renamed \
                    and not (instance.startswith('spare_') and instance in layout.components):
                failures.add(island.name, instance, f'connected to function ({pin} on {net})')
        if any(connection != driver for connection in connections) and driver not in connections:
            failures.add(island.name, driver[0], f'undriven tie ({net} has no {driver[1]} from {driver[0]})')
    return found, used


def measure_island(island, found, layout, sizes, registers, bound):
    centres = [sizes.centre(master, x, y, orient)
               for master, status, x, y, orient in found.values() if x is not None]
    result = {'centre': None, 'distance': None, 'free': None, 'registers': 0, 'within': 0}
    if centres:
        centre = (statistics.fmean(point[0] for point in centres),
                  statistics.fmean(point[1] for point in centres))
        result['centre'] = centre
        result['free'] = free_sites(layout, sizes, *centre)
    pattern = island.pattern()
    served = [point for name, point in registers.items() if pattern and pattern.match(name)]
    result['registers'] = len(served)
    if served and centres:
        median = (statistics.median(point[0] for point in served),
                  statistics.median(point[1] for point in served))
        result['distance'] = (abs(centre[0] - median[0]) + abs(centre[1] - median[1])) / layout.units
        result['within'] = sum(1 for x, y in served
                               if (abs(centre[0] - x) + abs(centre[1] - y)) / layout.units <= bound)

    # A flop with a tied clock reaches a leaf of its clock in a later change:
    # the farthest of them from a served register on that clock
    result['leaf'] = None
    if not island.tree and pattern:
        clocked = [point for name, point in registers.items() if pattern.match(name)
                   and clock_source(layout, layout.net_of.get((name, 'CLK')))[0] == island.clock]
        reach = []
        for instance, (master, status, x, y, orient) in found.items():
            if island.instances[instance][0].startswith(CLOCKED_KINDS) and x is not None:
                cx, cy = sizes.centre(master, x, y, orient)
                reach.append(min((abs(cx - px) + abs(cy - py) for px, py in clocked),
                                 default=float('inf')) / layout.units)
        result['leaf'] = max(reach, default=None)
    return result


# ----------------------------------------------------------------------------
# Report and list
# ----------------------------------------------------------------------------

def table(rows, right=frozenset({2, 3, 5, 6, 7, 8, 9, 10, 11})):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return [('  '.join(cell.rjust(widths[column]) if column in right else cell.ljust(widths[column])
                       for column, cell in enumerate(row))).rstrip() for row in rows]


def clock_of(layout, island, instance, kind, name):
    if not kind.startswith(CLOCKED_KINDS):
        return '-'
    if name == instance:
        return island.clock if island.tree else f'tied:{island.clock}'
    net = layout.net_of.get((name, 'CLK'))
    port = clock_source(layout, net)[0] if net else None
    return port or (f'untraced:{net}' if net else 'open')


def place_of(layout, x, y, orient):
    if x is None:
        return '-', '-', '-'
    return f'{x / layout.units:.3f}', f'{y / layout.units:.3f}', orient


def write_report(args, layout, islands, results, failures, bound, area):
    changes = args.changes is not None
    lines = [f'spare check of {layout.design}: DEF {args.def_path}, plan {args.plan}, positions {args.placed}'
             + (f', changes {args.changes}' if changes else '')]
    rows = [('island', 'clock', 'centre x', 'centre y', 'cells', 'ties', 'distance', 'bound', 'within',
             'leaf', 'free sites') + (('used',) if changes else ())]
    spares = ties = used_total = 0
    for island in islands.values():
        found, used, result = results[island.name]
        kinds = Counter(island.instances[name][0] for name in found if name not in used)
        order = list(dict.fromkeys(kind for _, kind, _ in island.rows if kind != 'TIELO'))
        cells = ', '.join(f'{kind} {kinds[kind]}' for kind in order) or '-'
        centre = result['centre']
        rows.append((island.name, island.clock,
                     f'{centre[0] / layout.units:.3f}' if centre else '-',
                     f'{centre[1] / layout.units:.3f}' if centre else '-',
                     cells, str(kinds['TIELO']),
                     f'{result["distance"]:.2f}' if result['distance'] is not None else '-',
                     f'{bound:.2f}',
                     f'{result["within"]}/{result["registers"]}',
                     'tree' if island.tree else
                     (f'{result["leaf"]:.2f}' if result['leaf'] is not None else '-'),
                     str(result['free']) if result['free'] is not None else '-')
                    + ((str(len(used)),) if changes else ()))
        spares += len(found)
        ties += kinds['TIELO']
        used_total += len(used)
    lines += table(rows)
    if changes:
        lines.append(f'total  {layout.design}: {spares - used_total} unused spare cells including {ties} '
                     f'tie cells, {used_total} used'
                     + (f', {area:.3f} um2 in all' if area is not None else ', area unknown without their LEF'))
    else:
        lines.append(f'total  {layout.design}: {spares} spare cells including {ties} tie cells'
                     + (f', {area:.3f} um2' if area is not None else ', area unknown without their LEF'))

    # Spares taken by the change list, under their new names
    if changes:
        rows = [('used', 'island', 'spare', 'new name', 'cell', 'x', 'y', 'orient', 'clock')]
        for island in islands.values():
            found, used, _ = results[island.name]
            for instance, name in used.items():
                master, status, x, y, orient = found[instance]
                kind = island.instances[instance][0]
                rows.append(('used', island.name, instance, name, master) + place_of(layout, x, y, orient)
                            + (clock_of(layout, island, instance, kind, name),))
        if len(rows) > 1:
            lines += table(rows, right={5, 6})
        else:
            lines.append('used  none')

    for island, instance, reason in failures:
        lines.append(f'FAIL  {island}  {instance}  {reason}')
    count = len(failures)
    lines.append('spare check: PASS' if not count
                 else f'spare check: FAIL ({count} failure{"s" if count != 1 else ""})')
    return '\n'.join(lines) + '\n'


def write_list(path, args, layout, islands, results):
    columns = 'instance island kind master x_um y_um orient clock'
    lines = [f'# generated by scripts/spares/check_spares.py from {args.def_path}: {columns}']
    unused_rows, used_rows = [], []
    unused_count, used_count = Counter(), Counter()
    for island in islands.values():
        found, used, _ = results[island.name]
        for instance, (master, status, x, y, orient) in found.items():
            kind = island.instances[instance][0]
            name = used.get(instance, instance)
            row = ((name, island.name, kind, master) + place_of(layout, x, y, orient)
                   + (clock_of(layout, island, instance, kind, name),))
            if instance in used:
                used_rows.append(row + (instance,))
                used_count[island.name] += 1
            else:
                unused_rows.append(row)
                unused_count[island.name] += 1

    # Used spares follow the unused ones, with counts of each per island
    if args.changes is not None:
        counts = lambda counter: ', '.join(f'{island} {counter[island]}' for island in islands) or '-'
        lines.append(f'# unused, {sum(unused_count.values())}: {counts(unused_count)}')
    lines += ['\t'.join(row) for row in unused_rows]
    if args.changes is not None:
        lines.append(f'# used by the change list {args.changes}, {sum(used_count.values())}: '
                     f'{counts(used_count)}; {columns} spare')
        lines += ['\t'.join(row) for row in used_rows]
    with open(path, 'w') as target:
        target.write('\n'.join(lines) + '\n')


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(args):
    islands, bound = read_plan(args.plan)
    if args.bound is not None:
        bound = args.bound
    if bound is None:
        raise InputError(f'{args.plan} has no "# bound_um" line and --bound is not given')
    placed = read_placed(args.placed)
    uses = read_changes(args.changes) if args.changes is not None else {}
    macros = read_lef(args.lef)
    layout = read_def(args.def_path)
    sizes = Sizes(layout, macros)

    planned = {name for island in islands.values() for name in island.instances}
    renamed = set(uses.values())
    registers = {name: sizes.centre(master, x, y, orient)
                 for name, (master, status, x, y, orient) in layout.components.items()
                 if master.startswith(REGISTERS) and x is not None and not name.startswith('spare_')
                 and name not in renamed}
    places = defaultdict(list)
    for name, (master, status, x, y, orient) in layout.components.items():
        if x is not None and name not in planned:
            places[(x, y)].append(name)

    failures = Failures()
    results = {}
    for spare, name in uses.items():
        if spare not in planned:
            match = SPARE_NAME.match(spare)
            failures.add(match.group(1) if match else '-', spare,
                         f'unknown spare (the change list uses it as {name}, and no island plans it)')
    for island in islands.values():
        found, used = check_island(island, layout, sizes, placed, planned, failures, uses, places)
        result = measure_island(island, found, layout, sizes, registers, bound)
        if not result['registers']:
            failures.add(island.name, '-', f'serves nothing (no register matches {island.serves})')
        elif result['distance'] is not None and result['distance'] > bound:
            failures.add(island.name, '-', f'beyond bound ({result["distance"]:.2f} um from the median '
                                            f'of {result["registers"]} registers, bound {bound:.2f} um)')
        elif result['centre'] is not None and 2 * result['within'] < result['registers']:
            failures.add(island.name, '-', f'serves too few within the bound ({result["within"]} of '
                                            f'{result["registers"]} registers within {bound:.2f} um)')
        if result['leaf'] is not None and result['leaf'] > bound:
            failures.add(island.name, '-', f'no leaf within the bound (a spare flop {result["leaf"]:.2f} um '
                                            f'from the nearest served register on {island.clock})')
        results[island.name] = (found, used, result)

    for name in sorted(layout.components):
        if name.startswith('spare_') and name not in planned:
            match = SPARE_NAME.match(name)
            failures.add(match.group(1) if match else '-', name, f'unplanned ({layout.components[name][0]})')

    area = None
    spare_masters = [component[0] for found, _, _ in results.values() for component in found.values()]
    if args.lef and all(macros.get(master, {}).get('size') for master in spare_masters):
        area = sum(macros[master]['size'][0] * macros[master]['size'][1] for master in spare_masters)

    report = write_report(args, layout, islands, results, failures, bound, area)
    if args.list:
        write_list(args.list, args, layout, islands, results)
    return report, failures


def main():
    parser = argparse.ArgumentParser(description='Check the spare islands of a level against their plan.')
    parser.add_argument('--def', dest='def_path', required=True, help='final DEF of the level')
    parser.add_argument('--plan', required=True, help='spares.tsv of the level')
    parser.add_argument('--placed', required=True, help='spares_placed.tsv written after legal placement')
    parser.add_argument('--lef', action='append', default=[], help='cell LEF for sizes, pins and area')
    parser.add_argument('--bound', type=float, help='distance bound in um, over the plan')
    parser.add_argument('--report', help='report file, also printed')
    parser.add_argument('--list', help='TSV of every spare instance')
    parser.add_argument('--changes', help="the ECO's change list; its use_spare rows name the spares used")
    args = parser.parse_args()

    try:
        report, failures = run(args)
    except (InputError, UnicodeDecodeError) as error:
        message = f'spare check: cannot read the inputs: {error}\n'
        sys.stderr.write(message)
        if args.report:
            with open(args.report, 'w') as target:
                target.write(message)
        sys.exit(2)

    sys.stdout.write(report)
    if args.report:
        with open(args.report, 'w') as target:
            target.write(report)
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
