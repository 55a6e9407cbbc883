#!/usr/bin/env python3
# ============================================================================
# check_start.py : the ECO's start is the released layout
# ============================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"ECO start: FAIL  {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--hashes", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--frozen", nargs="*", default=[])
    args = parser.parse_args()

    # Release commit in this clone's history
    found = subprocess.run(["git", "cat-file", "-e", f"{args.commit}^{{commit}}"],
                           capture_output=True)
    if found.returncode != 0:
        fail(f"release commit {args.commit} is not in this clone's history, "
             "so the start cannot be shown to be that release")

    # Frozen sources as at the release. A release that main's own flow lays
    # out from changed sources names none, and its hashes alone prove it.
    if args.frozen:
        changed = subprocess.run(["git", "diff", "--name-only", args.commit, "--", *args.frozen],
                                 capture_output=True, text=True)
        if changed.returncode != 0:
            fail(f"git diff against {args.commit} failed: {changed.stderr.strip()}")
        if changed.stdout.strip():
            fail("frozen sources differ from the release: " + " ".join(changed.stdout.split()))

    # Built layout equal to the release's
    rows = [line.split() for line in args.hashes.read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    if not rows:
        fail(f"{args.hashes} lists no files")
    for expected, name in rows:
        path = args.build / name
        if not path.is_file():
            fail(f"{path} is missing")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        if digest != expected:
            fail(f"{path} has sha256 {digest}, the release has {expected}")
        print(f"ECO start: pass  {name}  {digest}")
    if args.frozen:
        print(f"ECO start: PASS  release {args.commit} rebuilt from its frozen sources")
    else:
        print(f"ECO start: PASS  release {args.commit} laid out again by this flow, equal to its hand-off hashes")


if __name__ == "__main__":
    main()
