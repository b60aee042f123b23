#!/usr/bin/env python3
"""Static IR drop per rail from the sign-off run's node voltages: a PNG map of
the drop and the worst figure, held to the specification's limit."""

import argparse
import csv
import os
import struct
import sys
import zlib

SUPPLY_V = 1.2
LIMIT_PCT = 1.6
GROUNDS = ("VSS", "GND")
PIXEL_UM = 5.0
FILL_PASSES = 2
NO_NODE = (40, 40, 40)
# Blue through green and yellow to red, at even steps of the drop
RAMP = [(0, 0, 160), (0, 110, 255), (0, 200, 120), (240, 230, 0), (255, 120, 0), (200, 0, 0)]


def column(header, *words):
    names = [name.strip().lower() for name in header]
    for word in words:
        if word in names:
            return names.index(word)
    raise SystemExit(f"FAIL no column named like {' or '.join(words)} in {header}")


def read_voltages(path):
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows)
        x_column = column(header, "x location", "x_um", "x")
        y_column = column(header, "y location", "y_um", "y")
        volt_column = column(header, "voltage", "voltage_v", "v")
        nodes = []
        for row in rows:
            if len(row) > max(x_column, y_column, volt_column) and row[volt_column].strip():
                nodes.append((float(row[x_column]), float(row[y_column]), float(row[volt_column])))
    return nodes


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


def drop_map(nodes, drops, scale_mv, pixel_um, path):
    # Worst drop in each pixel, north up; a bar on the right runs from 0 at the bottom to scale_mv
    x_low = min(n[0] for n in nodes)
    y_low = min(n[1] for n in nodes)
    columns = int((max(n[0] for n in nodes) - x_low) / pixel_um) + 1
    rows = int((max(n[1] for n in nodes) - y_low) / pixel_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    for (x, y, _), drop in zip(nodes, drops):
        row = rows - 1 - int((y - y_low) / pixel_um)
        col = int((x - x_low) / pixel_um)
        if worst[row][col] is None or drop > worst[row][col]:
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

    bar = max(4, columns // 40)
    pixels = []
    for row_index, row in enumerate(worst):
        line = [NO_NODE if drop is None else colour(drop / scale_mv) for drop in row]
        line += [(255, 255, 255)] * bar + [colour(1.0 - row_index / max(rows - 1, 1))] * bar
        pixels.append(line)
    write_png(path, pixels)
    return columns, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default="build/signoff/partridge/ir", help="folder of NET.voltage.csv")
    parser.add_argument("--out", default="build/measure/ir")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=SUPPLY_V)
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--pixel-um", type=float, default=PIXEL_UM)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    limit_mv = args.supply * args.limit_pct * 10.0
    failed = False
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

        # Drop against the ideal rail: below the supply on power nets, above 0 V on ground nets
        ground = net.upper().startswith(GROUNDS)
        drops = [1000.0 * (v if ground else args.supply - v) for _, _, v in nodes]
        worst = max(range(len(nodes)), key=drops.__getitem__)
        worst_mv = drops[worst]
        picture = os.path.join(args.out, f"{net}_drop.png")
        scale_mv = max(limit_mv, worst_mv)
        columns, rows = drop_map(nodes, drops, scale_mv, args.pixel_um, picture)
        verdict = "FAIL" if worst_mv > limit_mv else "pass"
        failed |= worst_mv > limit_mv
        print(f"{net}: worst drop {worst_mv:.2f} mV = {100.0 * worst_mv / 1000.0 / args.supply:.3f}% of "
              f"{args.supply:g} V at ({nodes[worst][0]:.1f} {nodes[worst][1]:.1f}) um, limit {limit_mv:.1f} mV: "
              f"{verdict}")
        print(f"  {len(nodes)} nodes, map {picture} ({columns} x {rows} px of {args.pixel_um:g} um, "
              f"colour scale 0 to {scale_mv:.1f} mV)")
    print("FAILED" if failed else "PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
