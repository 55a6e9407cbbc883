#!/usr/bin/env python3
# ============================================================================
# drop_spef_net.py : a SPEF without one routed net's parasitics
# ============================================================================

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()

    # The first net driven by a cell pin and with a load of its own
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
        connections = re.findall(r"^\*[IP] \S+ ([IOB])\b", match.group(0), re.M)
        driven = re.search(r"^\*I \S+ O\b", match.group(0), re.M)
        if driven and len(connections) > 1:
            break
    else:
        sys.exit(f"no driven net with a load in {source}")

    key = match.group(1)
    name = re.search(rf"^\{key} (\S+)$", text, re.M)
    print(f"dropped *D_NET {key} ({name.group(1) if name else key})")
    open(target, "w").write(text[:match.start()] + text[match.end():])


if __name__ == "__main__":
    main()
