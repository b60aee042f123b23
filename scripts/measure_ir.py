#!/usr/bin/env python3
"""Static IR drop per rail from the sign-off run's node voltages: a PNG map of
the drop and the worst figure, held to the specification's limit."""

import argparse
import csv
import math
import os
import struct
import sys
import zlib

from check_floorplan import box_of, read_def, read_lef_sizes

SUPPLY_V = 1.2
LIMIT_PCT = 1.6
GROUNDS = ("VSS", "GND")
PIXEL_UM = 5.0
FILL_PASSES = 2
NO_NODE = (40, 40, 40)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
OUTLINE = (235, 235, 235)
FEED = (255, 0, 255)
# Blue through green and yellow to red, at even steps of the drop
RAMP = [(0, 0, 160), (0, 110, 255), (0, 200, 120), (240, 230, 0), (255, 120, 0), (200, 0, 0)]
SUPPLY_PAD_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
SRAM_PREFIX = "RM_IHPSG13_"
BOND_PREFIX = "IO_BOND_"

# 5 x 7 glyphs, one hex byte a row from the top, bit 4 leftmost
FONT = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "A": "0e1111111f1111", "B": "1e11111e11111e",
    "C": "0e11101010110e", "D": "1c12111111121c", "E": "1f10101e10101f", "F": "1f10101e101010",
    "G": "0e11101711110f", "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c",
    "K": "11121418141211", "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111",
    "O": "0e11111111110e", "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211",
    "S": "0f10100e01011e", "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04",
    "W": "1111111515150a", "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "0200060202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e", "p": "00001e111e1010",
    "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d",
    "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11", "y": "000011110f010e",
    "z": "00001f0204081f", " ": "00000000000000", ".": "00000000000c0c", ",": "000000000c0408",
    ":": "000c0c000c0c00", "-": "0000001f000000", "(": "02040808080402", ")": "08040202020408",
    "%": "18190204081303", "/": "00010204081000", "=": "00001f001f0000", "_": "0000000000001f",
    "[": "0e08080808080e", "]": "0e02020202020e", "+": "0004041f040400",
}
FONT = {char: [int(rows[i:i + 2], 16) for i in range(0, 14, 2)] for char, rows in FONT.items()}


def column(header, *words):
    names = [name.strip().lower() for name in header]
    for word in words:
        if word in names:
            return names.index(word)
    raise SystemExit(f"FAIL no column named like {' or '.join(words)} in {header}")


def read_voltages(path):
    # Nodes as (x, y, volts, instance), the instance empty where the file has none
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows)
        x_column = column(header, "x location", "x_um", "x")
        y_column = column(header, "y location", "y_um", "y")
        volt_column = column(header, "voltage", "voltage_v", "v")
        names = [name.strip().lower() for name in header]
        instance_column = names.index("instance") if "instance" in names else None
        nodes = []
        for row in rows:
            if len(row) > max(x_column, y_column, volt_column) and row[volt_column].strip():
                instance = row[instance_column].replace("\\", "") if instance_column is not None else ""
                nodes.append((float(row[x_column]), float(row[y_column]), float(row[volt_column]), instance))
    return nodes


def drops_of(net, nodes, supply):
    # Drop against the ideal rail: below the supply on power nets, above 0 V on ground nets
    ground = net.upper().startswith(GROUNDS)
    return [1000.0 * (node[2] if ground else supply - node[2]) for node in nodes]


# Layout facts from the DEF

def lef_files():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    return lefs + [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.endswith(".lef")]


def read_layout(def_file):
    sizes, _ = read_lef_sizes(lef_files())
    die, rows, components, nets, _, _ = read_def(def_file)
    if not rows:
        raise SystemExit(f"FAIL no rows in {def_file}, so no core outline")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    srams = {name: box_of(c, sizes) for name, c in components.items()
             if c["master"].startswith(SRAM_PREFIX) and c["x"] is not None}
    pads = {}
    for rail, master in SUPPLY_PAD_MASTERS.items():
        pads[rail] = {}
        for name, c in sorted(components.items()):
            if c["master"] != master or c["x"] is None:
                continue
            bond = components.get(BOND_PREFIX + name)
            pads[rail][name] = {"box": box_of(c, sizes),
                                "bond": box_of(bond, sizes) if bond and bond["x"] is not None else None}
    return {"die": die, "core": core, "srams": srams, "pads": pads, "components": components, "nets": nets,
            "sizes": sizes}


# Picture

def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = min(int(fraction), len(RAMP) - 2)
    step = fraction - low
    return tuple(int(a + (b - a) * step) for a, b in zip(RAMP[low], RAMP[low + 1]))


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height, background):
        self.width = width
        self.height = height
        self.pixels = [[background] * width for _ in range(height)]

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][x] = rgb

    def fill(self, left, top, right, bottom, rgb):
        for y in range(max(top, 0), min(bottom, self.height - 1) + 1):
            for x in range(max(left, 0), min(right, self.width - 1) + 1):
                self.pixels[y][x] = rgb

    def frame(self, left, top, right, bottom, rgb, width=1):
        for step in range(width):
            self.fill(left - step, top - step, right + step, top - step, rgb)
            self.fill(left - step, bottom + step, right + step, bottom + step, rgb)
            self.fill(left - step, top - step, left - step, bottom + step, rgb)
            self.fill(right + step, top - step, right + step, bottom + step, rgb)

    def text(self, x, y, text, rgb, scale=2):
        for char in text:
            rows = FONT.get(char, FONT["_"])
            for row_index, bits in enumerate(rows):
                for bit in range(5):
                    if bits & (16 >> bit):
                        self.fill(x + bit * scale, y + row_index * scale,
                                  x + bit * scale + scale - 1, y + row_index * scale + scale - 1, rgb)
            x += 6 * scale
        return x

    def save(self, path):
        write_png(path, self.pixels)


def drop_grid(nodes, drops, extent, pixel_um):
    # Worst drop in each pixel, north up
    x_low, y_low, x_high, y_high = extent
    columns = int((x_high - x_low) / pixel_um) + 1
    rows = int((y_high - y_low) / pixel_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    for node, drop in zip(nodes, drops):
        row = rows - 1 - int((node[1] - y_low) / pixel_um)
        col = int((node[0] - x_low) / pixel_um)
        if 0 <= row < rows and 0 <= col < columns and (worst[row][col] is None or drop > worst[row][col]):
            worst[row][col] = drop

    # Pixels between nodes take their worst neighbour, so a sparse grid still reads as a surface
    for _ in range(FILL_PASSES):
        filled = [row[:] for row in worst]
        for row in range(rows):
            for col in range(columns):
                if worst[row][col] is None:
                    around = [worst[r][c] for r in range(max(row - 1, 0), min(row + 2, rows))
                              for c in range(max(col - 1, 0), min(col + 2, columns)) if worst[r][c] is not None]
                    if around:
                        filled[row][col] = max(around)
        worst = filled
    return worst


def drop_map(net, nodes, drops, worst_index, scale_mv, limit_mv, pixel_um, layout, path):
    if layout:
        extent = tuple(layout["die"])
    else:
        extent = (min(n[0] for n in nodes), min(n[1] for n in nodes), max(n[0] for n in nodes),
                  max(n[1] for n in nodes))
    grid = drop_grid(nodes, drops, extent, pixel_um)
    rows = len(grid)
    columns = len(grid[0])
    top = 34
    left = 10
    bar_width = 22
    canvas = Canvas(left + columns + 30 + bar_width + 130, top + rows + 34, WHITE)
    for row_index, row in enumerate(grid):
        canvas.pixels[top + row_index][left:left + columns] = [
            NO_NODE if drop is None else colour(drop / scale_mv) for drop in row]

    def place(x, y):
        return left + int((x - extent[0]) / pixel_um), top + rows - 1 - int((y - extent[1]) / pixel_um)

    def outline(box, rgb, width=1):
        x0, y1 = place(box[0], box[1])
        x1, y0 = place(box[2], box[3])
        canvas.frame(x0, y0, x1, y1, rgb, width)

    # Core, SRAMs and the rail's feed pads
    if layout:
        outline(layout["core"], OUTLINE)
        for box in layout["srams"].values():
            outline(box, OUTLINE)
        for pad in layout["pads"].get(net.upper(), {}).values():
            outline(pad["box"], FEED, 2)
            if pad["bond"]:
                x0, y1 = place(pad["bond"][0], pad["bond"][1])
                x1, y0 = place(pad["bond"][2], pad["bond"][3])
                canvas.fill(x0, y0, x1, y1, FEED)

    # Worst point: a ring with a cross
    x, y = place(nodes[worst_index][0], nodes[worst_index][1])
    for radius, rgb in ((9, BLACK), (8, WHITE), (7, BLACK)):
        for step in range(72):
            angle = step * 3.14159265 / 36
            canvas.dot(x + round(radius * math.cos(angle)),
                       y + round(radius * math.sin(angle)), rgb)
    canvas.fill(x - 12, y, x + 12, y, WHITE)
    canvas.fill(x, y - 12, x, y + 12, WHITE)

    # Colour bar in mV, 0 at the bottom
    bar_left = left + columns + 30
    for row_index in range(rows):
        canvas.fill(bar_left, top + row_index, bar_left + bar_width, top + row_index,
                    colour(1.0 - row_index / max(rows - 1, 1)))
    step_mv = 5.0 if scale_mv > 25 else 4.0 if scale_mv > 12 else 2.0
    ticks = [step_mv * index for index in range(int(scale_mv / step_mv) + 1)]
    ticks = [tick for tick in ticks if abs(tick - limit_mv) > 0.08 * scale_mv] + [limit_mv]
    for tick in ticks:
        row = top + rows - 1 - round(tick / scale_mv * (rows - 1))
        label = f"{tick:g}" + (" limit" if tick == limit_mv else "")
        canvas.fill(bar_left + bar_width + 1, row, bar_left + bar_width + 5, row, BLACK)
        canvas.text(bar_left + bar_width + 8, row - 7 if tick < scale_mv else row, label, BLACK)
    canvas.text(bar_left - 4, top - 18, "mV", BLACK)
    worst = drops[worst_index]
    canvas.text(left, 8, f"{net} drop, worst {worst:.2f} mV at ({nodes[worst_index][0]:.0f}, "
                f"{nodes[worst_index][1]:.0f}) um", BLACK)
    x = canvas.text(left, top + rows + 12, "feed pads", FEED)
    canvas.text(x + 12, top + rows + 12, "worst point ringed, SRAMs and core outlined", BLACK)
    canvas.save(path)
    return columns, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default="build/signoff/partridge_150/ir", help="folder of NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", help="layout whose core, SRAMs and feed pads are drawn")
    parser.add_argument("--out", default="build/measure/ir")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=SUPPLY_V)
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--pixel-um", type=float, default=PIXEL_UM)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    limit_mv = args.supply * args.limit_pct * 10.0
    layout = read_layout(args.def_file) if args.def_file else None
    failed = False
    if layout:
        feeds = {rail: len(pads) for rail, pads in layout["pads"].items()}
        print(f"layout: core {layout['core']}, {len(layout['srams'])} SRAMs, feed pads {feeds}")
        if not layout["srams"] or not all(feeds.values()):
            print("FAIL the layout has no SRAMs or no supply pads to draw")
            failed = True
    for net in args.nets:
        path = os.path.join(args.ir, f"{net}.voltage.csv")
        if not os.path.exists(path):
            print(f"FAIL {net}: no {path}")
            failed = True
            continue
        nodes = read_voltages(path)
        if not nodes:
            print(f"FAIL {net}: no nodes in {path}")
            failed = True
            continue

        drops = drops_of(net, nodes, args.supply)
        worst = max(range(len(nodes)), key=drops.__getitem__)
        worst_mv = drops[worst]
        picture = os.path.join(args.out, f"{net}_drop.png")
        scale_mv = max(limit_mv, worst_mv)
        columns, rows = drop_map(net, nodes, drops, worst, scale_mv, limit_mv, args.pixel_um, layout, picture)
        verdict = "FAIL" if worst_mv > limit_mv else "pass"
        failed |= worst_mv > limit_mv
        print(f"{net}: worst drop {worst_mv:.2f} mV = {100.0 * worst_mv / 1000.0 / args.supply:.3f}% of "
              f"{args.supply:g} V at ({nodes[worst][0]:.1f} {nodes[worst][1]:.1f}) um"
              f"{' on ' + nodes[worst][3] if nodes[worst][3] else ''}, limit {limit_mv:.1f} mV: {verdict}")
        print(f"  {len(nodes)} nodes, map {picture} ({columns} x {rows} px of {args.pixel_um:g} um, "
              f"colour scale 0 to {scale_mv:.1f} mV)")
    print("FAILED" if failed else "PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
