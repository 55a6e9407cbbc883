#!/usr/bin/env python3
# ============================================================================
# move_pin.py : a DEF with one pin moved to another edge
# ============================================================================

import re
import sys


def main():
    path, pin, edge = sys.argv[1:4]
    text = open(path).read()

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x_low, y_low, x_high, y_high = (int(value) for value in die.groups())

    # The first PLACED after the pin's own line is its position
    start = text.index(f"    - {pin} + NET")
    placed = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \) (\w+)")
    match = placed.search(text, start)
    x_pin = int(match.group(1))
    y_pin = {"top": y_high - 18, "bottom": y_low + 18}[edge]
    orient = {"top": "S", "bottom": "N"}[edge]
    moved = f"+ PLACED ( {x_pin} {y_pin} ) {orient}"
    sys.stdout.write(text[:match.start()] + moved + text[match.end():])


if __name__ == "__main__":
    main()
