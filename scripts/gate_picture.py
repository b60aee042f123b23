#!/usr/bin/env python3
"""Clock gates and the flip-flops behind them, drawn over the routed layout as SVG."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

from check_floorplan import box_of, read_def, read_lef_sizes
from measure_ir import lef_files

GATE_MASTER = "sg13g2_slgcp_1"
FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
SRAM_PREFIX = "RM_IHPSG13"
MOST_STAGES = 64

# Units by gate name, in legend order
UNITS = [
    ("peak x", r"u_core\.u_peak_x\.", "#1f77b4"),
    ("peak y", r"u_core\.u_peak_y\.", "#17becf"),
    ("bank x", r"u_core\.g_bank_x\[", "#d62728"),
    ("bank y", r"u_core\.g_bank_y\[", "#ff7f0e"),
    ("lanes", r"u_core\.g_lane_", "#2ca02c"),
    ("registers", r"u_core\.u_regs\.", "#9467bd"),
    ("pairing", r"u_core\.u_pairing\.", "#e377c2"),
    ("seed", r"u_core\.u_seed\.", "#8c564b"),
    ("other", r"", "#000000"),
]
FREE = "#b8b8b8"
SRAM_FILL = "#e4e4e4"
CORE_EDGE = "#808080"

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){}]+)\s*\)")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    gates = {}
    flops = {}
    buffers = {}
    for master, name, pins in STATEMENT.findall(open(path).read()):
        if not (master == GATE_MASTER or FLOP.match(master) or BUFFER.match(master)):
            continue
        nets = {pin: plain(net) for pin, net in PIN.findall(pins)}
        if master == GATE_MASTER:
            gates[plain(name)] = nets.get("GCLK")
        elif FLOP.match(master):
            flops[plain(name)] = nets.get("CLK")
        elif "A" in nets:
            output = nets.get("X", nets.get("Y"))
            buffers[output] = nets["A"]
    return gates, flops, buffers


def gate_of(net, buffers, gate_outputs, found):
    # Walk up through buffers and inverters until a gate output or anything else
    path = []
    while net not in found:
        if net in gate_outputs:
            found[net] = gate_outputs[net]
        elif net not in buffers or len(path) > MOST_STAGES:
            found[net] = None
        else:
            path.append(net)
            net = buffers[net]
    for stage in path:
        found[stage] = found[net]
    return found[net]


def unit_of(gate):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.match(pattern, gate):
            return index


def centre(component, sizes):
    box = box_of(component, sizes)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def tint(colour):
    # Flip-flops in a paler shade of their gate's colour, so that the gates stand out
    rgb = [int(colour[i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(255 - 0.55 * (255 - c)):02x}" for c in rgb)


def nearest_rank(values, fraction):
    ordered = sorted(values)
    return ordered[max(math.ceil(fraction * len(ordered)) - 1, 0)]


def write_svg(path, title, core, srams, free, groups, gates, unit_counts, flop_total):
    width = 1000
    margin = 20
    scale = (width - 2 * margin) / (core[2] - core[0])
    top = 44
    map_height = (core[3] - core[1]) * scale
    legend_top = top + map_height + 26
    height = round(legend_top + 92)

    def place(x, y):
        return margin + (x - core[0]) * scale, top + (core[3] - y) * scale

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}" '
             f'font-family="DejaVu Sans" font-size="14">',
             f'<rect x="0" y="0" width="{width}" height="{height}" fill="white"/>',
             f'<text x="{margin}" y="26" font-size="16">{title}</text>']

    # Core and SRAMs. Outlines are drawn as filled rectangles because ImageMagick's own SVG renderer
    # leaves out the stroke of a rectangle.
    def rectangle(box, colour):
        x0, y0 = place(box[0], box[3])
        return (f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{(box[2] - box[0]) * scale:.1f}" '
                f'height="{(box[3] - box[1]) * scale:.1f}" fill="{colour}"/>')

    edge = 1 / scale
    lines.append(rectangle((core[0] - edge, core[1] - edge, core[2] + edge, core[3] + edge), CORE_EDGE))
    lines.append(rectangle(core, "white"))
    lines += [rectangle(box, SRAM_FILL) for box in srams]

    # Flip-flops, free-running first so that gated ones stay on top
    lines.append(f'<g fill="{FREE}">')
    lines += ['<circle cx="%.1f" cy="%.1f" r="1.3"/>' % place(*point) for point in free]
    lines.append('</g>')
    for gate in sorted(groups, key=lambda name: gates[name]["unit"]):
        lines.append(f'<g fill="{tint(UNITS[gates[gate]["unit"]][2])}">')
        lines += ['<circle cx="%.1f" cy="%.1f" r="1.6"/>' % place(*point) for point in groups[gate]]
        lines.append('</g>')

    # Gates and their lines to the middle of their flip-flops
    lines.append('<g stroke="black" stroke-width="0.9">')
    for gate in gates.values():
        x1, y1 = place(*gate["at"])
        x2, y2 = place(*gate["middle"])
        lines.append(f'<line x1="{x1:.1f}" y1="{y1:.1f}" x2="{x2:.1f}" y2="{y2:.1f}"/>')
    lines.append('</g>')
    for gate in gates.values():
        x, y = place(*gate["at"])
        lines.append(f'<rect x="{x - 5:.1f}" y="{y - 5:.1f}" width="10" height="10" fill="black"/>')
        lines.append(f'<rect x="{x - 3.5:.1f}" y="{y - 3.5:.1f}" width="7" height="7" '
                     f'fill="{UNITS[gate["unit"]][2]}"/>')

    # Legend
    entries = [(name, colour, f"{unit_counts[index][0]} gates, {unit_counts[index][1]} flip-flops")
               for index, (name, _, colour) in enumerate(UNITS) if unit_counts[index][0]]
    entries.append(("free-running", FREE, f"{len(free)} flip-flops"))
    for index, (name, colour, counts) in enumerate(entries):
        x = margin + (index % 3) * 320
        y = legend_top + (index // 3) * 20
        lines.append(f'<rect x="{x}" y="{y - 11}" width="12" height="12" fill="black"/>')
        lines.append(f'<rect x="{x + 1.5}" y="{y - 9.5}" width="9" height="9" fill="{colour}"/>')
        lines.append(f'<text x="{x + 16}" y="{y}">{name}: {counts}</text>')
    y = legend_top + 20 * ((len(entries) + 2) // 3) + 6
    gated = sum(len(points) for points in groups.values())
    lines.append(f'<text x="{margin}" y="{y}">gates {len(gates)}, flip-flops behind gates {gated} of '
                 f'{flop_total}. Squares are gates, each line ends at the middle of its flip-flops. '
                 f'SRAMs in grey.</text>')
    lines.append('</svg>')
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--svg", help="picture to write")
    args = parser.parse_args()

    for path in (args.def_file, args.netlist):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if failures:
        return 1

    # Trace every flip-flop clock back to a gate
    gate_outputs, flop_clocks, buffers = read_netlist(args.netlist)
    if not gate_outputs:
        fail(f"no {GATE_MASTER} clock gate in {args.netlist}")
        return 1
    by_output = {net: gate for gate, net in gate_outputs.items() if net}
    found = {}
    members = defaultdict(list)
    free = []
    for flop, clock in flop_clocks.items():
        gate = gate_of(clock, buffers, by_output, found) if clock else None
        if gate:
            members[gate].append(flop)
        else:
            free.append(flop)
    empty = sorted(set(gate_outputs) - set(members))
    if empty:
        fail(f"{len(empty)} of {len(gate_outputs)} gates have a clock subtree that reaches no flip-flop, "
             f"such as {empty[0]}")

    # Places from the DEF
    _, rows, components, _, _, _ = read_def(args.def_file)
    if not rows:
        fail(f"no rows in {args.def_file}, so no core outline")
    components = {plain(name): c for name, c in components.items()}
    for kind, names in (("gates", gate_outputs), ("flip-flops", flop_clocks)):
        missing = [name for name in names if name not in components or components[name]["x"] is None]
        if missing:
            fail(f"{len(missing)} {kind} of {args.netlist} are not placed in {args.def_file}, such as {missing[0]}")
    if failures:
        return 1

    sizes, _ = read_lef_sizes(lef_files())
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    srams = [box_of(c, sizes) for c in components.values()
             if c["master"].startswith(SRAM_PREFIX) and c["x"] is not None]
    groups = {gate: [centre(components[flop], sizes) for flop in flops] for gate, flops in members.items()}
    gates = {}
    unit_counts = defaultdict(lambda: [0, 0])
    for gate, points in groups.items():
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        at = centre(components[gate], sizes)
        unit = unit_of(gate)
        gates[gate] = {"at": at, "middle": middle, "unit": unit, "distance": math.dist(at, middle)}
        unit_counts[unit][0] += 1
        unit_counts[unit][1] += len(points)

    # Summary
    gated = sum(len(flops) for flops in members.values())
    distances = [gate["distance"] for gate in gates.values()]
    farthest = max(gates, key=lambda name: gates[name]["distance"])
    print(f"gates {len(gates)}, flip-flops behind gates {gated} of {len(flop_clocks)}, "
          f"free-running {len(free)}, SRAMs {len(srams)}")
    print(f"gate to the middle of its flip-flops: median {nearest_rank(distances, 0.5):.1f} um, "
          f"90th percentile {nearest_rank(distances, 0.9):.1f} um, max {max(distances):.1f} um ({farthest})")
    for index, (name, _, _) in enumerate(UNITS):
        if unit_counts[index][0]:
            print(f"  {name}: {unit_counts[index][0]} gates, {unit_counts[index][1]} flip-flops")

    if args.svg:
        os.makedirs(os.path.dirname(args.svg) or ".", exist_ok=True)
        title = f"Clock gates and their flip-flops by unit, over {args.def_file}"
        write_svg(args.svg, title, core, srams, [centre(components[f], sizes) for f in free], groups, gates,
                  unit_counts, len(flop_clocks))
        print(f"picture {args.svg}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
