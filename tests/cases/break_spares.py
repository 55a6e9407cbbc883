#!/usr/bin/env python3
# ============================================================================
# break_spares.py : DEF copies with one spare-cell fault each
# ============================================================================

import re
import sys
from pathlib import Path

SPARE = re.compile(r'^    - (spare_(\S+)_([A-Z][A-Z0-9]*)_\d+) (\w+) (\+.*)$', re.M)
POSITION = re.compile(r'\( (-?\d+) (-?\d+) \) (\w+)')


def spare_cells(text):
    return list(SPARE.finditer(text))


def first_spare(text, kind):
    match = next((match for match in spare_cells(text) if match.group(3) == kind), None)
    assert match, f'no spare {kind} in the DEF'
    return match


def functional_net(text):
    # The first signal net with connections and no port
    start = text.index('\nNETS ')
    for match in re.finditer(r'^    - (\S+) (.*)$', text[start:], re.M):
        name, rest = match.groups()
        if not name.startswith(('spare_', 'clknet')) and '( PIN ' not in rest and rest.startswith('('):
            return name
    raise AssertionError('no functional net found')


def connect(text, net, instance, pin):
    text, count = re.subn(r'^(    - %s )' % re.escape(net), r'\g<1>( %s %s ) ' % (instance, pin), text,
                          count=1, flags=re.M)
    assert count == 1, f'net {net} not found'
    return text


def shift(line, dx, dy):
    x, y, orient = POSITION.search(line).groups()
    return POSITION.sub(f'( {int(x) + dx} {int(y) + dy} ) {orient}', line, count=1)


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def removed(text):
    cell = first_spare(text, 'INV')
    instance = cell.group(1)
    text = text[:cell.start()] + text[cell.end() + 1:]
    text = re.sub(r' ?\( %s \S+ \)' % re.escape(instance), '', text)
    count = int(re.search(r'^COMPONENTS (\d+) ;', text, re.M).group(1))
    text = re.sub(r'^COMPONENTS \d+ ;', f'COMPONENTS {count - 1} ;', text, count=1, flags=re.M)
    return text, f'{instance} removed with its connections'


def moved(text):
    cell = first_spare(text, 'SDFH')
    site = int(re.search(r'^ROW .* STEP (\d+) ', text, re.M).group(1))
    line = shift(cell.group(0), 3 * site, 0)
    return text[:cell.start()] + line + text[cell.end():], f'{cell.group(1)} moved 3 sites right'


def resized(text):
    cell = first_spare(text, 'INV')
    master = cell.group(4)
    drive = re.search(r'x([0-9p]+)_ASAP7', master).group(1)
    other = master.replace(f'x{drive}_', 'x2_' if drive != '2' else 'x1_', 1)
    line = cell.group(0).replace(f' {master} ', f' {other} ', 1)
    return text[:cell.start()] + line + text[cell.end():], f'{cell.group(1)} resized to {other}'


def output_connected(text):
    instance = first_spare(text, 'INV').group(1)
    net = functional_net(text)
    return connect(text, net, instance, 'Y'), f'Y of {instance} put on {net}'


def input_connected(text):
    tie = re.search(r'^    - (spare_\S+_lo\d+) ', text, re.M)
    assert tie, 'no spare tie net in the DEF'
    load = re.compile(r' \( (spare_\S+) (?!L )(\S+) \)').search(text, tie.end())
    instance, pin = load.groups()
    text = text[:load.start()] + text[load.end():]
    net = functional_net(text)
    return connect(text, net, instance, pin), f'{pin} of {instance} moved from {tie.group(1)} to {net}'


def island_far(text):
    island = spare_cells(text)[0].group(2)
    cells = [match for match in spare_cells(text) if match.group(2) == island]
    die = [int(value) for value in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    width, height = die[2] - die[0], die[3] - die[1]
    xs = [int(POSITION.search(match.group(5)).group(1)) for match in cells]
    ys = [int(POSITION.search(match.group(5)).group(2)) for match in cells]

    # Half the die along its long side, toward the far half, on the site and row-pair grid
    if width >= height:
        step = int(re.search(r'^ROW .* STEP (\d+) ', text, re.M).group(1))
        distance = width // 2 // step * step
        dx, dy = (distance if sum(xs) / len(xs) < die[0] + width / 2 else -distance), 0
    else:
        rows = sorted({int(value) for value in re.findall(r'^ROW \S+ \S+ -?\d+ (-?\d+) ', text, re.M)})
        step = 2 * (rows[1] - rows[0])
        distance = height // 2 // step * step
        dx, dy = 0, (distance if sum(ys) / len(ys) < die[1] + height / 2 else -distance)

    for match in reversed(cells):
        text = text[:match.start()] + shift(match.group(0), dx, dy) + text[match.end():]
    return text, f'island {island} moved by {dx / 1000:.3f} {dy / 1000:.3f} um'


def used_spare(text):
    cell = first_spare(text, 'INV')
    spare, island = cell.group(1), cell.group(2)
    name = f'eco_case_{island}_inv'
    text = re.sub(r'(?<=[ (])%s(?= )' % re.escape(spare), name, text)

    # Input from its tie net to a function net, output on a net of its own
    load = re.search(r' \( %s A \)' % re.escape(name), text)
    text = text[:load.start()] + text[load.end():]
    net = functional_net(text)
    text = connect(text, net, name, 'A')
    count = int(re.search(r'^NETS (\d+) ;', text, re.M).group(1))
    text = re.sub(r'^NETS \d+ ;\n', f'NETS {count + 1} ;\n    - eco_case_{island}_y ( {name} Y ) ;\n',
                  text, count=1, flags=re.M)
    return text, f'{spare} renamed {name}, A on {net}, Y on eco_case_{island}_y'


def change_lists(text):
    # The change list of used_spare.def, without its use_spare row, and
    # with a row for a spare that no island plans
    spare = first_spare(text, 'INV')
    island = spare.group(2)
    name = f'eco_case_{island}_inv'
    head = ['# generated by tests/cases/break_spares.py for used_spare.def', '# change\tobject\tdetail']
    use = [f'use_spare\t{spare.group(1)}\t{name}']
    other = [f'reconnect\t{name}/A\t{functional_net(text)}', f'add_net\teco_case_{island}_y\t{name}/Y']
    unknown = [f'use_spare\tspare_{island}_INV_99\teco_case_{island}_inv_99']
    misnamed = [f'use_spare\t{spare.group(1)}\t{name}_other']
    return {'changes_used.tsv': head + use + other,
            'changes_other.tsv': head + other,
            'changes_unknown.tsv': head + use + other + unknown,
            'changes_misnamed.tsv': head + misnamed + other}


def placed_list(text):
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    lines = ['# spare positions of island_far.def', '# instance\tmaster\tx\ty\torient']
    for match in spare_cells(text):
        x, y, orient = POSITION.search(match.group(5)).groups()
        lines.append(f'{match.group(1)}\t{match.group(4)}\t{int(x) / units:.3f}\t{int(y) / units:.3f}\t{orient}')
    return '\n'.join(lines) + '\n'


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    source, out_dir = sys.argv[1:3]
    text = Path(source).read_text()
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    for fault in (removed, moved, resized, output_connected, input_connected, island_far, used_spare):
        broken, note = fault(text)
        (out / f'{fault.__name__}.def').write_text(broken)
        print(f'{fault.__name__}.def: {note}')
        if fault is island_far:
            (out / 'spares_placed_far.tsv').write_text(placed_list(broken))

    for name, lines in change_lists(text).items():
        (out / name).write_text('\n'.join(lines) + '\n')
        print(f'{name}: {sum(1 for line in lines if not line.startswith("#"))} rows')


if __name__ == '__main__':
    main()
