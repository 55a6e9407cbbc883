#!/usr/bin/env python3
# ============================================================================
# manifest.py : hand-off folder of the top and its manifest
# ============================================================================

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

DESIGN_HOME = Path(__file__).resolve().parent.parent.parent
PARTITION = "bfrm_lane_pair"

# Both tops, bfrm_top and the deep-deskew bfrm_top_deep, are laid out by
# the scripts and timed on the constraints of bfrm_top
TOP_FLOW = "bfrm_top"
CORNERS = ("ss", "tt", "ff")

# Constraint files of both levels in modes func and shift, every file they source,
# and the constraints that wrote the views. The partition's come from
# constraints/, the top's from the constraints of the routed top.
SDC_GROUPS = ("func", "shift", "common", "views")
SDC_HELPER = "/opt/signoff/sdc.tcl"


def sdc_files(top_constraints):
    """Destination and source of every constraint file."""
    files = {}
    for folder, level in ((DESIGN_HOME / "constraints", PARTITION), (top_constraints, TOP_FLOW)):
        for path in folder.glob("*/*.sdc"):
            name = path.name.removeprefix("view_")
            if path.parent.name in SDC_GROUPS and name.startswith(level):
                files[f"constraints/{path.parent.name}/{path.name}"] = path

    # The top's mode and view constraints are listed even when missing, so
    # that an empty folder fails rather than hands off no constraints
    for name in (f"func/{TOP_FLOW}.sdc", f"shift/{TOP_FLOW}.sdc", f"views/view_{TOP_FLOW}.sdc"):
        files.setdefault(f"constraints/{name}", top_constraints / name)
    return sorted(files.items())


def views(build, top, top_constraints, eco, name):
    """Destination, source, make target and what wrote it."""
    part = build / PARTITION
    if eco:
        written = {kind: (f"ECO {eco}", "eco/") for kind in ("odb", "def", "v", "spef", "gds")}
    else:
        written = {"odb": (f"{name}-finish", f"flow/{TOP_FLOW}/finish.tcl"),
                   "def": (f"{name}-finish", "flow/scripts/export.tcl"),
                   "v": (f"{name}-finish", "flow/scripts/export.tcl"),
                   "spef": (f"{name}-finish", "flow/scripts/extract.tcl"),
                   "gds": (f"{name}-gds", f"flow/{TOP_FLOW}/gds.py")}
    rows = [(f"{name}/{name}.{kind}", top / f"final.{kind}", *written[kind]) for kind in written]
    rows += [
        (f"{name}/{name}.lef", top / "views" / f"{name}.lef", "handoff",
         "flow/scripts/abstract.tcl, scripts/handoff/lef_bands.py"),
    ]
    rows += [(f"{name}/{name}_{corner}.lib", top / "views" / f"{name}_{corner}.lib", "handoff",
              "flow/scripts/flat_view.tcl, scripts/handoff/lib_note.py") for corner in CORNERS]
    rows += [
        (f"{PARTITION}/{PARTITION}.odb", part / "final.odb", f"{PARTITION}-finish", "flow/scripts/finish.tcl"),
        (f"{PARTITION}/{PARTITION}.def", part / "final.def", f"{PARTITION}-finish", "flow/scripts/export.tcl"),
        (f"{PARTITION}/{PARTITION}.v", part / "final.v", f"{PARTITION}-finish", "flow/scripts/export.tcl"),
        (f"{PARTITION}/{PARTITION}.spef", part / "final.spef", f"{PARTITION}-finish", "flow/scripts/extract.tcl"),
        (f"{PARTITION}/{PARTITION}.gds", part / "final.gds", f"{PARTITION}-gds", "flow/scripts/gds.py"),
        (f"{PARTITION}/{PARTITION}.lef", part / "abstract" / f"{PARTITION}.lef", f"{PARTITION}-abstract",
         "flow/scripts/abstract.tcl"),
    ]
    rows += [(f"{PARTITION}/{PARTITION}_{corner}.lib", part / "abstract" / f"{PARTITION}_{corner}.lib",
              f"{PARTITION}-abstract", "flow/scripts/abstract.tcl") for corner in CORNERS]
    rows += [
        (f"{name}/{name}_spares.tsv", top / "spares_list.tsv", "check-spares",
         "scripts/spares/check_spares.py"),
        (f"{PARTITION}/{PARTITION}_spares.tsv", part / "spares_list.tsv", "check-spares",
         "scripts/spares/check_spares.py"),
        (f"reports/{name}_spares.rpt", top / "reports" / "spares.rpt", "check-spares",
         "scripts/spares/check_spares.py"),
        (f"reports/{PARTITION}_spares.rpt", part / "reports" / "spares.rpt", "check-spares",
         "scripts/spares/check_spares.py"),
    ]
    for name, source in sdc_files(top_constraints):
        if source.is_relative_to(DESIGN_HOME / "constraints"):
            rows.append((name, source, "committed", "project source"))
        else:
            rows.append((name, source, "eco-sources", f"constraints/ with the patches of eco/{eco}/"))
    return rows


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def relative(path):
    """A path as seen from the project, build links left as they are."""
    name = os.path.relpath(os.path.abspath(path), DESIGN_HOME)
    return path if name.startswith("..") else name


def git(*words):
    return subprocess.run(["git", *words], cwd=DESIGN_HOME, capture_output=True, text=True,
                          check=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="bfrm_top")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--top-result", type=Path, required=True)
    parser.add_argument("--top-constraints", type=Path, required=True)
    parser.add_argument("--eco", default="")
    parser.add_argument("--eco-release", default="")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--reports", type=Path, nargs="+", default=[])
    args = parser.parse_args()

    top_constraints = (DESIGN_HOME / args.top_constraints).absolute()
    rows = views(args.build, args.top_result, top_constraints, args.eco, args.top)
    missing = [str(source) for _, source, _, _ in rows if not source.is_file()]
    if missing:
        print("error: missing " + ", ".join(missing))
        return 1
    if not Path(SDC_HELPER).is_file():
        print(f"error: missing {SDC_HELPER}, which the constraints source")
        return 1

    if args.out.exists():
        shutil.rmtree(args.out)
    for destination, source, _, _ in rows:
        (args.out / destination).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, args.out / destination)
    for report in args.reports:
        (args.out / "reports").mkdir(parents=True, exist_ok=True)
        shutil.copy2(report, args.out / "reports" / report.name)
        rows.append((f"reports/{report.name}", report, "handoff", f"scripts/handoff/{report.stem}.py"))
    shutil.copy2(DESIGN_HOME / "scripts" / "handoff" / "README.rst", args.out / "README.rst")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines()]
    gds_lines = [line for report in args.reports if report.stem == "check_gds"
                 for line in report.read_text().splitlines() if line.startswith(("pass", "FAIL"))]

    sdc_origin = (f"{relative(top_constraints)}/ (top) and constraints/ (partition)" if args.eco
                  else "constraints/")
    lines = [
        "# generated by scripts/handoff/manifest.py (make handoff)",
        f"# commit\t{commit}",
        f"# tree\t{'clean' if not changed else 'dirty, ' + str(len(changed)) + ' files differ from the commit: ' + ' '.join(changed)}",
        f"# top\t{relative(args.top_result)}, "
        + (f"release {args.eco_release}'s routed top after ECO {args.eco}, with the constraints of "
           f"{relative(top_constraints)}" if args.eco else "the routed top of the flow, with the constraints of constraints/"),
        f"# GDS\t{args.top}/{args.top}.gds holds the eight partitions merged, as read back by scripts/handoff/check_gds.py:",
    ]
    lines += [f"#\t{line}" for line in gds_lines]
    for level in (args.top, PARTITION):
        spares = [line.split("\t") for line in (args.out / level / f"{level}_spares.tsv").read_text().splitlines()
                  if line and not line.startswith("#")]
        islands = sorted({row[1] for row in spares})
        used = [row for row in spares if len(row) > 8]
        lines.append(f"# spares\t{level}: {len(spares) - len(used)} spare cells left in {len(islands)} islands, "
                     f"named spare_*, listed with their places in {level}/{level}_spares.tsv; "
                     "keep them for metal-only changes")
        if used:
            lines.append(f"# spares\t{level}: {len(used)} used by ECO {args.eco}, listed in the same file under "
                         "their new names with the spare's name last: "
                         + ", ".join(f"{row[8]} as {row[0]}" for row in used))
    lines += [
        "# SPEF\tASAP7 has one extraction rule set, so each level has one SPEF, which serves every corner",
        f"# SDC\tcopied from {sdc_origin} with the files they source; they also source {SDC_HELPER}, "
        "the sign-off command's SDC procedures, which are not copied",
        "file\tbytes\tsha256\tmake target\twritten by\tfrom",
    ]
    for destination, source, target, writer in rows:
        path = args.out / destination
        lines.append(f"{destination}\t{path.stat().st_size}\t{digest(path)}\t{target}\t{writer}\t"
                     f"{relative(source)}")
    (args.out / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")
    print(f"{len(rows)} files in {args.out}, commit {commit[:7]}{'' if not changed else ' (dirty tree)'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
