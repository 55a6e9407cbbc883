#!/usr/bin/env python3
# ============================================================================
# check_timing.py : flat timing, Gray bus and clock tree checks
# ============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PARTITION = "bfrm_lane_pair"

# Both tops, bfrm_top and the deep-deskew bfrm_top_deep, are timed on the
# constraints of bfrm_top
TOP_CONSTRAINTS = "bfrm_top"
SCRIPT_DIR = Path(__file__).resolve().parent
DESIGN_HOME = SCRIPT_DIR.parent.parent


# A constraint name that matches nothing leaves its exception off with a
# warning only
UNMATCHED = re.compile(r"'([^']+)' not found")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

def level_inputs(args, level):
    files = [args.netlists / PARTITION / name for name in ("final.v", "final.spef")]
    files += [DESIGN_HOME / "constraints" / mode / f"{PARTITION}.sdc" for mode in ("func", "shift")]
    if level != PARTITION:
        files += [args.top_result / name for name in ("final.v", "final.spef")]
        files += [args.top_constraints / mode / f"{TOP_CONSTRAINTS}.sdc" for mode in ("func", "shift")]
    return files


def run_session(args, script, level, corner, mode, checks="", extra=None):
    name = f"{script}_{level}_{corner}_{mode}"
    output = args.out / f"{name}.tsv"
    log = args.out / f"{name}.log"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, TIMING_LEVEL=level, TIMING_CORNER=corner,
                       TIMING_MODE=mode, TIMING_CHECKS=checks,
                       TIMING_NETLISTS=str(args.netlists), TIMING_TOP_RESULT=str(args.top_result),
                       TIMING_TOP_CONSTRAINTS=str(args.top_constraints), TIMING_OUT=str(output),
                       TIMING_SRAM=args.sram,
                       DESIGN_HOME=str(DESIGN_HOME), PLATFORM_DIR=str(args.platform),
                       **(extra or {}))
    command = [args.tool, "-exit", "-no_splash", "-threads", "1",
               str(SCRIPT_DIR / f"{script}.tcl")]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except FileNotFoundError:
            raise CheckError(f"timing tool not found: {args.tool}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: no result within {args.timeout} s (log {log})")
    text = log.read_text(errors="replace").splitlines()
    missing = [line for line in text if line.startswith("MISSING")]
    if missing:
        raise CheckError(f"{name}: {missing[0]}")
    for line in text:
        match = UNMATCHED.search(line)
        if match:
            args.unmatched.setdefault(match.group(1), name)
    if status != 0:
        raise CheckError(f"{name}: the timing session ended with status {status} (log {log})")
    if not output.exists():
        raise CheckError(f"{name}: no result file (log {log})")
    lines = output.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{name}: result file cut short (log {log})")
    return (level, corner, mode), [line.split("\t") for line in lines
                                   if not line.startswith("#")]


def run_sessions(args, script, sessions):
    for level in args.levels:
        for path in level_inputs(args, level):
            if not path.is_file():
                raise CheckError(f"missing input of {level}: {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = [pool.submit(run_session, args, script, level, *session)
                for level in args.levels for session in sessions]
        return dict(job.result() for job in jobs)


def records(rows, kind):
    return [row[1:] for row in rows if row[0] == kind]


def partition_of(name):
    match = re.match(r"(u_lane_pair_\d+)/", name)
    return match.group(1) if match else ""


# ----------------------------------------------------------------------------
# Flat setup and hold
# ----------------------------------------------------------------------------

def check_flat(args, report):
    sessions = [("ss", "func", "max min"), ("ss", "shift", "max min"),
                ("ff", "func", "min"), ("ff", "shift", "min")]
    for level in args.levels:
        for owner in sorted({PARTITION, level}):
            if not (args.netlists / owner / "final.def").is_file():
                raise CheckError(f"missing input of {level}: {args.netlists / owner / 'final.def'}")
    results = run_sessions(args, "flat_slack", sessions)
    failed = False

    report(f"Worst slack by group, limit {args.min_slack:.1f} ps")
    report(f"{'level':<16}{'corner':<8}{'mode':<7}{'check':<7}{'group':<14}{'slack (ps)':>11}")
    for (level, corner, mode), rows in sorted(results.items()):
        groups = records(rows, "group")
        if not groups:
            raise CheckError(f"{level} {corner} {mode}: no timed path")
        for check, group, slack, start, end in groups:
            bad = float(slack) < args.min_slack
            failed |= bad
            report(f"{level:<16}{corner:<8}{mode:<7}{'setup' if check == 'max' else 'hold':<7}"
                   f"{group:<14}{float(slack):>11.2f}{'  below limit' if bad else ''}")

    report("")
    report("Worst path across a partition boundary (ports of a level timed alone)")
    for (level, corner, mode), rows in sorted(results.items()):
        for check, group, slack, start, end in records(rows, "boundary"):
            bad = float(slack) < args.min_slack
            failed |= bad
            report(f"{level} {corner} {mode} {'setup' if check == 'max' else 'hold'} "
                   f"{float(slack):.2f} ps ({group}): {start} -> {end}"
                   f"{'  below limit' if bad else ''}")

    report("")
    report("Parasitic annotation")
    for (level, corner, mode), rows in sorted(results.items()):
        if corner == "ss" and mode == "func":
            for (text,) in records(rows, "annotation"):
                report(f"{level}: {text}")

    report("")
    report("Drivers without parasitics, by their net in the DEF and the SPEF")
    report(f"{'level':<16}{'class':<32}{'net':<12}driver")
    for (level, corner, mode), rows in sorted(results.items()):
        if corner != "ss" or mode != "func":
            continue
        drivers = unannotated_drivers(args, level, rows)
        counts = {}
        for pin, net, kind, loads in drivers:
            name, harmless = DRIVER_CLASSES[kind]
            counts[name] = counts.get(name, 0) + 1
            failed |= not harmless
            report(f"{level:<16}{name:<32}{net:<12}{pin}{'' if harmless else '  NOT ANNOTATED'}")
            for load in loads:
                report(f"{'':<16}  load {load}")
        report(f"{level}: {len(drivers)} drivers without parasitics")
        for name, count in sorted(counts.items()):
            report(f"{level}: {count:>4}  {name}")
    return not failed


# ----------------------------------------------------------------------------
# Drivers without parasitics
# ----------------------------------------------------------------------------

# Class of each driver that the timing session left without parasitics, and
# whether flat timing may rest on it
DRIVER_CLASSES = {
    "unconnected": ("output pin without a net", True),
    "alone": ("net without load or wire", True),
    "abutted": ("loads joined without wire", True),
    "routed": ("routed net without parasitics", False),
    "unmatched": ("SPEF net not matched by name", False),
    "partial": ("loads outside the SPEF network", False),
}

DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DEF_WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


def plain(name):
    return name.replace("\\", "")


def def_nets(path, pins):
    found = {}
    components = set()
    instances = {instance for instance, pin in pins}
    inside = complete = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                fields = line.split(None, 2)
                if len(fields) > 1 and fields[0] == "-" and plain(fields[1]) in instances:
                    components.add(plain(fields[1]))
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                complete = True
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            head = text.split("+", 1)[0].split()
            if len(head) < 2 or head[0] != "-":
                continue
            connections = [(plain(instance), plain(pin))
                           for instance, pin in DEF_CONNECTION.findall(" ".join(head[2:]))]
            wired = bool(DEF_WIRING.search(text))
            for connection in connections:
                if connection in pins:
                    found[connection] = (plain(head[1]), len(connections), wired)
    if not complete:
        raise CheckError(f"no complete NETS section in {path}")

    # A driver that the DEF does not know by name may be a routed net missed
    # through escaping, so it fails rather than counting as unconnected
    unknown = sorted(instance for instance in instances - components if instance != "PIN")
    if unknown:
        raise CheckError(f"driver {unknown[0]} is not a component of {path}")
    return found


def spef_nets(path):
    names = {}
    nets = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(plain(names.get(key, key)))
            elif line[:1] == "*" and line[1:2].isdigit():
                key, _, name = line.partition(" ")
                names[key] = name.strip()
    return nets


# A driver pin named in the top's own session may sit inside a partition
# copy, whose wiring and parasitics are in the partition's own DEF and SPEF
def driver_owner(level, pin):
    parts = re.split(r"(?<!\\)/", pin)
    if level != PARTITION and len(parts) == 3 and re.fullmatch(r"u_lane_pair_\d+", parts[0]):
        return PARTITION, plain(parts[1]), plain(parts[2])
    if len(parts) == 2:
        return level, plain(parts[0]), plain(parts[1])
    if len(parts) == 1:
        return level, "PIN", plain(parts[0])
    raise CheckError(f"{level}: driver {pin} is neither a port nor a cell pin")


def unannotated_drivers(args, level, rows):
    drivers = []
    for row in rows:
        if row[0] == "driver":
            drivers.append([row[1], row[2], []])
        elif row[0] == "load":
            if not drivers or drivers[-1][0] != row[1]:
                raise CheckError(f"{level}: load {row[2]} without its driver")
            drivers[-1][2].append(row[2])

    expected = 0
    for (text,) in records(rows, "annotation"):
        match = re.match(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
        expected += int(match.group(1)) if match else 0
    if len(drivers) != expected:
        raise CheckError(f"{level}: {expected} drivers without parasitics counted, "
                         f"{len(drivers)} named")

    owners = {}
    for kind, pin, loads in drivers:
        owner, instance, port = driver_owner(level, pin)
        owners.setdefault(owner, set()).add((instance, port))
    nets = {}
    for owner, pins in owners.items():
        folder = args.netlists / owner
        found = def_nets(folder / "final.def", pins)
        extracted = spef_nets(folder / "final.spef")
        nets[owner] = {pin: (name, count, wired, name in extracted)
                       for pin, (name, count, wired) in found.items()}

    classified = []
    for kind, pin, loads in drivers:
        owner, instance, port = driver_owner(level, pin)
        net = nets[owner].get((instance, port))
        if kind != "partial":
            kind = net_class(net)
        classified.append((pin, net[0] if net else "-", kind, loads))
    return classified


def net_class(net):
    if net is None:
        return "unconnected"
    name, connections, wired, extracted = net
    if wired:
        return "routed"
    if extracted:
        return "unmatched"
    return "alone" if connections == 1 else "abutted"


# ----------------------------------------------------------------------------
# Gray pointer buses
# ----------------------------------------------------------------------------

def pointer_width():
    text = (DESIGN_HOME / "rtl" / f"{PARTITION}.sv").read_text()
    match = re.search(r"parameter\s+int\s+EB_DEPTH\s*=\s*(\d+)", text)
    if not match:
        raise CheckError(f"no EB_DEPTH in rtl/{PARTITION}.sv")
    return int(math.log2(int(match.group(1)))) + 1


def check_gray(args, report):
    results = run_sessions(args, "gray_bits", [("ss", "func"), ("ff", "func")])
    width = pointer_width()
    failed = False
    table = ["# generated by scripts/timing/check_timing.py gray", ""]

    for (level, corner, mode), rows in sorted(results.items()):
        lost = records(rows, "unconstrained") + records(rows, "unlaunched")
        if lost:
            raise CheckError(f"{level} {corner}: no launching register for {lost[0][1]}")
        buses = {}
        for direction, end, launch, clock, early_clock, late_clock, early_data, late_data \
                in records(rows, "bit"):
            bus, bit = re.match(r"(.*)\.meta\[(\d+)\]", end).groups()
            buses.setdefault((bus, direction), []).append(
                (int(bit), launch, clock, float(early_clock), float(late_clock),
                 float(early_data), float(late_data)))

        instances = max(1, len({partition_of(bus) for bus, _ in buses}))
        expected = 4 * (8 if level != PARTITION else 1)
        if len(buses) != expected or instances * 4 != len(buses):
            raise CheckError(f"{level} {corner}: {len(buses)} Gray buses found, {expected} expected")

        table.append(f"Gray pointer bits of {level} at {corner.upper()}, delay from the launching "
                     "clock pin to the first stage D pin, arrival from the clock root (ps)")
        table.append(f"{'bus':<58}{'bit':>4}{'delay early':>13}{'delay late':>12}"
                     f"{'arrival early':>15}{'arrival late':>14}")
        summary = []
        for (bus, direction), bits in sorted(buses.items()):
            bits.sort()
            if [bit[0] for bit in bits] != list(range(width)):
                raise CheckError(f"{bus}: bits {[bit[0] for bit in bits]}, {width} expected")
            for bit, launch, clock, early_clock, late_clock, early_data, late_data in bits:
                if f"gray[{bit}]" not in launch:
                    raise CheckError(f"{bus}.meta[{bit}] is launched by {launch}")
                table.append(f"{bus:<58}{bit:>4}{early_data - early_clock:>13.1f}"
                             f"{late_data - late_clock:>12.1f}{early_data:>15.1f}{late_data:>14.1f}")
            delay = max(bit[6] - bit[4] for bit in bits)
            spread = max(bit[6] for bit in bits) - min(bit[5] for bit in bits)
            bad = delay > args.delay_limit or spread > args.spread_limit
            failed |= bad
            summary.append(f"{bus:<58}{direction:<7}{bits[0][2]:<12}{delay:>10.1f}{spread:>10.1f}"
                           f"  {'FAIL' if bad else 'pass'}")
        table.append("")
        table.append(f"Gray buses of {level} at {corner.upper()}: worst late delay against "
                     f"{args.delay_limit:.0f} ps, spread (latest late less earliest early arrival) "
                     f"against {args.spread_limit:.0f} ps")
        table.append(f"{'bus':<58}{'side':<7}{'launch':<12}{'delay':>10}{'spread':>10}")
        table.extend(summary)
        table.append("")

        worst_delay = max(float(line.split()[3]) for line in summary)
        worst_spread = max(float(line.split()[4]) for line in summary)
        report(f"{level} {corner.upper()}: {len(buses)} buses of {width} bits, worst delay "
               f"{worst_delay:.1f} ps (limit {args.delay_limit:.0f}), worst spread "
               f"{worst_spread:.1f} ps (limit {args.spread_limit:.0f})")

    (args.out / "gray_report.txt").write_text("\n".join(table) + "\n")
    report(f"table: {args.out / 'gray_report.txt'}")
    return not failed


# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

def spread_line(label, late, limit_insertion, limit_skew, offset=0.0):
    insertion = max(late) - offset
    skew = max(late) - min(late)
    bad = insertion > limit_insertion or skew > limit_skew
    return bad, (f"{label:<40}{len(late):>8}{min(late) - offset:>11.1f}{insertion:>11.1f}"
                 f"{skew:>9.1f}  {'FAIL' if bad else 'pass'}")


def check_clocks(args, report):
    results = run_sessions(args, "clock_sinks", [("ss", "func"), ("ff", "func")])
    failed = False
    header = f"{'sinks':<40}{'count':>8}{'earliest':>11}{'latest':>11}{'skew':>9}"

    for (level, corner, mode), rows in sorted(results.items()):
        sinks = records(rows, "sink")
        core = [(pin, cell, float(late)) for clock, pin, cell, early, late in sinks
                if clock == "core_clk"]
        if not core:
            raise CheckError(f"{level} {corner}: no core_clk sink")
        report(f"core_clk of {level} at {corner.upper()}, late arrival from the port (ps), "
               f"limits {args.insertion_limit:.0f} insertion and {args.skew_limit:.0f} skew")
        report(header)
        groups = {}
        for pin, cell, late in core:
            group = "SRAMs" if cell.startswith("fakeregfile") else (partition_of(pin) or ("top" if level != PARTITION else level))
            groups.setdefault(group, []).append(late)
        if level != PARTITION and ("SRAMs" not in groups or len(groups) != 10):
            raise CheckError(f"{level} {corner}: core_clk reaches {sorted(groups)}, "
                             "expected the top, 8 partitions and the SRAMs")
        for group in sorted(groups):
            report(spread_line(group, groups[group], math.inf, math.inf)[1][:-6])
        bad, line = spread_line("all core_clk sinks", [late for _, _, late in core],
                                args.insertion_limit, args.skew_limit)
        failed |= bad
        report(line)

        roots = records(rows, "root")
        if records(rows, "unrooted") or len(roots) != 2 * (8 if level != PARTITION else 1):
            raise CheckError(f"{level} {corner}: lane clock pins not found")
        report(f"Lane clocks of {level} at {corner.upper()}, from the partition pin (ps), "
               f"limits {args.lane_insertion_limit:.0f} insertion and {args.lane_skew_limit:.0f} skew")
        report(header)
        for instance, port, root in roots:
            lane = int(port[-1])
            if instance:
                clock = f"lane_clk_{2 * int(instance.rsplit('_', 1)[1]) + lane}"
            else:
                clock = port
            late = [float(row[4]) for row in sinks
                    if row[0] == clock and partition_of(row[1]) == instance]
            if not late:
                raise CheckError(f"{level} {corner}: no sink of {clock} in {instance or level}")
            bad, line = spread_line(f"{instance or level} {port} ({clock})", late,
                                    args.lane_insertion_limit, args.lane_skew_limit, float(root))
            failed |= bad
            report(line)
        report("")
    return not failed


# ----------------------------------------------------------------------------
# Flat paths against the partition views
# ----------------------------------------------------------------------------

VIEW_SESSIONS = [("ss", "func"), ("ss", "shift"), ("ff", "func"), ("ff", "shift")]


def check_views(args, report):
    tops = [level for level in args.levels if level != PARTITION]
    if len(tops) != 1:
        raise CheckError(f"the views are checked on one top, not on {tops or 'none'}")
    level = tops[0]
    views = args.views.resolve()
    for path in level_inputs(args, level) + [
            views / f"{PARTITION}_{corner}.lib" for corner in ("ss", "ff")]:
        if not path.is_file():
            raise CheckError(f"missing input: {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    count = str(args.path_count)
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        flat = dict(pool.map(lambda session: run_session(
            args, "flat_paths", level, *session, extra={"TIMING_PATH_COUNT": count}),
            VIEW_SESSIONS))
        timed = dict(pool.map(lambda session: run_session(
            args, "view_paths", level, *session, extra={
                "TIMING_VIEWS": str(views),
                "TIMING_PATHS": str(args.out / f"flat_paths_{level}_{session[0]}_{session[1]}.tsv")}),
            VIEW_SESSIONS))

    failed = False
    report(f"Worst flat paths of {level} timed again on the partition views; a view may be "
           f"kinder than flat timing by at most {args.view_tolerance:.1f} ps")
    report(f"{'corner':<7}{'mode':<7}{'check':<7}{'set':<10}{'flat':>9}{'views':>9}{'kinder':>8}"
           "  start -> end")
    for corner, mode in VIEW_SESSIONS:
        paths = records(flat[(level, corner, mode)], "path")
        again = records(timed[(level, corner, mode)], "view")
        if len(paths) != len(again) or not paths:
            raise CheckError(f"{corner} {mode}: {len(paths)} flat paths, {len(again)} timed on views")
        for (kinds, check, group, slack, start, end, crossings, where), \
                (check_again, start_again, end_again, result, view_slack) in zip(paths, again):
            if (check, start, end) != (check_again, start_again, end_again):
                raise CheckError(f"{corner} {mode}: path order differs at {start} -> {end}")
            label = "setup" if check == "max" else "hold"
            if result == "inside":
                report(f"{corner:<7}{mode:<7}{label:<7}{kinds:<10}{float(slack):>9.2f}"
                       f"{'-':>9}{'-':>8}  {start} -> {end} (inside a partition)")
                continue
            if result != "matched":
                failed = True
                report(f"{corner:<7}{mode:<7}{label:<7}{kinds:<10}{float(slack):>9.2f}"
                       f"{'?':>9}{'?':>8}  {start} -> {end} (no such path on the views)")
                continue
            kinder = float(view_slack) - float(slack)
            bad = kinder > args.view_tolerance
            failed |= bad
            report(f"{corner:<7}{mode:<7}{label:<7}{kinds:<10}{float(slack):>9.2f}"
                   f"{float(view_slack):>9.2f}{kinder:>8.2f}  {start} -> {end}"
                   f"{'  VIEW KINDER' if bad else ''}")
    return not failed


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["flat", "gray", "clocks", "views"])
    parser.add_argument("--levels", nargs="+", default=[PARTITION, "bfrm_top"])
    parser.add_argument("--netlists", type=Path, default=DESIGN_HOME / "build")
    parser.add_argument("--top-result", type=Path, required=True)
    parser.add_argument("--top-constraints", type=Path, required=True)
    parser.add_argument("--sram", default="fakeregfile_64x64")
    parser.add_argument("--out", type=Path, default=DESIGN_HOME / "build" / "checks_timing")
    parser.add_argument("--tool", default="openroad")
    parser.add_argument("--platform", type=Path, default=os.environ.get(
        "PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--min-slack", type=float, default=0.0)
    parser.add_argument("--delay-limit", type=float, default=600.0)
    parser.add_argument("--spread-limit", type=float, default=250.0)
    parser.add_argument("--insertion-limit", type=float, default=595.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--lane-insertion-limit", type=float, default=350.0)
    parser.add_argument("--lane-skew-limit", type=float, default=80.0)
    parser.add_argument("--views", type=Path, default=DESIGN_HOME / "build" / PARTITION / "abstract")
    parser.add_argument("--path-count", type=int, default=5)
    parser.add_argument("--view-tolerance", type=float, default=1.0)
    parser.add_argument("--allow-unmatched", nargs="*", default=[])
    args = parser.parse_args()
    args.unmatched = {}
    args.netlists = args.netlists.resolve()
    args.top_result = args.top_result.resolve()
    args.top_constraints = args.top_constraints.resolve()
    args.out = args.out.resolve()

    lines = []
    if not (args.platform / "lib" / "NLDM").is_dir():
        print(f"error: no platform Liberty under {args.platform}")
        print(f"check-{args.check}: FAIL")
        return 1

    def report(line=""):
        print(line)
        lines.append(line)

    check = {"flat": check_flat, "gray": check_gray, "clocks": check_clocks,
             "views": check_views}[args.check]
    try:
        passed = check(args, report)
    except CheckError as error:
        report(f"error: {error}")
        passed = False
    if args.unmatched:
        report("")
        report("Names in the constraints that match nothing in the netlist")
    for pattern, session in sorted(args.unmatched.items()):
        allowed = pattern in args.allow_unmatched
        passed &= allowed
        report(f"{pattern} (first in {session}){', allowed' if allowed else ''}")
    report(f"check-{args.check}: {'PASS' if passed else 'FAIL'}")
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / f"{args.check}_summary.txt").write_text(
        "# generated by scripts/timing/check_timing.py\n" + "\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
