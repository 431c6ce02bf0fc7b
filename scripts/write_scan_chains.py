#!/usr/bin/env python3
# =============================================================================
# write_scan_chains.py : scan chain descriptions traced in the netlist
# =============================================================================

import argparse
import gzip
import os
import re
import sys

from write_scan_data import read_chains


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
BRACES = re.compile(r"[{}]")


def read_group(text, start):
    """Return the body of the group whose opening brace is at start, and its end."""
    depth = 0
    for brace in BRACES.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start + 1:brace.start()], brace.start()
    raise SystemExit("unbalanced braces in a Liberty file")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            body, _ = read_group(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "kind": "logic", "data": None, "clock": None}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body, _ = read_group(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1).replace(" ", "") if function else ""
                elif direction and direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                if re.search(r"clock_gate_clock_pin\s*:\s*true", pin_body):
                    cell["clock"] = pin.group(1)
            flop = re.search(r"\bff\s*\([^)]*\)\s*\{([^}]*)\}", body)
            latch = re.search(r"\blatch\s*\([^)]*\)\s*\{([^}]*)\}", body)
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "gate"
            elif flop:
                cell["kind"] = "flop"
                cell["clock"] = re.search(r"clocked_on\s*:\s*\"!?(\w+)", flop.group(1)).group(1)
                cell["data"] = "SI" if "SI" in cell["inputs"] else None
            elif latch:
                cell["kind"] = "latch"
                cell["clock"] = re.search(r"enable\s*:\s*\"!?\(?!?(\w+)", latch.group(1)).group(1)
                cell["data"] = re.search(r"data_in\s*:\s*\"(\w+)", latch.group(1)).group(1)
            cells[match.group(1)] = cell
    return cells


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
NET = r"(\\\S+\s|[^()\s,]+)"


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    inputs = set()
    instances = {}
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] == "input":
            declaration = re.match(r"\s*(\[(\d+):(\d+)\])?\s*(\S+)", words[1])
            name = declaration.group(4)
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
            continue
        if words[0] in KEYWORDS or len(words) < 2:
            continue
        match = re.match(r"(\\\S+|\S+)\s*\((.*)\)\s*$", words[1], flags=re.S)
        if not match:
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*" + NET + r"\s*\)", match.group(2))}
        instances[plain(match.group(1))] = (words[0], pins)
    return inputs, instances


def driver_map(instances, cells):
    drivers = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin in cell["outputs"]:
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return drivers


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------
class Tracer:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.drivers = driver_map(instances, cells)
        self.clock_of = {}

    def through(self, net, stop):
        """Follow net back through buffers and inverters, and return the stage
        that drives it (instance, output pin) or the port, and the inversions."""
        inversions = 0
        for _ in range(64):
            if net in self.ports:
                return ("port", net), inversions
            if net not in self.drivers:
                raise ValueError(f"net {net} has no driver")
            instance, pin = self.drivers[net]
            master, pins = self.instances[instance]
            cell = self.cells[master]
            if cell["kind"] in stop:
                return (instance, pin), inversions
            if cell["kind"] == "gate":
                net = pins[cell["clock"]]
                continue
            inputs = [name for name in cell["inputs"] if name in pins]
            function = cell["outputs"][pin]
            if cell["kind"] != "logic" or len(inputs) != 1 or function.strip("()!") != inputs[0]:
                raise ValueError(f"{instance} ({master}) stands between stages")
            inversions += function.count("!")
            net = pins[inputs[0]]
        raise ValueError(f"no stage found behind net {net}")

    def clock(self, instance):
        if instance not in self.clock_of:
            master, pins = self.instances[instance]
            (kind, port), inversions = self.through(pins[self.cells[master]["clock"]], stop=set())
            if kind != "port":
                raise ValueError(f"clock of {instance} starts at {kind}")
            self.clock_of[instance] = port + ("" if inversions % 2 == 0 else " inverted")
        return self.clock_of[instance]

    def chain(self, scan_in, scan_out):
        """Stages from scan_in to scan_out, and whether scan_out inverts."""
        stages = []
        inversions = 0
        net = scan_out
        while True:
            (instance, pin), count = self.through(net, stop={"flop", "latch"})
            inversions += count
            if instance == "port":
                if pin != scan_in:
                    raise ValueError(f"{scan_out} traces back to {pin}, not {scan_in}")
                break
            master, pins = self.instances[instance]
            cell = self.cells[master]
            inversions += cell["outputs"][pin].count("!") + cell["outputs"][pin].count("IQN")
            stages.append((instance, cell["kind"], self.clock(instance)))
            if cell["data"] is None:
                raise ValueError(f"{instance} ({master}) has no scan input")
            net = pins[cell["data"]]
        stages.reverse()
        return stages, inversions % 2 == 1


# -----------------------------------------------------------------------------
# Description
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain description of the stitch")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=32)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    stitched = read_chains(arguments.chains)
    cells = read_liberty(arguments.liberty)
    ports, instances = read_netlist(arguments.netlist)
    tracer = Tracer(ports, instances, cells)

    faults = []
    summary = []
    sections = []
    for chain in range(arguments.count):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        try:
            stages, inverted = tracer.chain(scan_in, scan_out)
        except ValueError as error:
            faults.append(f"chain {chain}: {error}")
            continue

        # The stitch's own list must match the netlist stage for stage
        expected = [(plain(stage["instance"]), stage["clock"]) for stage in stitched.get(chain, [])]
        traced = [(instance, clock) for instance, _, clock in stages]
        if traced != expected:
            for position, (found, listed) in enumerate(zip(traced + [None] * len(expected),
                                                           expected + [None] * len(traced))):
                if found != listed:
                    faults.append(f"chain {chain}: stage {position + 1} is {found} in the netlist,"
                                  f" {listed} in the stitch description")
                    break
            continue

        flops = [stage for stage in stages if stage[1] == "flop"]
        if inverted != (len(flops) % 2 == 1):
            faults.append(f"chain {chain}: scan_out is {'inverted' if inverted else 'true'} in the netlist,"
                          f" but {len(flops)} flip-flops with QN outputs give the other")
        clocks = []
        for _, _, clock in stages:
            if not clocks or clocks[-1] != clock:
                clocks.append(clock)
        lockups = []
        lines = [f"chain {chain}",
                 f"  scan_in   {scan_in}",
                 f"  scan_out  {scan_out}, {'inverted' if inverted else 'true'}",
                 f"  length    {len(flops)} flip-flops"]
        position = 0
        body = []
        for index, (instance, kind, clock) in enumerate(stages):
            if kind == "latch":
                after = stages[index + 1][2] if index + 1 < len(stages) else scan_out
                lockups.append(instance)
                lines.append(f"  lockup    {instance} after flip-flop {position}, latch clock {clock},"
                             f" {clock} to {after}")
                body.append(f"  {'lockup':<8} {clock:<8} {instance}")
                continue
            position += 1
            body.append(f"  {position:<8} {clock:<8} {instance}")
        lines.append(f"  {'position':<8} {'clock':<8} instance")
        sections.append("\n".join(lines + body))
        summary.append(f"{chain:<6} {scan_in:<13} {scan_out:<14} {len(flops):>6} {len(lockups):>8}  "
                       f"{' to '.join(clocks):<16} {'inverted' if inverted else 'true'}")

    if faults:
        for fault in faults[:20]:
            print(f"fail  {fault}")
        print(f"fail  {len(faults)} faults in {arguments.count} chains")
        return 1

    lengths = [int(line.split()[3]) for line in summary]
    with open(arguments.output, "w") as handle:
        handle.write(f"# Scan chains of {os.path.basename(arguments.netlist)}, traced from each scan_out pin\n"
                     f"# through buffers and inverters, written by scripts/write_scan_chains.py.\n"
                     f"# Flip-flops are listed in shift order, position 1 next to scan_in. Every scan\n"
                     f"# flip-flop has a QN output and inverts, and a lockup latch does not.\n\n")
        handle.write(f"{'chain':<6} {'scan_in':<13} {'scan_out':<14} {'flops':>6} {'lockups':>8}  "
                     f"{'clocks':<16} scan_out\n")
        handle.write("\n".join(summary) + "\n\n")
        handle.write("\n\n".join(sections) + "\n")
    print(f"pass  {arguments.count} chains of {min(lengths)} to {max(lengths)} flip-flops traced in the netlist,"
          f" {sum(lengths)} in all, stitch description matched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
