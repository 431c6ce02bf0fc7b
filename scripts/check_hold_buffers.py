#!/usr/bin/env python3
# =============================================================================
# check_hold_buffers.py : hold-buffer share of the cell area
# =============================================================================

import argparse
import re
import sys

from check_floorplan import read_def
from check_utilization import read_lef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=7.0, help="percent of cell area, under")
    # Hold repair names each buffer it inserts hold1, hold2 and so on
    parser.add_argument("--pattern", default=r"hold\d+", help="instance names of hold buffers")
    arguments = parser.parse_args()

    _, masters = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    hold_name = re.compile(arguments.pattern)

    # Cell area as sign-off counts it: cells in rows with signal pins, so
    # taps, fill, decap and macros stay out
    cell_area = hold_area = 0.0
    hold_count = 0
    missing = set()
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            missing.add(component["master"])
            continue
        if not master["class"].startswith("CORE") or not master["signals"]:
            continue
        area = master["size"][0] * master["size"][1]
        cell_area += area
        if hold_name.fullmatch(name):
            hold_area += area
            hold_count += 1

    if missing:
        print(f"FAIL  {len(missing)} masters without a LEF view, first {sorted(missing)[0]}")
        return 1
    if cell_area == 0:
        print(f"FAIL  no standard cells in {arguments.def_file}")
        return 1

    share = 100.0 * hold_area / cell_area
    passed = share < arguments.limit
    print(f"{'pass' if passed else 'FAIL':5s} hold buffers {share:.2f}% of cell area"
          f" ({hold_count} cells, {hold_area:.1f} of {cell_area:.1f} um2), under {arguments.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
