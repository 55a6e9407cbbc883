#!/usr/bin/env python3
# ============================================================================
# compare_lef.py : the top's abstract against a released one
# ============================================================================

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

DBU_PER_MICRON = 1000
REQUIRED = ["CLASS", "SIZE", "FOREIGN"]
OTHER_MACRO_STATEMENTS = {"SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"}
OTHER_PIN_STATEMENTS = {"SHAPE", "PROPERTY"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
LISTED = 4


class LefError(Exception):
    pass


class Pin:
    def __init__(self):
        self.direction = None
        self.use = None
        self.ports = []

    def shapes(self):
        return sorted(tuple(sorted(port)) for port in self.ports)


class Macro:
    def __init__(self, path):
        self.path = path
        self.statements = {}
        self.others = []
        self.pin_others = []
        self.pins = {}
        self.obstructions = {}
        self.header = {}
        self.unparsed = []
        self.outside = []
        self.other_macros = []
        self.lines = 0


def to_dbu(token):
    try:
        value = Decimal(token) * DBU_PER_MICRON
    except InvalidOperation:
        raise ValueError(f"{token} is no number")
    if value != value.to_integral_value():
        raise ValueError(f"{token} is off the 0.001 um grid")
    return int(value)


def microns(value):
    whole, part = divmod(abs(value), DBU_PER_MICRON)
    text = f"{whole}.{part:03d}".rstrip("0").rstrip(".")
    return f"-{text}" if value < 0 else text


def rect_text(layer, box):
    return f"{layer} " + " ".join(microns(value) for value in box)


def read_rect(words):
    if len(words) != 6 or words[-1] != ";":
        raise ValueError("not RECT x0 y0 x1 y1 ;")
    x0, y0, x1, y1 = (to_dbu(word) for word in words[1:5])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# ----------------------------------------------------------------------------
# Reader of the abstract's LEF subset
# ----------------------------------------------------------------------------

def read_lef(path, name):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}")

    macro = Macro(path)
    context, pin, shapes, layer = "top", None, None, None
    found = closed = False
    skipping = None

    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        keyword = words[0]
        statement = words[-1] == ";"

        # Outside the macro
        if context == "top":
            if skipping:
                if words == ["END", skipping]:
                    skipping = None
            elif keyword == "MACRO" and len(words) == 2 and words[1] == name and not found:
                context, found = "macro", True
            elif keyword == "MACRO" and len(words) == 2 and words[1] == name:
                skipping = name
                macro.unparsed.append((number, line, f"second MACRO {name}"))
            elif keyword == "MACRO" and len(words) == 2:
                skipping = words[1]
                macro.other_macros.append(words[1])
            elif keyword in HEADER_STATEMENTS and statement:
                macro.header[keyword] = " ".join(words[1:-1])
            elif words == ["UNITS"]:
                context = "units"
            elif words == ["END", "LIBRARY"]:
                pass
            else:
                macro.outside.append((number, line))
            continue
        if context == "units":
            if words == ["END", "UNITS"]:
                context = "top"
            elif statement:
                macro.header[" ".join(words[:-2])] = words[-2]
            else:
                macro.outside.append((number, line))
            continue

        # Inside the macro, where a line that fits nothing below is unparsed
        macro.lines += 1
        try:
            if context == "macro":
                if words == ["END", name]:
                    context, closed = "top", True
                elif keyword in ("CLASS", "SIZE", "FOREIGN", "ORIGIN") and statement:
                    if keyword in macro.statements:
                        raise ValueError(f"second {keyword}")
                    macro.statements[keyword] = read_statement(words)
                elif keyword in OTHER_MACRO_STATEMENTS and statement:
                    macro.others.append((keyword, " ".join(words[1:-1])))
                elif keyword == "PIN" and len(words) == 2:
                    if words[1] in macro.pins:
                        raise ValueError(f"second PIN {words[1]}")
                    pin = words[1]
                    macro.pins[pin] = Pin()
                    context = "pin"
                elif words == ["OBS"]:
                    context, layer = "obs", None
                else:
                    raise ValueError("not a macro statement of the abstract")
            elif context == "pin":
                if words == ["END", pin]:
                    context = "macro"
                elif keyword in ("DIRECTION", "USE") and statement and len(words) > 2:
                    attribute = keyword.lower()
                    if getattr(macro.pins[pin], attribute) is not None:
                        raise ValueError(f"second {keyword} in PIN {pin}")
                    setattr(macro.pins[pin], attribute, " ".join(words[1:-1]))
                elif keyword in OTHER_PIN_STATEMENTS and statement:
                    macro.pin_others.append((keyword, pin, " ".join(words[1:-1])))
                elif words == ["PORT"]:
                    shapes, layer = [], None
                    macro.pins[pin].ports.append(shapes)
                    context = "port"
                else:
                    raise ValueError(f"not a statement of PIN {pin}")
            elif context in ("port", "obs"):
                if words == ["END"]:
                    context = "pin" if context == "port" else "macro"
                elif keyword == "LAYER" and len(words) == 3 and statement:
                    layer = words[1]
                elif keyword == "RECT" and layer:
                    box = read_rect(words)
                    if context == "port":
                        shapes.append((layer,) + box)
                    else:
                        macro.obstructions.setdefault(layer, []).append(box)
                else:
                    raise ValueError(f"not a shape of {'PIN ' + pin if context == 'port' else 'OBS'}")
        except ValueError as error:
            macro.unparsed.append((number, line, str(error)))

    if not found:
        raise LefError(f"no MACRO {name} in {path}")
    if not closed:
        raise LefError(f"MACRO {name} in {path} has no END {name}")
    return macro


def read_statement(words):
    keyword, values = words[0], words[1:-1]
    if keyword == "CLASS" and values:
        return " ".join(values)
    if keyword == "SIZE" and len(values) == 3 and values[1] == "BY":
        return (to_dbu(values[0]), to_dbu(values[2]))
    if keyword == "ORIGIN" and len(values) == 2:
        return (to_dbu(values[0]), to_dbu(values[1]))
    if keyword == "FOREIGN" and len(values) in (1, 3, 4):
        point = tuple(to_dbu(value) for value in values[1:3]) or (0, 0)
        orient = values[3] if len(values) == 4 else "N"
        return (values[0], point, orient)
    raise ValueError(f"not a {keyword} statement of the abstract")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def item(self, name, passed, detail=""):
        self.failed |= not passed
        self.add("pass" if passed else "FAIL", name, detail)

    def note(self, name, detail):
        self.add("note", name, detail)

    def add(self, kind, name, detail):
        self.lines.append(f"{kind}  {name}{'  ' + detail if detail else ''}")

    def write(self, path):
        verdict = f"compare-lef: {'FAIL' if self.failed else 'PASS'}"
        Path(path).write_text("\n".join(self.lines + [verdict]) + "\n")


def listed(names, limit=LISTED):
    names = list(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def counted(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def show(keyword, value):
    if keyword == "SIZE":
        return f"{microns(value[0])} BY {microns(value[1])}"
    if keyword == "ORIGIN":
        return f"{microns(value[0])} {microns(value[1])}"
    if keyword == "FOREIGN":
        return f"{value[0]} {microns(value[1][0])} {microns(value[1][1])} {value[2]}"
    return value


def openings(macro, band_layer):
    """Stretches of the width that no band layer obstruction covers."""
    width = macro.statements.get("SIZE", (0, 0))[0]
    spans, x = [], 0
    for x0, _, x1, _ in sorted(macro.obstructions.get(band_layer, [])):
        x0, x1 = max(x0, 0), min(x1, width)
        if x0 > x:
            spans.append((x, x0))
        x = max(x, x1)
    if x < width:
        spans.append((x, width))
    return spans


def area_text(boxes):
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
    whole, part = divmod(area, DBU_PER_MICRON ** 2)
    return f"{counted(len(boxes), 'rectangle')}, " + f"{whole}.{part:06d}".rstrip("0").rstrip(".") + " um2"


def span_text(spans):
    return ", ".join(f"{microns(x0)}-{microns(x1)}" for x0, x1 in spans)


def compare(new, reference, band_layer):
    report = Report()
    report.note("new", str(new.path))
    report.note("reference", str(reference.path))

    # Every line of both macros read
    unread = [(which, item) for which, macro in (("new", new), ("reference", reference))
              for item in macro.unparsed]
    report.item("macro read", not unread,
                f"{new.lines} lines of the new macro, {reference.lines} of the reference"
                if not unread else
                f"{counted(len(unread), 'line')} not understood: " + "; ".join(
                    f"{which} line {number} '{line}' ({why})" for which, (number, line, why) in unread[:LISTED]))

    # Macro statements
    for keyword in REQUIRED + ["ORIGIN"]:
        default = (0, 0) if keyword == "ORIGIN" else None
        value_new = new.statements.get(keyword, default)
        value_reference = reference.statements.get(keyword, default)
        if value_new is None or value_reference is None:
            missing = [which for which, value in (("new", value_new), ("reference", value_reference))
                       if value is None]
            report.item(keyword, False, f"missing in {' and '.join(missing)}")
        elif value_new != value_reference:
            report.item(keyword, False,
                        f"new {show(keyword, value_new)}, reference {show(keyword, value_reference)}")
        else:
            given = keyword in new.statements or keyword in reference.statements
            report.item(keyword, True, show(keyword, value_new) + ("" if given else ", by default"))

    # Pins
    names_new, names_reference = set(new.pins), set(reference.pins)
    missing = sorted(names_reference - names_new)
    added = sorted(names_new - names_reference)
    common = sorted(names_new & names_reference)
    detail = (f"{len(names_new)} pins in both" if len(names_new) == len(names_reference)
              else f"{len(names_new)} pins, reference {len(names_reference)}")
    if missing:
        detail += f", missing {listed(missing)}"
    if added:
        detail += f", added {listed(added)}"
    report.item("pin set", bool(common) and not missing and not added, detail)

    for attribute in ("direction", "use"):
        differ = [f"{name} new {getattr(new.pins[name], attribute) or 'none'} reference "
                  f"{getattr(reference.pins[name], attribute) or 'none'}" for name in common
                  if getattr(new.pins[name], attribute) != getattr(reference.pins[name], attribute)]
        report.item(f"pin {attribute}", bool(common) and not differ,
                    f"{len(common)} pins equal" if not differ else
                    f"{len(differ)} of {len(common)} pins differ: {listed(differ)}")

    differ = []
    for name in common:
        shapes_new, shapes_reference = new.pins[name].shapes(), reference.pins[name].shapes()
        if shapes_new != shapes_reference:
            flat_new = Counter(shape for port in shapes_new for shape in port)
            flat_reference = Counter(shape for port in shapes_reference for shape in port)
            only_new = sorted((flat_new - flat_reference).elements())
            only_reference = sorted((flat_reference - flat_new).elements())
            differ.append(
                f"{name} new {listed([rect_text(s[0], s[1:]) for s in only_new], 2) or 'no other shape'}, "
                f"reference {listed([rect_text(s[0], s[1:]) for s in only_reference], 2) or 'no other shape'}"
                + (f", {len(shapes_new)} ports against {len(shapes_reference)}"
                   if len(shapes_new) != len(shapes_reference) else ""))
    rectangles = sum(len(port) for name in common for port in new.pins[name].ports)
    supplies = sum(new.pins[name].use in ("POWER", "GROUND") for name in common)
    report.item("pin shapes", bool(common) and not differ,
                f"{len(common)} pins ({supplies} supply), {rectangles} rectangles equal" if not differ else
                f"{len(differ)} of {len(common)} pins differ: " + "; ".join(differ[:LISTED]))

    # Band openings of the band layer's obstruction
    spans_new, spans_reference = openings(new, band_layer), openings(reference, band_layer)
    closed = sorted(set(spans_reference) - set(spans_new))
    opened = sorted(set(spans_new) - set(spans_reference))
    if not reference.obstructions.get(band_layer) or not spans_reference:
        report.item(f"{band_layer} band openings", False,
                    f"the reference has no {band_layer} obstruction with an opening to compare")
    elif not new.obstructions.get(band_layer):
        report.item(f"{band_layer} band openings", False, f"the new abstract has no {band_layer} obstruction")
    elif closed or opened:
        report.item(f"{band_layer} band openings", False,
                    f"{len(spans_new)} openings, reference {len(spans_reference)}"
                    + (f", closed or changed {span_text(closed)}" if closed else "")
                    + (f", new {span_text(opened)}" if opened else ""))
    else:
        report.item(f"{band_layer} band openings", True, f"{len(spans_new)} equal: {span_text(spans_new)}")

    # Obstructions, which may differ
    layers = list(reference.obstructions) + [layer for layer in new.obstructions
                                             if layer not in reference.obstructions]
    for layer in layers:
        boxes_new = new.obstructions.get(layer, [])
        boxes_reference = reference.obstructions.get(layer, [])
        if Counter(boxes_new) == Counter(boxes_reference):
            report.note(f"OBS {layer}", f"{area_text(boxes_new)} in both, equal")
        else:
            report.note(f"OBS {layer}", f"new {area_text(boxes_new)}, reference {area_text(boxes_reference)}, differ")

    # Other statements, which may differ
    for keyword in sorted({key for key, _ in new.others + reference.others}):
        values_new = sorted(value for key, value in new.others if key == keyword)
        values_reference = sorted(value for key, value in reference.others if key == keyword)
        if values_new == values_reference:
            report.note(keyword, f"{listed(values_new)} in both, equal")
        else:
            report.note(keyword, f"new {listed(values_new) or 'none'}, "
                                 f"reference {listed(values_reference) or 'none'}, differ")
    for keyword in sorted({key for key, _, _ in new.pin_others + reference.pin_others}):
        by_pin_new = {(pin, value) for key, pin, value in new.pin_others if key == keyword}
        by_pin_reference = {(pin, value) for key, pin, value in reference.pin_others if key == keyword}
        changed = sorted({pin for pin, _ in by_pin_new ^ by_pin_reference})
        report.note(f"pin {keyword}", f"{len(by_pin_new)} in new, {len(by_pin_reference)} in reference, "
                    + (f"differ on {listed(changed)}" if changed else "equal"))
    if not (new.others or reference.others or new.pin_others or reference.pin_others):
        report.note("other statements", "none in either macro")

    # Outside the macro
    for keyword in sorted(set(new.header) | set(reference.header)):
        value_new, value_reference = new.header.get(keyword), reference.header.get(keyword)
        report.note(keyword, f"{value_new} in both" if value_new == value_reference else
                    f"new {value_new or 'none'}, reference {value_reference or 'none'}")
    for which, macro in (("new", new), ("reference", reference)):
        if macro.other_macros:
            report.note(f"other macros in {which}", f"not compared: {listed(macro.other_macros)}")
        if macro.outside:
            report.note(f"not read in {which}", f"{counted(len(macro.outside), 'line')} outside the macro, "
                        f"first line {macro.outside[0][0]} '{macro.outside[0][1]}'")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--macro", default="bfrm_top")
    parser.add_argument("--band-layer", default="M7")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        new = read_lef(args.new, args.macro)
        reference = read_lef(args.reference, args.macro)
    except LefError as error:
        print(f"error: {error}", file=sys.stderr)
        Path(args.report).write_text(f"FAIL  read  {error}\ncompare-lef: FAIL\n")
        return 2

    report = compare(new, reference, args.band_layer)
    report.write(args.report)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
