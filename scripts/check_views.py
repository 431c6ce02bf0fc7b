#!/usr/bin/env python3
# =============================================================================
# check_views.py : checks of the hand-off views
# =============================================================================

import argparse
import os
import re
import sys

DESIGN = "tartu_sch"

# A model arc may differ from the flat block by this much (ps)
ARC_TOLERANCE = 2.0

RESULTS = []


def record(check, passed, text):
    RESULTS.append((check, passed, text))


def read(path):
    with open(path) as handle:
        return handle.read()


def read_settings(path):
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", read(path), flags=re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def netlist_ports(path):
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                 read(path), flags=re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def warnings_of(log):
    found = []
    for line in read(log).splitlines():
        match = re.match(r"\[(WARNING|ERROR) (\S+)\]", line)
        if match:
            found.append(line.strip())
        elif re.match(r"(Error|Warning):", line):
            found.append(line.strip())
    return found


# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
def check_sdc(view_dir, work_dir, modes):
    lines = ["Each mode's file is read back on the hand-off netlist with the slow-corner",
             "parasitics. Worst slack and total negative slack (ps) must equal those of",
             "the session that wrote it from the project's constraints.", "",
             f"{'mode':<8} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9}  "
             f"{'read back':>9}  {'warnings':>8}  result"]
    for mode in modes:
        path = os.path.join(view_dir, f"{DESIGN}_{mode}.sdc")
        faults = []
        if not os.path.exists(path):
            record(f"sdc {mode}", False, f"{path} is missing")
            continue
        text = read(path)
        if re.search(r"^\s*source\b", text, flags=re.M):
            faults.append("sources another file")
        if "at_mean_arrival" in text:
            faults.append("calls a procedure of another file")
        try:
            written = read(os.path.join(work_dir, f"sdc_{mode}_written.txt")).split()
            read_back = read(os.path.join(work_dir, f"sdc_{mode}_read.txt")).split()
            warnings = warnings_of(os.path.join(work_dir, f"read_sdc_ss_{mode}.log"))
        except OSError as error:
            record(f"sdc {mode}", False, f"read-back missing: {error}")
            continue
        figures = [written[1], written[2], written[4], written[5]]
        same = written == read_back
        if not same:
            faults.append(f"read back as {' '.join(read_back)}, written as {' '.join(written)}")
        if warnings:
            faults.append(f"{len(warnings)} warnings, first: {warnings[0]}")
        record(f"sdc {mode}", not faults, "; ".join(faults) or "stands alone and reads back equal")
        lines.append(f"{mode:<8} {figures[0]:>10} {figures[1]:>10} {figures[2]:>9} {figures[3]:>9}  "
                     f"{'equal' if same else 'differs':>9}  {len(warnings):>8}  {'pass' if not faults else 'FAIL'}")
    return lines


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
def check_lef(view_dir, ports, settings):
    path = os.path.join(view_dir, f"{DESIGN}.lef")
    text = read(path)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    width, height = float(size.group(1)), float(size.group(2))

    north = {f"port{port}_" for port in settings["north_ports"]}
    south = {f"port{port}_" for port in settings["south_ports"]}
    layers = {"west": settings["pin_layer_west"][0], "north": settings["pin_layer_ns"][0],
              "south": settings["pin_layer_ns"][0]}

    def wanted_edge(pin):
        prefix = pin.split("_")[0] + "_"
        return "north" if prefix in north else "south" if prefix in south else "west"

    faults = []
    counts = {}
    supplies = {}
    seen = set()
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        shapes = re.findall(r"LAYER\s+(\w+)\s*;\s*((?:\s*RECT[^;]*;)+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[pin] = sorted({layer for layer, _ in shapes})
            continue
        seen.add(pin)
        for layer, rects in shapes:
            for rect in re.findall(r"RECT\s+([\d.\s-]+);", rects):
                x1, y1, x2, y2 = (float(value) for value in rect.split())
                edge = ("west" if x1 <= 0.0 else "east" if x2 >= width else
                        "south" if y1 <= 0.0 else "north" if y2 >= height else "inside")
                expected = wanted_edge(pin)
                counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
                if edge != expected or layer != layers[expected]:
                    faults.append(f"{pin} on {layer} at the {edge} edge, {layers[expected]} at the"
                                  f" {expected} edge expected")
    missing = sorted(set(ports) - seen)
    extra = sorted(seen - set(ports))
    if missing or extra:
        faults.append(f"pins differ from the netlist: {len(missing)} missing, {len(extra)} extra")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supplies.get(supply) != ["M9"]:
            faults.append(f"{supply} pins on {supplies.get(supply)}, M9 expected")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, flags=re.M | re.S)
    blocked = set()
    if obstruction:
        for layer, rects in re.findall(r"LAYER\s+(\w+)\s*;((?:\s*RECT[^;]*;)+)", obstruction.group(1)):
            for rect in re.findall(r"RECT\s+([\d.\s-]+);", rects):
                x1, y1, x2, y2 = (float(value) for value in rect.split())
                if x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height:
                    blocked.add(layer)
    routing = [f"M{level}" for level in range(1, 10)]
    if not set(routing) <= blocked:
        faults.append(f"no obstruction over the die on {', '.join(sorted(set(routing) - blocked))}")
    record("lef", not faults, "; ".join(faults[:5]) or
           f"{len(seen)} pins on their edges and layers, supplies on M9, M1 to M9 blocked")

    lines = [f"Outline {width} by {height} um. The signal pins lie on the edges below.", "",
             f"{'edge':<8} {'layer':<6} {'pins':>5}"]
    lines += [f"{edge:<8} {layer:<6} {count:>5}" for (edge, layer), count in sorted(counts.items())]
    lines += ["", f"Supply pins: " + ", ".join(f"{supply} on {' '.join(layer)}" for supply, layer in
                                               sorted(supplies.items())),
              f"Obstructions over the whole die: {', '.join(sorted(blocked))}"]
    return lines


# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------
def read_port_slacks(path):
    slacks = {}
    for line in read(path).splitlines():
        interface, port, direction, setup, hold = line.split()
        slacks[port] = (interface, direction, setup, hold)
    return slacks


def difference(flat, model):
    if "none" in (flat, model):
        return None
    return float(model) - float(flat)


def check_liberty(view_dir, work_dir, ports):
    lines = ["Each model is read back in a wrapper that carries the block's port names and",
             "timed with the functional constraints and propagated clocks. The flat block",
             "is timed the same way. Both count the port budgets from the clock pin, since",
             "the model has no registers, so the slacks (ps) are not those of sign-off.",
             f"A model arc may differ from the flat block by {ARC_TOLERANCE} ps.", ""]
    for corner in ("ss", "ff"):
        path = os.path.join(view_dir, f"{DESIGN}_{corner}.lib")
        faults = []
        text = read(path)
        library = re.search(r"^library\s*\(\s*\"?(\w+)", text, flags=re.M)
        if not library or library.group(1) != f"{DESIGN}_{corner}":
            faults.append("library name")
        pins = set(re.findall(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text))
        if pins != set(ports):
            faults.append(f"pins differ from the netlist ({len(pins)} against {len(ports)})")
        try:
            flat = read_port_slacks(os.path.join(work_dir, f"ports_flat_{corner}.txt"))
            model = read_port_slacks(os.path.join(work_dir, f"ports_model_{corner}.txt"))
            warnings = warnings_of(os.path.join(work_dir, f"read_model_{corner}.log"))
        except OSError as error:
            record(f"liberty {corner}", False, f"read-back missing: {error}")
            continue
        if warnings:
            faults.append(f"{len(warnings)} warnings in the read-back, first: {warnings[0]}")

        lines += [f"{corner.upper()} corner", "",
                  f"{'interface':<9} {'port':<20} {'dir':<4} {'setup flat':>10} {'model':>8} {'diff':>6}"
                  f" {'hold flat':>10} {'model':>8} {'diff':>6}"]
        worst = 0.0
        for port, (interface, direction, setup, hold) in flat.items():
            model_setup, model_hold = model.get(port, (None, None, "none", "none"))[2:]
            setup_difference = difference(setup, model_setup)
            hold_difference = difference(hold, model_hold)
            for value in (setup_difference, hold_difference):
                if value is None:
                    faults.append(f"{port}: no path in one of the two")
                else:
                    worst = max(worst, abs(value))
            lines.append(f"{interface:<9} {port:<20} {'in' if direction == 'input' else 'out':<4} {setup:>10} {model_setup:>8} "
                         f"{'-' if setup_difference is None else f'{setup_difference:+.1f}':>6} {hold:>10} "
                         f"{model_hold:>8} {'-' if hold_difference is None else f'{hold_difference:+.1f}':>6}")
        if worst > ARC_TOLERANCE:
            faults.append(f"a model arc differs by {worst:.1f} ps")
        lines.append("")
        record(f"liberty {corner}", not faults,
               "; ".join(faults[:3]) or f"{len(pins)} pins, arcs within {worst:.1f} ps of the flat block")
    return lines


# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
def net_totals(path):
    totals = {}
    design = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET"):
                words = line.split()
                totals[words[1]] = words[2]
    return design, totals


def check_spef(view_dir):
    designs = {}
    totals = {}
    for corner in ("ss", "ff"):
        designs[corner], totals[corner] = net_totals(os.path.join(view_dir, f"{DESIGN}_{corner}.spef"))
    faults = []
    if set(designs.values()) != {DESIGN}:
        faults.append(f"design names {designs}")
    if totals["ss"] != totals["ff"]:
        differing = sum(1 for net in totals["ss"] if totals["ff"].get(net) != totals["ss"][net])
        faults.append(f"{differing} nets with other totals at FF")
    record("spef", not faults and len(totals["ss"]) > 0,
           "; ".join(faults) or f"{len(totals['ss'])} nets, the same totals at both corners")
    return [f"Both files hold {len(totals['ss'])} nets. The kit has one set of extraction rules,",
            "so each net's total capacitance is the same at both corners."]


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
def check_gds(view_dir, lef_size):
    try:
        import klayout.db as db
    except ImportError:
        record("gds", False, "the layout library of KLayout cannot be loaded")
        return []
    layout = db.Layout()
    layout.read(os.path.join(view_dir, f"{DESIGN}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    faults = []
    if tops != [DESIGN]:
        faults.append(f"top cells {tops}")
    else:
        box = layout.top_cell().dbbox()
        if abs(box.width() - lef_size[0]) > 0.01 or abs(box.height() - lef_size[1]) > 0.01:
            faults.append(f"extent {box.width():.3f} by {box.height():.3f} um against the outline")
    if any(not name.startswith("fakeram") for name in empty):
        faults.append(f"empty cells other than the macros: {[n for n in empty if not n.startswith('fakeram')]}")
    record("gds", not faults, "; ".join(faults) or
           f"top cell {DESIGN}, {layout.cells()} cells, empty macro cells {', '.join(empty)}")
    return [f"Top cell {DESIGN} with {layout.cells()} cells. The macro cells stay empty, since",
            f"the kit has no layout for them: {', '.join(empty)}."]


def lef_size(view_dir):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read(os.path.join(view_dir, f"{DESIGN}.lef")))
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view-dir", required=True)
    parser.add_argument("--work-dir", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--checks", nargs="+", default=["sdc", "lef", "liberty", "spef", "gds"])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    ports = netlist_ports(os.path.join(arguments.view_dir, f"{DESIGN}.v"))
    sections = {}
    steps = {"sdc": ("Constraints", lambda: check_sdc(arguments.view_dir, arguments.work_dir, arguments.modes)),
             "lef": ("Abstract", lambda: check_lef(arguments.view_dir, ports, settings)),
             "liberty": ("Timing models", lambda: check_liberty(arguments.view_dir, arguments.work_dir, ports)),
             "spef": ("Parasitics", lambda: check_spef(arguments.view_dir)),
             "gds": ("Layout", lambda: check_gds(arguments.view_dir, lef_size(arguments.view_dir)))}
    for name in arguments.checks:
        title, step = steps[name]
        try:
            sections[title] = step()
        except (OSError, ValueError, AttributeError) as error:
            record(title.lower(), False, f"cannot be checked: {error}")
            sections[title] = []

    with open(arguments.output, "w") as handle:
        handle.write("# Checks of the hand-off views, written by scripts/check_views.py.\n\n")
        handle.write(f"{'check':<12} {'result':<7} note\n")
        for check, passed, text in RESULTS:
            handle.write(f"{check:<12} {'pass' if passed else 'FAIL':<7} {text}\n")
        for number, (title, lines) in enumerate(sections.items(), start=1):
            handle.write(f"\n{number} {title}\n\n" + "\n".join(lines) + "\n")
    for check, passed, text in RESULTS:
        print(f"{'pass' if passed else 'FAIL'}  {check}: {text}")
    return 0 if RESULTS and all(passed for _, passed, _ in RESULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
