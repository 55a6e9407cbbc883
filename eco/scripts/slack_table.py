#!/usr/bin/env python3
# ============================================================================
# slack_table.py : worst slacks before and after an ECO
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

CHECKS = ["setup", "hold"]


def worst(report_path):
    report = json.loads(report_path.read_text())
    slack = report.get("checks", {}).get("slack")
    if not slack or not slack.get("items"):
        sys.exit(f"{report_path}: no slack items")
    table = {}
    for item in slack["items"]:
        check, mode, corner = item["name"].split("/")
        if check not in CHECKS:
            continue
        match = re.match(r"(-?[0-9.]+) ns", item["text"])
        if not match:
            sys.exit(f"{report_path}: cannot read '{item['text']}'")
        table[(check, mode, corner)] = (float(match.group(1)) * 1000, item["text"].split(", ", 1)[1])
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, required=True)
    parser.add_argument("--after", type=Path, required=True)
    args = parser.parse_args()

    before = worst(args.before)
    after = worst(args.after)
    if set(before) != set(after):
        sys.exit("the two runs time different checks")
    print(f"{'check':6} {'mode':6} {'corner':6} {'before ps':>10} {'after ps':>10}  worst path after")
    for key in sorted(after, key=lambda key: (key[1], key[0], key[2])):
        check, mode, corner = key
        print(f"{check:6} {mode:6} {corner:6} {before[key][0]:10.1f} {after[key][0]:10.1f}  {after[key][1]}")


if __name__ == "__main__":
    main()
