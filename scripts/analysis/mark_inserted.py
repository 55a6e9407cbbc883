#!/usr/bin/env python3
# ============================================================================
# mark_inserted.py : SRAM hold cells and slew buffers on the die picture
# ============================================================================

import argparse
import csv
import re
import subprocess
from pathlib import Path

HOLD_COLOUR = "#ff2020"
SLEW_COLOUR = "#20d0ff"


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
    parser.add_argument("--cells", type=Path, required=True, help="cell table of report_buffer_nets.tcl")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lines = [line for line in args.cells.read_text().splitlines() if not line.startswith("#")]
    hold, slew = [], []
    for row in csv.DictReader(lines, delimiter="\t"):
        point = (float(row["x_um"]), float(row["y_um"]))
        if row["class"] == "hold" and "u_dsk_ram" in row["sink_units"].split(","):
            hold.append(point)
        elif row["class"] == "slew and load":
            slew.append(point)
    if not hold or not slew:
        raise SystemExit(f"{args.cells}: {len(hold)} SRAM hold cells, {len(slew)} slew buffers")

    die_width, die_height = die_size(args.def_path)
    pixels = subprocess.run(["identify", "-format", "%w", str(args.image)],
                            capture_output=True, text=True, check=True).stdout
    resolution = die_width / int(pixels)

    # The colours are explained in the record's caption, since the image
    # tools here have no font for a legend. Marks go in groups, because one
    # argument may not exceed 128 kB.
    draw = []
    for colour, points in ((SLEW_COLOUR, slew), (HOLD_COLOUR, hold)):
        circles = []
        for x, y in points:
            column = x / resolution
            row = (die_height - y) / resolution
            circles.append(f"circle {column:.0f},{row:.0f} {column + 4:.0f},{row:.0f}")
        for start in range(0, len(circles), 1000):
            draw += ["-fill", colour, "-stroke", "none", "-draw", " ".join(circles[start:start + 1000])]
    subprocess.run(["convert", str(args.image), *draw, "-resize", f"{args.width}x",
                    "-colors", "64", "-strip", f"PNG8:{args.out}"], check=True)
    print(f"{args.out}: {len(hold)} hold cells, {len(slew)} slew buffers")


if __name__ == "__main__":
    main()
