#!/usr/bin/env python3
# ============================================================================
# netlist_checks.py : scan, four-state and SLVT checks of final netlists
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL_RE = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(')
PIN_RE  = re.compile(r'\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)')
KIT_RE  = re.compile(r'_ASAP7_75t_(R|L|SL)$')

# Cells that hold no logic: fill, taps and decaps
PHYSICAL_RE = re.compile(r'^(FILLER|FILLERxp5|TAPCELL|DECAP)')


def fail(message):
    print(message)
    sys.exit(1)


# Name of the running check, for the verdict on a missing input
verdict = 'check'


def need(path):
    if not path or not Path(path).is_file():
        fail(f'missing input: {path}\n{verdict}: FAIL')
    return Path(path)


def instances(path):
    """Cell, instance name and pin map of every instance of a netlist."""
    text = need(path).read_text()
    result = []
    for statement in text.split(';'):
        match = CELL_RE.match(statement)
        if not match or match.group(1) in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        name = match.group(2).lstrip('\\')
        pins = {pin: net.strip() for pin, net in PIN_RE.findall(statement)}
        result.append((match.group(1), name, pins))
    return result


# ----------------------------------------------------------------------------
# Simulation copy
# ----------------------------------------------------------------------------

def sim_copy(args):
    """Netlist copy with every Vt on the kit's RVT models, which are the only
    ones it has. The logic of a cell is the same at every Vt."""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = []
    for index, netlist in enumerate(args.netlist):
        text = need(netlist).read_text()
        text = re.sub(r'^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)(\s)', r'\1R\3', text, flags=re.M)
        target = out / f'netlist_{index}.v'
        target.write_text(text)
        files.append(str(target))
    lines = [str(need(path).resolve()) for path in args.model + files + args.bench]
    lines += args.plusarg
    (out / 'files.f').write_text('\n'.join(lines) + '\n')


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    for line in need(path).read_text().splitlines():
        if not line.strip() or line.startswith('#'):
            continue
        chain, clock, position, instance = line.split('\t')
        chains.setdefault(int(chain), []).append(instance)
    return chains


def is_flop(cell):
    return re.match(r'^(DFF|SDF)', cell) is not None


def left_out(netlist, chains, prefix=''):
    """Flops of a netlist that sit on no chain, by kind."""
    on_chain = {instance for members in chains.values() for instance in members}
    loose = {'synchronizer first stage': [], 'reset synchronizer': [], 'spare': [], 'other': []}
    scan_flops = 0
    for cell, name, pins in instances(netlist):
        if not is_flop(cell):
            continue
        if cell.startswith('SDF') and not name.startswith('spare_'):
            scan_flops += 1
        if name in on_chain:
            continue
        if name.startswith('spare_'):
            kind = 'spare'
        elif cell.startswith('DFFASRHQN'):
            kind = 'reset synchronizer'
        elif re.search(r'\.meta(\[[0-9]+\])?(\$|$)', name):
            kind = 'synchronizer first stage'
        else:
            kind = 'other'
        loose[kind].append(f'{prefix}{name} ({KIT_RE.sub("", cell)})')
    return loose, scan_flops


def scan_enable_faults(netlist, port='scan_en'):
    """SE pins of scan flops and clock gates, and scan_en pins of partitions,
    that do not reach the scan enable port through buffers and inverters, or
    that reach it inverted. Timing repair may rebuffer the enable tree with
    pairs of inverters."""
    cells = instances(netlist)
    driver = {}
    for cell, name, pins in cells:
        if 'Y' in pins and 'A' in pins and len(pins) == 2:
            if cell.startswith('BUF'):
                driver[pins['Y']] = (pins['A'], 0)
            elif cell.startswith('INV'):
                driver[pins['Y']] = (pins['A'], 1)
    faults = []
    checked = 0
    for cell, name, pins in cells:
        # Spare flops hold SE on a tie, which the spare check verifies
        if name.startswith('spare_'):
            continue
        pin = 'SE' if re.match(r'^(SDF|ICG)', cell) else 'scan_en' if 'scan_en' in pins else None
        if not pin:
            continue
        checked += 1
        net = pins.get(pin, '')
        inverted = 0
        for _ in range(64):
            if net == port or net not in driver:
                break
            net, flip = driver[net]
            inverted ^= flip
        if net != port:
            faults.append(f'{name}.{pin} is not driven by {port} through buffers and inverters')
        elif inverted:
            faults.append(f'{name}.{pin} is driven by {port} inverted')
    print(f'scan enable: {checked - len(faults)} of {checked} SE pins reach {port} '
          f'through buffers and inverter pairs')
    return faults


def scan_plan(args):
    """Chain lengths for the bench, and the flops left off the chains."""
    part = read_chains(args.partition_chains)
    part_netlist = need(args.partition_netlist)
    lengths = {index: len(members) for index, members in part.items()}
    problems = []

    if args.top_chains:
        top = read_chains(args.top_chains)
        lane = [lengths[0], lengths[1]]
        lengths = {}
        for pair in range(8):
            lengths[2 * pair] = lane[0]
            lengths[2 * pair + 1] = lane[1]
        for index in (16, 17):
            lengths[index] = 4 * len(part[2]) + len(top.get(index, []))
        for index in (18, 19):
            lengths[index] = len(top.get(index, []))
            if not lengths[index]:
                problems.append(f'chain {index} has no flops in {args.top_chains}')
        part_loose, _ = left_out(part_netlist, part)
        print(f'each of the 8 partitions leaves {sum(len(names) for names in part_loose.values())} flops '
              f'out of its chains (see its own check); the top\'s own flops follow')
        loose, scan_flops = left_out(args.top_netlist, top)
        on_top = sum(len(members) for members in top.values())
        if scan_flops != on_top:
            problems.append(f'top: {scan_flops} scan flops in the netlist, {on_top} on its chains')
    else:
        loose, scan_flops = left_out(part_netlist, part)
        on_part = sum(len(members) for members in part.values())
        if scan_flops != on_part:
            problems.append(f'partition: {scan_flops} scan flops in the netlist, {on_part} on its chains')

    enable_faults = scan_enable_faults(args.top_netlist if args.top_chains else part_netlist)
    problems += enable_faults[:20]
    if len(enable_faults) > 20:
        problems.append(f'and {len(enable_faults) - 20} more pins off scan_en')

    for index in sorted(lengths):
        print(f'chain {index:2d}  {lengths[index]:5d} flops')
    print()
    for kind, names in loose.items():
        print(f'left out of the chains, {kind}: {len(names)}')
        for name in names:
            print(f'  {name}')
    if loose['other']:
        problems.append(f'{len(loose["other"])} flops on no chain that are neither synchronizer nor reset flops')

    Path(args.plusargs).write_text(''.join(f'+chain_length_{index}={lengths[index]}\n' for index in sorted(lengths)))
    Path(args.plusargs).with_suffix('.problems').write_text(''.join(f'{problem}\n' for problem in problems))


def scan_result(args):
    log = need(args.log).read_text()
    problems = [line for line in Path(args.problems).read_text().splitlines() if line] if Path(args.problems).is_file() else ['no scan plan']
    for line in log.splitlines():
        if re.match(r'^(chain \d+|scan shift:)', line):
            print(line)
    summary = re.search(r'^scan shift: (\d+) chains, (\d+) failed', log, re.M)
    if not summary:
        problems.append('the simulation ended without a summary (see the log)')
    elif int(summary.group(2)):
        problems.append(f'chains that do not shift: {summary.group(2)}')
    if args.status != 0:
        problems.append(f'the simulator exited {args.status}')
    for problem in problems:
        print(problem)
    if problems:
        fail(f'check-scan-shift {args.level}: FAIL')
    print(f'check-scan-shift {args.level}: PASS')


# ----------------------------------------------------------------------------
# Four states
# ----------------------------------------------------------------------------

def four_state_result(args):
    log = need(args.log).read_text()
    values = re.findall(r'^after reset: (\S+) = (\S+)$', log, re.M)
    problems = []
    if values:
        print(f'{"output":<16} value after reset')
        for name, value in values:
            print(f'{name:<16} {value}')
            if re.search(r'[xXzZ]', value):
                problems.append(f'{name} is unknown after reset ({value})')
    else:
        problems.append('the simulation ended without output values (see the log)')
    if args.status != 0:
        problems.append(f'the simulator exited {args.status}')
    for problem in problems:
        print(problem)
    if problems:
        fail(f'check-four-state {args.level}: FAIL')
    print(f'check-four-state {args.level}: PASS')


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

def slvt(args):
    counts = Counter()
    excluded = Counter()
    for cell, name, pins in instances(args.netlist):
        vt = KIT_RE.search(cell)
        if not vt:
            continue
        if PHYSICAL_RE.match(cell):
            excluded[KIT_RE.sub('', cell)] += 1
            continue
        counts[vt.group(1)] += 1
    total = sum(counts.values())
    if not total:
        fail(f'no standard cells in {args.netlist}\ncheck-slvt {args.level}: FAIL')
    share = 100.0 * counts['SL'] / total
    print(f'{"Vt":<6} {"cells":>8} {"share":>7}')
    for vt, label in (('L', 'LVT'), ('R', 'RVT'), ('SL', 'SLVT')):
        print(f'{label:<6} {counts[vt]:8d} {100.0 * counts[vt] / total:6.2f}%')
    print(f'{"all":<6} {total:8d}')
    print('excluded: ' + ', '.join(f'{cell} {count}' for cell, count in sorted(excluded.items())))
    if share > args.limit:
        fail(f'check-slvt {args.level}: FAIL ({share:.2f}% SLVT, limit {args.limit:g}%)')
    print(f'check-slvt {args.level}: PASS ({share:.2f}% SLVT, limit {args.limit:g}%)')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('sim-copy')
    command.add_argument('--level', required=True)
    command.add_argument('--check', required=True)
    command.add_argument('--netlist', action='append', default=[])
    command.add_argument('--model', action='append', default=[])
    command.add_argument('--bench', action='append', default=[])
    command.add_argument('--plusarg', action='append', default=[])
    command.add_argument('--out', required=True)
    command.set_defaults(run=sim_copy)

    command = commands.add_parser('scan-plan')
    command.add_argument('--level', required=True)
    command.set_defaults(check='check-scan-shift')
    command.add_argument('--partition-netlist', required=True)
    command.add_argument('--partition-chains', required=True)
    command.add_argument('--top-netlist')
    command.add_argument('--top-chains')
    command.add_argument('--plusargs', required=True)
    command.set_defaults(run=scan_plan)

    command = commands.add_parser('scan-result')
    command.set_defaults(check='check-scan-shift')
    command.add_argument('--level', required=True)
    command.add_argument('--log', required=True)
    command.add_argument('--problems', required=True)
    command.add_argument('--status', type=int, required=True)
    command.set_defaults(run=scan_result)

    command = commands.add_parser('four-state-result')
    command.set_defaults(check='check-four-state')
    command.add_argument('--level', required=True)
    command.add_argument('--log', required=True)
    command.add_argument('--status', type=int, required=True)
    command.set_defaults(run=four_state_result)

    command = commands.add_parser('slvt')
    command.set_defaults(check='check-slvt')
    command.add_argument('--level', required=True)
    command.add_argument('--netlist', required=True)
    command.add_argument('--limit', type=float, default=25.0)
    command.set_defaults(run=slvt)

    args = parser.parse_args()
    global verdict
    verdict = f'{args.check} {args.level}'
    args.run(args)


if __name__ == '__main__':
    main()
