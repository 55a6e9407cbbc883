#!/usr/bin/env python3
# ============================================================================
# compare_macros.py : partition and SRAM places against a release
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;")


def read_macros(path, masters):
    places = {}
    inside = False
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL  read  {path}: {error}")
        sys.exit(2)
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return places
        elif inside and line.lstrip().startswith("- "):
            match = COMPONENT.match(line)
            if match is None:
                if any(f" {master} " in line for master in masters):
                    print(f"FAIL  read  unparsed component line: {line.strip()}")
                    sys.exit(2)
                continue
            name, master, status, x, y, orientation = match.groups()
            if master in masters:
                places[name] = (master, status, int(x), int(y), orientation)
    print(f"FAIL  read  {path} has no COMPONENTS section")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--master", action="append", required=True)
    args = parser.parse_args()

    new = read_macros(args.new, args.master)
    reference = read_macros(args.reference, args.master)
    failed = False
    if not reference:
        print(f"FAIL  macros  the reference places none of {', '.join(args.master)}")
        failed = True
    for name in sorted(set(new) | set(reference)):
        if name not in new:
            print(f"FAIL  {name}  missing from the new layout")
            failed = True
        elif name not in reference:
            print(f"FAIL  {name}  not in the reference")
            failed = True
        elif new[name] != reference[name]:
            print(f"FAIL  {name}  new {' '.join(map(str, new[name]))}, "
                  f"reference {' '.join(map(str, reference[name]))}")
            failed = True
        else:
            master, status, x, y, orientation = new[name]
            print(f"pass  {name}  {master} {status} at ({x} {y}) {orientation}")
    print(f"compare-macros: {'FAIL' if failed else 'PASS'}, {len(reference)} in the reference")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
