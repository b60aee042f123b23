#!/usr/bin/env python3
"""Current density of the VDD and VSS wires and vias at 1.25 times the virus power, from the
sign-off run's current files and the final DEF, held to half of the kit's DC limits."""

import argparse
import csv
import math
import os
import sys
import time
from collections import defaultdict

from measure_ir import lef_files

SCALE = 1.25
# The kit rates its limits for 11 years at 105 C. The slow corner runs at 125 C, above that
# rating, so a supply wire or via may carry only half of the kit's figure.
DERATE = 0.5
EPSILON = 0.002
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
EXAMPLES = 5

# SG13G2 Process Specification, Rev. 1.2, section 2.15, in mA per um of width. Narrow lines
# get a flat figure in mA instead: (narrowest, widest, mA).
WIRE_LIMITS = {
    "Metal1": (1.0, (0.16, 0.36, 0.36)),
    "Metal2": (2.0, (0.2, 0.3, 0.6)),
    "Metal3": (2.0, (0.2, 0.3, 0.6)),
    "Metal4": (2.0, (0.2, 0.3, 0.6)),
    "Metal5": (2.0, (0.2, 0.3, 0.6)),
    "TopMetal1": (15.0, None),
    "TopMetal2": (16.0, None),
}
# Same section, mA per cut
CUT_LIMITS = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
         "TopMetal1", "TopVia2", "TopMetal2"]
CUT_BETWEEN = {(STACK[index - 1], STACK[index + 1]): STACK[index] for index in range(1, len(STACK) - 1, 2)}
# Spatial hash buckets, small where the cell pins crowd
BUCKET_UM = {"Metal1": 2.0, "Metal2": 5.0, "Metal3": 5.0, "Metal4": 5.0, "Metal5": 5.0}
DEFAULT_BUCKET_UM = 10.0
VIA_REACH_UM = 10.0


class Unreadable(Exception):
    pass


def wire_limit_ma(layer, width):
    density, narrow = WIRE_LIMITS[layer]
    if narrow and narrow[0] - EPSILON <= width <= narrow[1] + EPSILON:
        return narrow[2]
    return density * width


# Cell pins from the LEFs

def read_lefs(paths):
    # Per macro its size and, per pin, the port rectangles as (layer, x0, y0, x1, y1)
    macros = {}
    for path in paths:
        name = macro = pin = layer = None
        obstruction = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "MACRO":
                    name, macro, pin = words[1], {"size": None, "pins": {}, "unread": {}}, None
                    macros[name] = macro
                    origin = (0.0, 0.0)
                elif macro is None:
                    continue
                elif words[0] == "ORIGIN":
                    origin = (float(words[1]), float(words[2]))
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"].setdefault(pin, [])
                elif words[0] == "OBS":
                    obstruction = True
                elif words[0] == "END":
                    if len(words) == 1:
                        obstruction = False
                    elif words[1] == name:
                        macro = pin = None
                    elif words[1] == pin:
                        pin = None
                elif obstruction or pin is None:
                    continue
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = [float(value) for value in words[3 if words[1] == "MASK" else 1:][:4]]
                    xs = sorted((values[0] + origin[0], values[2] + origin[0]))
                    ys = sorted((values[1] + origin[1], values[3] + origin[1]))
                    macro["pins"][pin].append((layer, xs[0], ys[0], xs[1], ys[1]))
                elif words[0] in ("POLYGON", "VIA"):
                    macro["unread"][pin] = f"{path}:{number}: {words[0]} in pin {pin} of {name}"
    return macros


def place(rect, size, x, y, orient):
    # A cell rectangle in die coordinates, for the DEF orientations
    width, height = size
    x0, y0, x1, y1 = rect
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        corners.append({"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py),
                        "FS": (px, height - py), "W": (height - py, px), "E": (py, width - px),
                        "FW": (py, px), "FE": (height - py, width - px)}[orient])
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


# Layout from the DEF

def def_statements(path, sections):
    # Statements of the named sections, each as its list of words
    found = {name: [] for name in sections}
    current = None
    words = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                head = line.split(None, 1)
                if head and head[0] in found and not line.startswith("END"):
                    current = head[0]
                    words = []
                continue
            if line.startswith("END " + current):
                current = None
                continue
            for word in line.split():
                if word == ";":
                    found[current].append(words)
                    words = []
                elif word.endswith(";") and word != ";":
                    words.append(word[:-1])
                    found[current].append(words)
                    words = []
                else:
                    words.append(word)
    return found


def option(words, key, count):
    if key not in words:
        return None
    index = words.index(key)
    return words[index + 1:index + 1 + count]


def read_vias(statements, units):
    # Per via its cut layer, number of cuts, and its rectangles on the layers below and above
    vias = {}
    for words in statements:
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        layers = option(words, "LAYERS", 3)
        if layers:
            if option(words, "PATTERN", 1):
                raise Unreadable(f"via {name} has a cut PATTERN, which is not handled")
            cut = [int(v) / units for v in option(words, "CUTSIZE", 2)]
            spacing = [int(v) / units for v in option(words, "CUTSPACING", 2)]
            enclosure = [int(v) / units for v in option(words, "ENCLOSURE", 4)]
            rows, columns = [int(v) for v in option(words, "ROWCOL", 2) or (1, 1)]
            origin = [int(v) / units for v in option(words, "ORIGIN", 2) or (0, 0)]
            offset = [int(v) / units for v in option(words, "OFFSET", 4) or (0, 0, 0, 0)]
            half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
            half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2

            def metal(enclose_x, enclose_y, shift_x, shift_y):
                cx, cy = origin[0] + shift_x, origin[1] + shift_y
                return (cx - half_x - enclose_x, cy - half_y - enclose_y, cx + half_x + enclose_x,
                        cy + half_y + enclose_y)

            vias[name] = {"cut": layers[1], "cuts": rows * columns,
                          "layers": {layers[0]: metal(enclosure[0], enclosure[1], offset[0], offset[1]),
                                     layers[2]: metal(enclosure[2], enclosure[3], offset[2], offset[3])}}
            continue
        rects = defaultdict(list)
        for index, word in enumerate(words):
            if word == "RECT" and index + 1 < len(words):
                layer = words[index + 1]
                values = [int(v) / units for v in words[index + 2:index + 10] if v not in ("(", ")")][:4]
                rects[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                     max(values[0], values[2]), max(values[1], values[3])))
        cuts = [layer for layer in rects if layer in CUT_LIMITS]
        if len(cuts) != 1:
            raise Unreadable(f"via {name}: no single cut layer among {sorted(rects)}")
        vias[name] = {"cut": cuts[0], "cuts": len(rects[cuts[0]]),
                      "layers": {layer: (min(r[0] for r in boxes), min(r[1] for r in boxes),
                                         max(r[2] for r in boxes), max(r[3] for r in boxes))
                                 for layer, boxes in rects.items() if layer not in CUT_LIMITS}}
    return vias


def points_of(words, units):
    # Routing points up to the first word that is not a point, with * for a repeated coordinate
    points = []
    index = 0
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        values = words[index + 1:end]
        x = points[-1][0] if values[0] == "*" else int(values[0]) / units
        y = points[-1][1] if values[1] == "*" else int(values[1]) / units
        points.append((x, y))
        index = end + 1
    return points, words[index:]


def read_def(path):
    sections = def_statements(path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break
    if units is None or not sections["COMPONENTS"] or not sections["SPECIALNETS"]:
        raise Unreadable(f"{path} has no UNITS, COMPONENTS or SPECIALNETS section")
    return {"path": path, "sections": sections, "units": units, "vias": read_vias(sections["VIAS"], units)}


class Layout:
    """Shapes of one net per metal layer, and its via arrays per cut layer."""

    def __init__(self, design, net, macros):
        self.net = net
        self.shapes = defaultdict(list)
        self.cell_pins = defaultdict(list)
        self.vias = defaultdict(list)
        self.read(design, macros)
        self.index()

    def read(self, design, macros):
        sections, units, via_types = design["sections"], design["units"], design["vias"]
        statement = next((words for words in sections["SPECIALNETS"] if words[:2] == ["-", self.net]), None)
        if statement is None:
            raise Unreadable(f"no special net {self.net} in {design['path']}")
        head = statement[2:statement.index("+")] if "+" in statement else statement[2:]
        connections = [(head[index + 1], head[index + 2]) for index in range(0, len(head) - 3, 4)
                       if head[index] == "("]

        # Special wires and vias
        body = statement[len(head) + 2:]
        starts = [index for index, word in enumerate(body) if word in ("ROUTED", "NEW", "FIXED", "COVER")]
        for number, start in enumerate(starts):
            words = body[start + 1:starts[number + 1] if number + 1 < len(starts) else len(body)]
            layer, width = words[0], int(words[1]) / units
            rest = words[2:]
            while rest and rest[0] == "+":
                rest = rest[3:] if rest[1] in ("SHAPE", "STYLE", "MASK") else rest[1:]
            points, rest = points_of(rest, units)
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                half = width / 2
                if ay == by:
                    box = (min(ax, bx), ay - half, max(ax, bx), ay + half)
                elif ax == bx:
                    box = (ax - half, min(ay, by), ax + half, max(ay, by))
                else:
                    raise Unreadable(f"{self.net}: a diagonal special wire on {layer} at ({ax}, {ay})")
                self.add(layer, box, None)
            if rest and rest[0] != "+":
                if rest[0] not in via_types:
                    raise Unreadable(f"{self.net}: via {rest[0]} is not defined in the VIAS section")
                if "DO" in rest:
                    raise Unreadable(f"{self.net}: via array {rest[0]} with DO is not handled")
                x, y = points[-1]
                via = via_types[rest[0]]
                shifted = {metal: (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                           for metal, box in via["layers"].items()}
                for metal, box in shifted.items():
                    self.add(metal, box, None)
                self.vias[via["cut"]].append((x, y, via["cuts"], shifted))

        # The net's own pins, which the sign-off run turns into wires
        for words in sections["PINS"]:
            if option(words, "NET", 1) != [self.net]:
                continue
            if "POLYGON" in words or "VIA" in words:
                raise Unreadable(f"{self.net}: pin {words[1]} has a POLYGON or VIA, which is not handled")
            ports = []
            for index, word in enumerate(words):
                if word == "LAYER":
                    values = [int(v) / units for v in words[index + 2:index + 10] if v not in ("(", ")")][:4]
                    ports.append([words[index + 1], values, None])
                elif word in ("FIXED", "PLACED", "COVER") and ports and words[index + 1] == "(":
                    location = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
                    for port in ports:
                        if port[2] is None:
                            port[2] = location
            for layer, values, location in ports:
                if location is None:
                    raise Unreadable(f"{self.net}: pin {words[1]} has a shape with no placement")
                x, y, orient = location
                box = place(values, (0.0, 0.0), x, y, orient)
                self.add(layer, box, None)

        # Pins of the cells on the net
        everywhere = set()
        named = defaultdict(set)
        for instance, pin in connections:
            if instance == "*":
                everywhere.add(pin)
            elif instance != "PIN":
                named[instance].add(pin)
        missing = set()
        for words in sections["COMPONENTS"]:
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            pins = everywhere | named.get(name, set())
            if master not in macros:
                missing.add(master)
                continue
            shapes = [(pin, macros[master]["pins"][pin]) for pin in pins if pin in macros[master]["pins"]]
            if not shapes:
                continue
            for pin, _ in shapes:
                if pin in macros[master]["unread"]:
                    raise Unreadable(f"{macros[master]['unread'][pin]} is not handled")
            if macros[master]["size"] is None:
                raise Unreadable(f"the LEF gives no SIZE for {master}")
            location = None
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    index = words.index(key)
                    location = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
            if location is None:
                raise Unreadable(f"{self.net}: {name} is on the net but not placed")
            for pin, rects in shapes:
                label = f"{name} {pin}"
                for layer, *rect in rects:
                    self.add(layer, place(rect, macros[master]["size"], *location), label)
        if missing:
            raise Unreadable(f"no LEF for the cells {', '.join(sorted(missing))}")

    def add(self, layer, box, cell_pin):
        self.shapes[layer].append(box)
        self.cell_pins[layer].append(cell_pin)

    def index(self):
        # Spatial hashing: every shape goes into each bucket it touches
        self.grids = {}
        for layer, boxes in self.shapes.items():
            size = BUCKET_UM.get(layer, DEFAULT_BUCKET_UM)
            grid = defaultdict(list)
            for number, (x0, y0, x1, y1) in enumerate(boxes):
                for bx in range(math.floor((x0 - EPSILON) / size), math.floor((x1 + EPSILON) / size) + 1):
                    for by in range(math.floor((y0 - EPSILON) / size), math.floor((y1 + EPSILON) / size) + 1):
                        grid[(bx, by)].append(number)
            self.grids[layer] = (size, grid)
        # Per cell pin shape, the widest smaller side among the shapes of its pin that touch it
        self.rails = {}
        for layer, pins in self.cell_pins.items():
            boxes = self.shapes[layer]
            members = defaultdict(list)
            for number, pin in enumerate(pins):
                if pin:
                    members[pin].append(number)
            rails = self.rails[layer] = [0.0] * len(boxes)
            for numbers in members.values():
                for number in numbers:
                    box = boxes[number]
                    rails[number] = max(across(boxes[other], "diagonal") for other in numbers
                                        if boxes[other][0] <= box[2] + EPSILON and box[0] <= boxes[other][2] + EPSILON
                                        and boxes[other][1] <= box[3] + EPSILON and box[1] <= boxes[other][3] + EPSILON)
        self.via_grids = {}
        for cut, vias in self.vias.items():
            grid = defaultdict(list)
            for number, via in enumerate(vias):
                for layer, (x0, y0, x1, y1) in via[3].items():
                    for bx in range(math.floor((x0 - EPSILON) / DEFAULT_BUCKET_UM),
                                    math.floor((x1 + EPSILON) / DEFAULT_BUCKET_UM) + 1):
                        for by in range(math.floor((y0 - EPSILON) / DEFAULT_BUCKET_UM),
                                        math.floor((y1 + EPSILON) / DEFAULT_BUCKET_UM) + 1):
                            if number not in grid[(bx, by)]:
                                grid[(bx, by)].append(number)
            self.via_grids[cut] = grid

    def shapes_along(self, layer, x0, y0, x1, y1):
        size, grid = self.grids.get(layer, (1.0, {}))
        found = set()
        for bx in range(math.floor(min(x0, x1) / size), math.floor(max(x0, x1) / size) + 1):
            for by in range(math.floor(min(y0, y1) / size), math.floor(max(y0, y1) / size) + 1):
                found.update(grid.get((bx, by), ()))
        return found

    def pin_width(self, layer, shapes):
        # Widest rail or finger of the cell pins at a node, or the widest shape there if it is on none
        pins = [number for number in shapes if self.cell_pins[layer][number]]
        if pins:
            return max(self.rails[layer][number] for number in pins), True
        return max((across(self.shapes[layer][number], "diagonal") for number in shapes), default=0.0), False

    def shapes_at(self, layer, x, y):
        size, grid = self.grids.get(layer, (1.0, {}))
        boxes = self.shapes[layer]
        return tuple(number for number in grid.get((math.floor(x / size), math.floor(y / size)), ())
                     if boxes[number][0] - EPSILON <= x <= boxes[number][2] + EPSILON
                     and boxes[number][1] - EPSILON <= y <= boxes[number][3] + EPSILON)

    def vias_near(self, cut, x0, y0, x1, y1, layers):
        # Nearest array by the distances of the two nodes from its metal
        vias = self.vias[cut]
        grid = self.via_grids.get(cut, {})
        found = set()
        for x, y in ((x0, y0), (x1, y1)):
            column, row = math.floor(x / DEFAULT_BUCKET_UM), math.floor(y / DEFAULT_BUCKET_UM)
            for bx in (column - 1, column, column + 1):
                for by in (row - 1, row, row + 1):
                    found.update(grid.get((bx, by), ()))

        def distance(box, x, y):
            return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))

        best = None
        for number in found:
            metal = vias[number][3]
            near = [distance(metal[layer], x, y) for layer, x, y in zip(layers, (x0, x1), (y0, y1)) if layer in metal]
            if len(near) == 2 and min(near) <= VIA_REACH_UM and (best is None or sum(near) < best[0]):
                best = (sum(near), number)
        return best[1] if best else None

    def vias_at(self, cut, layer, x, y):
        vias = self.vias[cut]
        found = []
        for number in self.via_grids.get(cut, {}).get((math.floor(x / DEFAULT_BUCKET_UM),
                                                       math.floor(y / DEFAULT_BUCKET_UM)), ()):
            box = vias[number][3].get(layer)
            if box and box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON:
                found.append(number)
        return found


# Width and cuts of each row
#
# A wire row along x or y takes the extent across it of the widest shape that holds both its nodes,
# and a diagonal row the smaller side of that shape. A row whose nodes lie on different shapes is
# followed over the shapes it crosses and takes the narrowest width or common edge on its way,
# measured across its main direction, since filler cells cut the pad ring's buses into slices as
# short as 1 um.
#
# The solver ties all shapes of a cell pin to one terminal node, so current that runs along the rails
# in the layout runs through the cells' fingers in its model. A row touching a cell pin may therefore
# take the cell's rail width (the widest smaller side of the pin shapes at each node and those
# touching them) where that is more than its own.
#
# A via row belongs to the array whose metal holds one of its nodes, or else to the nearest array
# within VIA_REACH_UM. The solver splits an array into several rows, so those rows are added up and
# shared over all its cuts.

def direction(x0, y0, x1, y1):
    along_x = abs(x1 - x0) > EPSILON
    along_y = abs(y1 - y0) > EPSILON
    if along_x and along_y:
        return "diagonal"
    return "vertical" if along_y else "horizontal"


def across(box, kind):
    if kind == "horizontal":
        return box[3] - box[1]
    if kind == "vertical":
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def common_edge(first, second, kind):
    if kind == "horizontal":
        return min(first[3], second[3]) - max(first[1], second[1])
    if kind == "vertical":
        return min(first[2], second[2]) - max(first[0], second[0])
    return min(across(first, kind), across(second, kind))


def clip(box, x0, y0, x1, y1):
    # Part of the segment inside the box, as an interval of its parameter from 0 to 1
    low, high = 0.0, 1.0
    for start, step, lower, upper in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
        if abs(step) < 1e-9:
            if not lower - EPSILON <= start <= upper + EPSILON:
                return None
            continue
        entry = (lower - EPSILON - start) / step
        leave = (upper + EPSILON - start) / step
        low, high = max(low, min(entry, leave)), min(high, max(entry, leave))
    return (low, high) if low <= high else None


def width_along(layout, layer, x0, y0, x1, y1, kind):
    boxes = layout.shapes[layer]
    spans = []
    for number in layout.shapes_along(layer, x0, y0, x1, y1):
        span = clip(boxes[number], x0, y0, x1, y1)
        if span:
            spans.append((span[0], span[1], number))
    cuts = sorted({0.0, 1.0} | {value for span in spans for value in span[:2] if 0.0 < value < 1.0})
    narrowest = math.inf
    previous = None
    for low, high in zip(cuts, cuts[1:]):
        middle = (low + high) / 2
        covering = [number for start, end, number in spans if start <= middle <= end]
        if not covering:
            return None
        narrowest = min(narrowest, max(across(boxes[number], kind) for number in covering))
        if previous and not set(previous) & set(covering):
            narrowest = min(narrowest, max(common_edge(boxes[a], boxes[b], kind) for a in previous for b in covering))
        previous = covering
    return narrowest if narrowest > EPSILON else None


def wire_width(layout, layer, row, start, end, kind):
    boxes = layout.shapes[layer]
    (first, first_pin), (second, second_pin) = start, end
    shared = set(first) & set(second)
    if shared:
        width, how = max(across(boxes[number], kind) for number in shared), "one shape"
    else:
        main = kind if kind != "diagonal" else \
            "horizontal" if abs(row[2] - row[0]) >= abs(row[3] - row[1]) else "vertical"
        width, how = width_along(layout, layer, *row, main), "several shapes"
    if first_pin[1] or second_pin[1]:
        tied = min(first_pin[0], second_pin[0])
        if width is None or tied > width:
            width, how = tied, "cell pin"
    return width, how


def resistors_of(path):
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                if line.startswith("Number of resistors"):
                    return int(line.split(":")[1])
    raise Unreadable(f"no resistor count in {path}")


def check_net(path, resistors, layout, scale):
    wires = {layer: {"rows": 0, "worst": None} for layer in WIRE_LIMITS}
    via_load = defaultdict(float)
    via_rows = defaultdict(int)
    kinds = defaultdict(int)
    unassigned = []
    nodes = {}

    def shapes_at(layer, xs, ys, x, y):
        key = (layer, xs, ys)
        found = nodes.get(key)
        if found is None:
            shapes = layout.shapes_at(layer, x, y)
            found = nodes[key] = (shapes, layout.pin_width(layer, shapes))
        return found

    if not os.path.exists(path):
        raise Unreadable(f"no {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != HEADER:
            raise Unreadable(f"{path}: the header is {header}, expected {','.join(HEADER)}")
        count = 0
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amperes)):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read the row {','.join(row)!r}")
            count += 1
            milliamperes = abs(amperes) * scale * 1e3
            first, second = row[0], row[3]
            for layer in (first, second):
                if layer not in WIRE_LIMITS:
                    raise Unreadable(f"{path}:{number}: layer {layer} has no current limit here")

            if first == second:
                kind = direction(x0, y0, x1, y1)
                width, how = wire_width(layout, first, (x0, y0, x1, y1), shapes_at(first, row[1], row[2], x0, y0),
                                        shapes_at(first, row[4], row[5], x1, y1), kind)
                if width is None:
                    unassigned.append((number, row, "no shape of the net holds both nodes"))
                    continue
                kinds[how] += 1
                stats = wires[first]
                stats["rows"] += 1
                ratio = milliamperes / (DERATE * wire_limit_ma(first, width))
                if stats["worst"] is None or ratio > stats["worst"][0]:
                    stats["worst"] = (ratio, milliamperes, width, (x0 + x1) / 2, (y0 + y1) / 2)
                continue

            if STACK.index(first) > STACK.index(second):
                first, second = second, first
                x0, y0, x1, y1 = x1, y1, x0, y0
            cut = CUT_BETWEEN.get((first, second))
            if cut is None:
                unassigned.append((number, row, "the layers are not adjacent"))
                continue
            below = set(layout.vias_at(cut, first, x0, y0))
            above = set(layout.vias_at(cut, second, x1, y1))
            candidates = (below & above) or (below | above)
            arrays = layout.vias[cut]
            if candidates:
                chosen = min(candidates, key=lambda index: math.hypot(arrays[index][0] - x0, arrays[index][1] - y0)
                             + math.hypot(arrays[index][0] - x1, arrays[index][1] - y1))
                kinds["array holds both nodes" if below & above else "array holds one node"] += 1
            else:
                chosen = layout.vias_near(cut, x0, y0, x1, y1, (first, second))
                if chosen is None:
                    unassigned.append((number, row, f"no {cut} array within {VIA_REACH_UM:g} um"))
                    continue
                kinds["array nearby"] += 1
            via_load[(cut, chosen)] += milliamperes
            via_rows[cut] += 1
    if not count:
        raise Unreadable(f"{path} has no rows")
    if count != resistors:
        raise Unreadable(f"{path} has {count} rows, the solver's log {resistors} resistors")

    vias = {cut: {"rows": via_rows.get(cut, 0), "arrays": 0, "worst": None} for cut in CUT_LIMITS}
    for (cut, index), milliamperes in via_load.items():
        x, y, cuts, _ = layout.vias[cut][index]
        ratio = milliamperes / cuts / (DERATE * CUT_LIMITS[cut])
        stats = vias[cut]
        stats["arrays"] += 1
        if stats["worst"] is None or ratio > stats["worst"][0]:
            stats["worst"] = (ratio, milliamperes, cuts, x, y)
    return {"rows": count, "wires": wires, "vias": vias, "kinds": kinds, "unassigned": unassigned}


# Report

def table_rows(result):
    rows = []
    for layer in STACK:
        if layer in WIRE_LIMITS:
            stats = result["wires"][layer]
            worst = stats["worst"]
            if worst is None:
                rows.append([layer, "0", "", "", "", "", ""])
                continue
            ratio, current, width, x, y = worst
            allowed = DERATE * wire_limit_ma(layer, width)
            rows.append([layer, str(stats["rows"]), f"{ratio:.3f}", f"{current:.3f}", f"{width:.2f} um",
                         f"{allowed:.3f}", f"({x:.1f}, {y:.1f})"])
        else:
            stats = result["vias"][layer]
            worst = stats["worst"]
            if worst is None:
                rows.append([layer, "0", "", "", "", "", ""])
                continue
            ratio, current, cuts, x, y = worst
            rows.append([layer, f"{stats['rows']} on {stats['arrays']} arrays", f"{ratio:.3f}", f"{current:.3f}",
                         f"{cuts} cuts", f"{DERATE * CUT_LIMITS[layer] * cuts:.3f}", f"({x:.1f}, {y:.1f})"])
    return rows


def print_table(title, headings, rows):
    print(f"\n{title}")
    widths = [max(len(item) for item in column) for column in zip(headings, *rows)]
    for row in [headings] + rows:
        print("  " + "  ".join(item.rjust(width) if index else item.ljust(width)
                               for index, (item, width) in enumerate(zip(row, widths))))


def rst_table(title, headings, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [headings] + rows:
        for index, item in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {item}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default="build/signoff/partridge_150/ir", help="sign-off IR folder")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=SCALE, help="power over the sign-off run's")
    parser.add_argument("--rst", help="write the per-layer tables as reStructuredText")
    args = parser.parse_args()

    start = time.time()
    headings = ["Layer", "Rows", "Worst ratio", f"Current x{args.scale:g} (mA)", "Width or cuts",
                "Allowed (mA)", "Place (um)"]
    rst = []
    failures = []
    worst = []
    try:
        if not os.path.exists(args.def_file):
            raise Unreadable(f"no {args.def_file}")
        try:
            macros = read_lefs(lef_files())
            design = read_def(args.def_file)
            layouts = {net: Layout(design, net, macros) for net in args.nets}
        except (ValueError, IndexError) as error:
            raise Unreadable(f"a LEF or {args.def_file} does not parse: {error}")
        for net, layout in layouts.items():
            result = check_net(os.path.join(args.ir, f"{net}.current.csv"),
                               resistors_of(os.path.join(args.ir, f"{net}.log")), layout, args.scale)
            rows = table_rows(result)
            title = f"{net} at {args.scale:g} times the virus power, against half the kit's limit"
            print_table(title, headings, rows)
            rst += rst_table(title, headings, rows)
            print("  rows by rule: " + ", ".join(f"{kind} {count}" for kind, count in sorted(result["kinds"].items())))

            unassigned = result["unassigned"]
            if unassigned:
                failures.append(f"{net}: {len(unassigned)} rows unassigned")
                print(f"FAIL {net}: {len(unassigned)} of {result['rows']} rows have no width or cut count, "
                      "so the file was not read fully, for example:")
                for number, row, reason in unassigned[:EXAMPLES]:
                    print(f"  line {number}: {','.join(row)}: {reason}")
            layers = [(stats["worst"], layer) for group in ("wires", "vias")
                      for layer, stats in result[group].items() if stats["worst"]]
            if not layers:
                raise Unreadable(f"{net}: no row could be checked")
            for (ratio, current, size, x, y), layer in sorted(layers, key=lambda item: -item[0][0]):
                if ratio > 1.0:
                    failures.append(f"{net} {layer} at {ratio:.2f}")
                    print(f"FAIL {net}: {layer} carries {current:.3f} mA at ({x:.1f}, {y:.1f}), "
                          f"{ratio:.2f} times half the kit's limit")
            (ratio, current, size, x, y), layer = max(layers, key=lambda item: item[0][0])
            print(f"{net}: {result['rows']} rows, {len(unassigned)} unassigned, worst ratio {ratio:.3f} on {layer} "
                  f"at ({x:.1f}, {y:.1f})")
            worst.append((ratio, net, layer))
    except (Unreadable, OSError) as error:
        print(f"FAIL could not read the inputs fully: {error}")
        print("EM FAIL: not checked")
        return 1

    if args.rst:
        title = "Supply current density"
        head = [title, "=" * len(title), "",
                f"Written by ``make em-check`` from the IR folder ``{args.ir}`` and the layout ``{args.def_file}``.",
                ""]
        with open(args.rst, "w") as out:
            out.write("\n".join(head + rst))
        print(f"\ntables: {args.rst}")
    ratio, net, layer = max(worst)
    print(f"EM {'FAIL' if failures else 'PASS'}: worst ratio {ratio:.3f} ({net} {layer}) at {args.scale:g} times "
          f"the virus power" + (f", {', '.join(failures)}" if failures else "") + f" ({time.time() - start:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
