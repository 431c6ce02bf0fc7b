#!/usr/bin/env python3
# =============================================================================
# write_scan_data.py : chain lengths and polarity for the shift test
# =============================================================================

import argparse
import sys


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:5] != ["chain", "position", "clock", "instance", "inversions"]:
            raise SystemExit(f"{path}: unknown header {' '.join(header)}")
        for number, line in enumerate(handle, start=2):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or not words[0].isdigit():
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position, clock, instance, inversions = words
            chains.setdefault(int(chain), []).append({
                "position": position, "clock": clock, "instance": instance, "inversions": inversions})
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain description of the stitch")
    parser.add_argument("--count", type=int, default=32)
    parser.add_argument("--output", required=True)
    parser.add_argument("--drop", metavar="CHAIN:POSITION",
                        help="leave out one flop and renumber, as a faulty description would read")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(arguments.count)):
        raise SystemExit(f"chains {sorted(chains)[:3]}... found, 0 to {arguments.count - 1} expected")

    if arguments.drop:
        chain, position = arguments.drop.split(":")
        stages = chains[int(chain)]
        stages[:] = [s for s in stages if s["position"] != position]
        flops = 0
        for stage in stages:
            if stage["inversions"] != "lockup":
                flops += 1
                stage["position"] = stage["inversions"] = str(flops)

    # Every scan flip-flop inverts once (QN), lockup latches do not
    lines = []
    for chain in range(arguments.count):
        flops = 0
        for stage in chains[chain]:
            if stage["inversions"] == "lockup":
                continue
            flops += 1
            if stage["position"] != str(flops) or stage["inversions"] != str(flops):
                raise SystemExit(f"chain {chain}: {stage['instance']} is listed at {stage['position']}"
                                 f" with {stage['inversions']} inversions, {flops} expected")
        inverted = flops % 2
        lines.append(f"{inverted:01x}_{flops:06x}")
        print(f"chain {chain:2d}  {flops:5d} flops  "
              f"{sum(s['inversions'] == 'lockup' for s in chains[chain])} lockup  "
              f"{'inverted' if inverted else 'true'}")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
