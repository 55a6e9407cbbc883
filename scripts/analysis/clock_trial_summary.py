#!/usr/bin/env python3
# ============================================================================
# clock_trial_summary.py : one line of figures from a clock trial
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"clock trial: FAIL  {message}")
    sys.exit(1)


def leads(path):
    text = path.read_text()
    head = re.search(r"^\w+: top's mean ([\d.]+) ps, skew ([\d.]+) ps, latest ([\d.]+) ps", text, re.M)
    rows = re.findall(r"u_dsk_ram_(\d)\.u_dsk_ram lead (-?[\d.]+) ps", text)
    if not head or len(rows) != 8:
        fail(f"{path} has no mean or not eight SRAM leads")
    return float(head.group(1)), float(head.group(2)), [float(lead) for _, lead in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    ss_mean, ss_skew, ss_leads = leads(args.dir / "leads_ss.txt")
    ff_mean, ff_skew, ff_leads = leads(args.dir / "leads_ff.txt")
    inserted = (args.dir / "inserted.rpt").read_text()
    section = inserted.split("by the block that their chain ends on", 1)
    if len(section) != 2:
        fail("inserted-cell report has no table by block")
    holds = dict(re.findall(r"^u_dsk_ram_(\d)\.u_dsk_ram\s+(\d+)$", section[1], re.M))
    counts = [int(holds.get(str(index), 0)) for index in range(8)]

    print(f"trial {args.name}")
    print(f"  SS: mean {ss_mean:.1f} ps, skew {ss_skew:.1f} ps, leads "
          + " ".join(f"{lead:.1f}" for lead in ss_leads))
    print(f"  FF: mean {ff_mean:.1f} ps, skew {ff_skew:.1f} ps, leads "
          + " ".join(f"{lead:.1f}" for lead in ff_leads))
    print("  hold cells at the SRAM inputs " + " ".join(map(str, counts)) + f", {sum(counts)} in all")


if __name__ == "__main__":
    main()
