#!/usr/bin/env python3
# ============================================================================
# break_lef_release.py : released abstract with one fault added
# ============================================================================

import re
import sys
from decimal import Decimal

RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def size_of(text):
    match = re.search(r"^(\s*SIZE\s+)([\d.]+)(\s+BY\s+)([\d.]+)(\s*;)", text, re.M)
    return match, Decimal(match.group(2)), Decimal(match.group(4))


def pin_span(text, pin):
    start = text.index(f"\n  PIN {pin}\n") + 1
    end = text.index(f"\n  END {pin}\n", start) + len(f"\n  END {pin}\n")
    return start, end


def move(text, pin, step):
    """Shift the pin along its edge: in y on the left and right edges, else in x."""
    _, width, _ = size_of(text)
    start, end = pin_span(text, pin)
    def shifted(match):
        x0, y0, x1, y1 = (Decimal(value) for value in match.groups())
        if x0 == 0 or x1 == width:
            y0, y1 = y0 + step, y1 + step
        else:
            x0, x1 = x0 + step, x1 + step
        return f"RECT  {x0} {y0} {x1} {y1} ;"
    return text[:start] + RECT.sub(shifted, text[start:end]) + text[end:]


def resize(text, grow_x, grow_y):
    match, width, height = size_of(text)
    return (text[:match.start()] + f"{match.group(1)}{width + grow_x}{match.group(3)}"
            f"{height + grow_y}{match.group(5)}" + text[match.end():])


def close_opening(text, layer, index):
    """Block the index-th opening from the left of the layer's obstruction with one more rectangle."""
    _, width, height = size_of(text)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    boxes = []
    for block in re.split(r"(?m)^(?=\s*LAYER\s)", obs.group(1)):
        if re.match(rf"\s*LAYER\s+{layer}\s*;", block):
            boxes += [tuple(Decimal(value) for value in box) for box in RECT.findall(block)]
    openings, x = [], Decimal(0)
    for x0, _, x1, _ in sorted(boxes):
        if x0 > x:
            openings.append((x, x0))
        x = max(x, x1)
    if x < width:
        openings.append((x, width))
    left, right = openings[index - 1]
    added = f"    LAYER {layer} ;\n     RECT  {left} 0 {right} {height} ;\n"
    return text[:obs.end(1)] + added + text[obs.end(1):]


def drop(text, pin):
    start, end = pin_span(text, pin)
    return text[:start] + text[end:]


def main():
    action, source, target = sys.argv[1:4]
    values = sys.argv[4:]
    text = open(source).read()
    if action == "move":
        text = move(text, values[0], Decimal(values[1]))
    elif action == "size":
        text = resize(text, Decimal(values[0]), Decimal(values[1]))
    elif action == "close":
        text = close_opening(text, values[0], int(values[1]))
    elif action == "drop":
        text = drop(text, values[0])
    else:
        raise SystemExit(f"unknown action {action}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
