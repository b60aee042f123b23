#!/usr/bin/env python3
"""IR drop sign-off record from the sign-off run's IR folder and the final DEF:
worst drop per rail, feed points and their currents, worst instances and the
two expected hot spots, at the virus power and at 1.25 times it."""

import argparse
import csv
import math
import os
import re
import sys

from measure_ir import SUPPLY_PAD_MASTERS, drops_of, read_layout, read_voltages

SUPPLY_V = 1.2
SCALE = 1.25
# 2% of the supply at 1.25 times the virus power; 1.6% at the virus power is the same limit.
RECORD_LIMIT_PCT = 2.0
MARGIN = 0.25
FEEDS_PER_RAIL = 6
# Every supply pad carries from half to twice the even share of its rail's current
SHARE_LOW = 0.5 / FEEDS_PER_RAIL
SHARE_HIGH = 2.0 / FEEDS_PER_RAIL
CURRENT_TOLERANCE = 0.02
SOLVER_TOLERANCE = 0.01
BESIDE_UM = 60.0
TRUNK_LEVELS = 4
WORST_COUNT = 20
DBU_PER_UM = 1000.0
CLOCK_CELLS = re.compile(r"sg13g2_(buf|inv|dly)")


class Record:
    def __init__(self):
        self.rst = []
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}")

    def table(self, title, headings, rows):
        print(f"\n{title}")
        plain = [[str(item).replace("``", "") for item in row] for row in [headings] + rows]
        widths = [max(len(item) for item in column) for column in zip(*plain)]
        for row in plain:
            print("  " + "  ".join(str(item).rjust(width) if index else str(item).ljust(width)
                                   for index, (item, width) in enumerate(zip(row, widths))))
        self.rst += [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [headings] + rows:
            for index, item in enumerate(row):
                self.rst.append(f"   {'* -' if index == 0 else '  -'} {item}")
        self.rst.append("")


# Sign-off IR folder

def tcl_words(text):
    # Quoted words of a Tcl list, with the escapes taken out
    return [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', text)]


def read_tcl(path):
    text = open(path).read()
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    if not watts or not sources:
        return None
    words = tcl_words(watts.group(1))
    loads = dict(zip(words[0::2], (float(value) for value in words[1::2])))
    boxes = []
    for layer, box in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+"\s*){4})\]\]', sources.group(1)):
        boxes.append((layer, tuple(int(value) / DBU_PER_UM for value in re.findall(r"-?\d+", box))))
    return {"loads": loads, "sources": boxes, "volts": float(volts.group(1)) if volts else None}


def read_voltages_if(path):
    return read_voltages(path) if os.path.exists(path) else []


def read_log(path):
    text = open(path).read() if os.path.exists(path) else ""
    power = re.search(r"^Total power\s*:\s*(\S+)\s*W", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, re.M)
    return {"power_w": float(power.group(1)) if power else None,
            "worst_mv": float(worst.group(1)) * 1e3 if worst else None,
            "connected": "are connected" in text}


def source_currents(path, boxes):
    # A source's current is what crosses the edge of its box, on every layer
    currents = [0.0] * len(boxes)

    def inside(box, x, y):
        return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3

    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            for index, box in enumerate(boxes):
                if inside(box, x0, y0) != inside(box, x1, y1):
                    currents[index] += abs(float(row[6]))
    return currents


# Layout

def side_of(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def clock_tree(layout, port):
    # Buffers and inverters from the clock pad, with their level below it
    nets = layout["nets"]
    components = layout["components"]
    pad = next((inst for inst, pin in nets.get(port, []) if inst in components
                and components[inst]["master"].startswith("sg13g2_IOPad")), None)
    if pad is None:
        return None
    outputs = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if pin in ("X", "Y", "p2c"):
                outputs.setdefault(inst, []).append(net)
    level = {}
    frontier = [(net, 0) for net in outputs.get(pad, [])]
    while frontier:
        net, depth = frontier.pop(0)
        for inst, pin in nets.get(net, []):
            if inst in level or inst not in components or pin != "A" or \
                    not CLOCK_CELLS.match(components[inst]["master"]):
                continue
            level[inst] = depth
            frontier += [(out, depth + 1) for out in outputs.get(inst, [])]
    return {inst.replace("\\", ""): depth for inst, depth in level.items()}


def distance_outside(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    if dx == 0.0 and dy == 0.0:
        return None
    return max(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default="build/signoff/partridge_150/ir", help="sign-off IR folder")
    parser.add_argument("--def", dest="def_file", help="final layout")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=SCALE)
    parser.add_argument("--solved", help="folder of a solver run at the scaled power")
    parser.add_argument("--write-loads", metavar="FOLDER",
                        help="write NET.power.tsv, the sign-off loads times the scale, and stop")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--trunk-levels", type=int, default=TRUNK_LEVELS)
    parser.add_argument("--beside-um", type=float, default=BESIDE_UM)
    parser.add_argument("--rst", help="write the tables as reStructuredText")
    args = parser.parse_args()

    record = Record()
    tcl = {}
    for net in args.nets:
        path = os.path.join(args.ir, f"{net}.tcl")
        tcl[net] = read_tcl(path) if os.path.exists(path) else None
        if tcl[net] is None:
            record.fail(f"{net}: no loads or sources in {path}")
    if record.failures:
        return 1

    # Loads for a solver run
    if args.write_loads:
        os.makedirs(args.write_loads, exist_ok=True)
        for net in args.nets:
            path = os.path.join(args.write_loads, f"{net}.power.tsv")
            with open(path, "w") as out:
                for name, watts in tcl[net]["loads"].items():
                    out.write(f"{name}\t{watts * args.scale!r}\n")
            total = sum(tcl[net]["loads"].values())
            print(f"{net}: {len(tcl[net]['loads'])} loads, {total * 1e3:.2f} mW times {args.scale:g} "
                  f"= {total * args.scale * 1e3:.2f} mW, {path}")
        return 0

    if not args.def_file:
        parser.error("--def is needed for the record")
    layout = read_layout(args.def_file)
    limit_mv = SUPPLY_V * RECORD_LIMIT_PCT * 10.0
    spec_mv = limit_mv / args.scale
    print(f"IR folder {args.ir}, layout {args.def_file}")
    print(f"limit {limit_mv:.1f} mV at {args.scale:g} times the virus power ({spec_mv:.1f} mV at the virus power); "
          f"a hot spot must keep {MARGIN:.0%} of it, so stay at or under {limit_mv * (1 - MARGIN):.1f} mV")

    # Worst drop per rail
    rails = {}
    for net in args.nets:
        log = read_log(os.path.join(args.ir, f"{net}.log"))
        nodes = read_voltages_if(os.path.join(args.ir, f"{net}.voltage.csv"))
        if not nodes or log["worst_mv"] is None or log["power_w"] is None:
            record.fail(f"{net}: no node voltages, worst drop or power in {args.ir}")
            continue
        drops = drops_of(net, nodes, tcl[net]["volts"] or SUPPLY_V)
        worst = max(range(len(nodes)), key=drops.__getitem__)
        # The log rounds to three digits.
        if abs(drops[worst] - log["worst_mv"]) > 0.006 * log["worst_mv"] + 0.01:
            record.fail(f"{net}: the node voltages give {drops[worst]:.3f} mV, the run's log "
                        f"{log['worst_mv']:.3f} mV")
        if not log["connected"]:
            record.fail(f"{net}: the run's log does not say that every shape is connected")
        solved = None
        if args.solved:
            solved_nodes = read_voltages_if(os.path.join(args.solved, f"{net}.voltage.csv"))
            solved = max(drops_of(net, solved_nodes, tcl[net]["volts"] or SUPPLY_V)) if solved_nodes else None
            solved_log = os.path.join(args.solved, f"{net}.log")
            solved_sources = re.findall(r"^IR-SOURCE (\w+) (\S+) (\S+) (\S+) (\S+)$",
                                        open(solved_log).read() if os.path.exists(solved_log) else "", re.M)
            signoff_sources = sorted((layer, *box) for layer, box in tcl[net]["sources"])
            if sorted((layer, *(float(v) for v in box)) for layer, *box in solved_sources) != signoff_sources:
                record.fail(f"{net}: the run in {args.solved} has other sources than the sign-off run")
            if solved is None:
                record.fail(f"{net}: no node voltages in {args.solved}")
            elif abs(solved / (drops[worst] * args.scale) - 1) > SOLVER_TOLERANCE:
                record.fail(f"{net}: the solver gives {solved:.3f} mV at {args.scale:g} times the power, "
                            f"linear scaling {drops[worst] * args.scale:.3f} mV")
        rails[net] = {"nodes": nodes, "drops": drops, "worst": worst, "log": log, "solved": solved}

    rows = []
    for net, rail in rails.items():
        worst_mv = rail["drops"][rail["worst"]]
        scaled = max(worst_mv * args.scale, rail["solved"] or 0.0)
        node = rail["nodes"][rail["worst"]]
        status = "pass" if scaled <= limit_mv else "FAIL"
        if scaled > limit_mv:
            record.fail(f"{net}: {scaled:.2f} mV at {args.scale:g} times the power is over {limit_mv:.1f} mV")
        rows.append([net, f"{rail['log']['power_w'] * 1e3:.1f}", f"{worst_mv:.2f}", f"{worst_mv * args.scale:.2f}",
                     f"{rail['solved']:.2f}" if rail["solved"] is not None else "not run",
                     f"{100 * scaled / limit_mv:.0f}%", f"({node[0]:.0f}, {node[1]:.0f})", status])
    record.table("Worst drop per rail", ["Rail", "Power (mW)", "Drop (mV)", f"x{args.scale:g}, linear (mV)",
                                         f"x{args.scale:g}, solver (mV)", "Of limit", "Place (um)", "Verdict"], rows)
    for net, rail in rails.items():
        if rail["solved"] is not None:
            ratio = rail["solved"] / (rail["drops"][rail["worst"]] * args.scale)
            print(f"  {net}: solver over linear scaling {ratio:.5f}")

    # Feed points and their currents
    for net, rail in rails.items():
        pads = layout["pads"].get(net.upper(), {})
        bonds = {tuple(round(v, 3) for v in pad["bond"]): name for name, pad in pads.items() if pad["bond"]}
        sources = tcl[net]["sources"]
        current_path = os.path.join(args.ir, f"{net}.current.csv")
        if not os.path.exists(current_path):
            record.fail(f"{net}: no {current_path}")
            continue
        currents = source_currents(current_path, [box for _, box in sources])
        rail_ma = rail["log"]["power_w"] / SUPPLY_V * 1e3
        total = sum(currents)
        rows = []
        fed = set()
        outside = []
        for (layer, box), current in zip(sources, currents):
            pad = bonds.get(tuple(round(v, 3) for v in box))
            fed.add(pad)
            share = current / total if total else 0.0
            inside_band = SHARE_LOW <= share <= SHARE_HIGH
            if not inside_band:
                outside.append(f"{net}: {pad or f'the source at ({box[0]:.0f}, {box[1]:.0f})'} carries {share:.1%} "
                               f"of the rail, outside {SHARE_LOW:.1%} to {SHARE_HIGH:.1%}")
            rows.append([pad or "none", SUPPLY_PAD_MASTERS[net.upper()] if pad else "",
                         side_of(box, layout["die"]), f"{layer} ({box[0]:.0f}, {box[1]:.0f}) to "
                         f"({box[2]:.0f}, {box[3]:.0f})", f"{current * 1e3:.1f}",
                         f"{share:.1%}" if total else "none", "pass" if inside_band else "FAIL"])
        record.table(f"Feed points of {net}, each within {SHARE_LOW:.1%} to {SHARE_HIGH:.1%} of the rail",
                     ["Pad", "Cell", "Side", "Source (um)", "Current (mA)", "Share", "Verdict"], rows)
        print(f"  sum {sum(currents) * 1e3:.2f} mA, rail {rail_ma:.2f} mA ({rail['log']['power_w'] * 1e3:.1f} mW "
              f"at {SUPPLY_V:g} V)")
        for message in outside:
            record.fail(message)
        if None in fed or len(sources) != FEEDS_PER_RAIL or len(fed) != len(sources) or len(pads) != FEEDS_PER_RAIL:
            record.fail(f"{net}: {len(sources)} sources on {len(fed - {None})} of the rail's {len(pads)} supply pads, "
                        f"expected exactly {FEEDS_PER_RAIL} pads")
        if abs(sum(currents) * 1e3 / rail_ma - 1) > CURRENT_TOLERANCE:
            record.fail(f"{net}: the sources carry {sum(currents) * 1e3:.2f} mA, the rail draws {rail_ma:.2f} mA")

    # Twenty worst instances that draw current
    components = layout["components"]
    masters = {name.replace("\\", ""): c["master"] for name, c in components.items()}
    worst_of = {}
    for net, rail in rails.items():
        loads = tcl[net]["loads"]
        by_instance = {}
        for node, drop in zip(rail["nodes"], rail["drops"]):
            if node[3] in loads and drop > by_instance.get(node[3], (-1.0,))[0]:
                by_instance[node[3]] = (drop, node[0], node[1])
        worst_of[net] = by_instance
        ranked = sorted(by_instance.items(), key=lambda item: -item[1][0])[:WORST_COUNT]
        rows = [[index + 1, f"``{name}``", masters.get(name, "?"), f"({x:.0f}, {y:.0f})", f"{drop:.2f}",
                 f"{drop * args.scale:.2f}"] for index, (name, (drop, x, y)) in enumerate(ranked)]
        record.table(f"Worst {WORST_COUNT} instances on {net}",
                     ["Rank", "Instance", "Cell", "Place (um)", "Drop (mV)", f"x{args.scale:g} (mV)"], rows)

    # Hot spot: cells beside the SRAMs
    def verdict(drop):
        margin = 1 - drop * args.scale / limit_mv
        return f"{margin:.0%}, {'pass' if margin >= MARGIN else 'FAIL'}"

    rows = []
    for sram, box in sorted(layout["srams"].items()):
        row = [f"``{sram.replace(chr(92), '').replace('u_core.', '').replace('.u_sram.u_macro', '')}``"]
        for net in rails:
            beside = [(drop, name) for name, (drop, x, y) in worst_of[net].items()
                      if name in masters and not masters[name].startswith("RM_")
                      and (distance_outside(box, x, y) or math.inf) <= args.beside_um]
            if not beside:
                record.fail(f"no cells within {args.beside_um:g} um of {sram}")
                row += ["none", ""]
                continue
            drop, name = max(beside)
            row += [f"{drop:.2f}", f"{drop * args.scale:.2f}"]
            if verdict(drop).endswith("FAIL"):
                record.fail(f"{net}: {name} beside {sram.replace(chr(92), '')} keeps less than {MARGIN:.0%} "
                            "of the limit")
        row.append(verdict(max(float(item) for item in row[1::2] if item not in ("none", ""))))
        rows.append(row)
    headings = ["SRAM"]
    for net in rails:
        headings += [f"{net} (mV)", f"x{args.scale:g}"]
    record.table(f"Cells within {args.beside_um:g} um of each SRAM, worst drop", headings + ["Margin"], rows)

    # Hot spot: the clock trunk from the pad
    tree = clock_tree(layout, args.clock)
    if not tree:
        record.fail(f"no buffer tree found from the {args.clock} pad")
    else:
        trunk = sorted((depth, name) for name, depth in tree.items() if depth < args.trunk_levels)
        rows = []
        for depth, name in trunk:
            row = [depth, f"``{name}``", masters.get(name, "?")]
            drops = []
            place = ""
            for net in rails:
                drop, x, y = worst_of[net].get(name, (None, None, None))
                if drop is None:
                    record.fail(f"{net}: no node voltage at {name}")
                    row += ["none"]
                    continue
                drops.append(drop)
                place = place or f"({x:.0f}, {y:.0f})"
                row += [f"{drop:.2f}"]
            row.insert(3, place)
            row += [f"{max(drops) * args.scale:.2f}" if drops else "", verdict(max(drops)) if drops else "FAIL"]
            if drops and verdict(max(drops)).endswith("FAIL"):
                record.fail(f"{name} on the clock trunk keeps less than {MARGIN:.0%} of the limit")
            rows.append(row)
        record.table(f"Clock trunk from the {args.clock} pad, levels 0 to {args.trunk_levels - 1}",
                     ["Level", "Buffer", "Cell", "Place (um)"] + [f"{net} (mV)" for net in rails]
                     + [f"Worst x{args.scale:g}", "Margin"], rows)
        for net in rails:
            drop, name = max((worst_of[net][name][0], name) for name in tree if name in worst_of[net])
            print(f"  whole {args.clock} tree, {len(tree)} buffers: worst {net} drop {drop:.2f} mV at {name} "
                  f"(level {tree[name]})")

    if args.rst:
        title = "IR drop record"
        head = [title, "=" * len(title), "",
                f"Written by ``make ir-record`` from the IR folder ``{args.ir}`` and the layout ``{args.def_file}``.",
                ""]
        with open(args.rst, "w") as out:
            out.write("\n".join(head + record.rst))
        print(f"\ntables: {args.rst}")
    print("FAILED" if record.failures else "PASSED")
    return 1 if record.failures else 0


if __name__ == "__main__":
    sys.exit(main())
