#!/usr/bin/env python3
# ============================================================================
# break_view.py : Liberty view with one pin's arcs scaled or dropped
# ============================================================================

import re
import sys


def pin_block(text, pin):
    start = text.index(f'pin("{pin}")')
    depth, index = 0, text.index("{", start)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
        index += 1


def scale_values(match, factor):
    numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                     lambda number: f"{float(number.group(0)) * factor:.4g}", match.group(2))
    return match.group(1) + numbers + match.group(3)


def main():
    action, source, target, pin = sys.argv[1:5]
    text = open(source).read()
    start, end = pin_block(text, pin)
    block = text[start:end]
    if action == "scale":
        factor = float(sys.argv[5])
        def delay_table(match):
            return re.sub(r"(values\()(.*?)(\);)", lambda values: scale_values(values, factor),
                          match.group(0), flags=re.S)
        block = re.sub(r"cell_(rise|fall)\s*\([^)]*\)\s*\{[^}]*\}", delay_table, block)
    elif action == "drop":
        block = ""
    else:
        raise SystemExit(f"unknown action {action}")
    open(target, "w").write(text[:start] + block + text[end:])


if __name__ == "__main__":
    main()
