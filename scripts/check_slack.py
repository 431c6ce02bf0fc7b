#!/usr/bin/env python3
# =============================================================================
# check_slack.py : placed slack against the pending list
# =============================================================================
"""Fail on negative slack in a timing report unless signoff/pending lists it."""

import argparse
import pathlib
import re
import sys

KEYS = {"max": "placed_setup_func", "min": "placed_hold_func"}


def read_slacks(report):
    slacks = {}
    for line in report.read_text().splitlines():
        match = re.fullmatch(r"worst slack (max|min) (\S+)", line.strip())
        if match:
            slacks[match.group(1)] = float(match.group(2))
    missing = [kind for kind in KEYS if kind not in slacks]
    if missing:
        sys.exit(f"check_slack: {report} has no 'worst slack {missing[0]}' line")
    return slacks


def read_pending(pending):
    keys = set()
    for line in pending.read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    arguments = parser.parse_args()

    slacks = read_slacks(arguments.report)
    listed = read_pending(arguments.pending)
    failures = 0
    for kind, key in KEYS.items():
        slack = slacks[kind]
        if slack < 0 and key not in listed:
            print(f"FAIL  {key}  {slack:.1f} ps, not listed in {arguments.pending}")
            failures += 1
        elif slack >= 0 and key in listed:
            print(f"FAIL  {key}  {slack:.1f} ps is met, so its pending row must go")
            failures += 1
        else:
            state = "listed" if slack < 0 else "met"
            print(f"ok    {key}  {slack:.1f} ps, {state}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
