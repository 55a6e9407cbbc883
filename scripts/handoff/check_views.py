#!/usr/bin/env python3
# ============================================================================
# check_views.py : the top's Liberty views against flat timing
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent
DESIGN_HOME = SCRIPT_DIR.parent.parent
GROUPS = [
    ("lane_rxd", r"lane_rxd_\d+\[\d+\]"),
    ("pp", r"pp_\w+(\[\d+\])?"),
    ("dfct", r"dfct_\w+(\[\d+\])?"),
    ("ahb in", r"ahb_h(sel|addr|write|trans|size|ready|wdata)(\[\d+\])?"),
    ("ahb out", r"ahb_h(rdata|readyout|resp)(\[\d+\])?"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
]


class CheckError(Exception):
    pass


def write_wrapper(top, netlist, path):
    """The block as one cell, every port wired straight out."""
    text = Path(netlist).read_text()
    body = re.search(rf"^module {top}\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise CheckError(f"no module {top} in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body.group(1), re.M)
    if not declarations:
        raise CheckError(f"no ports in {netlist}")
    names, lines = [], []
    for direction, bus, group in declarations:
        for name in (item.strip() for item in group.split(",")):
            names.append(name)
            lines.append(f"  {direction} {bus or ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    path.write_text(f"module {top}_wrapper ({', '.join(names)});\n" + "\n".join(lines)
                    + f"\n  {top} u_block (\n{connections});\nendmodule\n")


def run_session(args, source, corner, wrapper):
    name = f"{source}_{corner}"
    output = args.out / f"{name}.tsv"
    log = args.out / f"{name}.log"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_SOURCE=source, CHECK_CORNER=corner,
                       CHECK_NETLISTS=str(args.netlists), CHECK_TOP_RESULT=str(args.top_result),
                       CHECK_TOP_CONSTRAINTS=str(args.top_constraints), CHECK_OUT=str(output),
                       CHECK_VIEW=str(args.views / f"{args.top}_{corner}.lib"),
                       CHECK_TOP=args.top, CHECK_SRAM=args.sram,
                       CHECK_WRAPPER=str(wrapper), CHECK_LEF=str(args.lef), DESIGN_HOME=str(DESIGN_HOME),
                       PLATFORM_DIR=str(args.platform))
    command = [args.tool, "-exit", "-no_splash", "-threads", "1", str(SCRIPT_DIR / "port_timing.tcl")]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except FileNotFoundError:
            raise CheckError(f"timing tool not found: {args.tool}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: no result within {args.timeout} s (log {log})")
    missing = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("MISSING")]
    if missing:
        raise CheckError(f"{name}: {missing[0]}")
    if status != 0:
        raise CheckError(f"{name}: the timing session ended with status {status} (log {log})")
    if not output.is_file():
        raise CheckError(f"{name}: no result file (log {log})")
    lines = [line for line in output.read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[-1] != "end" or lines[0] != f"session {source} {corner}":
        raise CheckError(f"{name}: result file cut short or of another session")
    table, pins = {}, []
    for line in lines[1:-1]:
        fields = line.split("\t")
        if fields[0] in ("nolef", "noliberty") and len(fields) == 2:
            pins.append(f"{fields[1]}: no pin in the {'abstract' if fields[0] == 'nolef' else 'view'}")
            continue
        if fields[0] != "port" or len(fields) != 6:
            raise CheckError(f"{name}: unreadable line '{line}'")
        _, port, direction, clock, late, early = fields
        table[port] = (direction, clock, None if late == "-" else float(late),
                       None if early == "-" else float(early))
    if not table:
        raise CheckError(f"{name}: no port timed")
    return (source, corner), (table, pins)


def group_of(port):
    for group, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return group
    return "other"


def compare(corner, flat, view, args, report):
    (flat, _), (view, failures) = flat, view
    worst = {}
    for port in sorted(set(flat) | set(view)):
        if port not in view or port not in flat:
            failures.append(f"{port}: {'missing from the view' if port not in view else 'not timed flat'}")
            continue
        direction, clock, flat_late, flat_early = flat[port]
        _, view_clock, view_late, view_early = view[port]
        if view_clock != clock:
            failures.append(f"{port}: view against {view_clock}, flat against {clock}")
            continue
        checks = ("setup", "hold") if direction == "input" else ("max delay", "min delay")
        for check, flat_value, view_value in zip(checks, (flat_late, flat_early), (view_late, view_early)):
            if flat_value is None and view_value is None:
                continue
            if flat_value is None or view_value is None:
                failures.append(f"{port} {check}: {'no arc in the view' if view_value is None else 'no flat path'}")
                continue
            difference = view_value - flat_value
            limit = max(args.tolerance, args.tolerance_percent / 100.0 * abs(flat_value))
            key = (group_of(port), check)
            if key not in worst or abs(difference) / limit > abs(worst[key][0]) / worst[key][4]:
                worst[key] = (difference, port, flat_value, view_value, limit)
            if abs(difference) > limit:
                failures.append(f"{port} {check}: view {view_value:.2f} ps, flat {flat_value:.2f} ps, "
                                f"limit {limit:.2f} ps")

    report(f"{corner.upper()}: worst difference, view less flat, by port group (ps), limit "
           f"{args.tolerance:.1f} ps or {args.tolerance_percent:.1f}% of the flat figure, the larger")
    report(f"{'group':<10}{'check':<11}{'port':<18}{'flat':>10}{'view':>10}{'difference':>12}{'limit':>8}")
    for (group, check), (difference, port, flat_value, view_value, limit) in sorted(worst.items()):
        report(f"{group:<10}{check:<11}{port:<18}{flat_value:>10.2f}{view_value:>10.2f}{difference:>12.2f}"
               f"{limit:>8.2f}{'  beyond' if abs(difference) > limit else ''}")
    report(f"{corner.upper()}: {len(flat)} ports timed flat, {len(view)} through the view, "
           f"{len(failures)} failures")
    for failure in failures[:20]:
        report(f"  {failure}")
    if len(failures) > 20:
        report(f"  and {len(failures) - 20} more")
    report("")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="bfrm_top")
    parser.add_argument("--sram", default="fakeregfile_64x64")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--netlists", type=Path, default=DESIGN_HOME / "build")
    parser.add_argument("--top-result", type=Path, required=True)
    parser.add_argument("--top-constraints", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--tool", default="openroad")
    parser.add_argument("--platform", type=Path, default=os.environ.get("PLATFORM_DIR", "/nonexistent"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--tolerance-percent", type=float, default=2.0)
    args = parser.parse_args()
    args.views, args.lef = args.views.resolve(), args.lef.resolve()
    args.netlists, args.out = args.netlists.resolve(), args.out.resolve()
    args.top_result, args.top_constraints = args.top_result.resolve(), args.top_constraints.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    lines = []
    def report(line=""):
        print(line)
        lines.append(line)

    try:
        if not (args.platform / "lib" / "NLDM").is_dir():
            raise CheckError(f"no platform Liberty under {args.platform}")
        if not args.lef.is_file():
            raise CheckError(f"no abstract: {args.lef}")
        for corner in args.corners:
            if not (args.views / f"{args.top}_{corner}.lib").is_file():
                raise CheckError(f"no view for {corner.upper()}: {args.views / f'{args.top}_{corner}.lib'}")
        wrapper = args.out / f"{args.top}_wrapper.v"
        netlist = args.top_result / "final.v"
        if not netlist.is_file():
            raise CheckError(f"no netlist: {netlist}")
        write_wrapper(args.top, netlist, wrapper)
        with ThreadPoolExecutor(max_workers=max(1, min(args.threads, 4))) as pool:
            jobs = [pool.submit(run_session, args, source, corner, wrapper)
                    for corner in args.corners for source in ("flat", "view")]
            results = dict(job.result() for job in jobs)
        passed = True
        for corner in args.corners:
            passed &= compare(corner, results[("flat", corner)], results[("view", corner)], args, report)
    except CheckError as error:
        report(f"error: {error}")
        passed = False
    report(f"check-handoff: {'PASS' if passed else 'FAIL'}")
    (args.out / "summary.txt").write_text("# generated by scripts/handoff/check_views.py\n"
                                          + "\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
