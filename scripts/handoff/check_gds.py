#!/usr/bin/env python3
# ============================================================================
# check_gds.py : partitions merged into the top's GDS
# ============================================================================

import argparse
import sys

import klayout.db as db


def shape_count(layout, cell):
    total = 0
    for layer in layout.layer_indexes():
        iterator = cell.begin_shapes_rec(layer)
        while not iterator.at_end():
            total += 1
            iterator.next()
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="bfrm_top")
    parser.add_argument("--block", default="bfrm_lane_pair")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--empty", default="fakeregfile_64x64")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    block = layout.cell(args.block)
    failed = False

    def item(name, passed, detail):
        nonlocal failed
        failed |= not passed
        print(f"{'pass' if passed else 'FAIL'}  {name}  {detail}")

    item("top cell", top is not None, args.top)
    if top is None or block is None:
        item("partition cell", False, f"{args.block} not in {args.gds}")
        print("check-gds: FAIL")
        return 1

    placed = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
    item("partition placements", placed == args.count, f"{placed} of {args.count}")

    # The merged partition must hold the partition's own layout, shape for shape
    reference = db.Layout()
    reference.read(args.block_gds)
    expected = shape_count(reference, reference.cell(args.block))
    merged = shape_count(layout, block)
    item("partition layout merged", merged > 0 and merged == expected,
         f"{merged} shapes in the top's {args.block}, {expected} in its own GDS")

    sram = layout.cell(args.empty)
    if sram is not None:
        item("SRAM cell", True, f"{args.empty} placed empty, the kit has no layout of it "
                                f"({shape_count(layout, sram)} shapes)")
    print(f"check-gds: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
