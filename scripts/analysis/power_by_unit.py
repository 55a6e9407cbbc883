#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py : sign-off power of the top by unit and cell kind
# ============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

# Names that the flow's steps give the cells they add, as in
# flow/scripts/report_inserted.tcl
INSERTED = [
    ("hold", r"^hold\d"),
    ("clock tree", r"^(clkbuf|clkload|sram_clock_buffer|partition_clock_buffer|cts_)"),
    ("port buffers", r"^(input|output)\d"),
    ("slew and load", r"^(load_slew|max_length|max_cap|fanout)\d"),
    ("timing repair", r"^(rebuffer|split|remap|gate_clone|clone|sizeup)\d"),
    ("scan", r"^scan_"),
    ("ECO", r"^eco_"),
]
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP|TAPCELL|ECO_FILL)")

UNITS = [
    ("writers", r"^u_dsk_writer_\d+$"),
    ("column slices", r"^u_col_slice_\d+$"),
    ("serializer", r"^u_serializer$"),
    ("host interface", r"^u_host_if$"),
    ("deskew control", r"^u_dsk_ctrl$"),
    ("deskew reader", r"^u_dsk_reader$"),
    ("B1 check", r"^u_b1$"),
    ("descrambler", r"^u_descrambler$"),
    ("frame position", r"^u_frame_pos$"),
    ("defects", r"^u_defect$"),
    ("loss of frame", r"^u_lof$"),
    ("reset synchronizer", r"^u_core_rst_sync$"),
]

FLOP = re.compile(r"^(SDFH|DFFHQN|DFFHQ|DFFASRHQN)(x\d+)")


def unit_of_prefix(prefix):
    for unit, pattern in UNITS:
        if re.match(pattern, prefix):
            return unit
    return None


def inserted_class(name):
    for cls, pattern in INSERTED:
        if re.match(pattern, name):
            return cls
    return None


def master_kind(cell, cls):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    flop = FLOP.match(base)
    if flop:
        if flop.group(1) == "SDFH":
            return f"scan flop SDFH{flop.group(2)}"
        return "other flop"
    if base.startswith("ICG"):
        return "clock gate"
    if cls == "clock tree" or base.startswith("CKINV"):
        return "clock buffer"
    if base.startswith("BUF") or base.startswith("HB"):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    return "logic"


# ----------------------------------------------------------------------------
# Netlist connectivity, for cells that synthesis named by number

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = {pin: net.strip().lstrip("\\").strip() for pin, net in CONNECTION.findall(pins)}
    return cells


def connectivity_units(cells, named_unit):
    """Unit of each numbered cell: the most common unit among the cells that
    share a net with it, repeated until nothing changes."""
    on_net = defaultdict(list)
    for name, pins in cells.items():
        for net in pins.values():
            if net:
                on_net[net].append(name)
    units = dict(named_unit)
    pending = [name for name in cells if name not in units]
    for _ in range(20):
        changed = False
        for name in pending:
            if name in units:
                continue
            votes = Counter()
            for net in cells[name].values():
                if len(on_net[net]) > 64:
                    continue
                for other in on_net[net]:
                    if other != name and other in units:
                        votes[units[other]] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return units


# ----------------------------------------------------------------------------
# Tables


def table(out, title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    out.write(f"\n{title}\n")
    line = "  ".join("=" * width for width in widths)
    out.write(line + "\n")
    out.write("  ".join(str(h).ljust(w) for h, w in zip(header, widths)) + "\n")
    out.write(line + "\n")
    for row in rows:
        out.write("  ".join(str(c).ljust(w) for c, w in zip(row, widths)) + "\n")
    out.write(line + "\n")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off folder of the top")
    parser.add_argument("--partition-run", required=True, help="sign-off folder of the partition")
    parser.add_argument("--limits", required=True, help="the top's limits file")
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--synth", required=True, help="the top's synthesized netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = Path(args.run)
    figures = json.loads((run / "report.json").read_text())["figures"]
    partition = json.loads((Path(args.partition_run) / "report.json").read_text())["figures"]
    limits = tomllib.loads(Path(args.limits).read_text())
    macro_extra = limits["power"]["macro_mw"]

    with open(run / "power" / "instances.tsv") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("power table is empty")

    cells = read_netlist(args.netlist)
    synth_masters = read_netlist_masters(args.synth)

    # Units by name first, then by connectivity
    named = {}
    for row in rows:
        name = row["instance"]
        if "." in name:
            unit = unit_of_prefix(name.split(".")[0])
            if unit:
                named[name] = unit
    units = connectivity_units(cells, named)

    out = open(args.out, "w")
    out.write(f"# generated by scripts/analysis/power_by_unit.py from {run}\n")

    # Class split
    total = sum(float(row["total_w"]) for row in rows)
    srams = [row for row in rows if row["cell"] in macro_extra]
    partitions = [row for row in rows if row["cell"] == "bfrm_lane_pair"]
    sram_liberty = sum(float(row["total_w"]) for row in srams)
    sram_extra = sum(macro_extra[row["cell"]] for row in srams) * 1e-3
    partition_power = len(partitions) * partition["power_mw"] * 1e-3
    own = total - sram_liberty
    table(out, "Power figures", ["figure", "mW"], [
        [key, f"{figures[key]:.4f}"] for key in (
            "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")])
    table(out, "Macro power", ["part", "count", "mW each", "mW"], [
        ["SRAM, Liberty (table)", len(srams), f"{sram_liberty / len(srams) * 1e3:.4f}", mw(sram_liberty)],
        ["SRAM, limits' macro_mw", len(srams), f"{sram_extra / len(srams) * 1e3:.4f}", mw(sram_extra)],
        ["partition, own run's power_mw", len(partitions), f"{partition['power_mw']:.4f}", mw(partition_power)],
        ["sum", "", "", mw(sram_liberty + sram_extra + partition_power)],
        ["macro_power_mw", "", "", f"{figures['macro_power_mw']:.4f}"],
        ["table total (Liberty cells)", "", "", mw(total)],
        ["table + macro_mw + partitions", "", "", mw(total + sram_extra + partition_power)],
        ["power_mw", "", "", f"{figures['power_mw']:.4f}"],
        ["top's own cells (table - SRAMs)", "", "", mw(own)],
        ["power_mw - macro_power_mw", "", "", f"{figures['power_mw'] - figures['macro_power_mw']:.4f}"],
    ])

    # Unit and kind of every own cell
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_kind = defaultdict(lambda: [0, 0.0, 0.0])
    flops = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    enable_flops = Counter()
    by_connectivity = Counter()
    for row in rows:
        name, cell = row["instance"], row["cell"]
        if cell in macro_extra or cell == "bfrm_lane_pair" or PHYSICAL.match(name) or PHYSICAL.match(cell):
            continue
        power = float(row["total_w"])
        cls = inserted_class(name)
        if cls:
            unit = f"inserted: {cls}"
        elif name in named:
            unit = named[name]
        elif name in units:
            unit = units[name]
            by_connectivity[unit] += 1
        else:
            unit = "top, unplaced by name"
        kind = master_kind(cell, cls)
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += power
        entry[2] += float(row["internal_w"])
        entry[3] += float(row["switching_w"])
        entry[4] += float(row["leakage_w"])
        by_kind[kind][0] += 1
        by_kind[kind][1] += power
        by_kind[kind][2] += float(row["internal_w"])
        if kind.startswith("scan flop") or kind == "other flop":
            flops[unit][kind][0] += 1
            flops[unit][kind][1] += power
            if re.search(r"\$_S?DFFE_", name):
                enable_flops[unit] += 1

    table(out, "Own cells by unit", ["unit", "cells", "by connectivity", "mW", "internal", "switching", "leakage"], [
        [unit, value[0], by_connectivity.get(unit, 0), mw(value[1]), mw(value[2]), mw(value[3]), mw(value[4])]
        for unit, value in sorted(by_unit.items(), key=lambda item: -item[1][1])] + [
        ["sum", sum(v[0] for v in by_unit.values()), sum(by_connectivity.values()),
         mw(sum(v[1] for v in by_unit.values())), "", "", ""]])

    table(out, "Own cells by kind", ["kind", "cells", "mW", "internal mW", "uW per cell"], [
        [kind, value[0], mw(value[1]), mw(value[2]), f"{value[1] / value[0] * 1e6:.3f}"]
        for kind, value in sorted(by_kind.items(), key=lambda item: -item[1][1])])

    # Flops by drive strength, and the cost of the larger ones at x1's mean
    sizes = [f"scan flop SDFHx{size}" for size in (1, 2, 3, 4)] + ["other flop"]
    table(out, "Registers by unit and size", ["unit"] + [s.split()[-1] for s in sizes] + ["enable", "mW"], [
        [unit] + [flops[unit][size][0] for size in sizes] + [enable_flops[unit],
         mw(sum(v[1] for v in flops[unit].values()))]
        for unit in sorted(flops, key=lambda u: -sum(v[1] for v in flops[u].values()))])
    x1_mean = by_kind[sizes[0]][1] / by_kind[sizes[0]][0]
    upsized = [by_kind[size] for size in sizes[1:4]]
    upsized_count = sum(value[0] for value in upsized)
    upsized_power = sum(value[1] for value in upsized)
    out.write(f"\nx1 mean {x1_mean * 1e6:.3f} uW; upsized {upsized_count} flops take {mw(upsized_power)} mW,"
              f" {mw(upsized_count * x1_mean)} mW at the x1 mean, excess {mw(upsized_power - upsized_count * x1_mean)} mW\n")

    # What synthesis mapped against what the layout holds, register by register
    final_masters = {row["instance"]: row["cell"] for row in rows}
    changes = Counter()
    for name, master in synth_masters.items():
        if FLOP.match(master) and name in final_masters:
            before = re.sub(r"_ASAP7_75t_", " ", master)
            after = re.sub(r"_ASAP7_75t_", " ", final_masters[name])
            changes[(before, after)] += 1
    table(out, "Registers, synthesis against the final layout", ["synthesis", "final", "registers"], [
        [before, after, count] for (before, after), count in sorted(changes.items(), key=lambda item: -item[1])])
    out.close()


def read_netlist_masters(path):
    text = Path(path).read_text()
    masters = {}
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters


if __name__ == "__main__":
    main()
