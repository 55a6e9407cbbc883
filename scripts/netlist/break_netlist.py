#!/usr/bin/env python3
# ============================================================================
# break_netlist.py : netlist copies with one scan or output fault
# ============================================================================

import argparse
import re
from pathlib import Path


def cut_scan_in(text, args):
    """Leaves the SI pin of one chain flop open."""
    members = [line.split('\t')[3] for line in Path(args.chains).read_text().splitlines()
               if line and not line.startswith('#') and line.split('\t')[0] == str(args.chain)]
    instance = members[args.position]
    pattern = re.compile(r'(\\' + re.escape(instance) + r' \s*\([^;]*?\.SI\()[^)]*(\))', re.S)
    text, count = pattern.subn(r'\1\2', text, count=1)
    assert count == 1, f'no SI pin on {instance}'
    print(f'SI of {instance} (chain {args.chain}, position {args.position}) left open')
    return text


def undriven_output(text, args):
    """Feeds the cell that drives an output port from a net with no driver."""
    pattern = re.compile(r'(\s[A-Za-z0-9_]+ \S+ \(\.A\()[^)]*(\)\s*,\s*\.Y\(' + re.escape(args.port) + r'\)\);)')
    text, count = pattern.subn(r'\1fault_undriven\2', text, count=1)
    assert count == 1, f'no buffer drives {args.port}'
    text = text.replace('\n wire ', '\n wire fault_undriven;\n wire ', 1)
    print(f'driver of {args.port} fed from the undriven net fault_undriven')
    return text


def invert_scan_enable(text, args):
    """Feeds the SE pin of one chain flop through an added inverter."""
    members = [line.split('\t')[3] for line in Path(args.chains).read_text().splitlines()
               if line and not line.startswith('#') and line.split('\t')[0] == str(args.chain)]
    instance = members[args.position]
    pattern = re.compile(r'(\\' + re.escape(instance) + r' \s*\([^;]*?\.SE\()([^)]*)(\))', re.S)
    match = pattern.search(text)
    assert match, f'no SE pin on {instance}'
    enable = match.group(2).strip()
    text = text[:match.start()] + match.group(1) + 'fault_inverted_enable' + match.group(3) + text[match.end():]
    text = text.replace('\n wire ', '\n wire fault_inverted_enable;\n wire ', 1)
    endmodule = text.rindex('endmodule')
    text = (text[:endmodule] + f' INVx1_ASAP7_75t_R fault_inverter (.A({enable}),\n'
            f'    .Y(fault_inverted_enable));\n' + text[endmodule:])
    print(f'SE of {instance} (chain {args.chain}, position {args.position}) fed through an inverter')
    return text


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('cut-scan-in')
    command.add_argument('--chains', required=True)
    command.add_argument('--chain', type=int, required=True)
    command.add_argument('--position', type=int, required=True)
    command.set_defaults(run=cut_scan_in)

    command = commands.add_parser('invert-scan-enable')
    command.add_argument('--chains', required=True)
    command.add_argument('--chain', type=int, required=True)
    command.add_argument('--position', type=int, required=True)
    command.set_defaults(run=invert_scan_enable)

    command = commands.add_parser('undriven-output')
    command.add_argument('--port', required=True)
    command.set_defaults(run=undriven_output)

    for command in commands.choices.values():
        command.add_argument('source')
        command.add_argument('target')

    args = parser.parse_args()
    text = args.run(Path(args.source).read_text(), args)
    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(text)


if __name__ == '__main__':
    main()
