#!/usr/bin/env python3
"""TopMetal1 and TopMetal2 of VDD and VSS in two DEFs, drawn as SVG: shapes of both, shapes that the second adds
and shapes that it removes, with the supply pads."""

import argparse
import re
import sys

LAYERS = ("TopMetal1", "TopMetal2")
NETS = ("VDD", "VSS")
COLOURS = {("VDD", "TopMetal1"): "#f4a6a6", ("VDD", "TopMetal2"): "#e06060",
           ("VSS", "TopMetal1"): "#a6c4f4", ("VSS", "TopMetal2"): "#6090e0"}
ADDED = {"VDD": "#b00000", "VSS": "#0030b0"}
WIRE = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
RECT = re.compile(r"(?:ROUTED|NEW) (\w+) \d+ \+ SHAPE \w+ \+ RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)


def read(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    shapes = set()
    for block in re.split(r"\n    - ", special)[1:]:
        net = block.split()[0]
        if net not in NETS:
            continue
        for layer, width, x0, y0, x1, y1 in WIRE.findall(block):
            if layer not in LAYERS:
                continue
            half = int(width) / 2
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            shapes.add((net, layer, tuple(round(value / units, 3) for value in box)))
        for layer, *values in RECT.findall(block):
            if layer not in LAYERS:
                continue
            dx0, dy0, dx1, dy1, x, y = (int(value) for value in values)
            box = (x + dx0, y + dy0, x + dx1, y + dy1)
            shapes.add((net, layer, tuple(round(value / units, 3) for value in box)))
    pads = []
    for name, master, x, y, orient in COMPONENT.findall(text):
        if master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
            wide = orient in ("W", "E", "FW", "FE")
            size = (180, 80) if wide else (80, 180)
            pads.append((name, master, int(x) / units, int(y) / units, *size))
    return die, shapes, pads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--svg", required=True)
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
    args = parser.parse_args()

    die, before, pads = read(args.before)
    _, after, _ = read(args.after)
    if not before or not after:
        print("FAIL no TopMetal1 or TopMetal2 supply shapes read")
        return 1
    added = after - before
    removed = before - after
    kept = before & after
    print(f"{len(kept)} shapes kept, {len(added)} added, {len(removed)} removed")
    if not added:
        print("FAIL the second layout adds no supply shape")
        return 1

    scale = args.scale
    width, height = (die[2] - die[0]) * scale, (die[3] - die[1]) * scale

    def rect(box, style):
        x0, y0, x1, y1 = box
        return (f'<rect x="{x0 * scale:.1f}" y="{(die[3] - y1) * scale:.1f}" width="{max((x1 - x0) * scale, 0.6):.1f}" '
                f'height="{max((y1 - y0) * scale, 0.6):.1f}" {style}/>')

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 40:.0f}" '
           f'font-family="DejaVu Sans">',
           f'<rect width="{width:.0f}" height="{height + 40:.0f}" fill="white"/>',
           rect((die[0], die[1], die[2], die[3]), 'fill="none" stroke="#808080"')]
    for name, master, x, y, dx, dy in pads:
        net = "VDD" if master.endswith("Vdd") else "VSS"
        out.append(rect((x, y, x + dx, y + dy), f'fill="none" stroke="{ADDED[net]}" stroke-width="1.5"'))
        out.append(f'<text x="{(x + dx / 2) * scale:.1f}" y="{(die[3] - y - dy / 2) * scale:.1f}" font-size="9" '
                   f'text-anchor="middle" fill="{ADDED[net]}">{name.replace("u_pad_", "")}</text>')
    for net, layer, box in sorted(kept):
        out.append(rect(box, f'fill="{COLOURS[(net, layer)]}"'))
    for net, layer, box in sorted(removed):
        out.append(rect(box, 'fill="none" stroke="#000000" stroke-dasharray="2,2"'))
    for net, layer, box in sorted(added):
        out.append(rect(box, f'fill="{ADDED[net]}"'))
    legend = [("VDD kept", COLOURS[("VDD", "TopMetal2")]), ("VSS kept", COLOURS[("VSS", "TopMetal2")]),
              ("VDD added", ADDED["VDD"]), ("VSS added", ADDED["VSS"])]
    for index, (label, colour) in enumerate(legend):
        x = 10 + index * 110
        out.append(f'<rect x="{x}" y="{height + 14:.0f}" width="14" height="14" fill="{colour}"/>')
        out.append(f'<text x="{x + 20}" y="{height + 26:.0f}" font-size="12">{label}</text>')
    out.append(f'<text x="{10 + 4 * 110}" y="{height + 26:.0f}" font-size="12">dashed: removed</text>')
    out.append("</svg>")
    with open(args.svg, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"wrote {args.svg}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
