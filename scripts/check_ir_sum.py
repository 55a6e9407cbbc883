#!/usr/bin/env python3
# ============================================================================
# check_ir_sum.py : static IR drop of both levels, added per rail
# ============================================================================

# Sign-off measures each level's static drop on its own, the partition from
# its supply pins and the top from its bumps to the partitions' pins. A cell
# in a partition sees both, so the 3% budget per rail bounds their sum. A
# missing report, check or rail, or an item that cannot be read, fails.

import argparse
import json
import re
import sys
from pathlib import Path

DROP_RE = re.compile(r'^\s*([0-9.eE+-]+)\s*%')


def rail_drops(report_path):
    """{rail: drop in percent} from a sign-off report's ir check."""
    path = Path(report_path)
    if not path.is_file():
        raise SystemExit(f'check-ir: no sign-off report {path}')
    report = json.loads(path.read_text())
    check = report.get('checks', {}).get('ir')
    if not isinstance(check, dict) or not check.get('items'):
        raise SystemExit(f'check-ir: {path} has no ir check with items')
    drops = {}
    for item in check['items']:
        name = item.get('name', '')
        if not name.startswith('drop/'):
            raise SystemExit(f'check-ir: {path}: item {name!r} is not a rail drop')
        match = DROP_RE.match(item.get('text', ''))
        if not match:
            raise SystemExit(f'check-ir: {path}: cannot read {item.get("text")!r}')
        drops[name.split('/', 1)[1]] = float(match.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--partition', required=True, help="partition's report.json")
    parser.add_argument('--top', required=True, help="top's report.json")
    parser.add_argument('--limit', type=float, default=3.0, help='percent per rail')
    args = parser.parse_args()

    partition = rail_drops(args.partition)
    top = rail_drops(args.top)
    rails = sorted(set(partition) | set(top))
    failed = False
    print(f'{"rail":6} {"partition %":>12} {"top %":>8} {"sum %":>8} {"limit %":>8}')
    for rail in rails:
        if rail not in partition or rail not in top:
            print(f'{rail:6} measured at one level only')
            failed = True
            continue
        total = partition[rail] + top[rail]
        verdict = 'ok' if total <= args.limit else 'OVER'
        failed |= total > args.limit
        print(f'{rail:6} {partition[rail]:12.4f} {top[rail]:8.4f} {total:8.4f} {args.limit:8.2f}  {verdict}')
    print(f'check-ir: {"FAIL" if failed else "PASS"} (limit {args.limit:g}% per rail)')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
