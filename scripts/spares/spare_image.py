#!/usr/bin/env python3
# ============================================================================
# spare_image.py : spare islands marked on a die picture
# ============================================================================

import argparse
import csv
import re
import subprocess
from collections import defaultdict
from pathlib import Path

CELL_COLOUR = "#ff2020"
BOUND_COLOUR = "#ffd000"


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
    parser.add_argument("--spares", type=Path, required=True, help="spare list of check_spares.py")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lines = [line for line in args.spares.read_text().splitlines() if not line.startswith("#")]
    islands = defaultdict(list)
    for row in csv.DictReader(lines, delimiter="\t",
                              fieldnames=["instance", "island", "kind", "master", "x_um", "y_um",
                                          "orient", "clock"]):
        islands[row["island"]].append((float(row["x_um"]), float(row["y_um"])))
    if not islands:
        raise SystemExit(f"{args.spares}: no spares")

    die_width, die_height = die_size(args.def_path)
    pixels = subprocess.run(["identify", "-format", "%w", str(args.image)],
                            capture_output=True, text=True, check=True).stdout
    resolution = die_width / int(pixels)

    def pixel(x, y):
        return x / resolution, (die_height - y) / resolution

    # Each island's reach, the bound around its centre, as an outline; its
    # cells as dots. The picture has no legend, since the image tools here
    # have no font.
    draw = []
    reach = args.bound / resolution
    for cells in islands.values():
        cx, cy = pixel(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
        diamond = f"{cx:.0f},{cy - reach:.0f} {cx + reach:.0f},{cy:.0f} {cx:.0f},{cy + reach:.0f} {cx - reach:.0f},{cy:.0f}"
        draw += ["-fill", "none", "-stroke", BOUND_COLOUR, "-strokewidth", "3",
                 "-draw", f"polygon {diamond}"]
    dots = []
    for cells in islands.values():
        for x, y in cells:
            column, row = pixel(x + 0.3, y + 0.135)
            dots.append(f"circle {column:.0f},{row:.0f} {column + 3:.0f},{row:.0f}")
    draw += ["-fill", CELL_COLOUR, "-stroke", "none", "-draw", " ".join(dots)]

    subprocess.run(["convert", str(args.image), *draw, "-resize", f"{args.width}x",
                    "-colors", "64", "-strip", f"PNG8:{args.out}"], check=True)
    print(f"{args.out}: {len(islands)} islands, {sum(len(cells) for cells in islands.values())} spares")


if __name__ == "__main__":
    main()
