#!/usr/bin/env python3
# =============================================================================
# check_slvt.py : SLVT share of the standard cells
# =============================================================================

import argparse
import re
import sys

from check_floorplan import read_def

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=35.0, help="percent of cells, at most")
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file)
    counts = {"L": 0, "R": 0, "SL": 0}
    others = []
    for name, component in layout["components"].items():
        master = component["master"]
        if master.startswith(PHYSICAL):
            continue
        flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if flavour:
            counts[flavour.group(1)] += 1
        elif not master.startswith("fakeram"):
            others.append(master)

    if others:
        print(f"FAIL  {len(others)} cells of no known threshold voltage, first {others[0]}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  no standard cells in {arguments.def_file}")
        return 1

    for flavour, count in counts.items():
        print(f"      {flavour:3s} {count:8d} {100.0 * count / total:6.1f}%")
    share = 100.0 * counts["SL"] / total
    passed = share <= arguments.limit
    print(f"{'pass' if passed else 'FAIL':5s} SLVT {share:.1f}% of {total} cells, at most {arguments.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
