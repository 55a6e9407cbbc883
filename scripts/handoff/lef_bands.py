#!/usr/bin/env python3
# ============================================================================
# lef_bands.py : open the M7 bands in a block abstract
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path


def read_settings(path):
    """Plain 'set name value' lines, with those of any file sourced first.

    A level's settings may source another's, as the deep-deskew top's source
    bfrm_top's, and later lines override.
    """
    values = {}
    for line in Path(path).read_text().splitlines():
        source = re.match(r"\s*source\s+(\S+)\s*$", line)
        if source:
            values.update(read_settings(source.group(1)))
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def band_edges(die_width, width, period):
    """Bands in whole periods, symmetric about the die centre, as the floorplan places them."""
    count = int(math.floor(die_width / period + 1e-6))
    first = die_width / 2.0 - (count - 1) / 2.0 * period
    return [(round(first + index * period - width / 2.0, 3), round(first + index * period + width / 2.0, 3))
            for index in range(count)]


def open_bands(text, layer, bands):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit("error: no SIZE in the abstract")
    height = float(size.group(2))
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obs:
        raise SystemExit("error: no OBS in the abstract")

    # Split the band layer's obstruction, keep every other layer as written
    blocks = re.split(r"(?m)^(?=\s*LAYER\s)", obs.group(1))
    kept, found = [], False
    for block in blocks:
        head = re.match(r"\s*LAYER\s+(\S+)\s*;", block)
        if not head or head.group(1) != layer:
            kept.append(block)
            continue
        found = True
        rects = [tuple(map(float, r)) for r in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", block)]
        pieces = []
        for x0, y0, x1, y1 in rects:
            left = x0
            for band_left, band_right in bands:
                if band_right <= left or band_left >= x1:
                    continue
                if band_left > left:
                    pieces.append((left, y0, band_left, y1))
                left = max(left, band_right)
            if left < x1:
                pieces.append((left, y0, x1, y1))
        lines = [f"    LAYER {layer} ;"]
        lines += [f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in pieces]
        kept.append("\n".join(lines) + "\n")
    if not found:
        raise SystemExit(f"error: no {layer} obstruction in the abstract")
    if any(right > float(size.group(1)) or left < 0 for left, right in bands) or height <= 0:
        raise SystemExit("error: bands outside the die")
    return text[:obs.start(1)] + "".join(kept) + text[obs.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    text = Path(args.lef_in).read_text()
    die_width = float(re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", text, re.M).group(1))
    bands = band_edges(die_width, float(settings["band_width"]), float(settings["band_period"]))
    Path(args.lef_out).write_text(open_bands(text, settings["band_layer"], bands))
    print(f"{len(bands)} {settings['band_layer']} bands opened in {args.lef_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
