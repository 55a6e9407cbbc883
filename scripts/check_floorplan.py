#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed DEF against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def tcl_list(text):
    items, depth, word, quoted = [], 0, '', False
    position = 0
    while position < len(text):
        char = text[position]
        if char == '\\' and position + 1 < len(text):
            word += text[position:position + 2] if depth else text[position + 1]
            position += 2
            continue
        if depth:
            if char == '{':
                depth += 1
            elif char == '}':
                depth -= 1
                if depth == 0:
                    items.append(word)
                    word = ''
                    position += 1
                    continue
            word += char
        elif quoted:
            if char == '"':
                quoted = False
                items.append(word)
                word = ''
            else:
                word += char
        elif char == '{' and not word:
            depth = 1
        elif char == '"' and not word:
            quoted = True
        elif char.isspace():
            if word:
                items.append(word)
                word = ''
        else:
            word += char
        position += 1
    if word:
        items.append(word)
    return items


def read_settings(path):
    script = ('source {%s}\n'
              'foreach name [lsort [info globals]] {\n'
              '  if {[array exists ::$name]} continue\n'
              '  set value [set ::$name]\n'
              '  puts "[string length $value] $name"\n'
              '  puts $value\n'
              '}\n') % path
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f'cannot read {path}: {result.stderr.strip()}')
    settings, text = {}, result.stdout
    while text:
        head, text = text.split('\n', 1)
        length, name = head.split(' ', 1)
        settings[name] = text[:int(length)]
        text = text[int(length) + 1:]
    return settings


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    layers = []
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'LAYER' and name is None and pin is None and len(words) == 2:
                    layers.append(words[1])
                elif words[0] == 'MACRO':
                    name = words[1]
                    macros[name] = {'size': (0.0, 0.0), 'class': '', 'pins': {}}
                elif name and words[0] == 'CLASS':
                    macros[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
                elif name and words[0] == 'SIZE':
                    macros[name]['size'] = (float(words[1]), float(words[3]))
                elif name and words[0] == 'PIN':
                    pin = words[1]
                elif name and pin and words[0] == 'DIRECTION':
                    macros[name]['pins'][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros, layers


def statements(text, section):
    match = re.search(r'^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s' % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r'^\s*-\s', match.group(1), flags=re.M) if part.strip()]


def plain(name):
    return name.replace('\\', '')


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {}
    units = float(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
    design['units'] = units
    die = [float(value) / units for value in
           re.search(r'DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)', text).groups()]
    design['die'] = die

    rows = []
    for match in re.finditer(r'^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)',
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x), int(count_y),
                     float(step_x) / units, float(step_y) / units))
    design['rows'] = rows

    components = {}
    for statement in statements(text, 'COMPONENTS'):
        words = statement.split()
        place = re.search(r'\+\s*(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)', statement)
        components[plain(words[0])] = {
            'master': words[1],
            'status': place.group(1) if place else 'UNPLACED',
            'x': float(place.group(2)) / units if place else None,
            'y': float(place.group(3)) / units if place else None,
            'orient': place.group(4) if place else None,
        }
    design['components'] = components

    pins = {}
    for statement in statements(text, 'PINS'):
        name = plain(statement.split()[0])
        net = re.search(r'\+\s*NET\s+(\S+)', statement)
        use = re.search(r'\+\s*USE\s+(\S+)', statement)
        direction = re.search(r'\+\s*DIRECTION\s+(\S+)', statement)
        place = re.search(r'\+\s*(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)', statement)
        pins[name] = {
            'net': plain(net.group(1)) if net else name,
            'use': use.group(1) if use else 'SIGNAL',
            'direction': direction.group(1) if direction else 'INPUT',
            'layers': re.findall(r'\+\s*LAYER\s+(\S+)', statement),
            'x': float(place.group(2)) / units if place else None,
            'y': float(place.group(3)) / units if place else None,
        }
    design['pins'] = pins

    nets = {}
    for statement in statements(text, 'NETS'):
        name = plain(statement.split()[0])
        head = statement.split('+', 1)[0]
        connections = [(plain(inst), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
        nets[name] = {
            'connections': connections,
            'layers': set(re.findall(r'(?:ROUTED|NEW)\s+(\S+)', statement)),
        }
    design['nets'] = nets

    special_layers = set()
    for statement in statements(text, 'SPECIALNETS'):
        special_layers.update(re.findall(r'(?:ROUTED|NEW|FIXED|SHIELD)\s+(\S+)\s+\d+', statement))
    design['special_layers'] = special_layers

    blockages = []
    for statement in statements(text, 'BLOCKAGES'):
        if statement.startswith('PLACEMENT'):
            for box in re.findall(r'RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)', statement):
                blockages.append([float(value) / units for value in box])
    design['blockages'] = blockages
    return design


def netlist_instances(path):
    names = set()
    pattern = re.compile(r'^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(', re.M)
    with open(path) as source:
        for match in pattern.finditer(source.read()):
            names.add(plain(match.group(1)))
    names.discard('module')
    return names


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def line(self, check, passed, text):
        self.failures += 0 if passed else 1
        print(f'{"pass" if passed else "FAIL":5} {check:13} {text}')


def core_box(design):
    rows = design['rows']
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[4] for row in rows),
            max(row[1] + row[3] * max(row[5], 0.0) for row in rows) + site_height(design))


def site_height(design):
    rows = sorted(design['rows'], key=lambda row: row[1])
    return rows[1][1] - rows[0][1] if len(rows) > 1 else 0.0


def check_utilization(design, macros, settings, netlist, report):
    rows = design['rows']
    height = site_height(design)
    core_area = sum(row[2] * row[4] * height for row in rows)
    synthesized = netlist_instances(netlist) if netlist else None
    area_before, area_all, area_spares = 0.0, 0.0, 0.0
    for name, component in design['components'].items():
        macro = macros.get(component['master'])
        if macro is None:
            continue
        width, tall = macro['size']
        area = width * tall
        area_all += area
        if name.startswith('spare_'):
            area_spares += area
        if synthesized is None or name in synthesized or 'WELLTAP' in macro['class']:
            area_before += area
    target = float(settings['target_utilization'])
    band = float(settings['utilization_band'])
    before = 100.0 * area_before / core_area
    after = 100.0 * area_all / core_area
    report.line('utilization', abs(before - target) <= band,
                f'{before:.1f}% of {core_area:.0f} um2 before repair, {after:.1f}% with repair '
                f'and {area_spares:.1f} um2 of spares (target {target:.0f} +/- {band:.0f})')


def check_keepouts(design, macros, report):
    x1, y1, x2, y2 = core_box(design)
    outside, blocked = [], []
    for name, component in design['components'].items():
        macro = macros.get(component['master'])
        if macro is None or component['x'] is None:
            continue
        width, tall = macro['size']
        if component['orient'] in ('E', 'W', 'FE', 'FW'):
            width, tall = tall, width
        left, bottom = component['x'], component['y']
        if left < x1 - 1e-6 or bottom < y1 - 1e-6 or left + width > x2 + 1e-6 or bottom + tall > y2 + 1e-6:
            outside.append(name)
        for bx1, by1, bx2, by2 in design['blockages']:
            if left < bx2 and bx1 < left + width and bottom < by2 and by1 < bottom + tall:
                blocked.append(name)
    report.line('keep-outs', not outside and not blocked,
                f'core {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} um: {len(outside)} cells outside it, '
                f'{len(blocked)} in {len(design["blockages"])} placement blockages'
                + (f' (such as {(outside + blocked)[0]})' if outside or blocked else ''))


def nearest_edge(die, pin):
    # A pin's place is its centre, inside the die by half its length
    distances = {'bottom': pin['y'] - die[1], 'top': die[3] - pin['y'],
                 'left': pin['x'] - die[0], 'right': die[2] - pin['x']}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1.0 else 'inside'


def check_pins(design, settings, report):
    die_x1, die_y1, die_x2, die_y2 = design['die']
    width = die_x2 - die_x1
    groups = tcl_list(settings['pin_sides'])
    rules = [(tcl_list(groups[index]), groups[index + 1], float(groups[index + 2]), float(groups[index + 3]))
             for index in range(0, len(groups), 4)]
    wrong, unplaced, unlisted = [], [], []
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if pin['x'] is None:
            unplaced.append(name)
            continue
        edge = nearest_edge(design['die'], pin)
        rule = next((rule for rule in rules if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule[0])), None)
        if rule is None:
            unlisted.append(name)
            continue
        patterns, side, start, end = rule
        share = (pin['x'] - die_x1) / width
        if edge != side or not start - 1e-3 <= share <= end + 1e-3:
            wrong.append(f'{name} on {edge} at {share:.2f}, wanted {side} {start:.2f}-{end:.2f}')
    lane_edges = {nearest_edge(design['die'], pin) for name, pin in design['pins'].items()
                  if name.startswith('lane_') and pin['x'] is not None}
    report.line('pin sides', not wrong and not unplaced and not unlisted and lane_edges == {'bottom'},
                f'{len(design["pins"])} pins: {len(wrong)} on a wrong edge or stretch, '
                f'{len(unplaced)} unplaced, {len(unlisted)} without a rule'
                + (f' ({(wrong + unplaced + unlisted)[0]})' if wrong or unplaced or unlisted else ''))


def check_layers(design, layers, settings, report):
    top = settings['routing_layers'].split('-')[-1]
    allowed = set(layers[:layers.index(top) + 1]) if top in layers else set()
    used = set(design['special_layers'])
    for pin in design['pins'].values():
        used.update(pin['layers'])
    for net in design['nets'].values():
        used.update(net['layers'])
    above = sorted(layer for layer in used if layer not in allowed)
    report.line('layers', not above,
                f'highest allowed {top}; used {" ".join(sorted(used))}'
                + (f'; above it: {" ".join(above)}' if above else ''))


def check_supply_pins(design, settings, report):
    wanted = settings['grid_pin_layer']
    supply = {name: pin for name, pin in design['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    wrong = [name for name, pin in supply.items() if not pin['layers'] or set(pin['layers']) != {wanted}]
    nets = sorted({pin['net'] for pin in supply.values()})
    report.line('supply pins', supply and not wrong,
                f'{len(supply)} pins of {" ".join(nets) or "no net"}, all on {wanted}'
                if supply and not wrong else f'{len(supply)} supply pins, {len(wrong)} off {wanted}')


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, net in design['nets'].items():
            for inst, pin in net['connections']:
                self.net_of[(inst, pin)] = name
                if inst == 'PIN':
                    if design['pins'].get(pin, {}).get('direction') == 'INPUT':
                        self.driver[name] = ('PIN', pin)
                    else:
                        self.loads[name].append(('PIN', pin))
                elif self.pin_direction(inst, pin) == 'OUTPUT':
                    self.driver[name] = (inst, pin)
                else:
                    self.loads[name].append((inst, pin))

    def master(self, inst):
        return self.design['components'][inst]['master']

    def pin_direction(self, inst, pin):
        return self.macros.get(self.master(inst), {}).get('pins', {}).get(pin, 'INPUT')

    def through_buffers(self, net, depth=0):
        # Loads of a net, looking through buffers and inverters, which
        # repair may put on the scan path as on any other, and through the
        # gate that holds a scan output low outside scan mode
        found = []
        for inst, pin in self.loads.get(net, []):
            passes = inst != 'PIN' and pin == 'A' and depth < 32 and (
                re.match(r'(BUF|HB|INV)', self.master(inst)) or inst.startswith('scan_out_gate_'))
            if passes:
                found.extend(self.through_buffers(self.net_of.get((inst, 'Y'), ''), depth + 1))
            else:
                found.append((inst, pin))
        return found

    def clock_source(self, inst):
        net = self.net_of.get((inst, 'CLK'))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            cell, pin = self.driver[net]
            if cell == 'PIN':
                return pin
            master = self.master(cell)
            if master.startswith('ICG'):
                net = self.net_of.get((cell, 'CLK'))
            elif re.match(r'(BUF|HB|CKINV|INV)', master):
                net = self.net_of.get((cell, 'A'))
            else:
                return None
        return None


def check_chains(design, macros, settings, report):
    graph = Netlist(design, macros)

    chain_spec = tcl_list(settings['scan_chains'])
    scan_in = settings['scan_in_port']
    scan_out = settings['scan_out_port']
    enable = settings['scan_enable_port']
    # Spare flops stay off the chains with SE tied, as the spare check holds
    scan_cells = {name for name, component in design['components'].items()
                  if component['master'].startswith('SDFH') and not name.startswith('spare_')}
    spare_flops = sum(1 for name, component in design['components'].items()
                      if component['master'].startswith('SDFH') and name.startswith('spare_'))
    stitched = set()
    for index, clock in zip(chain_spec[0::2], chain_spec[1::2]):
        start = f'{scan_in}[{index}]'
        end = f'{scan_out}[{index}]'
        net = graph.net_of.get(('PIN', start))
        length, clocks, fault = 0, set(), ''
        seen = set()
        while True:
            targets = [(inst, pin) for inst, pin in graph.through_buffers(net)
                       if (inst == 'PIN' and pin == end) or (inst != 'PIN' and pin == 'SI')]
            if len(targets) != 1:
                fault = f'{len(targets)} scan loads after {length} flops'
                break
            inst, pin = targets[0]
            if inst == 'PIN':
                break
            if inst in seen:
                fault = f'loop at {inst}'
                break
            seen.add(inst)
            if not graph.master(inst).startswith('SDFH'):
                fault = f'{inst} is a {graph.master(inst)}'
                break
            clocks.add(graph.clock_source(inst))
            length += 1
            net = graph.net_of.get((inst, 'QN'))
        stitched |= seen
        right_clock = clocks == {clock}
        report.line(f'chain {index}', not fault and right_clock and length > 0,
                    f'{start} to {end}: {length} scan flops on {" ".join(sorted(str(c) for c in clocks)) or "no clock"}'
                    + (f', {fault}' if fault else '') + ('' if right_clock else f', wanted {clock}'))

    enable_loads = {inst for inst, pin in graph.through_buffers(graph.net_of.get(('PIN', enable), ''))
                    if pin == 'SE'}
    loose = scan_cells - stitched
    report.line('scan flops', not loose and scan_cells <= enable_loads and scan_cells,
                f'{len(scan_cells)} scan flops, {len(loose)} on no chain, '
                f'{len(scan_cells - enable_loads)} without {enable} on SE; '
                f'{spare_flops} spare flops apart')


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Hold a placed DEF to the floorplan and scan targets.')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--platform', required=True)
    parser.add_argument('--netlist', help='synthesized netlist, to leave repair cells out of the utilization')
    args = parser.parse_args()

    settings = read_settings(args.settings)
    vt_lefs = [f'{args.platform}/lef/asap7sc7p5t_28_{vt[:-2]}_1x_220121a.lef'
               for vt in tcl_list(settings['vt_flavours'])]
    macros, layers = read_lef([f'{args.platform}/lef/asap7_tech_1x_201209.lef'] + vt_lefs
                              + tcl_list(settings.get('macro_lefs', '')))
    layers = [layer for layer in layers if re.match(r'M\d+$', layer)]
    design = read_def(args.def_path)

    report = Report()
    print(f'# generated by scripts/check_floorplan.py from {args.def_path}')
    check_utilization(design, macros, settings, args.netlist, report)
    check_keepouts(design, macros, report)
    check_pins(design, settings, report)
    check_layers(design, layers, settings, report)
    check_supply_pins(design, settings, report)
    check_chains(design, macros, settings, report)
    print(f'{report.failures} failed')
    sys.exit(1 if report.failures else 0)


if __name__ == '__main__':
    main()
