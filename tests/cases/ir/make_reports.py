#!/usr/bin/env python3
# ============================================================================
# make_reports.py : sign-off reports that the IR sum check must refuse
# ============================================================================

# Cases: a partition at 1.2% on both rails, a top at 1.9% (1.2 + 1.9
# exceeds 3%), a top whose item cannot be read, and a top with one rail
# missing. Each report holds only an ir check.

import json
import sys
from pathlib import Path


def report(items):
    return {'checks': {'ir': {'status': 'pass', 'items': [
        {'name': f'drop/{rail}', 'status': 'pass', 'text': text} for rail, text in items]}}}


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    cases = {
        'partition': [('VDD', '1.2 % (at most 1), 8.4 mV at u_a (1, 1)'),
                      ('VSS', '1.2 % (at most 1), 8.4 mV at u_a (1, 1)')],
        'top_over': [('VDD', '1.9 % (at most 2), 13.3 mV at u_b (2, 2)'),
                     ('VSS', '1.0 % (at most 2), 7.0 mV at u_b (2, 2)')],
        'top_garbled': [('VDD', 'drop not computed'),
                        ('VSS', '1.0 % (at most 2), 7.0 mV at u_b (2, 2)')],
        'top_one_rail': [('VDD', '1.0 % (at most 2), 7.0 mV at u_b (2, 2)')],
    }
    for name, items in cases.items():
        (out / f'{name}.json').write_text(json.dumps(report(items), indent=1) + '\n')


if __name__ == '__main__':
    main()
