#!/usr/bin/env python3
# ============================================================================
# break_abstract.py : abstract with a pin moved and a band blocked
# ============================================================================

import re
import sys


def main():
    source, target, pin = sys.argv[1:4]
    text = open(source).read()
    height = float(re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text).group(1))
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text).group(1))

    # The pin's shapes go to the top edge, keeping their x and depth
    start = text.index(f"  PIN {pin}\n")
    end = text.index(f"  END {pin}\n", start)
    def to_top(match):
        x0, y0, x1, y1 = map(float, match.groups())
        return f"RECT  {x0:g} {height - (y1 - y0):g} {x1:g} {height:g} ;"
    moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", to_top, text[start:end])
    text = text[:start] + moved + text[end:]

    # One more M7 obstruction across the whole die
    obs_end = text.rindex("  END\nEND ")
    text = text[:obs_end] + f"    LAYER M7 ;\n     RECT  0 0 {width:g} {height:g} ;\n" + text[obs_end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
