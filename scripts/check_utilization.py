#!/usr/bin/env python3
# =============================================================================
# check_utilization.py : core utilization of the routed layout
# =============================================================================

import argparse
import pathlib
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def lef_tokens(path):
    text = re.sub(r"#[^\n]*", " ", open(path).read())
    text = re.sub(r'"[^"]*"', " ", text)
    text = re.sub(r"(?s)PROPERTYDEFINITIONS.*?END\s+PROPERTYDEFINITIONS", " ", text)
    return text.replace(";", " ; ").split()


def read_lef(paths):
    """Sites with their sizes, and masters with class, size and signal pin count."""
    sites, masters = {}, {}
    for path in paths:
        tokens = lef_tokens(path)
        site = macro = pin = None
        index = 0
        while index < len(tokens):
            word = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if macro is None and site is None:
                if word == "SITE":
                    site = following
                    index += 1
                elif word == "MACRO":
                    macro = following
                    masters[macro] = {"class": "", "size": None, "signals": 0}
                    index += 1
            elif site is not None:
                if word == "SIZE":
                    sites[site] = (float(tokens[index + 1]), float(tokens[index + 3]))
                    index += 3
                elif word == "END" and following == site:
                    site = None
                    index += 1
            elif pin is not None:
                if word == "USE":
                    use = following
                    index += 1
                elif word == "END" and following == pin:
                    masters[macro]["signals"] += use not in SUPPLY_USES
                    pin = None
                    index += 1
            else:
                if word == "CLASS":
                    end = tokens.index(";", index)
                    masters[macro]["class"] = " ".join(tokens[index + 1:end])
                    index = end
                elif word == "SIZE":
                    masters[macro]["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                    index += 3
                elif word == "PIN":
                    pin, use = following, "SIGNAL"
                    index += 1
                elif word == "END" and following == macro:
                    macro = None
                    index += 1
            index += 1
    return sites, masters


# -----------------------------------------------------------------------------
# DEF, up to the end of the components
# -----------------------------------------------------------------------------

def read_def(path):
    layout = {"dbu": None, "rows": [], "components": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";") and not statement.strip().startswith("END"):
                continue
            words = statement.split()
            statement = ""
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO columns BY rows STEP dx dy
                layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                       int(words[9]), int(words[11]), int(words[12])))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (PLACED|FIXED|COVER) ", " ".join(words)) is not None
                layout["components"].append((words[1], words[2], placed))
    if layout["dbu"] is None or not layout["rows"]:
        raise ValueError(f"{path} has no UNITS or no ROW")
    return layout


def core_box(layout, sites):
    """Bounding box of the rows, in um."""
    dbu = layout["dbu"]
    boxes = []
    for site, x, y, columns, rows, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise ValueError(f"site {site} of the rows has no LEF view")
        width, height = sites[site]
        x_end = x / dbu + (columns - 1) * step_x / dbu + width
        y_end = y / dbu + (rows - 1) * step_y / dbu + height
        boxes.append((x / dbu, y / dbu, x_end, y_end))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    # The specification states 66% and no tolerance, so the bar is exact
    parser.add_argument("--limit", type=float, default=66.0, help="percent of the core, at most")
    # With a pending list, a miss that it lists as 'utilization' passes, and a
    # listed row under which nothing fails is an error
    parser.add_argument("--pending", type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        sites, masters = read_lef(arguments.lef)
        layout = read_def(arguments.def_file)
        core = core_box(layout, sites)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        return 1

    # Logic cells, taps and macros count, fill and decap do not
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "left out": 0.0}
    counts = dict.fromkeys(areas, 0)
    missing = set()
    for name, master_name, placed in layout["components"]:
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            missing.add(master_name)
            continue
        kind = master["class"]
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind.startswith("CORE") and master["signals"]:
            group = "cells"
        elif "WELLTAP" in kind and placed:
            group = "taps"
        else:
            group = "left out"
        areas[group] += master["size"][0] * master["size"][1]
        counts[group] += 1

    if missing:
        print(f"FAIL  {len(missing)} masters without a LEF view, first {sorted(missing)[0]}")
        return 1
    if counts["cells"] == 0:
        print(f"FAIL  no logic cells in {arguments.def_file}")
        return 1

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / core_area
    for group in areas:
        print(f"      {group:9s} {counts[group]:8d} {areas[group]:12.1f} um2")
    print(f"      core      {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2")
    met = utilization <= arguments.limit
    listed = False
    if arguments.pending is not None:
        try:
            rows = arguments.pending.read_text().splitlines()
        except OSError as error:
            print(f"FAIL  {error}")
            return 1
        listed = any(row.split()[:1] == ["utilization"] for row in rows)
    figure = f"utilization {utilization:.2f}% of the core, at most {arguments.limit:g}%"
    if met and listed:
        print(f"FAIL  {figure}, so the pending row must go")
        return 1
    if not met and listed:
        print(f"listed {figure}, a miss that {arguments.pending} lists")
        return 0
    print(f"{'pass' if met else 'FAIL':5s} {figure}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
