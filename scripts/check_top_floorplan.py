#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py : placed bfrm_top against its floorplan targets
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

CHANNEL_MAX_UM = 12.0
BAND_WIDTH_UM = 10.0
BAND_PERIOD_UM = 30.0
BAND_SHARE = 1.0 / 3.0
BAND_SHARE_TOLERANCE = 0.01
PARTITION_COUNT = 8
SRAM_COUNT = 8
CLOCK_CENTRE_TOLERANCE_UM = 0.5

# Port patterns by die edge
PIN_SIDES = {
    "bottom": ["lane_clk_*", "lane_rst_n_*", "lane_rxd_*"],
    "top": ["pp_*", "dfct_*", "core_clk", "core_rst_n"],
    "left": ["hclk", "hresetn", "ahb_*", "scan_*"],
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CUT_ORDER = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]


# ----------------------------------------------------------------------------
# Settings and LEF
# ----------------------------------------------------------------------------

def read_settings(path):
    """Plain 'set name value' lines of a Tcl settings file, and of the
    files that it sources first, by their path from the project's root."""
    values = {}
    for line in Path(path).read_text().splitlines():
        source = re.match(r"\s*source\s+(\S+)\s*$", line)
        if source:
            values.update(read_settings(source.group(1)))
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_lef(paths):
    """Layer widths, fixed vias and macros (size, pins with layer and box)."""
    layers, vias, macros = {}, {}, {}
    for path in paths:
        tokens = re.findall(r"[^\s;]+|;", Path(path).read_text())
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "LAYER" and tokens[index + 2] == "TYPE":
                name = tokens[index + 1]
                end = tokens.index("END", index)
                while tokens[end + 1] != name:
                    end = tokens.index("END", end + 1)
                body = tokens[index:end]
                if "WIDTH" in body:
                    layers[name] = float(body[body.index("WIDTH") + 1])
                index = end + 2
                continue
            if word == "VIA" and index + 2 < len(tokens) and \
                    tokens[index + 2] in ("DEFAULT", "Default", "LAYER", "RESISTANCE"):
                name = tokens[index + 1]
                end = tokens.index("END", index)
                shapes = []
                layer = None
                body = tokens[index:end]
                for position, item in enumerate(body):
                    if item == "LAYER":
                        layer = body[position + 1]
                    if item == "RECT":
                        shapes.append((layer, tuple(float(v) for v in body[position + 1:position + 5])))
                vias[name] = shapes
                index = end + 2
                continue
            if word == "MACRO":
                name = tokens[index + 1]
                macro = {"size": None, "pins": {}}
                index += 2
                while not (tokens[index] == "END" and tokens[index + 1] == name):
                    if tokens[index] == "SIZE":
                        macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                        index += 4
                        continue
                    if tokens[index] == "PIN":
                        pin = tokens[index + 1]
                        shapes = []
                        use = "SIGNAL"
                        layer = None
                        index += 2
                        while not (tokens[index] == "END" and tokens[index + 1] == pin):
                            if tokens[index] == "USE":
                                use = tokens[index + 1]
                            if tokens[index] == "LAYER":
                                layer = tokens[index + 1]
                            if tokens[index] == "RECT":
                                shapes.append((layer, tuple(float(v) for v in tokens[index + 1:index + 5])))
                            index += 1
                        macro["pins"][pin] = {"use": use, "shapes": shapes}
                        index += 2
                        continue
                    if tokens[index] == "OBS":
                        while tokens[index] != "END":
                            index += 1
                    index += 1
                macros[name] = macro
                index += 2
                continue
            index += 1
    return layers, vias, macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    tokens = re.findall(r"[^\s;()]+|[;()]", Path(path).read_text())
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "blockages": [],
              "vias": {}, "wires": []}
    index = 0

    def statements(start, section):
        """Statements of a section, each a token list, up to END section."""
        result, current = [], []
        position = start
        while not (tokens[position] == "END" and tokens[position + 1] == section):
            item = tokens[position]
            if item == ";":
                if current:
                    result.append(current)
                current = []
            else:
                current.append(item)
            position += 1
        return result, position + 2

    while index < len(tokens):
        word = tokens[index]
        if word == "UNITS":
            design["units"] = int(tokens[index + 3])
            index += 4
        elif word == "DIEAREA":
            numbers = []
            position = index + 1
            while tokens[position] != ";":
                if tokens[position] not in "()":
                    numbers.append(int(tokens[position]))
                position += 1
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
            index = position
        elif word == "VIAS":
            body, index = statements(index + 3, "VIAS")
            for statement in body:
                name = statement[1]
                shapes = []
                params = {}
                for position, item in enumerate(statement):
                    if item == "RECT":
                        numbers = [int(v) for v in statement[position + 2:position + 9] if v not in "()"][:4]
                        shapes.append((statement[position + 1], tuple(numbers)))
                    if item == "LAYERS":
                        params["layers"] = statement[position + 1:position + 4]
                    if item in ("CUTSIZE", "ENCLOSURE", "ROWCOL", "CUTSPACING", "ORIGIN", "OFFSET"):
                        count = 4 if item in ("ENCLOSURE", "OFFSET") else 2
                        params[item] = [int(v) for v in statement[position + 1:position + 1 + count]]
                if "layers" in params:
                    shapes = generated_via(params)
                design["vias"][name] = shapes
        elif word == "COMPONENTS" and tokens[index + 1] != "END":
            body, index = statements(index + 3, "COMPONENTS")
            for statement in body:
                name, master = statement[1], statement[2]
                status, location, orient = None, None, None
                for position, item in enumerate(statement):
                    if item in ("PLACED", "FIXED", "FIRM", "COVER"):
                        status = item
                        location = (int(statement[position + 2]), int(statement[position + 3]))
                        orient = statement[position + 5]
                design["components"][unescape(name)] = {
                    "master": master, "status": status, "location": location, "orient": orient}
        elif word == "PINS" and tokens[index + 1] != "END":
            body, index = statements(index + 3, "PINS")
            for statement in body:
                name = unescape(statement[1])
                pin = {"layer": None, "box": None, "location": None, "use": "SIGNAL"}
                for position, item in enumerate(statement):
                    if item == "USE":
                        pin["use"] = statement[position + 1]
                    if item == "LAYER" and pin["layer"] is None:
                        pin["layer"] = statement[position + 1]
                        numbers = [int(v) for v in statement[position + 2:position + 10] if v not in "()"][:4]
                        pin["box"] = tuple(numbers)
                    if item in ("PLACED", "FIXED", "COVER") and pin["location"] is None:
                        pin["location"] = (int(statement[position + 2]), int(statement[position + 3]))
                        pin["orient"] = statement[position + 5]
                design["pins"][name] = pin
        elif word == "BLOCKAGES":
            body, index = statements(index + 3, "BLOCKAGES")
            for statement in body:
                kind = statement[1]
                layer = statement[2] if kind == "LAYER" else None
                soft = "SOFT" in statement
                position = statement.index("RECT")
                numbers = [int(v) for v in statement[position + 1:position + 9] if v not in "()"][:4]
                design["blockages"].append({"kind": kind, "layer": layer, "soft": soft,
                                            "box": normalise(numbers)})
        elif word in ("SPECIALNETS", "NETS") and tokens[index + 1] != "END":
            section = word
            body, index = statements(index + 3, section)
            for statement in body:
                design["wires"].extend(net_geometry(statement, section == "SPECIALNETS"))
        else:
            index += 1
    return design


def unescape(name):
    return name.replace("\\", "")


def normalise(numbers):
    x1, y1, x2, y2 = numbers
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def generated_via(params):
    """Shapes of a DEF via made by a via rule (cut array and enclosures)."""
    bottom, cut, top = params["layers"]
    cut_x, cut_y = params["CUTSIZE"]
    space_x, space_y = params.get("CUTSPACING", [0, 0])
    rows, columns = params.get("ROWCOL", [1, 1])
    bottom_x, bottom_y, top_x, top_y = params.get("ENCLOSURE", [0, 0, 0, 0])
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    half_w, half_h = width // 2, height // 2
    origin_x, origin_y = params.get("ORIGIN", [0, 0])
    bottom_dx, bottom_dy, top_dx, top_dy = params.get("OFFSET", [0, 0, 0, 0])

    def shifted(box, dx, dy):
        return (box[0] + origin_x + dx, box[1] + origin_y + dy, box[2] + origin_x + dx, box[3] + origin_y + dy)

    return [
        (bottom, shifted((-half_w - bottom_x, -half_h - bottom_y, half_w + bottom_x, half_h + bottom_y),
                         bottom_dx, bottom_dy)),
        (cut, shifted((-half_w, -half_h, half_w, half_h), 0, 0)),
        (top, shifted((-half_w - top_x, -half_h - top_y, half_w + top_x, half_h + top_y), top_dx, top_dy)),
    ]


def net_geometry(statement, special):
    """Wire segments and via placements of one net, as (kind, layer, data)."""
    found = []
    net = unescape(statement[1])
    index = 0
    layer, width, last = None, None, None
    while index < len(statement):
        item = statement[index]
        if item in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            layer = statement[index + 1]
            index += 2
            width = None
            last = None
            if special and index < len(statement) and re.fullmatch(r"-?\d+", statement[index]):
                width = int(statement[index])
                index += 1
            continue
        if item == "RECT" and index + 1 < len(statement) and statement[index + 1] == "(":
            numbers = [int(v) for v in statement[index + 2:index + 6]]
            if last is not None:
                numbers = [last[0] + numbers[0], last[1] + numbers[1], last[0] + numbers[2], last[1] + numbers[3]]
            found.append(("rect", layer, normalise(numbers), net))
            index += 7
            continue
        if item == "RECT" and special:
            rect_layer = statement[index + 1]
            numbers = [int(v) for v in statement[index + 2:index + 10] if v not in "()"][:4]
            found.append(("rect", rect_layer, normalise(numbers), net))
            index += 8
            continue
        if item == "(" and layer is None:
            index = statement.index(")", index) + 1
            continue
        if item == "VIRTUAL":
            close = statement.index(")", index)
            values = statement[index + 2:close]
            last = (last[0] if values[0] == "*" else int(values[0]),
                    last[1] if values[1] == "*" else int(values[1]))
            index = close + 1
            continue
        if item == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and layer is not None:
                found.append(("path", layer, (last, (x, y), width), net))
            last = (x, y)
            index = close + 1
            continue
        if last is not None and layer is not None and re.match(r"^[A-Za-z]", item) and \
                item not in ("MASK", "SHAPE", "STYLE", "VIRTUAL", "TAPER", "TAPERRULE", "USE",
                             "SOURCE", "WEIGHT", "NONDEFAULTRULE", "FIXEDBUMP", "RECT") and \
                statement[index - 1] not in ("SHAPE", "USE", "SOURCE", "MASK", "NONDEFAULTRULE",
                                              "TAPERRULE", "STYLE"):
            found.append(("via", item, last, net))
        index += 1
    return found


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def place_box(box, orient, size, origin):
    """A macro-local box in die coordinates, for DEF orientations."""
    width, height = size
    x1, y1, x2, y2 = box
    points = [(x1, y1), (x2, y2)]
    moved = []
    for x, y in points:
        if orient == "N":
            p = (x, y)
        elif orient == "S":
            p = (width - x, height - y)
        elif orient == "FN":
            p = (width - x, y)
        elif orient == "FS":
            p = (x, height - y)
        elif orient == "W":
            p = (height - y, x)
        elif orient == "E":
            p = (y, width - x)
        elif orient == "FW":
            p = (y, x)
        elif orient == "FE":
            p = (height - y, width - x)
        else:
            raise ValueError(f"orientation {orient}")
        moved.append((p[0] + origin[0], p[1] + origin[1]))
    return normalise([moved[0][0], moved[0][1], moved[1][0], moved[1][1]])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def layer_rank(layer):
    if layer in LAYER_ORDER:
        return LAYER_ORDER.index(layer)
    if layer in CUT_ORDER:
        return CUT_ORDER.index(layer) + 0.5
    return -1


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.failures += 1


def instance_index(name):
    numbers = re.findall(r"\d+", name)
    return int(numbers[-1])


def main():
    parser = argparse.ArgumentParser(description="Hold the placed bfrm_top to its floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of bfrm_top")
    parser.add_argument("--settings", required=True, help="flow/bfrm_top/settings.tcl")
    parser.add_argument("--limits", required=True, help="signoff/bfrm_top.limits.toml")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology, SRAM and partition LEF (repeat)")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    layer_widths, lef_vias, macros = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["units"]
    report = Report()

    def um(value):
        return value / dbu

    die = design["die"]
    die_width = um(die[2] - die[0])
    partition_master = settings["partition_master"]
    sram_master = settings["sram_master"]
    for master in (partition_master, sram_master):
        if master not in macros:
            raise SystemExit(f"no LEF for {master}")

    # ------------------------------------------------------------------------
    # Partitions: a row, in order, with narrow channels
    # ------------------------------------------------------------------------

    partitions = {instance_index(name): (name, component)
                  for name, component in design["components"].items()
                  if component["master"] == partition_master}
    partition_size = [round(v * dbu) for v in macros[partition_master]["size"]]
    boxes = {}
    for index, (name, component) in partitions.items():
        x, y = component["location"]
        boxes[index] = (x, y, x + partition_size[0], y + partition_size[1])
    report.item("partition count", len(partitions) == PARTITION_COUNT,
                f"{len(partitions)} of {PARTITION_COUNT}")
    order = sorted(boxes, key=lambda index: boxes[index][0])
    report.item("partition order", order == sorted(boxes),
                "left to right: " + " ".join(str(index) for index in order))
    fixed = all(component["status"] in ("FIXED", "FIRM") and component["orient"] == "N"
                for _, component in partitions.values())
    report.item("partition placement", fixed, "fixed, R0" if fixed else "not all fixed in R0")
    rows = {boxes[index][1] for index in boxes}
    report.item("partition row", len(rows) == 1, f"bottom edges at {sorted(um(y) for y in rows)} um")
    channels = [um(boxes[order[i + 1]][0] - boxes[order[i]][2]) for i in range(len(order) - 1)]
    channel_ok = all(0 < width <= CHANNEL_MAX_UM for width in channels)
    report.item("channel width", channel_ok and float(settings["channel_max"]) <= CHANNEL_MAX_UM,
                f"{min(channels):.3f} to {max(channels):.3f} um (at most {CHANNEL_MAX_UM})")

    # ------------------------------------------------------------------------
    # SRAMs: above their partition, pins facing west
    # ------------------------------------------------------------------------

    srams = {instance_index(name): (name, component)
             for name, component in design["components"].items()
             if component["master"] == sram_master}
    report.item("SRAM count", len(srams) == SRAM_COUNT, f"{len(srams)} of {SRAM_COUNT}")
    sram_lef = macros[sram_master]
    sram_size = [round(v * dbu) for v in sram_lef["size"]]
    sram_boxes = {}
    for index, (name, component) in sorted(srams.items()):
        orient = component["orient"]
        width, height = (sram_size if orient in ("N", "S", "FN", "FS") else sram_size[::-1])
        x, y = component["location"]
        box = (x, y, x + width, y + height)
        sram_boxes[index] = box
        west_pins = 0
        signal_pins = 0
        for pin in sram_lef["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            signal_pins += 1
            placed = place_box(tuple(round(v * dbu) for v in pin["shapes"][0][1]), orient,
                               sram_size, (x, y))
            if placed[0] == box[0]:
                west_pins += 1
        report.item(f"SRAM {index} pins west", west_pins == signal_pins,
                    f"{name} {orient}: {west_pins} of {signal_pins} pins on the west edge")
        below = boxes.get(index)
        above = below is not None and box[1] >= below[3] and box[0] >= below[0] and box[2] <= below[2]
        report.item(f"SRAM {index} above partition", above,
                    f"x {um(box[0]):.3f} to {um(box[2]):.3f}, y from {um(box[1]):.3f} um")

    # ------------------------------------------------------------------------
    # Keep-outs
    # ------------------------------------------------------------------------

    keepout_x = round(float(settings["keepout_x"]) * dbu)
    keepout_y = round(float(settings["keepout_y"]) * dbu)
    hard = [b["box"] for b in design["blockages"] if b["kind"] == "PLACEMENT" and not b["soft"]]
    soft = [b["box"] for b in design["blockages"] if b["kind"] == "PLACEMENT" and b["soft"]]
    for index, box in sorted(sram_boxes.items()):
        ring = (box[0] - keepout_x, box[1] - keepout_y, box[2] + keepout_x, box[3] + keepout_y)
        report.item(f"SRAM {index} keep-out", any(covers(blockage, ring) for blockage in hard),
                    f"hard blockage {um(keepout_x):.3f} x {um(keepout_y):.3f} um around it")
    for i in range(len(order) - 1):
        channel = (boxes[order[i]][2], boxes[order[i]][1], boxes[order[i + 1]][0], boxes[order[i]][3])
        report.item(f"channel {i} blockage", any(covers(blockage, channel) for blockage in soft),
                    "soft blockage over the channel")
    macro_halos = [(box[0] - keepout_x, box[1] - keepout_y, box[2] + keepout_x, box[3] + keepout_y)
                   for box in list(boxes.values()) + list(sram_boxes.values())]
    intruders = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if component["master"] in (partition_master, sram_master):
            continue
        if master is None or master["size"] is None:
            raise SystemExit(f"no LEF for {component['master']} of {name}")
        if component["location"] is None:
            raise SystemExit(f"{name} is not placed")
        x, y = component["location"]
        box = (x, y, x + round(master["size"][0] * dbu), y + round(master["size"][1] * dbu))
        if any(overlaps(box, halo) for halo in macro_halos):
            intruders.append(name)
    report.item("cells clear of keep-outs", not intruders,
                f"{len(intruders)} cells inside a macro keep-out" +
                (f", such as {intruders[0]}" if intruders else ""))

    # ------------------------------------------------------------------------
    # Pins by edge
    # ------------------------------------------------------------------------

    signal_pins = {name: pin for name, pin in design["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND")}
    misplaced, unsided = [], []
    placed = {}
    for name, pin in signal_pins.items():
        side = next((edge for edge, patterns in PIN_SIDES.items()
                     if any(fnmatch.fnmatchcase(name.split("[")[0], p) for p in patterns)), None)
        if side is None:
            unsided.append(name)
            continue
        if pin["location"] is None:
            misplaced.append(name)
            continue
        box = place_box(pin["box"], pin["orient"], (0, 0), pin["location"]) if pin["orient"] == "N" \
            else (pin["location"][0] + pin["box"][0], pin["location"][1] + pin["box"][1],
                  pin["location"][0] + pin["box"][2], pin["location"][1] + pin["box"][3])
        placed[name] = box
        edge_of = {"bottom": box[1] == die[1], "top": box[3] == die[3],
                   "left": box[0] == die[0], "right": box[2] == die[2]}
        if not edge_of[side]:
            misplaced.append(name)
    report.item("pin sides", not misplaced and not unsided,
                f"{len(signal_pins)} ports, {len(misplaced)} off their edge"
                + (f" ({misplaced[0]})" if misplaced else "")
                + (f", {len(unsided)} without a side ({unsided[0]})" if unsided else ""))

    # Lane k sits exactly under pin lane_*_(k mod 2) of partition k div 2
    partition_lef = macros[partition_master]
    off_lane = []
    lane_count = 0
    for name, box in placed.items():
        match = re.fullmatch(r"(lane_clk|lane_rst_n|lane_rxd)_(\d+)(\[\d+\])?", name)
        if not match:
            continue
        lane_count += 1
        lane = int(match.group(2))
        partition_pin = f"{match.group(1)}_{lane % 2}{match.group(3) or ''}"
        partition = boxes.get(lane // 2)
        if partition is None or partition_pin not in partition_lef["pins"]:
            off_lane.append(name)
            continue
        pin_box = place_box(tuple(round(v * dbu) for v in partition_lef["pins"][partition_pin]["shapes"][0][1]),
                            "N", partition_size, partition[:2])
        if (box[0] + box[2]) != (pin_box[0] + pin_box[2]):
            off_lane.append(name)
    report.item("lanes under partitions", lane_count > 0 and not off_lane,
                f"{lane_count - len(off_lane)} of {lane_count} lane ports under their partition pin"
                + (f" ({off_lane[0]} is not)" if off_lane else ""))

    centre = (die[0] + die[2]) / 2
    clock = placed.get("core_clk")
    clock_ok = clock is not None and abs((clock[0] + clock[2]) / 2 - centre) <= CLOCK_CENTRE_TOLERANCE_UM * dbu
    report.item("core clock at centre", clock_ok,
                f"core_clk at x {um((clock[0] + clock[2]) / 2):.3f}, centre {um(centre):.3f} um"
                if clock else "core_clk not placed")
    # On each side of the clock pin, the pp_ pins come first and dfct_ after
    central = True
    reach = {}
    for side in (-1, 1):
        offsets = {prefix: [side * ((b[0] + b[2]) / 2 - centre) for n, b in placed.items()
                            if n.startswith(prefix) and side * ((b[0] + b[2]) / 2 - centre) > 0]
                   for prefix in ("pp_", "dfct_")}
        if offsets["pp_"] and offsets["dfct_"] and max(offsets["pp_"]) > min(offsets["dfct_"]):
            central = False
        reach[side] = offsets
    pp_all = reach[-1]["pp_"] + reach[1]["pp_"]
    dfct_all = reach[-1]["dfct_"] + reach[1]["dfct_"]
    report.item("pointer pins central", central and bool(pp_all) and bool(dfct_all),
                f"pp_ within {um(max(pp_all, default=0)):.2f} um of the centre, "
                f"dfct_ beside them out to {um(max(dfct_all, default=0)):.2f} um")

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------

    top_layer = limits["routing"]["top_layer"]
    top_rank = layer_rank(top_layer)

    def via_shapes(name):
        if name in design["vias"]:
            return design["vias"][name]
        if name in lef_vias:
            return [(layer, tuple(round(v * dbu) for v in box)) for layer, box in lef_vias[name]]
        raise SystemExit(f"via {name} is defined nowhere")

    shapes = []
    for kind, layer, data, net in design["wires"]:
        if kind == "rect":
            shapes.append((layer, data, net))
        elif kind == "path":
            start, end, width = data
            half = (width if width is not None else round(layer_widths.get(layer, 0) * dbu)) // 2
            shapes.append((layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                   max(start[0], end[0]) + half, max(start[1], end[1]) + half), net))
        else:
            for via_layer, box in via_shapes(layer):
                shapes.append((via_layer, (data[0] + box[0], data[1] + box[1],
                                           data[0] + box[2], data[1] + box[3]), net))
    for name, box in placed.items():
        shapes.append((design["pins"][name]["layer"], box, name))
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and pin["box"] is not None and pin["location"] is not None:
            x, y = pin["location"]
            shapes.append((pin["layer"], (x + pin["box"][0], y + pin["box"][1],
                                          x + pin["box"][2], y + pin["box"][3]), name))
    above = sorted({layer for layer, _, _ in shapes if layer_rank(layer) > top_rank})
    report.item("nothing above " + top_layer,
                not above and settings["max_routing_layer"] == top_layer,
                f"layers used up to {max((l for l, _, _ in shapes), key=layer_rank, default='none')}, "
                f"flow's top routing layer {settings['max_routing_layer']}")

    # ------------------------------------------------------------------------
    # M7 bands
    # ------------------------------------------------------------------------

    band_layer = settings["band_layer"]
    bands = sorted(b["box"] for b in design["blockages"]
                   if b["kind"] == "LAYER" and b["layer"] == band_layer)
    widths_ok = all(abs(um(b[2] - b[0]) - BAND_WIDTH_UM) < 1e-3 for b in bands)
    full_height = all(b[1] <= die[1] and b[3] >= die[3] for b in bands)
    pitch_ok = all(abs(um(bands[i + 1][0] - bands[i][0]) - BAND_PERIOD_UM) < 1e-3
                   for i in range(len(bands) - 1))
    share = sum(um(b[2] - b[0]) for b in bands) / die_width if bands else 0.0
    settings_ok = float(settings["band_width"]) == BAND_WIDTH_UM and \
        float(settings["band_period"]) == BAND_PERIOD_UM
    report.item(f"{band_layer} band blockages",
                bool(bands) and widths_ok and full_height and pitch_ok and settings_ok
                and abs(share - BAND_SHARE) <= BAND_SHARE_TOLERANCE,
                f"{len(bands)} bands of {BAND_WIDTH_UM:g} um every {BAND_PERIOD_UM:g} um, "
                f"{100 * share:.1f}% of the die width")
    intrusions = [(layer, box, net) for layer, box, net in shapes
                  if layer == band_layer and any(overlaps(box, band) for band in bands)]
    straps = sum(1 for layer, _, _ in shapes if layer == band_layer)
    report.item(f"{band_layer} bands clear", bool(bands) and not intrusions,
                f"{straps} {band_layer} shapes, {len(intrusions)} inside a band"
                + (f", such as {intrusions[0][2]} at x {um(intrusions[0][1][0]):.3f} um"
                   if intrusions else ""))

    print(f"{report.failures} of the floorplan targets missed" if report.failures
          else "every floorplan target met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
