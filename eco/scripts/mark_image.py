#!/usr/bin/env python3
# ============================================================================
# mark_image.py : rings round the ECO's cells on the die picture
# ============================================================================

import argparse
import re
import subprocess
from pathlib import Path


# Die width and height in um from the DEF's units and area
def die_size(def_path):
    units = area = None
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                area = [int(value) for value in re.findall(r"-?\d+", line)]
                break
    if units is None or area is None or len(area) != 4:
        raise SystemExit(f"{def_path}: no UNITS or DIEAREA line")
    return (area[2] - area[0]) / units, (area[3] - area[1]) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--image", type=Path, required=True)
    parser.add_argument("--tables", type=Path, nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Cell origins in um from the placement tables
    points = []
    for table in args.tables:
        for line in table.read_text().splitlines():
            if line and not line.startswith("#"):
                fields = line.split("\t")
                points.append((float(fields[2]), float(fields[3])))
    if not points:
        raise SystemExit(f"no cells in {' '.join(map(str, args.tables))}")

    # The picture spans the die exactly
    die_width, die_height = die_size(args.def_path)
    pixels = subprocess.run(["identify", "-format", "%w", str(args.image)],
                            capture_output=True, text=True, check=True).stdout
    resolution = die_width / int(pixels)

    draw = []
    for x, y in points:
        column = x / resolution
        row = (die_height - y) / resolution
        draw += ["-draw", f"circle {column:.0f},{row:.0f} {column + 18:.0f},{row:.0f}"]
    subprocess.run(["convert", str(args.image), "-fill", "none", "-stroke", "yellow",
                    "-strokewidth", "4", *draw, "-resize", f"{args.width}x", str(args.out)],
                   check=True)
    print(f"{args.out}: {len(points)} cells ringed")


if __name__ == "__main__":
    main()
