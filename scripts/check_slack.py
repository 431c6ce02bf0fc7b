#!/usr/bin/env python3
# =============================================================================
# check_slack.py : layout slack against the pending list
# =============================================================================
"""Fail on negative slack in timing reports unless signoff/pending lists it."""

import argparse
import math
import pathlib
import re
import sys

PLACED_KEYS = {"max": "placed_setup_func", "min": "placed_hold_func"}
CHECK_NAMES = {"max": "setup", "min": "hold"}


class ReportError(Exception):
    pass


def parse_number(text, line, report):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{report}: no number in '{line}'") from None
    if math.isnan(value):
        raise ReportError(f"{report}: no number in '{line}'")
    return value


def read_slacks(report):
    """Worst slack by check, with the pending key of each.

    A report that opens with 'timing STAGE MODE CORNER' holds nothing but the
    worst slack and TNS of each check. The placed report also carries paths
    and the routability estimate, and its keys are fixed.
    """
    if not report.is_file():
        raise ReportError(f"{report} is missing")
    lines = [line.strip() for line in report.read_text().splitlines() if line.strip()]
    header = re.fullmatch(r"timing (\w+) (\w+) (\w+)", lines[0]) if lines else None
    if header:
        stage, mode, corner = header.groups()
        keys = {kind: f"{stage}_{CHECK_NAMES[kind]}_{mode}_{corner}" for kind in CHECK_NAMES}
        lines = lines[1:]
    else:
        keys = dict(PLACED_KEYS)

    slacks = {}
    for line in lines:
        match = re.fullmatch(r"(worst slack|tns) (max|min) (\S+)", line)
        if match:
            value = parse_number(match.group(3), line, report)
            if match.group(1) == "worst slack":
                if match.group(2) in slacks:
                    raise ReportError(f"{report}: second 'worst slack {match.group(2)}' line")
                slacks[match.group(2)] = value
        elif header:
            raise ReportError(f"{report}: unexpected line '{line}'")
    missing = [kind for kind in CHECK_NAMES if kind not in slacks]
    if missing:
        raise ReportError(f"{report} has no 'worst slack {missing[0]}' line")
    return {keys[kind]: slacks[kind] for kind in CHECK_NAMES}


def read_pending(pending):
    keys = set()
    for line in pending.read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def judge(key, failing, figure, listed, pending):
    """One result line; true where the item fails the check."""
    if failing and key not in listed:
        print(f"FAIL  {key}  {figure}, not listed in {pending}")
        return True
    if not failing and key in listed:
        print(f"FAIL  {key}  {figure} is met, so its pending row must go")
        return True
    state = "listed" if failing else "met"
    print(f"ok    {key}  {figure}, {state}")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    arguments = parser.parse_args()

    listed = read_pending(arguments.pending)
    failures = 0
    for report in arguments.report:
        try:
            slacks = read_slacks(report)
        except ReportError as error:
            print(f"FAIL  {error}")
            failures += 1
            continue
        for key, slack in slacks.items():
            failures += judge(key, slack < 0, f"{slack:.1f} ps", listed, arguments.pending)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
