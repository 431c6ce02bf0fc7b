#!/usr/bin/env python3
# =============================================================================
# check_chain_balance.py : longest scan chain against the shortest
# =============================================================================

import argparse
import sys

from check_floorplan import number, read_def, read_lef, read_settings, trace_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=5.0, help="percent over the shortest, at most")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    chains = trace_chains(read_def(arguments.def_file), read_lef(arguments.lef), settings)

    expected = int(number(settings, "scan_chains"))
    broken = [chain["input"] for chain in chains if chain["end"] is None or chain["flops"] == 0]
    if len(chains) != expected or broken:
        print(f"FAIL  {expected - len(broken)} of {expected} chains traced from scan_in to scan_out"
              + (f", first broken {broken[0]}" if broken else ""))
        return 1

    lengths = [chain["flops"] for chain in chains]
    shortest, longest = min(lengths), max(lengths)
    excess = 100.0 * (longest - shortest) / shortest
    passed = excess <= arguments.limit
    print(f"{'pass' if passed else 'FAIL':5s} longest chain {longest} flops, shortest {shortest},"
          f" {excess:.2f}% over, at most {arguments.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
