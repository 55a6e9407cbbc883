#!/usr/bin/env python3
# ============================================================================
# check_lef.py : pins, supplies and M7 bands of the top's abstract
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Edge of every signal port, as the floorplan places them
EDGES = [
    (r"lane_(clk|rst_n|rxd)_\d+(\[\d+\])?", "bottom"),
    (r"(core_clk|core_rst_n|pp_\w+|dfct_\w+)(\[\d+\])?", "top"),
    (r"(scan_\w+|hclk|hresetn|ahb_\w+)(\[\d+\])?", "left"),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
EPSILON = 1e-4


class Report:
    def __init__(self):
        self.failed = False

    def item(self, name, passed, detail=""):
        self.failed |= not passed
        print(f"{'pass' if passed else 'FAIL'}  {name}{'  ' + detail if detail else ''}")


def rects(text):
    return [tuple(map(float, r)) for r in
            re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", text)]


def read_lef(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}\n", text, re.M | re.S)
    if not body:
        raise SystemExit(f"error: no MACRO {macro} in {path}")
    body = body.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        for layer, block in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin, re.S):
            shapes += [(layer, box) for box in rects(block)]
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if obs:
        for layer, block in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|$)", obs.group(1), re.S):
            obstructions.setdefault(layer, []).extend(rects(block))
    return float(size.group(1)), float(size.group(2)), pins, obstructions


def read_bands(def_path, layer):
    """The band blockages that the floorplan placed, from the level's DEF."""
    bands, units, inside = [], 1000.0, False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("BLOCKAGES"):
                inside = True
            elif inside and line.startswith("END BLOCKAGES"):
                break
            elif inside:
                match = re.match(rf"\s*- LAYER {layer} RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    x0, _, x1, _ = (int(value) / units for value in match.groups())
                    bands.append((x0, x1))
    return sorted(bands)


def netlist_ports(path, module):
    text = Path(path).read_text()
    body = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.M | re.S).group(1)
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(name)
    return ports


def edge_of(name):
    for pattern, edge in EDGES:
        if re.fullmatch(pattern, name):
            return edge
    return None


def touches(box, edge, width, height):
    x0, y0, x1, y1 = box
    return {"bottom": abs(y0) < EPSILON, "top": abs(y1 - height) < EPSILON,
            "left": abs(x0) < EPSILON, "right": abs(x1 - width) < EPSILON}[edge]


def overlap(a0, a1, b0, b1):
    return min(a1, b1) - max(a0, b0) > EPSILON


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="bfrm_top")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--band-layer", default="M7")
    args = parser.parse_args()

    report = Report()
    width, height, pins, obstructions = read_lef(args.lef, args.macro)
    bands = read_bands(args.def_file, args.band_layer)
    report.item(f"{args.band_layer} bands in the layout", len(bands) > 0,
                f"{len(bands)} bands from {args.def_file}")

    # Pins against the netlist and their edges
    ports = netlist_ports(args.netlist, args.macro)
    signals = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - signals)
    extra = sorted(signals - set(ports))
    report.item("every port has a pin", not missing and not extra,
                f"{len(ports)} ports, {len(signals)} signal pins"
                + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))

    wrong = []
    for name in sorted(signals):
        edge = edge_of(name)
        shapes = pins[name][1]
        if edge is None or not shapes or not all(touches(box, edge, width, height) for _, box in shapes):
            wrong.append(f"{name} not on {edge or 'a known'} edge")
    report.item("pins on their edges", not wrong, "; ".join(wrong[:8]))

    # Supplies on the band layer, between the bands
    for name, use in SUPPLIES.items():
        found = pins.get(name)
        shapes = found[1] if found else []
        in_band = [box for layer, box in shapes if layer == args.band_layer
                   and any(overlap(box[0], box[2], left, right) for left, right in bands)]
        passed = bool(found) and found[0] == use and bool(shapes) \
            and all(layer == args.band_layer for layer, _ in shapes) and not in_band
        report.item(f"supply pin {name}", passed,
                    f"{len(shapes)} shapes on {sorted({layer for layer, _ in shapes})}, "
                    f"{len(in_band)} in a band")

    # Obstructions: every routing layer covered, the bands left open
    for layer in ROUTING_LAYERS:
        boxes = obstructions.get(layer, [])
        if layer == args.band_layer:
            inside = [box for box in boxes
                      if any(overlap(box[0], box[2], left, right) for left, right in bands)]
            report.item(f"{layer} obstructions leave the bands open", bool(boxes) and not inside,
                        f"{len(boxes)} rectangles, {len(inside)} overlap a band"
                        + (f", first {inside[0]}" if inside else ""))
            open_spans, x = [], 0.0
            for left, right in bands + [(width, width)]:
                open_spans.append((x, left))
                x = right
        else:
            open_spans = [(0.0, width)]
        gaps = []
        for x0, x1 in open_spans:
            if x1 - x0 < EPSILON:
                continue
            covering = sorted(box for box in boxes if box[1] <= EPSILON and box[3] >= height - EPSILON)
            reach = x0
            for box in covering:
                if box[0] <= reach + EPSILON:
                    reach = max(reach, box[2])
            if reach < x1 - EPSILON:
                gaps.append((round(reach, 3), x1))
        report.item(f"{layer} obstructed outside the bands", bool(boxes) and not gaps,
                    f"gaps {gaps[:3]}" if gaps else "")

    print(f"check-lef: {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
