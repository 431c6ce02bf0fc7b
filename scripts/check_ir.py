#!/usr/bin/env python3
# =============================================================================
# check_ir.py : static IR drop at 1.25 times peak power
# =============================================================================

import argparse
import glob
import json
import os
import re
import sys


def drops(report):
    """Drop in percent of the supply for each rail of the report's IR check."""
    check = report.get("checks", {}).get("ir")
    if not check:
        return None
    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        value = re.match(r"\s*(-?[0-9.]+(?:e-?\d+)?) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{item['name']}: no drop in '{item.get('text', '')}'")
        rails[item["name"].split("/", 1)[1]] = float(value.group(1))
    if not rails:
        raise ValueError("the IR check lists no rail")
    return rails


def newest_report(paths, name):
    found = []
    for path in paths:
        try:
            report = json.load(open(path))
        except (OSError, ValueError):
            continue
        if report.get("name") != name or "ir" not in report.get("checks", {}):
            continue
        found.append((os.path.getmtime(path), path, report))
    return max(found, key=lambda entry: entry[0])[1:] if found else (None, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", nargs="+", default=["build/signoff*/**/report.json"])
    parser.add_argument("--design", default="tartu_sch")
    parser.add_argument("--cases", nargs="+", default=["workload", "bist"])
    parser.add_argument("--scale", type=float, default=1.25, help="on the greater drop of the cases")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, at most")
    arguments = parser.parse_args()

    paths = sorted({path for pattern in arguments.reports for path in glob.glob(pattern, recursive=True)})

    # Drop of each rail in each case
    worst = {}
    for case in arguments.cases:
        path, report = newest_report(paths, f"{arguments.design}-{case}")
        if report is None:
            print(f"FAIL  report missing: no IR result of {arguments.design}-{case} in {' '.join(arguments.reports)}")
            return 1
        try:
            rails = drops(report)
        except ValueError as error:
            print(f"FAIL  {path}: {error}")
            return 1
        for rail, drop in sorted(rails.items()):
            print(f"      {case:10s} {rail:6s} {drop:6.3f}%   {path}")
            if drop > worst.get(rail, (-1.0, ""))[0]:
                worst[rail] = (drop, case)

    # Greater case, scaled
    failures = 0
    for rail, (drop, case) in sorted(worst.items()):
        scaled = arguments.scale * drop
        passed = scaled <= arguments.limit
        failures += not passed
        print(f"{'pass' if passed else 'FAIL':5s} {rail:6s} {scaled:.3f}% at {arguments.scale:g} times the"
              f" {case} case ({drop:.3f}%), at most {arguments.limit:g}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
