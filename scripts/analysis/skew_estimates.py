#!/usr/bin/env python3
# ============================================================================
# skew_estimates.py : leaf room and estimated skew of clock changes
# ============================================================================

import argparse
import statistics

from compare_sinks import read_sinks, top_mean


def skew(sinks, moved=None):
    moved = moved or {}
    arrivals = [row["arrival"] + moved.get(name, 0.0) for name, row in sinks.items()]
    return max(arrivals) - min(arrivals), min(arrivals), max(arrivals)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks")
    parser.add_argument("--limit", type=float, default=100.0)
    parser.add_argument("--partition-step", type=float, default=20.1)
    parser.add_argument("--branch-trim", type=float, default=17.7)
    parser.add_argument("--sram-lead", type=float, default=55.0)
    parser.add_argument("--partition", default="u_lane_pair_0/core_clk")
    args = parser.parse_args()
    sinks = read_sinks(args.sinks)
    mean = top_mean(sinks)
    base, earliest, latest = skew(sinks)
    print(f"skew {base:.1f} ps, earliest {earliest:.1f}, latest {latest:.1f}, top mean {mean:.1f}")

    # Room of each top leaf before it sets the latest sink
    leaves = {}
    for row in sinks.values():
        if row["group"] in ("registers", "slices"):
            leaves.setdefault(row["net"], []).append(row["arrival"])
    rooms = sorted((latest - max(values), net, len(values)) for net, values in leaves.items())
    print(f"{len(leaves)} top leaves; headroom to the limit {args.limit - base:.1f} ps")
    for room, net, count in rooms[:5]:
        print(f"  {net:<28} {count:>3} sinks, {room:>5.1f} ps to the latest sink, "
              f"may slow by {room + args.limit - base:.1f} ps")
    print(f"  leaves under 10 ps of room: {sum(room < 10 for room, _, _ in rooms)}, "
          f"median room {statistics.median(room for room, _, _ in rooms):.1f} ps")

    # One partition buffer fewer
    fewer = {args.partition: -args.partition_step}
    value, low, high = skew(sinks, fewer)
    print(f"{args.partition} one buffer fewer: skew {value:.1f} ({low:.1f} to {high:.1f})")

    # A delay on every SRAM branch that leads the mean by more than sram_lead
    trim = {}
    for instance in {name.split("/")[0] for name, row in sinks.items() if row["group"] == "srams"}:
        pins = [name for name in sinks if name.startswith(instance + "/")]
        if min(sinks[name]["arrival"] for name in pins) < mean - args.sram_lead:
            trim.update({name: args.branch_trim for name in pins})
    srams = [sinks[name]["arrival"] + trim.get(name, 0.0)
             for name, row in sinks.items() if row["group"] == "srams"]
    print(f"SRAM branches trimmed by {args.branch_trim} ps: {len(trim) // 2} SRAMs, "
          f"SRAMs {min(srams):.1f} to {max(srams):.1f}, mean {mean - statistics.fmean(srams):.1f} ps ahead")
    value, low, high = skew(sinks, trim)
    print(f"  skew {value:.1f} ({low:.1f} to {high:.1f})")
    value, low, high = skew(sinks, {**trim, **fewer})
    print(f"  with the partition buffer too: skew {value:.1f} ({low:.1f} to {high:.1f})")


if __name__ == "__main__":
    main()
