#!/usr/bin/env python3
# ============================================================================
# break_top_floorplan.py : writes a top DEF that breaks three floorplan rules
# ============================================================================

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()

    # SRAM 3 mirrored, so that its pins face east
    text, count = re.subn(r'(- u_dsk_ram_3\.u_dsk_ram fakeregfile_\w+ .*?\+ FIXED \( \d+ \d+ \) )N',
                          r'\1FN', text, count=1)
    assert count == 1, 'SRAM 3 not found'

    # Partition 5 moved 3 um right, so that channel 4 is wider than 12 um
    text, count = re.subn(r'(- u_lane_pair_5 bfrm_lane_pair .*?\+ FIXED \( )(\d+) (\d+)',
                          lambda match: f'{match.group(1)}{int(match.group(2)) + 3000} {match.group(3)}',
                          text, count=1)
    assert count == 1, 'partition 5 not found'

    # A supply strap on M7 inside the band at the die's centre
    text, count = re.subn(r'(- VDD .*?\+ ROUTED )',
                          r'\1M7 544 + SHAPE STRIPE ( 225000 1080 ) ( 225000 114480 )\n    NEW ',
                          text, count=1, flags=re.S)
    assert count == 1, 'VDD wiring not found'

    open(target, 'w').write(text)


if __name__ == '__main__':
    main()
