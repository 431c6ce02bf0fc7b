#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py : sign-off power split by cell group
# =============================================================================

import argparse
import hashlib
import json
import math
import os
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
FLOPS = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATES = re.compile(r"ICG")
BUFFERS = re.compile(r"(BUF|INV|CKINV|HB\d)")
TOP_LEVEL = "(top level)"
TOLERANCE_MW = 0.1

# ASAP7 buffers and inverters drive pin Y
OUTPUT_PIN = "Y"

PARTS = [
    ("macro", "Macro Liberty power"),
    ("added", "Macro load added by the configuration"),
    ("flop", "Flip-flops and latches"),
    ("gate", "Clock gates"),
    ("clock", "Clock tree buffers and inverters"),
    ("buffer", "Other buffers and inverters"),
    ("logic", "Other logic"),
]


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Clock nets of the layout
# -----------------------------------------------------------------------------

PLUS = re.compile(r"(?:^|\s)\+(?:\s|$)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
USE = re.compile(r"\+\s*USE\s+(\w+)")


def clock_drivers(path):
    """Instances whose output pin lies on a net of USE CLOCK."""
    drivers = set()
    clock_nets = 0
    section = False
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not section:
                section = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break

            if text.startswith("- "):
                if net is not None:
                    raise InputError(f"{path}:{number}: net {text.split()[1]} starts inside net {net}")
                net = text.split()[1]
                text = text[2:].lstrip()[len(net):]
                pins, listing, clock = [], True, False
            elif net is None:
                if text:
                    raise InputError(f"{path}:{number}: cannot parse '{text[:80]}'")
                continue

            if listing:
                cut = PLUS.search(text)
                part = text[:cut.start()] if cut else text.rstrip(";")
                found = CONNECTION.findall(part)
                if CONNECTION.sub("", part).strip():
                    raise InputError(f"{path}:{number}: cannot parse the connections of net {net}")
                pins += found
                listing = not cut and not text.endswith(";")
            if "USE" in text:
                use = USE.search(text)
                clock = clock or (use is not None and use.group(1) == "CLOCK")

            if text.endswith(";"):
                if clock:
                    clock_nets += 1
                    drivers.update(instance.replace("\\", "") for instance, pin in pins if pin == OUTPUT_PIN)
                net = None

    if not section:
        raise InputError(f"{path}: no NETS section")
    if net is not None:
        raise InputError(f"{path}: net {net} does not end before END NETS")
    if clock_nets == 0 or not drivers:
        raise InputError(f"{path}: no clock net with a driving cell")
    return drivers


# -----------------------------------------------------------------------------
# Report and configuration
# -----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: cannot read ({error})")
    figures = report.get("checks", {}).get("power", {}).get("figures")
    if not figures:
        raise InputError(f"{path}: no figures of the power check")
    figure = figures.get("power_mw")
    value = figure.get("value") if isinstance(figure, dict) else figure
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise InputError(f"{path}: no power_mw in the power check")
    return report, float(value)


def read_macro_load(path):
    try:
        config = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: cannot read ({error})")
    table = config.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise InputError(f"{path}: no [power.macro_mw] table")
    for cell, value in table.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"{path}: power.macro_mw.{cell} is not a number")
    return table


# -----------------------------------------------------------------------------
# Per-instance table
# -----------------------------------------------------------------------------

def unit_of(instance):
    name = instance.replace("\\", "")
    if "." not in name:
        return TOP_LEVEL
    return re.sub(r"\[[^\]]*\]$", "", name.split(".", 1)[0])


def split_instances(path, drivers, macro_load):
    power = {key: 0.0 for key, _ in PARTS}
    count = {key: 0 for key, _ in PARTS}
    units = {}
    physical = 0
    listed = set()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error})")
    with handle:
        if handle.readline().rstrip("\n").split("\t") != HEADER:
            raise InputError(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                watts = float(fields[5])
                if not all(math.isfinite(float(field)) for field in fields[2:]):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.rstrip()[:80]}'")
            instance, cell = fields[0], fields[1]
            if instance in drivers:
                listed.add(instance)

            if cell.startswith("fakeram"):
                if cell not in macro_load:
                    raise InputError(f"{path}:{number}: macro {cell} has no entry in [power.macro_mw]")
                part = "macro"
                power["added"] += macro_load[cell]
                count["added"] += 1
            elif FLOPS.match(cell):
                part = "flop"
                unit = units.setdefault(unit_of(instance), [0.0, 0])
                unit[0] += watts * 1e3
                unit[1] += 1
            elif CLOCK_GATES.match(cell):
                part = "gate"
            elif BUFFERS.match(cell) and instance in drivers:
                part = "clock"
            elif BUFFERS.match(cell):
                part = "buffer"
            else:
                part = "logic"

            power[part] += watts * 1e3
            if cell.startswith(PHYSICAL):
                physical += 1
            else:
                count[part] += 1

    missing = sorted(drivers - listed)
    if missing:
        raise InputError(f"{path}: {len(missing)} drivers of clock nets are not in the table, first {missing[0]}")
    if count["clock"] == 0:
        raise InputError(f"{path}: no buffer or inverter of the table drives a clock net")
    return power, count, units, physical


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def simple_table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return [border, line(headings), border] + [line(row) for row in rows] + [border]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the run")
    parser.add_argument("--report", required=True, help="report.json of the run")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout the run read")
    parser.add_argument("--out", help="file for the tables")
    parser.add_argument("--limit", type=float, help="most power of the standard cells, mW")
    arguments = parser.parse_args()

    try:
        for path in (arguments.instances, arguments.report, arguments.config, arguments.def_file):
            if not os.path.isfile(path):
                raise InputError(f"{path}: missing")
        report, power_mw = read_report(arguments.report)
        if sha256(arguments.def_file) not in report.get("inputs", {}).values():
            raise InputError(f"{arguments.report}: the run did not read {arguments.def_file}")
        macro_load = read_macro_load(arguments.config)
        drivers = clock_drivers(arguments.def_file)
        power, count, units, physical = split_instances(arguments.instances, drivers, macro_load)
    except InputError as error:
        print(f"FAIL  {error}")
        return 1

    # The table holds Liberty power alone, and the sign-off adds the
    # configuration's macro load to its sum (release 1.0: 123.87 + 26.00 mW).
    total = sum(power.values())
    if abs(total - power_mw) > TOLERANCE_MW:
        print(f"FAIL  the parts add up to {total:.2f} mW, but power_mw of {arguments.report} is {power_mw:.2f} mW")
        return 1

    # Main table
    rows = [[label, f"{count[key]:,}", f"{power[key]:.2f}"] for key, label in PARTS]
    cells = sum(count[key] for key, _ in PARTS[2:])
    rows.append(["Standard cells", f"{cells:,}", f"{sum(power[key] for key, _ in PARTS[2:]):.2f}"])
    rows.append(["Total", "", f"{total:.2f}"])
    folder = os.path.dirname(os.path.normpath(arguments.report)) or "."
    lines = [f".. Generated by scripts/{os.path.basename(__file__)} from the run folder {folder}", ""]
    lines += [f"The power of {report.get('name', 'the run')} ({power_mw:.2f} mW in the sign-off) splits into"
              " these parts:", ""]
    lines += simple_table(["Part", "Cells", "Power (mW)"], rows)
    lines += ["", f"The cell counts leave out {physical:,} fill, tap and decap cells. The per-instance table"
              " holds Liberty power alone, and the configuration's macro load is added to its sum.", ""]

    # Flip-flops by unit
    ordered = sorted(units.items(), key=lambda item: -item[1][0])
    rows = [[f"``{unit}``" if unit != TOP_LEVEL else unit, f"{number:,}", f"{milliwatts:.2f}"]
            for unit, (milliwatts, number) in ordered]
    rows.append(["Total", f"{count['flop']:,}", f"{power['flop']:.2f}"])
    lines += ["Flip-flop and latch power by unit, the first part of the instance name:", ""]
    lines += simple_table(["Unit", "Cells", "Power (mW)"], rows)
    text = "\n".join(lines) + "\n"

    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)

    # Standard-cell target
    if arguments.limit is not None:
        standard = sum(power[key] for key, _ in PARTS[2:])
        verdict = "pass" if standard <= arguments.limit else "FAIL"
        print(f"{verdict}  standard cells {standard:.2f} mW, at most {arguments.limit:g} mW")
        if verdict != "pass":
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
