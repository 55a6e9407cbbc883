#!/usr/bin/env python3
# ============================================================================
# check_modules.py : module names shared by the tops' netlists
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam"}
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.S)
LISTED = 6


class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def item(self, name, passed, detail=""):
        self.failed |= not passed
        self.add("pass" if passed else "FAIL", name, detail)

    def add(self, kind, name, detail):
        line = f"{kind}  {name}{'  ' + detail if detail else ''}"
        print(line)
        self.lines.append(line)


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - LISTED} more" if len(names) > LISTED else ""
    return ", ".join(names[:LISTED]) + more


def kit_cells(platform):
    """Every MACRO of the kit's LEFs: standard cells and SRAMs."""
    names = set()
    for path in sorted((platform / "lef").glob("*.lef")):
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", path.read_text(errors="replace"), re.M))
    return names


def read_netlist(path):
    """Modules defined, and cell names instantiated, in a Verilog netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    defined = [name.lstrip("\\") for name in MODULE.findall(text)]
    used = set()
    for body in re.split(r"^\s*module\b", text, flags=re.M)[1:]:
        header, _, rest = body.partition(";")
        for statement in rest.split(";"):
            match = INSTANCE.match(statement)
            if match and match.group(1) not in KEYWORDS:
                used.add(match.group(1))
    return defined, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, action="append", required=True,
                        help="hand-off netlist of one top, given twice")
    parser.add_argument("--shared", action="append", default=[],
                        help="a module that both may name, such as the partition")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    report = Report()
    try:
        if len(args.netlist) != 2:
            raise ValueError(f"two netlists are compared, not {len(args.netlist)}")
        kit = kit_cells(args.platform)
        if not kit:
            raise ValueError(f"no cell in the LEFs of {args.platform / 'lef'}")
        netlists = [(path, *read_netlist(path)) for path in args.netlist]
    except (OSError, UnicodeDecodeError, ValueError) as error:
        report.item("read", False, str(error))
        netlists = []

    # Each netlist on its own: its modules and the cells it places
    names = []
    for path, defined, used in netlists:
        twice = sorted({name for name in defined if defined.count(name) > 1})
        report.item(f"modules of {path}", bool(defined) and not twice,
                    f"{len(defined)} defined: {listed(defined) or 'none'}"
                    + (f", defined twice {listed(twice)}" if twice else ""))
        outside = used - set(defined) - kit
        report.add("note", f"cells of {path}",
                   f"{len(used & kit)} kit cell types, others not defined here: {listed(outside) or 'none'}")
        names.append(set(defined) | used)

    # A name in both netlists must be the partition's or a kit cell's, so
    # that a chip netlist can hold both tops
    if len(names) == 2:
        common = names[0] & names[1]
        allowed = common & (set(args.shared) | kit)
        clash = common - allowed
        report.item("module names shared", not clash,
                    f"{len(allowed)} shared, all allowed: {listed(allowed & set(args.shared))} and "
                    f"{len(allowed - set(args.shared))} kit cells" if not clash else
                    f"{len(clash)} shared beyond {listed(args.shared) or 'none'} and kit cells: {listed(clash)}")
        for name in sorted(clash):
            where = [f"{'defined' if name in set(defined) else 'placed'} in {path}"
                     for path, defined, used in netlists]
            report.add("FAIL", f"module {name}", ", ".join(where))

    verdict = f"check-modules: {'FAIL' if report.failed else 'PASS'}"
    print(verdict)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(report.lines + [verdict]) + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
