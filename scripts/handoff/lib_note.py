#!/usr/bin/env python3
# ============================================================================
# lib_note.py : caveats at the head of the top's Liberty views
# ============================================================================

import argparse
import re
from pathlib import Path

NOTE = """/*
 * Timing view of {cell}, corner {corner}, mode func (scan_mode low, scan_en free).
 * Written flat from the routed netlists and parasitics of {cell} and its eight
 * bfrm_lane_pair partitions, with propagated clock trees.
 * The setup and hold arcs carry the block's own derates. The clock-to-output arcs
 * carry none: apply the 5% cell delay derate (0.95 early, 1.05 late) to this cell.
 * The {sram} SRAMs have a typical-only Liberty view, taken at every
 * corner with a 10% derate. Every SRAM path runs between the block's own registers
 * and none reaches a port, but the clock trees that these arcs include also feed
 * the SRAMs, so any figure that rests on the SRAM view is an estimate.
 */
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sram", default="fakeregfile_64x64")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    library = re.search(r"^library\s*\((\w+)\)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not library or not cell:
        raise SystemExit(f"error: no library or cell group in {args.source}")
    corner = library.group(1).rsplit("_", 1)[-1].upper()
    head, rest = text.split("\n", 1) if text.startswith("/*") else ("", text)
    note = NOTE.format(cell=cell.group(1), corner=corner, sram=args.sram)
    Path(args.target).write_text((head + "\n" if head else "") + note + rest)


if __name__ == "__main__":
    main()
