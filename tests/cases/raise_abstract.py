#!/usr/bin/env python3
# ============================================================================
# raise_abstract.py : abstract made taller at its top edge
# ============================================================================

import re
import sys
from decimal import Decimal

RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def main():
    source, target, macro, rise = sys.argv[1:5]
    rise = Decimal(rise)
    text = open(source).read()
    old = re.search(r"^MACRO (\S+)$", text, re.M).group(1)
    height = Decimal(re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text).group(1))

    # Pins on the top edge rise with it; obstructions up to the edge and
    # supply straps over most of the height grow with it
    def moved(match):
        x0, y0, x1, y1 = (Decimal(value) for value in match.groups())
        if y1 == height and y0 > 0:
            y0, y1 = y0 + rise, y1 + rise
        elif y1 == height or y1 - y0 > height / 2:
            y1 += rise
        return f"RECT  {x0} {y0} {x1} {y1} ;"
    text = RECT.sub(moved, text)
    text = re.sub(r"(SIZE\s+[\d.]+\s+BY\s+)[\d.]+", lambda match: f"{match.group(1)}{height + rise}", text)
    text = re.sub(rf"\b{re.escape(old)}\b", macro, text)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
