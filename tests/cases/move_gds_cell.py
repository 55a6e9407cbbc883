#!/usr/bin/env python3
# ============================================================================
# move_gds_cell.py : GDS copy with one standard cell moved one site
# ============================================================================

import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

SITE_UM = 0.054
FREE_CELLS = ('FILLER', 'DECAP', 'TAPCELL')


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    # The first logic cell of the top, moved right by one site
    for instance in top.each_inst():
        name = instance.cell.name
        if '_ASAP7_75t_' in name and not name.startswith(FREE_CELLS):
            break
    else:
        raise SystemExit(f'{source}: no standard cell in {top.name}')
    before = str(instance.trans)
    instance.transform(db.Trans(db.Vector(round(SITE_UM / layout.dbu), 0)))

    layout.write(target)
    print(f'{target}: {name} at {before} moved to {instance.trans} ({SITE_UM} um)')


if __name__ == '__main__':
    main()
