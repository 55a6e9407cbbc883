#!/usr/bin/env python3
# ============================================================================
# make_layer_cases.py : small GDS pairs for the layer comparison
# ============================================================================

import argparse
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db

CELLS = ('INVx1_ASAP7_75t_R', 'NAND2xp5_ASAP7_75t_R')
SITE_UM = 0.054
M2 = (20, 0)
V1 = (21, 0)


def build(kit, out, wire_end_um, nand_x_um):
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell('layer_case')
    for name, x_um in zip(CELLS, (0.0, nand_x_um)):
        cell = layout.create_cell(name)
        cell.copy_tree(kit.cell(name))
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x_um, 0.0)))

    # One M2 wire between the cells with a V1 at each end
    metal = layout.layer(*M2)
    via = layout.layer(*V1)
    top.shapes(metal).insert(db.DBox(0.081, 0.126, wire_end_um, 0.144))
    for x_um in (0.081, 0.297):
        top.shapes(via).insert(db.DBox(x_um, 0.126, x_um + 0.018, 0.144))
    layout.write(str(out))


def main():
    parser = argparse.ArgumentParser(description='Write small GDS files with one change each.')
    parser.add_argument('--kit', required=True, help="the kit's cell GDS holding the RVT cells")
    parser.add_argument('--out', required=True, help='folder for the cases')
    args = parser.parse_args()

    kit = db.Layout()
    kit.read(args.kit)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The base, its wire lengthened by two sites, and its NAND moved by one
    cases = {'base.gds': (0.315, 4 * SITE_UM),
             'wire.gds': (0.315 + 2 * SITE_UM, 4 * SITE_UM),
             'moved.gds': (0.315, 5 * SITE_UM)}
    for name, (wire_end_um, nand_x_um) in cases.items():
        build(kit, out / name, wire_end_um, nand_x_um)
        print(f'{out / name}: M2 wire to {wire_end_um:.3f} um, {CELLS[1]} at {nand_x_um:.3f} um')


if __name__ == '__main__':
    main()
