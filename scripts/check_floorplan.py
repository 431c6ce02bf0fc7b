#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# =============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

def tcl_list(text):
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_settings(path):
    settings = {}
    text = re.sub(r"#[^\n]*", "", open(path).read())
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end - 1]
        else:
            end = text.index("\n", start)
            settings[match.group(1)] = text[start:end].strip()
        position = end
    return settings


def number(settings, name):
    if name not in settings:
        raise SystemExit(f"setting {name} is missing")
    return float(settings[name])


# -----------------------------------------------------------------------------
# LEF and DEF
# -----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name, pin, direction = None, None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            if name and pin and "DIRECTION" in words:
                masters[name]["pins"][pin] = words[words.index("DIRECTION") + 1]
            if name and pin and "END" in words and words[words.index("END") + 1:][:1] == [pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def statements(lines):
    buffer = []
    for line in lines:
        if line.startswith("END ") and not buffer:
            yield line
            continue
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    with open(path) as handle:
        for statement in statements(handle):
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                layout["dbu"] = int(words[3])
            elif head == "DIEAREA":
                values = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                layout["die"] = values[:4]
            elif head == "ROW":
                site, x, y, columns, rows = words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9])
                step = int(words[11])
                layout["rows"].append((x, y, x + columns * step, y))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
            elif head == "END":
                section = None
            elif head == "-" and section == "COMPONENTS":
                name, master = words[1], words[2]
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                layout["components"][name] = {
                    "master": master,
                    "status": place.group(1) if place else "UNPLACED",
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                    "orient": place.group(4) if place else None,
                }
            elif head == "-" and section == "PINS":
                name = words[1]
                layer = re.search(r"\+ LAYER (\w+)", statement)
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                layout["pins"][name] = {
                    "layer": layer.group(1) if layer else None,
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                    "special": "+ SPECIAL" in statement,
                }
            elif head == "-" and section == "NETS":
                name = words[1]
                body = statement.split("+")[0]
                layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body)
    return layout


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, passed, name, detail):
        status = "pass" if passed else "FAIL"
        print(f"{status:5s} {name:24s} {detail}")
        if not passed:
            self.failures += 1


def port_names(layout, patterns):
    names = []
    for pattern in patterns:
        group = [n for n in layout["pins"] if fnmatch.fnmatchcase(n, pattern)]
        names += sorted(group)
    return names


def trace_chains(layout, masters, settings):
    """Follow each scan input through flops, lockup latches and buffers."""
    loads = defaultdict(list)
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            loads[net].append((instance, pin))
    output_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = masters.get(layout["components"][instance]["master"], {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                output_net[(instance, pin)] = net
    pin_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_net[pin] = net

    def is_scan_flop(instance):
        return layout["components"][instance]["master"].startswith("SDFH")

    def is_lockup(instance):
        return layout["components"][instance]["master"].startswith("DLL")

    def is_repeater(instance):
        master = masters.get(layout["components"][instance]["master"], {})
        directions = sorted(master.get("pins", {}).get(p) for p in master.get("pins", {})
                            if p not in ("VDD", "VSS"))
        return directions == ["INPUT", "OUTPUT"] and not is_lockup(instance)

    def next_stage(net, seen):
        """Scan pins reached from a net through repeaters."""
        found = []
        for instance, pin in loads[net]:
            if instance == "PIN":
                found.append(("port", pin))
            elif pin == "SI" and is_scan_flop(instance):
                found.append(("flop", instance))
            elif pin == "D" and is_lockup(instance):
                found.append(("lockup", instance))
            elif is_repeater(instance) and instance not in seen:
                seen.add(instance)
                master = masters[layout["components"][instance]["master"]]
                out = [p for p, d in master["pins"].items() if d == "OUTPUT"][0]
                if (instance, out) in output_net:
                    found += next_stage(output_net[(instance, out)], seen)
        return found

    chains = []
    count = int(number(settings, "scan_chains"))
    scan_in, scan_out = settings["scan_in_port"], settings["scan_out_port"]
    for index in range(count):
        name_in, name_out = f"{scan_in}[{index}]", f"{scan_out}[{index}]"
        flops, lockups, end, latches = 0, 0, None, []
        net = pin_net.get(name_in)
        visited = set()
        while net is not None:
            stages = [s for s in next_stage(net, set()) if s[0] != "port" or s[1] == name_out]
            stages = [s for s in stages if s[0] == "port" or s[1] not in visited]
            scan_stages = [s for s in stages if s[0] != "port"]
            if scan_stages:
                kind, instance = scan_stages[0]
                visited.add(instance)
                if kind == "flop":
                    flops += 1
                    net = output_net.get((instance, "QN"))
                else:
                    lockups += 1
                    latches.append(layout["components"][instance]["master"])
                    net = output_net.get((instance, "Q"))
            else:
                end = name_out if stages else None
                net = None
        chains.append({"input": name_in, "end": end, "flops": flops, "lockups": lockups,
                       "latches": latches})
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    dbu = layout["dbu"]
    checks = Checks()

    # Outline
    core = [min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[2] for r in layout["rows"]),
            max(r[3] for r in layout["rows"]) + round(number(settings, "row_height") * dbu)]
    core_width, core_height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    aspect = core_width / core_height
    target_aspect = number(settings, "core_aspect")
    checks.expect(abs(aspect - target_aspect) <= 0.01 * target_aspect, "core aspect",
                  f"{core_width:.2f} x {core_height:.2f} um, {aspect:.3f} against {target_aspect}")

    # Utilization of cells, taps and macros over the core
    missing = sorted({c["master"] for c in layout["components"].values() if c["master"] not in masters})
    checks.expect(not missing, "cell views", f"{len(missing)} masters without a LEF view {missing[:3]}")
    cell_area = macro_area = 0.0
    unplaced = 0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        if component["status"] == "UNPLACED":
            unplaced += 1
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif not re.match(r"CORE SPACER|CORE ANTENNACELL", master["class"]) and \
                not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += area
    utilization = (cell_area + macro_area) / (core_width * core_height)
    low, high = number(settings, "check_utilization_low"), number(settings, "core_utilization")
    checks.expect(low <= utilization <= high, "utilization",
                  f"{100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2),"
                  f" placed layouts lie within {100 * low:.0f} to {100 * high:.0f}%")
    checks.expect(unplaced == 0, "placement", f"{unplaced} unplaced instances")

    # Macros: orientation, core, bands, manufacturing grid, overlaps
    band = number(settings, "band_width") * dbu
    boxes = []
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if not master or not master["class"].startswith("BLOCK"):
            continue
        width, height = (round(v * dbu) for v in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        boxes.append((name, box))
        checks.expect(component["orient"] == "N", "macro orientation", f"{name} {component['orient']}")
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        checks.expect(inside, "macro in core", f"{name} at {box[0] / dbu:.3f} {box[1] / dbu:.3f}")
        clear = box[1] >= core[1] + band and box[3] <= core[3] - band
        checks.expect(clear, "macro out of bands",
                      f"{name} spans {box[1] / dbu:.2f} to {box[3] / dbu:.2f} um,"
                      f" bands below {(core[1] + band) / dbu:.2f} and above {(core[3] - band) / dbu:.2f}")
        checks.expect(component["status"] == "FIXED", "macro fixed", f"{name} {component['status']}")
    for index, (first, a) in enumerate(boxes):
        for second, b in boxes[index + 1:]:
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            if overlap:
                checks.expect(False, "macro overlap", f"{first} and {second}")
    checks.expect(len(boxes) == int(number(settings, "check_macro_count")), "macro count",
                  f"{len(boxes)} macros")

    # Pins: sides and port order
    die = layout["die"]
    def edge_of(pin):
        if pin["x"] is None:
            return "none"
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        return min(distances, key=distances.get)

    signal_pins = {n: p for n, p in layout["pins"].items() if not p["special"]}
    expected_edge = {}
    for group in tcl_list(settings["west_groups"]):
        for name in port_names(layout, tcl_list(group)):
            expected_edge[name] = "west"
    for edge, numbers in (("north", settings["north_ports"]), ("south", settings["south_ports"])):
        previous_right, previous_port = None, None
        for port in tcl_list(numbers):
            names = port_names(layout, [f"port{port}_*"])
            for name in names:
                expected_edge[name] = edge
            xs = [signal_pins[n]["x"] for n in names if signal_pins[n]["x"] is not None]
            if not xs:
                checks.expect(False, "port order", f"port {port} has no placed pins")
                continue
            if previous_right is not None:
                checks.expect(min(xs) > previous_right, "port order",
                              f"port {port} starts at {min(xs) / dbu:.2f} um, port {previous_port}"
                              f" ends at {previous_right / dbu:.2f} um on the {edge} edge")
            previous_right, previous_port = max(xs), port
    wrong = [n for n, p in signal_pins.items() if edge_of(p) != expected_edge.get(n)]
    checks.expect(not wrong, "pin sides",
                  f"{len(signal_pins) - len(wrong)} of {len(signal_pins)} pins on their edge"
                  + (f", first misplaced {wrong[0]} on {edge_of(signal_pins[wrong[0]])}" if wrong else ""))

    # Routing layers
    layer_number = lambda layer: int(layer[1:]) if layer and re.fullmatch(r"M\d+", layer) else 99
    top_signal = layer_number(settings["signal_layers"].split("-")[1])
    checks.expect(top_signal <= 7, "signal layers", f"signals on {settings['signal_layers']}, M7 at most")
    high_pins = [n for n, p in signal_pins.items() if layer_number(p["layer"]) > 7]
    checks.expect(not high_pins, "pin layers", f"{len(high_pins)} signal pins above M7")

    # Scan chains
    chains = trace_chains(layout, masters, settings)
    lengths = [c["flops"] for c in chains]
    broken = [c["input"] for c in chains if c["end"] is None or c["flops"] == 0]
    checks.expect(len(chains) == int(number(settings, "scan_chains")) and not broken, "scan chains",
                  f"{len(chains) - len(broken)} of {len(chains)} chains run from scan_in to scan_out"
                  + (f", first broken {broken[0]}" if broken else ""))
    if lengths:
        checks.expect(max(lengths) - min(lengths) <= 1, "chain balance",
                      f"{min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all,"
                      f" {sum(c['lockups'] for c in chains)} lockup latches")
    wrong_latches = [m for c in chains for m in c["latches"] if m != settings["lockup_master"]]
    checks.expect(not wrong_latches, "lockup latches",
                  f"{len(wrong_latches)} lockup latches not {settings['lockup_master']}"
                  + (f", such as {wrong_latches[0]}" if wrong_latches else ""))
    scan_flops = sum(1 for c in layout["components"].values() if c["master"].startswith("SDFH"))
    checks.expect(scan_flops == sum(lengths), "flops on chains",
                  f"{sum(lengths)} of {scan_flops} scan flip-flops")

    print(f"{checks.failures} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
