#!/usr/bin/env python3
"""Each supply pad alone on its rail: its current, drop and effective resistance, split along the path
from the bond pad through the pad ring's bus and the core ring to the loads."""

import argparse
import csv
import math
import os
import re
import sys

from check_floorplan import box_of
from ir_record import side_of, source_currents
from measure_ir import drops_of, read_layout, read_voltages
from pad_open import CURRENT_TOLERANCE, LOG_TOLERANCE, SUPPLY_V, Failed, read_log, table, whole, worst_node

SOLVE_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "ir_solve.tcl")
PADS = [f"u_pad_{rail}_{number}" for rail in ("vdd", "vss") for number in range(6)]
NODE_HEADER = ["Layer", "X location", "Y location", "IR drop"]
BUS_LAYER = "TopMetal1"
GRID = 3
ROWS = ("North", "Middle", "South")
COLUMNS = ("West", "Middle", "East")
RING = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE RING \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


# Solve inside OpenROAD's Python, which alone can read the drop of every grid node

def solve():
    import openroad

    # The design is only valid while its technology object lives, so both are kept.
    tech = openroad.Tech()
    design = openroad.Design(tech)
    if design.evalTclString(f"catch {{source {os.path.abspath(SOLVE_SCRIPT)}}} message") != "0":
        print(f"solve failed: {design.evalTclString('set message')}")
        return 1

    simulator = design.getPDNSim()
    net = simulator.getLastAnalyzedNet()
    corner = simulator.getLastAnalyzedCorner()
    if net is None or net.getName() != os.environ["NET"]:
        print(f"solve failed: no solution for {os.environ['NET']}")
        return 1
    units = openroad.get_db_block().getDbUnitsPerMicron()

    # Metal1 carries the cell rails, whose nodes the voltage file already holds.
    path = os.environ["OUT"] + ".nodes.csv"
    count = 0
    with open(path + ".part", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(NODE_HEADER)
        for layer in openroad.get_db_tech().getLayers():
            if layer.getRoutingLevel() < 2:
                continue
            for point, drop in simulator.getIRDropForLayer(net, corner, layer).items():
                writer.writerow([layer.getName(), f"{point.getX() / units:.4f}", f"{point.getY() / units:.4f}",
                                 f"{drop:.9e}"])
                count += 1
    os.replace(path + ".part", path)
    print(f"IR-NODES {count} {path}")
    return 0


# Report

def read_loads(path):
    whole(path, "loads")
    loads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 2:
                    raise ValueError
                loads[fields[0]] = float(fields[1])
            except ValueError:
                raise Failed(f"{path} line {number} cannot be read: {line.strip()}")
    if not loads:
        raise Failed(f"{path} has no loads")
    return loads


def read_nodes(path):
    whole(path, "grid nodes")
    nodes = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != NODE_HEADER:
            raise Failed(f"{path} does not start with {','.join(NODE_HEADER)}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(NODE_HEADER):
                    raise ValueError
                nodes.setdefault(row[0], []).append((float(row[1]), float(row[2]), 1e3 * float(row[3])))
            except ValueError:
                raise Failed(f"{path} line {number} cannot be read: {','.join(row)}")
    if not nodes.get(BUS_LAYER):
        raise Failed(f"{path} has no {BUS_LAYER} nodes")
    return nodes


def read_rings(def_file):
    text = open(def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        raise Failed(f"{def_file} has no special nets")
    rings = {}
    for block in re.split(r"\n    - ", text[start:end])[1:]:
        net = block.split()[0]
        for layer, width, x0, y0, x1, y1 in RING.findall(block):
            half = int(width) / 2
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            rings.setdefault(net, []).append((layer, tuple(value / units for value in box)))
    return rings


def inside(box, x, y):
    return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3


def nearest(nodes, x, y):
    return min(nodes, key=lambda node: math.hypot(node[0] - x, node[1] - y))


def bus_node(nodes, box, side):
    # The bus runs along the whole side, so its line holds the most nodes at one depth inside the pad.
    depth = 0 if side in ("west", "east") else 1
    lines = {}
    for node in nodes:
        if box[depth] - 1e-3 <= node[depth] <= box[depth + 2] + 1e-3:
            lines.setdefault(node[depth], []).append(node)
    if not lines:
        raise Failed(f"no {BUS_LAYER} node across the pad at {box}")
    line = max(lines.values(), key=len)
    return nearest(line, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def read_case(folder, name, rail, pad, bonds, loads):
    log = read_log(os.path.join(folder, f"{name}.log"), rail)
    expected = sorted([bonds[pad]] if pad else bonds.values())
    if sorted(tuple(round(value, 3) for value in box) for _, box in log["sources"]) != expected:
        raise Failed(f"{folder}/{name}: {len(log['sources'])} sources, expected {len(expected)} on the bond pads "
                     f"of {pad or rail}")
    only = re.findall(r"^IR-ONLY (\S+) ", open(os.path.join(folder, f"{name}.log")).read(), re.M)
    if only != ([pad] if pad else []):
        raise Failed(f"{folder}/{name}: the log keeps {only or 'every pad'}, expected {pad or 'every pad'}")

    voltage_path = os.path.join(folder, f"{name}.voltage.csv")
    worst, count = worst_node(voltage_path, rail, log["supply"])
    if abs(worst[0] - log["worst_mv"]) > LOG_TOLERANCE * log["worst_mv"] + 0.01:
        raise Failed(f"{folder}/{name}: the node voltages give {worst[0]:.3f} mV, the log {log['worst_mv']:.3f} mV")
    nodes = read_voltages(voltage_path)
    if len(nodes) != count:
        raise Failed(f"{voltage_path}: {len(nodes)} of {count} nodes read")

    # Each load's drop is the mean over its own nodes, weighted by its power.
    drops = drops_of(rail, nodes, log["supply"])
    by_load = {}
    for node, drop in zip(nodes, drops):
        if node[3] in loads:
            by_load.setdefault(node[3], []).append(drop)
    if len(by_load) != len(loads):
        raise Failed(f"{voltage_path}: {len(loads) - len(by_load)} loads have no node")
    mean = sum(loads[name] * sum(values) / len(values) for name, values in by_load.items()) / sum(loads.values())

    current_path = os.path.join(folder, f"{name}.current.csv")
    whole(current_path, "currents")
    with open(current_path) as handle:
        lines = sum(1 for _ in handle) - 1
    if lines != log["resistors"]:
        raise Failed(f"{current_path} has {lines} resistors, the log {log['resistors']}")
    try:
        currents = source_currents(current_path, [box for _, box in log["sources"]])
    except (IndexError, ValueError, StopIteration) as error:
        raise Failed(f"{current_path} cannot be read: {error}")
    drawn = log["power"] / SUPPLY_V
    if abs(sum(currents) / drawn - 1) > CURRENT_TOLERANCE:
        raise Failed(f"{folder}/{name}: the sources carry {sum(currents) * 1e3:.2f} mA, the rail draws "
                     f"{drawn * 1e3:.2f} mA")

    grid = read_nodes(os.path.join(folder, f"{name}.nodes.csv"))
    return {"log": log, "worst": worst, "mean": mean, "nodes": count, "grid": grid,
            "currents": {tuple(round(value, 3) for value in box): current
                         for (_, box), current in zip(log["sources"], currents)}}


def path_split(result, box, side, rings):
    bus = bus_node(result["grid"][BUS_LAYER], box, side)
    ring = [(x, y, drop, layer) for layer, shape in rings for x, y, drop in result["grid"].get(layer, [])
            if inside(shape, x, y)]
    if not ring:
        raise Failed("no grid node on the core ring")
    return bus, nearest(ring, bus[0], bus[1])


def load_map(loads, places, core):
    power = [[0.0] * GRID for _ in range(GRID)]
    outside = 0.0
    moment = [0.0, 0.0]
    for name, watts in loads.items():
        box = places[name]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        moment[0] += watts * x
        moment[1] += watts * y
        if not inside(core, x, y):
            outside += watts
            continue
        column = min(int(GRID * (x - core[0]) / (core[2] - core[0])), GRID - 1)
        row = GRID - 1 - min(int(GRID * (y - core[1]) / (core[3] - core[1])), GRID - 1)
        power[row][column] += watts
    total = sum(loads.values())
    return power, outside, (moment[0] / total, moment[1] / total)


def failed(failures):
    for failure in failures:
        print(f"FAIL {failure}")
    return 1


def report():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--solved", required=True, help="folder of NET.power.tsv and the solves, RAIL.* and PAD.*")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that was solved")
    parser.add_argument("--pads", nargs="+", default=PADS)
    parser.add_argument("--scale", type=float, default=1.25, help="of the virus power, for the titles")
    parser.add_argument("--rst", help="write the tables as reStructuredText")
    args = parser.parse_args()

    layout = read_layout(args.def_file)
    try:
        rings = read_rings(args.def_file)
    except (Failed, OSError, AttributeError) as error:
        return failed([f"{args.def_file}: no core rings read ({error})"])
    places = {name.replace("\\", ""): box_of(component, layout["sizes"])
              for name, component in layout["components"].items() if component["x"] is not None}
    rails = {}
    for pad in args.pads:
        rails.setdefault(pad.split("_")[2].upper(), []).append(pad)

    # Layout and loads
    failures = []
    loads = {}
    bonds = {}
    for rail, pads in rails.items():
        bonds[rail] = {}
        for pad in pads:
            bond = layout["pads"].get(rail, {}).get(pad, {}).get("bond")
            if bond is None:
                failures.append(f"{pad}: no supply pad of {rail} with a bond pad in {args.def_file}")
            else:
                bonds[rail][pad] = tuple(round(value, 3) for value in bond)
        if not rings.get(rail):
            failures.append(f"{rail}: no core ring in {args.def_file}")
        try:
            loads[rail] = read_loads(os.path.join(args.solved, f"{rail}.power.tsv"))
        except (Failed, OSError, UnicodeDecodeError) as error:
            failures.append(str(error))
            continue
        missing = [name for name in loads[rail] if name not in places]
        if missing:
            failures.append(f"{rail}: {len(missing)} loads are not placed in the layout, first {missing[0]}")
    if failures:
        return failed(failures)

    # Solves
    cases = {}
    for rail, pads in rails.items():
        for name, pad in [(rail, None)] + [(pad, pad) for pad in pads]:
            try:
                cases[name] = read_case(args.solved, name, rail, pad, bonds[rail], loads[rail])
            except (Failed, OSError, UnicodeDecodeError) as error:
                failures.append(str(error))
                continue
            result = cases[name]
            print(f"{name}: {sum(result['currents'].values()) * 1e3:.2f} mA, worst {result['worst'][0]:.3f} mV, "
                  f"mean {result['mean']:.3f} mV")
            if pad and (result["log"]["loads"], result["nodes"]) != (cases[rail]["log"]["loads"], cases[rail]["nodes"]):
                failures.append(f"{pad}: other loads or nodes than the solve of {rail} with every pad")
    if failures:
        return failed(failures)

    # Each pad alone, and its path
    rows = []
    paths = []
    for rail, pads in rails.items():
        shares = cases[rail]["currents"]
        for pad in pads:
            result = cases[pad]
            box = layout["pads"][rail][pad]["box"]
            side = side_of(box, layout["die"])
            try:
                bus, ring = path_split(result, box, side, rings[rail])
            except Failed as error:
                failures.append(f"{pad}: {error}")
                continue
            current = sum(result["currents"].values())
            resistance = result["mean"] / current
            rows.append([rail, pad, side, f"{shares[bonds[rail][pad]] / sum(shares.values()):.1%}",
                         f"{current * 1e3:.1f}", f"{result['worst'][0]:.2f}", f"{result['mean']:.2f}",
                         f"{resistance:.1f}"])
            paths.append([pad, f"({bus[0]:.0f}, {bus[1]:.0f})", f"{ring[3]} ({ring[0]:.0f}, {ring[1]:.0f})",
                          f"{bus[2] / current:.1f}", f"{(ring[2] - bus[2]) / current:.1f}",
                          f"{(result['mean'] - ring[2]) / current:.1f}", f"{resistance:.1f}"])
    if failures:
        return failed(failures)
    rst = []
    table(f"Each supply pad alone, at {args.scale:g} times the virus power",
          ["Rail", "Pad", "Side", "Share, all pads", "Current (mA)", "Worst drop (mV)", "Mean drop (mV)",
           "Resistance (mOhm)"], rows, rst)
    table("Resistance of each pad's path alone (mOhm)",
          ["Pad", f"Bus node, {BUS_LAYER} (um)", "Core ring node (um)", "Bond pad to bus", "Bus to ring",
           "Ring to loads", "Whole path"], paths, rst)

    # Loads over the core
    core = layout["core"]
    centres = []
    for rail in rails:
        power, outside, centroid = load_map(loads[rail], places, core)
        total = sum(loads[rail].values())
        table(f"Power of {rail} in thirds of the core (mW)", ["Core"] + list(COLUMNS),
              [[ROWS[row]] + [f"{1e3 * watts:.2f} ({watts / total:.0%})" for watts in power[row]]
               for row in range(GRID)], rst)
        centres.append([rail, f"{1e3 * total:.2f}", f"{1e3 * outside:.2f}", f"({centroid[0]:.0f}, {centroid[1]:.0f})",
                        f"({(core[0] + core[2]) / 2:.0f}, {(core[1] + core[3]) / 2:.0f})"])
    table("Centroid of each rail's power", ["Rail", "Power (mW)", "Outside the core (mW)", "Centroid (um)",
                                            "Core centre (um)"], centres, rst)

    if args.rst:
        title = "Supply feed diagnosis"
        head = [title, "=" * len(title), "",
                f"Written by ``make supply-diagnosis`` from the solves in ``{args.solved}`` of the layout "
                f"``{args.def_file}``.", ""]
        os.makedirs(os.path.dirname(args.rst) or ".", exist_ok=True)
        with open(args.rst, "w") as out:
            out.write("\n".join(head + rst))
        print(f"\ntables: {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(solve() if sys.argv[1:] == ["solve"] else report())
