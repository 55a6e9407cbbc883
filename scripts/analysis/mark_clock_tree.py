#!/usr/bin/env python3
# ============================================================================
# mark_clock_tree.py : top levels of the core clock tree on the die picture
# ============================================================================

import argparse
import re
import subprocess
from pathlib import Path

# Root and first two levels, SRAM tap, delay and branch buffers
LEVELS = [
    (re.compile(r"clkbuf_0_core_clk$"), "#ff2020", 14),
    (re.compile(r"clkbuf_1_\d+_\d+_core_clk$"), "#ff9020", 11),
    (re.compile(r"clkbuf_2_\d+_+f?_?core_clk$|clkbuf_2_\d+_\d+_core_clk$"), "#ffe020", 9),
    (re.compile(r"sram_tap_buffer\d*$"), "#20ff40", 8),
    (re.compile(r"sram_delay_buffer\d*$"), "#20d0ff", 6),
    (re.compile(r"sram_clock_buffer\d*$"), "#4060ff", 8),
]
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")


def read_def(path):
    units, die, places, nets = None, None, {}, []
    section, net = None, None
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("NETS "):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = COMPONENT.match(line)
            if match:
                places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
        elif section == "nets":
            if line.lstrip().startswith("- "):
                net = []
                nets.append(net)
            if net is not None:
                net += re.findall(r"\( (\S+) (\S+) \)", line)
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA line")
    return units, die, places, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--image", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    units, die, places, nets = read_def(args.def_path)
    pixels = subprocess.run(["identify", "-format", "%w %h", str(args.image)],
                            capture_output=True, text=True, check=True).stdout.split()
    scale = int(pixels[0]) / ((die[2] - die[0]) / units)
    height = int(pixels[1])

    def point(name):
        x, y = places[name]
        return (x - die[0]) / units * scale, height - (y - die[1]) / units * scale

    # Each SRAM branch as a line from its tap buffer through its delay
    # buffers to its branch buffer
    draw = ["-stroke", "#20ff40", "-strokewidth", "2", "-fill", "none"]
    branches = 0
    for net in nets:
        drivers = [inst for inst, pin in net if pin == "Y" and re.match(r"sram_(tap|delay)_buffer", inst)]
        loads = [inst for inst, pin in net if pin == "A" and re.match(r"sram_(delay|clock)_buffer", inst)]
        for driver in drivers:
            for load in loads:
                (x0, y0), (x1, y1) = point(driver), point(load)
                draw += ["-draw", f"line {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]
                branches += 1

    counts = []
    for pattern, colour, radius in LEVELS:
        names = [name for name in places if pattern.match(name)]
        counts.append(len(names))
        draw += ["-stroke", "black", "-strokewidth", "1", "-fill", colour]
        for name in names:
            x, y = point(name)
            draw += ["-draw", f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}"]
    if counts[0] != 1 or counts[3] == 0 or counts[5] == 0:
        raise SystemExit(f"{args.def_path}: root, tap and branch buffers found {counts[0]}, {counts[3]}, {counts[5]}")

    subprocess.run(["convert", str(args.image), *draw, str(args.out)], check=True)
    print(f"marked: root 1, level 1 {counts[1]}, level 2 {counts[2]}, tap buffers {counts[3]}, "
          f"delay buffers {counts[4]}, branch buffers {counts[5]}, branch segments {branches}")


if __name__ == "__main__":
    main()
