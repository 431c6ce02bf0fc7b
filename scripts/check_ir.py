#!/usr/bin/env python3
# =============================================================================
# check_ir.py : static IR drop at 1.25 times peak power
# =============================================================================

import argparse
import glob
import hashlib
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
        value = re.match(r"\s*(-?[0-9.]+(?:e[-+]?\d+)?) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{item['name']}: no drop in '{item.get('text', '')}'")
        rails[item["name"].split("/", 1)[1]] = float(value.group(1))
    if not rails:
        raise ValueError("the IR check lists no rail")
    return rails


def read_reports(patterns):
    """Each readable report of the given paths or patterns; a plain path must exist."""
    reports = []
    for pattern in patterns:
        paths = sorted(glob.glob(pattern, recursive=True))
        if not paths and not glob.has_magic(pattern):
            raise ValueError(f"report missing: {pattern}")
        for path in paths:
            try:
                reports.append((os.path.getmtime(path), path, json.load(open(path))))
            except (OSError, ValueError) as error:
                raise ValueError(f"{path}: cannot read ({error})")
    return reports


def newest_report(reports, name):
    found = [entry for entry in reports
             if entry[2].get("name") == name and "ir" in entry[2].get("checks", {})]
    return max(found, key=lambda entry: entry[0])[1:] if found else (None, None)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", nargs="+", help="report.json files or patterns",
                        default=["build/signoff-full/report.json", "build/signoff-bist/report.json"])
    parser.add_argument("--def", dest="def_file", help="layout that every report must have read")
    parser.add_argument("--design", default="tartu_sch")
    parser.add_argument("--cases", nargs="+", default=["workload", "bist"])
    parser.add_argument("--scale", type=float, default=1.25, help="on the greater drop of the cases")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, at most")
    arguments = parser.parse_args()

    try:
        reports = read_reports(arguments.reports)
    except ValueError as error:
        print(f"FAIL  {error}")
        return 1
    layout = sha256(arguments.def_file) if arguments.def_file else None

    # Drop of each rail in each case
    worst = {}
    rail_sets = {}
    for case in arguments.cases:
        path, report = newest_report(reports, f"{arguments.design}-{case}")
        if report is None:
            print(f"FAIL  report missing: no IR result of {arguments.design}-{case} in {' '.join(arguments.reports)}")
            return 1
        if layout and layout not in report.get("inputs", {}).values():
            print(f"FAIL  {path} was not made on {arguments.def_file}")
            return 1
        try:
            rails = drops(report)
        except ValueError as error:
            print(f"FAIL  {path}: {error}")
            return 1
        rail_sets[case] = sorted(rails)
        for rail, drop in sorted(rails.items()):
            print(f"      {case:10s} {rail:6s} {drop:6.3f}%   {path}")
            if drop > worst.get(rail, (-1.0, ""))[0]:
                worst[rail] = (drop, case)
    if len({tuple(rails) for rails in rail_sets.values()}) != 1:
        print(f"FAIL  the cases list different rails: {rail_sets}")
        return 1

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
