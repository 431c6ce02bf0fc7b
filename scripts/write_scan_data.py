#!/usr/bin/env python3
# =============================================================================
# write_scan_data.py : chain lengths and polarity for the shift test
# =============================================================================

import argparse
import sys


def read_chains(path):
    chains = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if header is None:
                header = words
                if header != ["chain", "position", "clock", "instance"]:
                    raise SystemExit(f"{path}:{number}: unknown header '{line.strip()}'")
                continue
            if len(words) != 4 or not words[0].isdigit():
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position, clock, instance = words
            chains.setdefault(int(chain), []).append(
                {"position": position, "clock": clock, "instance": instance})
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
        stages = [stage for stage in chains[int(chain)] if stage["position"] != position]
        flops = 0
        for stage in stages:
            if stage["position"] != "lockup":
                flops += 1
                stage["position"] = str(flops)
        chains[int(chain)] = stages

    # Every scan flip-flop inverts once (QN), lockup latches do not
    lines = []
    for chain in range(arguments.count):
        flops = lockups = 0
        for stage in chains[chain]:
            if stage["position"] == "lockup":
                lockups += 1
                continue
            flops += 1
            if stage["position"] != str(flops):
                raise SystemExit(f"chain {chain}: {stage['instance']} is listed at {stage['position']},"
                                 f" {flops} expected")
        inverted = flops % 2
        lines.append(f"{inverted:01x}_{flops:06x}")
        print(f"chain {chain:2d}  {flops:5d} flops  {lockups} lockup  {'inverted' if inverted else 'true'}")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
