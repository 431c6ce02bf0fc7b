# =============================================================================
# draw_layout.py : floorplan picture of the routed layout
# =============================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as db

# -----------------------------------------------------------------------------
# Units, macros and pins
# -----------------------------------------------------------------------------
# Legend order follows the data flow from ingress to the ports
UNITS = [
    ("u_ingress",  "ingress",               (214,  39,  40)),
    ("u_repl",     "replicator",            (255, 127,  14)),
    ("u_list",     "list manager",          ( 31, 119, 180)),
    ("u_desc",     "descriptor store",      (148, 103, 189)),
    ("u_inflight", "in-flight table",       ( 23, 190, 207)),
    ("u_switch",   "tag switch",            (227, 119, 194)),
    ("u_dispatch", "dispatcher",            ( 44, 160,  44)),
    ("g_port",     "ports 0 to 15",         (188, 189,  34)),
    ("u_tracker",  "command tracker",       (140,  86,  75)),
    ("u_regs",     "registers",             (174, 199, 232)),
    ("u_mbist",    "memory BIST",           (255, 187, 120)),
    ("u_tap",      "TAP",                   (152, 223, 138)),
    ("",           "clock, reset and scan", ( 96,  96,  96)),
]
TREE = len(UNITS) - 1
UNIT_INDEX = {prefix: index for index, (prefix, _, _) in enumerate(UNITS) if prefix}

# Masters that the picture leaves out, and the SRAM macros
PHYSICAL = re.compile(r"FILLER|TAPCELL|DECAP")
MACRO    = re.compile(r"fakeram")

# Buffer trees and the reset synchronizer are drawn in the tree colour
TREE_CELLS = re.compile(r"clkbuf_|sram_clock|scan_en_|scan_lockup_|u_reset_sync\.")

MACRO_LABELS = [
    (r"u_desc\.g_bank\\\[(\d+)\\\]",        "descriptor\nbank {}"),
    (r"u_list\.g_link\\\[0\\\]",            "ordered and atomic\nnext pointers\neven slots"),
    (r"u_list\.g_link\\\[1\\\]",            "ordered and atomic\nnext pointers\nodd slots"),
    (r"u_list\.g_list_bank\\\[(\d+)\\\]",   "list heads\nand tails {}"),
    (r"u_repl\.",                           "group\ntable"),
    (r"u_switch\.",                         "atomic queues"),
]

# Pin group, its colour (a unit) and the label on the west edge
PIN_GROUPS = [
    (r"port(\d+)_",                 "g_port",  None),
    (r"ing_",                       "u_ingress", "ingress"),
    (r"apb_",                       "u_regs",  "APB"),
    (r"tck|tms|tdi|tdo|trst_n",     "u_tap",   "TAP"),
    (r"scan_",                      "",        "scan"),
    (r"clk|rst_n",                  "",        "clock\nreset"),
]

# -----------------------------------------------------------------------------
# Picture geometry (um, and pixels per um)
# -----------------------------------------------------------------------------
SCALE         = 3.6
SUBSAMPLE     = 4
MARGIN_WEST   = 32.0
MARGIN_EAST   = 4.0
MARGIN_NORTH  = 12.0
MARGIN_SOUTH  = 12.0
LEGEND_HEIGHT = 26.0
PIN_LENGTH    = 2.5
MACRO_TEXT    = 4.0
LINE_PITCH    = 1.3
EDGE_TEXT     = 3.2
LEGEND_TEXT   = 3.2

WHITE       = (255, 255, 255)
CORE_GROUND = (244, 244, 244)
MACRO_FILL  = (226, 226, 226)
MACRO_FRAME = ( 64,  64,  64)
DIE_FRAME   = ( 32,  32,  32)
INK         = (  0,   0,   0)


# =============================================================================
# LEF and DEF
# =============================================================================
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "nets": []}
    section = None
    net = None
    pin = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue

            # Sections
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
                continue
            if words[0] == "DIEAREA":
                design["die"] = tuple(int(words[i]) for i in (2, 3, 6, 7))
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section is None:
                continue

            # Components
            if section == "COMPONENTS":
                if words[0] == "-" and ("PLACED" in words or "FIXED" in words):
                    at = words.index("(")
                    design["components"].append(
                        (words[1], words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4]))
                continue

            # Pins, signal ones alone
            if section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "power": "SPECIAL" in words}
                elif words[0] == "+" and words[1] in ("FIXED", "PLACED") and pin is not None:
                    if not pin["power"]:
                        pin["at"] = (int(words[3]), int(words[4]))
                        design["pins"].append(pin)
                    pin = None
                continue

            # Net connections, up to the first property
            if words[0] == "-":
                net = []
                design["nets"].append(net)
                words = words[2:]
            elif net is None or words[0] != "(":
                net = None
                continue
            index = 0
            while index + 3 < len(words) and words[index] == "(":
                if words[index + 1] != "PIN":
                    net.append(words[index + 1])
                index += 4
            if index < len(words):
                net = None
    return design


# =============================================================================
# Unit of every cell
# =============================================================================
def unit_of(name):
    if TREE_CELLS.match(name):
        return TREE
    prefix = re.split(r"[.\\]", name, maxsplit=1)[0]
    return UNIT_INDEX.get(prefix, -1)


def assign_units(names, nets, max_fanout=48):
    # Synthesis keeps the instance path of registers alone, so every other
    # cell takes the unit that most of its neighbours over nets hold.
    index_of = {name: index for index, name in enumerate(names)}
    units = np.array([unit_of(name) for name in names], dtype=np.int64)

    net_ids = []
    cell_ids = []
    for net_id, members in enumerate(nets):
        if 2 <= len(members) <= max_fanout:
            for name in members:
                cell = index_of.get(name)
                if cell is not None:
                    net_ids.append(net_id)
                    cell_ids.append(cell)
    net_ids = np.array(net_ids)
    cell_ids = np.array(cell_ids)
    degree = np.bincount(net_ids, minlength=len(nets)).astype(float)
    weight = 1.0 / np.maximum(degree[net_ids] - 1.0, 1.0)

    unit_count = len(UNITS)
    while True:
        votes_on_net = np.zeros((len(nets), unit_count))
        labelled = units[cell_ids] >= 0
        np.add.at(votes_on_net, (net_ids[labelled], units[cell_ids[labelled]]), 1.0)
        votes = np.zeros((len(names), unit_count))
        np.add.at(votes, cell_ids, votes_on_net[net_ids] * weight[:, None])

        open_cells = (units < 0) & (votes.sum(axis=1) > 0)
        if not open_cells.any():
            break
        units[open_cells] = votes[open_cells].argmax(axis=1)
    return units


# =============================================================================
# Drawing
# =============================================================================
class Canvas:
    def __init__(self, die, dbu):
        self.dbu = dbu
        self.die = [value / dbu for value in die]
        self.west = self.die[0] - MARGIN_WEST
        self.north = self.die[3] + MARGIN_NORTH
        width = self.die[2] - self.die[0] + MARGIN_WEST + MARGIN_EAST
        height = self.die[3] - self.die[1] + MARGIN_NORTH + MARGIN_SOUTH + LEGEND_HEIGHT
        self.width = int(round(width * SCALE))
        self.height = int(round(height * SCALE))
        self.pixels = np.zeros((self.height, self.width, 3), dtype=np.uint8)
        self.pixels[:] = WHITE
        self.font = db.TextGenerator.default_generator()

    def column(self, x):
        return (x - self.west) * SCALE

    def row(self, y):
        return (self.north - y) * SCALE

    def box(self, x1, y1, x2, y2, colour, frame=None):
        left, right = int(round(self.column(x1))), int(round(self.column(x2)))
        top, bottom = int(round(self.row(y2))), int(round(self.row(y1)))
        right, bottom = max(right, left + 1), max(bottom, top + 1)
        if colour is not None:
            self.pixels[top:bottom, left:right] = colour
        if frame is not None:
            self.pixels[top, left:right] = frame
            self.pixels[bottom - 1, left:right] = frame
            self.pixels[top:bottom, left] = frame
            self.pixels[top:bottom, right - 1] = frame

    def glyphs(self, string, height):
        # Lines are centred on each other, at a hundredth of a pixel
        size = height * SCALE / 0.7 * 100
        region = db.Region()
        for number, line in enumerate(string.split("\n")):
            glyphs = self.font.text(line, 0.01, height * SCALE / 0.7)
            shift = -glyphs.bbox().center().x
            region += glyphs.moved(int(shift), int(-number * LINE_PITCH * size))
        return region

    def text_size(self, string, height):
        box = self.glyphs(string, height).bbox()
        return box.width() / 100 / SCALE, box.height() / 100 / SCALE

    def text(self, string, x, y, height, anchor="centre", vertical=False, colour=INK):
        # Glyph coverage is cut to five levels to keep the palette short
        region = self.glyphs(string, height)
        if vertical:
            region = region.transformed(db.Trans(db.Trans.R90))
        box = region.bbox()
        column, row = self.column(x) * 100, self.row(y) * 100
        if anchor == "centre":
            shift = (column - box.center().x, row + box.center().y)
        elif anchor == "west":
            shift = (column - box.left, row + box.center().y)
        else:
            shift = (column - box.right, row + box.center().y)
        region = region.transformed(db.Trans(db.Trans.M0, int(shift[0]), int(shift[1])))

        box = region.bbox()
        left, top = box.left // 100, box.bottom // 100
        columns, rows = box.width() // 100 + 2, box.height() // 100 + 2
        if left < 0 or top < 0 or left + columns > self.width or top + rows > self.height:
            sys.exit(f"draw_layout: text '{string}' runs off the picture")
        coverage = np.array(region.rasterize(db.Point(left * 100, top * 100), db.Vector(100, 100),
                                             columns, rows)) / 10000.0
        level = np.round(np.clip(coverage, 0.0, 1.0) * 4.0) / 4.0
        area = self.pixels[top:top + rows, left:left + columns].astype(float)
        level = level[:area.shape[0], :area.shape[1], None]
        area = area * (1.0 - level) + np.array(colour, dtype=float) * level
        self.pixels[top:top + rows, left:left + columns] = np.round(area).astype(np.uint8)

    def write_png(self, path, source):
        colours, index = np.unique(self.pixels.reshape(-1, 3), axis=0, return_inverse=True)
        if len(colours) > 256:
            sys.exit(f"draw_layout: {len(colours)} colours, a palette holds 256")
        index = index.reshape(self.height, self.width).astype(np.uint8)
        depth = 4 if len(colours) <= 16 else 8
        if depth == 4:
            padded = np.zeros((self.height, self.width + self.width % 2), dtype=np.uint8)
            padded[:, :self.width] = index
            index = (padded[:, 0::2] << 4) | padded[:, 1::2]
        raw = np.hstack([np.zeros((self.height, 1), dtype=np.uint8), index]).tobytes()

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        header = struct.pack(">IIBBBBB", self.width, self.height, depth, 3, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", header))
            png.write(chunk(b"PLTE", colours.astype(np.uint8).tobytes()))
            png.write(chunk(b"tEXt", b"Software\0scripts/draw_layout.py"))
            png.write(chunk(b"tEXt", b"Source\0" + source.encode()))
            png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            png.write(chunk(b"IEND", b""))
        return len(colours)


def footprint(x, y, orient, size, dbu):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu, y / dbu, x / dbu + width, y / dbu + height


def draw_cells(canvas, boxes, units):
    # Cells are painted on a finer grid, and each pixel takes the unit that
    # covers most of it, or the core ground where cells cover under a quarter.
    fine = SCALE * SUBSAMPLE
    x1, y1, x2, y2 = canvas.die
    columns = int(np.ceil((x2 - x1) * fine))
    rows = int(np.ceil((y2 - y1) * fine))
    grid = np.full((rows, columns), -1, dtype=np.int8)
    for (left, bottom, right, top), unit in zip(boxes, units):
        column1, column2 = int(round((left - x1) * fine)), int(round((right - x1) * fine))
        row1, row2 = int(round((y2 - top) * fine)), int(round((y2 - bottom) * fine))
        grid[row1:row2, column1:max(column2, column1 + 1)] = unit

    rows, columns = rows // SUBSAMPLE, columns // SUBSAMPLE
    blocks = grid[:rows * SUBSAMPLE, :columns * SUBSAMPLE]
    blocks = blocks.reshape(rows, SUBSAMPLE, columns, SUBSAMPLE).transpose(0, 2, 1, 3)
    blocks = blocks.reshape(rows, columns, SUBSAMPLE * SUBSAMPLE)
    counts = np.stack([(blocks == unit).sum(axis=2) for unit in range(len(UNITS))], axis=2)
    winner = counts.argmax(axis=2)
    covered = counts.sum(axis=2) >= SUBSAMPLE * SUBSAMPLE // 4

    palette = np.array([colour for _, _, colour in UNITS], dtype=np.uint8)
    area = np.empty((rows, columns, 3), dtype=np.uint8)
    area[:] = CORE_GROUND
    area[covered] = palette[winner[covered]]
    left, top = int(round(canvas.column(x1))), int(round(canvas.row(y2)))
    canvas.pixels[top:top + rows, left:left + columns] = area


def draw_macros(canvas, macros):
    for name, (left, bottom, right, top) in macros:
        canvas.box(left, bottom, right, top, MACRO_FILL, MACRO_FRAME)
        label = None
        for pattern, text in MACRO_LABELS:
            match = re.match(pattern, name)
            if match:
                label = text.format(*match.groups())
                break
        if label is None:
            sys.exit(f"draw_layout: no label for macro {name}")
        # Largest text up to MACRO_TEXT that fits, read from the south
        length, depth = canvas.text_size(label, 1.0)
        height = min(MACRO_TEXT, 0.85 * (top - bottom) / length, 0.85 * (right - left) / depth)
        canvas.text(label, (left + right) / 2, (bottom + top) / 2, height, vertical=True)


def pin_group(name):
    for pattern, unit, label in PIN_GROUPS:
        match = re.match(pattern, name)
        if match:
            return match, unit, label
    sys.exit(f"draw_layout: pin {name} is in no group")


def draw_pins(canvas, pins, dbu):
    x1, y1, x2, y2 = canvas.die
    spans = {}
    for pin in pins:
        match, unit, label = pin_group(pin["name"])
        colour = UNITS[UNIT_INDEX[unit] if unit else TREE][2]
        x, y = pin["at"][0] / dbu, pin["at"][1] / dbu
        if x - x1 < 1.0:
            canvas.box(x1 - PIN_LENGTH, y - 0.1, x1, y + 0.1, colour)
            edge = "west"
        elif x2 - x < 1.0:
            canvas.box(x2, y - 0.1, x2 + PIN_LENGTH, y + 0.1, colour)
            edge = "east"
        elif y2 - y < 1.0:
            canvas.box(x - 0.1, y2, x + 0.1, y2 + PIN_LENGTH, colour)
            edge = "north"
        else:
            canvas.box(x - 0.1, y1 - PIN_LENGTH, x + 0.1, y1, colour)
            edge = "south"
        if label is None:
            label = f"port {match.group(1)}"
        low, high = spans.get((edge, label), (x if edge in ("north", "south") else y,) * 2)
        position = x if edge in ("north", "south") else y
        spans[(edge, label)] = (min(low, position), max(high, position))

    # Group labels beside their pins
    gap = PIN_LENGTH + 1.5
    for (edge, label), (low, high) in spans.items():
        middle = (low + high) / 2
        if edge == "west":
            canvas.text(label, x1 - gap, middle, EDGE_TEXT, anchor="east")
        elif edge == "east":
            canvas.text(label, x2 + gap, middle, EDGE_TEXT, anchor="west")
        elif edge == "north":
            canvas.text(label, middle, y2 + gap + EDGE_TEXT / 2, EDGE_TEXT)
        else:
            canvas.text(label, middle, y1 - gap - EDGE_TEXT / 2, EDGE_TEXT)


def draw_legend(canvas):
    x1, y1, x2, _ = canvas.die
    columns = 5
    step = (x2 - x1) / columns
    swatch = LEGEND_TEXT
    for index, (prefix, label, colour) in enumerate(UNITS):
        row, column = divmod(index, columns)
        x = x1 + column * step
        y = y1 - MARGIN_SOUTH - 4.0 - row * 2.4 * LEGEND_TEXT
        canvas.box(x, y - swatch / 2, x + swatch, y + swatch / 2, colour)
        canvas.text(label, x + swatch * 1.6, y, LEGEND_TEXT, anchor="west")


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and cell LEFs")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]

    # Cells and macros
    names, boxes, macros = [], [], []
    for name, master, x, y, orient in design["components"]:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"draw_layout: no LEF size for {master}")
        box = footprint(x, y, orient, sizes[master], dbu)
        names.append(name)
        boxes.append(box)
        if MACRO.match(master):
            macros.append((name, box))

    # Macros vote for their unit but are drawn on their own
    units = assign_units(names, design["nets"])
    macro_names = {name for name, _ in macros}
    is_cell = np.array([name not in macro_names for name in names])
    unassigned = int(((units < 0) & is_cell).sum())
    units[units < 0] = TREE
    cell_boxes = [box for box, keep in zip(boxes, is_cell) if keep]

    canvas = Canvas(design["die"], dbu)
    x1, y1, x2, y2 = canvas.die
    canvas.box(x1, y1, x2, y2, CORE_GROUND)
    draw_cells(canvas, cell_boxes, units[is_cell])
    draw_macros(canvas, macros)
    canvas.box(x1, y1, x2, y2, None, DIE_FRAME)
    draw_pins(canvas, design["pins"], dbu)
    draw_legend(canvas)
    colours = canvas.write_png(args.output, args.def_file)

    # Summary
    counts = np.bincount(units[is_cell], minlength=len(UNITS))
    for (prefix, label, _), count in zip(UNITS, counts):
        print(f"draw_layout: {label:24s} {count:7d} cells")
    print(f"draw_layout: {unassigned} cells with no unit among their neighbours, drawn as trees")
    print(f"draw_layout: {len(macros)} macros, {len(design['pins'])} pins, {colours} colours, "
          f"{canvas.width} x {canvas.height} -> {args.output}")


if __name__ == "__main__":
    main()
