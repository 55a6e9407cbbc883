#!/usr/bin/env python3
# ============================================================================
# compare_sinks.py : core clock sinks of two releases compared
# ============================================================================

import argparse
import re
import statistics
from collections import defaultdict


def read_sinks(path):
    sinks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            if not line.strip():
                break
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            for key in ("arrival", "pin_arrival", "pin_slew", "view_latency"):
                row[key] = float(row[key])
            row["port"] = row["port"] == "1"
            sinks[row["sink"]] = row
    return sinks


def by_group(sinks):
    groups = defaultdict(list)
    for row in sinks.values():
        groups[row["group"]].append(row)
        if row["port"]:
            groups["ports"].append(row)
    return groups


def top_mean(sinks):
    own = [row["arrival"] for row in sinks.values() if row["group"] in ("registers", "slices")]
    return statistics.fmean(own)


def group_table(label, sinks):
    groups = by_group(sinks)
    mean = top_mean(sinks)
    print(f"Release {label}, top mean {mean:.1f} ps")
    print(f"{'group':<11} {'sinks':>5} {'min':>7} {'mean':>7} {'max':>7}  {'earliest sink':<52} {'latest sink'}")
    every = []
    for name in ("partitions", "srams", "registers", "slices", "ports"):
        rows = groups[name]
        if name != "ports":
            every += rows
        first = min(rows, key=lambda row: row["arrival"])
        last = max(rows, key=lambda row: row["arrival"])
        print(f"{name:<11} {len(rows):>5} {first['arrival']:>7.1f} "
              f"{statistics.fmean(row['arrival'] for row in rows):>7.1f} {last['arrival']:>7.1f}  "
              f"{first['sink']:<52} {last['sink']}")
    first = min(every, key=lambda row: row["arrival"])
    last = max(every, key=lambda row: row["arrival"])
    print(f"skew {last['arrival'] - first['arrival']:.1f} ps = "
          f"{last['arrival']:.1f} ({last['sink']}) - {first['arrival']:.1f} ({first['sink']})")
    print(f"late side {last['arrival'] - mean:.1f} ps over the mean, "
          f"early side {mean - first['arrival']:.1f} ps under it")
    print()


def moved(old, new, group, limit):
    pairs = [(name, old[name]["arrival"], new[name]["arrival"])
             for name in old if name in new and old[name]["group"] == group]
    deltas = [after - before for _, before, after in pairs]
    print(f"{group}: {len(pairs)} matched, shift mean {statistics.fmean(deltas):+.1f}, "
          f"min {min(deltas):+.1f}, max {max(deltas):+.1f} ps; "
          f"earlier {sum(d < 0 for d in deltas)}, later {sum(d > 0 for d in deltas)}")
    if limit:
        pairs.sort(key=lambda pair: pair[2] - pair[1])
        for name, before, after in pairs[:limit] + pairs[-limit:]:
            print(f"  {name:<60} {before:>7.1f} {after:>7.1f} {after - before:>+7.1f}")
    print()


def unit_of(name):
    return re.split(r"[.\[/$]", name, maxsplit=1)[0]


def unit_table(old, new, old_mean, new_mean):
    units = defaultdict(list)
    for name, row in old.items():
        if row["group"] in ("registers", "slices"):
            units[unit_of(name)].append((row["arrival"], new[name]["arrival"]))
    print(f"{'unit':<22} {'sinks':>5} {'mean 1.2':>8} {'-mean':>6} {'mean 1.3':>8} {'-mean':>6}"
          f" {'max 1.2':>7} {'max 1.3':>7} {'shift':>6}")
    for unit in sorted(units, key=lambda unit: -max(after for _, after in units[unit])):
        before = [pair[0] for pair in units[unit]]
        after = [pair[1] for pair in units[unit]]
        print(f"{unit:<22} {len(before):>5} {statistics.fmean(before):>8.1f}"
              f" {statistics.fmean(before) - old_mean:>+6.1f} {statistics.fmean(after):>8.1f}"
              f" {statistics.fmean(after) - new_mean:>+6.1f} {max(before):>7.1f} {max(after):>7.1f}"
              f" {statistics.fmean(after) - statistics.fmean(before):>+6.1f}")
    print()


def sink_table(old, new, group, old_mean, new_mean):
    print(f"{'sink':<32} {'pin 1.2':>7} {'lat 1.2':>7} {'arr 1.2':>7} {'-mean':>6}"
          f" {'pin 1.3':>7} {'lat 1.3':>7} {'arr 1.3':>7} {'-mean':>6} {'shift':>6}")
    for name in sorted(old):
        if old[name]["group"] != group:
            continue
        before, after = old[name], new[name]
        print(f"{name:<32} {before['pin_arrival']:>7.1f} {before['view_latency'] * 1.05:>7.1f}"
              f" {before['arrival']:>7.1f} {before['arrival'] - old_mean:>+6.1f}"
              f" {after['pin_arrival']:>7.1f} {after['view_latency'] * 1.05:>7.1f}"
              f" {after['arrival']:>7.1f} {after['arrival'] - new_mean:>+6.1f}"
              f" {after['arrival'] - before['arrival']:>+6.1f}")
    print()


def tails(sinks, count):
    rows = sorted(sinks.values(), key=lambda row: row["arrival"])
    for row in rows[:count] + [None] + rows[-count:]:
        if row is None:
            print("  ...")
            continue
        print(f"  {row['group']:<10} {row['sink']:<60} {row['arrival']:>7.1f}  {row['net']}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()
    old, new = read_sinks(args.old), read_sinks(args.new)
    old_mean, new_mean = top_mean(old), top_mean(new)

    group_table("1.2", old)
    group_table("1.3", new)

    print("Same-named sinks, 1.3 less 1.2 (ps)")
    for group in ("registers", "slices", "srams", "partitions"):
        moved(old, new, group, args.show if group in ("registers", "slices") else 0)
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    print(f"only in 1.2: {len(only_old)} {only_old[:5]}; only in 1.3: {len(only_new)} {only_new[:5]}")
    print()

    print("Top registers by unit, latest unit first")
    unit_table(old, new, old_mean, new_mean)

    print("Partitions: pin arrival, derated view latency, registers, against the top mean")
    sink_table(old, new, "partitions", old_mean, new_mean)
    print("SRAM clock pins against the top mean")
    sink_table(old, new, "srams", old_mean, new_mean)

    for label, sinks in (("1.2", old), ("1.3", new)):
        print(f"Earliest and latest sinks of {label}")
        tails(sinks, args.show)


if __name__ == "__main__":
    main()
