#!/usr/bin/env python3
# ============================================================================
# compare_lef_deep.py : the deep-deskew top's abstract against bfrm_top's
# ============================================================================

import argparse
import sys
from collections import Counter
from pathlib import Path

from compare_lef import LefError, Report, listed, microns, openings, read_lef, rect_text, span_text

SUPPLY = ("POWER", "GROUND")


def moved(box, rise):
    x0, y0, x1, y1 = box
    return (x0, y0 + rise, x1, y1 + rise)


def stretched(box, rise):
    x0, y0, x1, y1 = box
    return (x0, y0, x1, y1 + rise)


def grown_strap(old, new, height):
    """A supply strap keeps its layer, x and bottom end and may reach higher
    inside the taller die. It stops at the last rail of its net, which need
    not rise by exactly the height."""
    (layer, (x0, y0, x1, y1)), (new_layer, (nx0, ny0, nx1, ny1)) = old, new
    return layer == new_layer and (x0, y0, x1) == (nx0, ny0, nx1) and y1 < ny1 <= height


def shapes(pin):
    return [(shape[0], tuple(shape[1:])) for port in pin.ports for shape in port]


def match_boxes(reference, new, expected, loose=None):
    """Pair each reference shape with its expected new shape, or with one
    that the loose rule accepts; what is left over on either side is a
    difference."""
    left = Counter(new)
    paired, missing = [], []
    for shape in reference:
        for kind, candidate in expected(shape):
            if left[candidate] > 0:
                left[candidate] -= 1
                paired.append((kind, shape, candidate))
                break
        else:
            candidate = next((other for other in sorted(left.elements()) if loose and loose(shape, other)), None)
            if candidate is None:
                missing.append(shape)
            else:
                left[candidate] -= 1
                paired.append(("grown", shape, candidate))
    return paired, missing, sorted(left.elements())


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(deep, top, band_layer):
    report = Report()
    report.note("deep-deskew top", f"{deep.path}, MACRO {deep.name}")
    report.note("bfrm_top", f"{top.path}, MACRO {top.name}")

    unread = [(which, item) for which, macro in (("deep", deep), ("bfrm_top", top)) for item in macro.unparsed]
    report.item("macro read", not unread,
                f"{deep.lines} lines of the deep top's macro, {top.lines} of bfrm_top's" if not unread else
                "; ".join(f"{which} line {number} '{line}' ({why})" for which, (number, line, why) in unread[:4]))

    # Outline: the width stays, the height may grow
    if "SIZE" not in deep.statements or "SIZE" not in top.statements:
        report.item("SIZE", False, "missing")
        return report
    (width, height), (top_width, top_height) = deep.statements["SIZE"], top.statements["SIZE"]
    rise = height - top_height
    report.item("SIZE", width == top_width and rise >= 0,
                f"{microns(width)} BY {microns(height)}, bfrm_top {microns(top_width)} BY {microns(top_height)}"
                + (f", {microns(rise)} um taller" if width == top_width and rise >= 0 else ", width or height"
                   " smaller or changed"))

    for keyword in ("CLASS", "ORIGIN"):
        default = (0, 0) if keyword == "ORIGIN" else None
        value, reference = deep.statements.get(keyword, default), top.statements.get(keyword, default)
        report.item(keyword, value is not None and value == reference,
                    f"{value}" if value == reference else f"deep {value}, bfrm_top {reference}")

    # The cell's own name in FOREIGN, at the same point and orientation
    foreign, reference = deep.statements.get("FOREIGN"), top.statements.get("FOREIGN")
    report.item("FOREIGN", bool(foreign and reference) and foreign[0] == deep.name
                and reference[0] == top.name and foreign[1:] == reference[1:],
                f"deep {foreign and foreign[0]}, bfrm_top {reference and reference[0]}")

    # Pins: the same set, directions and uses
    common = sorted(set(deep.pins) & set(top.pins))
    missing, added = sorted(set(top.pins) - set(deep.pins)), sorted(set(deep.pins) - set(top.pins))
    report.item("pin set", bool(common) and not missing and not added,
                f"{len(common)} pins in both"
                + (f", missing {listed(missing)}" if missing else "") + (f", added {listed(added)}" if added else ""))
    for attribute in ("direction", "use"):
        differ = [name for name in common if getattr(deep.pins[name], attribute) != getattr(top.pins[name], attribute)]
        report.item(f"pin {attribute}", not differ,
                    f"{len(common)} pins equal" if not differ else f"{len(differ)} differ: {listed(differ)}")

    # Pin shapes: a pin on the top edge rises with it, a supply strap grows
    # with it, and every other pin stays where it is
    kept, raised, grown, wrong = [], [], [], []
    for name in common:
        pin, reference = deep.pins[name], top.pins[name]
        old, new = shapes(reference), shapes(pin)
        on_top = bool(old) and all(box[3] == top_height for _, box in old)
        supply = reference.use in SUPPLY

        def expected(shape):
            layer, box = shape
            if on_top:
                return [("raised", (layer, moved(box, rise)))]
            return [("kept", shape)]

        def loose(shape, other):
            return supply and grown_strap(shape, other, height)

        paired, lost, extra = match_boxes(old, new, expected, loose)
        if lost or extra:
            wrong.append(f"{name} bfrm_top {listed([rect_text(*shape) for shape in lost]) or 'no other shape'}, "
                         f"deep {listed([rect_text(*shape) for shape in extra]) or 'no other shape'}")
            continue
        kinds = {kind for kind, _, _ in paired}
        if kinds == {"kept"}:
            kept.append(name)
        for kind, before, after in paired:
            if kind == "raised":
                raised.append(f"{name}  {rect_text(*before)} to {microns(after[1][1])} {microns(after[1][3])}")
            elif kind == "grown":
                grown.append(f"{name}  {rect_text(*before)} to {microns(after[1][3])}, "
                             f"{microns(after[1][3] - before[1][3])} um longer")
    report.item("pin shapes", bool(common) and not wrong,
                f"{len(kept)} pins in place, {len({line.split()[0] for line in raised})} raised with the "
                f"top edge, {len(grown)} supply shapes grown with the height" if not wrong else
                f"{len(wrong)} of {len(common)} pins neither in place nor raised with the top edge: "
                + "; ".join(wrong[:4]))
    for line in raised:
        report.note("raised", line)
    for line in grown:
        report.note("grown", line)
    for line in wrong:
        report.add("FAIL", "pin", line)

    # Obstructions: a rectangle up to the top edge grows with it, any other
    # stays
    def follows(shape):
        layer, box = shape
        return [("grown", (layer, stretched(box, rise)))] if box[3] == top_height else [("kept", shape)]

    layers = list(top.obstructions) + [layer for layer in deep.obstructions if layer not in top.obstructions]
    bad_layers = []
    for layer in layers:
        old = [(layer, box) for box in top.obstructions.get(layer, [])]
        new = [(layer, box) for box in deep.obstructions.get(layer, [])]
        paired, lost, extra = match_boxes(old, new, follows)
        grown_boxes = [(before, after) for kind, before, after in paired if kind == "grown"]
        for before, after in grown_boxes:
            report.note(f"OBS {layer}", f"{rect_text(*before)} grown to {microns(after[1][3])}")
        if lost or extra:
            bad_layers.append(layer)
            report.add("FAIL", f"OBS {layer}",
                       f"bfrm_top {listed([rect_text(*shape) for shape in lost]) or 'nothing else'}, "
                       f"deep {listed([rect_text(*shape) for shape in extra]) or 'nothing else'}")
    report.item("obstructions", not bad_layers,
                f"{len(layers)} layers, every rectangle kept or grown with the height" if not bad_layers else
                f"differ beyond the height on {listed(bad_layers)}")

    # Band openings across the width
    spans, spans_top = openings(deep, band_layer), openings(top, band_layer)
    report.item(f"{band_layer} band openings", bool(spans_top) and spans == spans_top,
                f"{len(spans)} equal: {span_text(spans)}" if spans == spans_top else
                f"deep {span_text(spans) or 'none'}, bfrm_top {span_text(spans_top) or 'none'}")

    # Anything else of the macro is listed
    for keyword in sorted({key for key, _ in deep.others + top.others}):
        values, values_top = sorted(v for k, v in deep.others if k == keyword), sorted(v for k, v in top.others if k == keyword)
        report.item(keyword, values == values_top, f"deep {listed(values) or 'none'}, bfrm_top {listed(values_top) or 'none'}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deep", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deep-macro", default="bfrm_top_deep")
    parser.add_argument("--top-macro", default="bfrm_top")
    parser.add_argument("--band-layer", default="M7")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        deep = read_lef(args.deep, args.deep_macro)
        top = read_lef(args.top, args.top_macro)
    except LefError as error:
        print(f"error: {error}", file=sys.stderr)
        Path(args.report).write_text(f"FAIL  read  {error}\ncompare-lef-deep: FAIL\n")
        return 2
    deep.name, top.name = args.deep_macro, args.top_macro

    report = compare(deep, top, args.band_layer)
    verdict = f"compare-lef-deep: {'FAIL' if report.failed else 'PASS'}"
    Path(args.report).write_text("\n".join(report.lines + [verdict]) + "\n")
    print(verdict)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
