#!/usr/bin/env python3
# =============================================================================
# write_bump_sources.py : supply feed points of the bump checkerboard
# =============================================================================
"""Print the [power.sources] table for the sign-off configuration.

Bump sites lie on one 50 um checkerboard over the die, VDD where the column and
row indices add to an even number. Each bump is fed at one point, the crossing
of its own net's M9 and M8 straps nearest the site, read from the DEF.
"""

import argparse
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|NEW) (M8|M9) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def read_straps(def_path):
    straps = {"VDD": {"M8": [], "M9": []}, "VSS": {"M8": [], "M9": []}}
    units = 1000.0
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                head = re.match(r"\s*- (\S+)", line)
                if head:
                    net = head.group(1)
                match = STRIPE.search(line)
                if match and net in straps:
                    layer, x, y = match.group(1), int(match.group(2)), int(match.group(3))
                    coordinate = y if layer == "M8" else x
                    straps[net][layer].append(coordinate / units)
    for net in straps:
        for layer in straps[net]:
            if not straps[net][layer]:
                sys.exit(f"error: no {layer} strap of {net} in {def_path}")
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--origin", type=float, nargs=2, default=[17.18, 9.62])
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--columns", type=int, default=6)
    parser.add_argument("--rows", type=int, default=5)
    arguments = parser.parse_args()

    straps = read_straps(arguments.def_path)
    points = {"VDD": [], "VSS": []}
    worst = 0.0
    for row in range(arguments.rows):
        for column in range(arguments.columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            site_x = arguments.origin[0] + column * arguments.pitch
            site_y = arguments.origin[1] + row * arguments.pitch
            x = min(straps[net]["M9"], key=lambda value: abs(value - site_x))
            y = min(straps[net]["M8"], key=lambda value: abs(value - site_y))
            worst = max(worst, abs(x - site_x), abs(y - site_y))
            points[net].append((x, y))

    print(f"# {len(points['VDD'])} VDD and {len(points['VSS'])} VSS bumps, each fed at most "
          f"{worst:.2f} um from its site in x and y")
    print("[power.sources]")
    for net in ("VDD", "VSS"):
        print(f"{net} = [")
        for index in range(0, len(points[net]), 3):
            group = points[net][index:index + 3]
            print("  " + " ".join(f'["M9", {x:7.3f}, {y:7.3f}],' for x, y in group))
        print("]")


if __name__ == "__main__":
    main()
