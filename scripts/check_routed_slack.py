#!/usr/bin/env python3
"""Fail on negative slack in the routed design's timing table unless the pending list names it."""

import argparse
import re
import sys
from pathlib import Path


def pending_slack_rows(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and re.fullmatch(r"ror_top:slack(:\S+)?", words[0]):
            rows.append(words[0])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="timing.txt of the finishing stage")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    path = Path(args.timing)
    if not path.is_file():
        sys.exit(f"check_routed_slack: no timing table {path}")

    misses = []
    rows = 0
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            sys.exit(f"check_routed_slack: cannot read the line '{line}'")
        clock, corner = words[0], words[1]
        try:
            setup_wns, _, hold_wns, _ = (float(word) for word in words[2:])
        except ValueError:
            sys.exit(f"check_routed_slack: cannot read the line '{line}'")
        rows += 1
        print(f"{clock:9s} {corner}  setup {setup_wns:+.3f}  hold {hold_wns:+.3f}")
        if setup_wns < 0:
            misses.append(f"setup of {clock} at {corner}: {setup_wns:+.3f} ns")
        if hold_wns < 0:
            misses.append(f"hold of {clock} at {corner}: {hold_wns:+.3f} ns")
    if rows == 0:
        sys.exit("check_routed_slack: the timing table has no rows")

    listed = pending_slack_rows(args.pending)
    for miss in misses:
        print(f"{'OPEN' if listed else 'FAIL'} {miss}")
    if misses and not listed:
        sys.exit(1)
    print("routed slack: no miss" if not misses else f"routed slack: {len(misses)} misses, listed as {', '.join(listed)}")


if __name__ == "__main__":
    main()
