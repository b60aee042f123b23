#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 0.53
UTILIZATION_TOLERANCE = 0.03
# Clock tree and repair still to come after placement: 0.848 mm2 placed and
# 0.888 mm2 routed in run route-3
GROWTH_AFTER_PLACEMENT = 1.047
MIN_HALO_UM = 20.0
CHAIN_COUNT = 16
CHAIN_SPREAD = 4
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["TopMetal1", "TopMetal2"]

# Pad sides by port, from the pinout
PORT_SIDES = [
    (r"core_clk", {"west"}),
    (r"rst_n|hit_clk", {"west"}),
    (r"hit_data\[\d+\]|hit_valid", {"west", "south"}),
    (r"hit_busy", {"south"}),
    (r"seed_clk", {"east"}),
    (r"seed_data\[\d+\]|seed_valid|trigger_accept", {"east", "north"}),
    (r"spi_\w+|test_mode|scan_en", {"north"}),
]
SUPPLY_PADS = {
    "sg13g2_IOPadVdd": ("VDD", 6),
    "sg13g2_IOPadVss": ("VSS", 6),
    "sg13g2_IOPadIOVdd": ("IOVDD", 4),
    "sg13g2_IOPadIOVss": ("IOVSS", 4),
}

# SRAM function from master and instance path, and the DEF orientation it must have
MACRO_ROLES = [
    ("_2P_256x32_", r"fifo_?([xy])", "fifo", {"": "FS"}),
    ("_2P_256x16_", r"bank_?([xy])[^0-9a-z]*([0-3])", "bank", {"0": "FS", "1": "FS", "2": "N", "3": "N"}),
    ("_1P_256x32_", r"(?:list|peak)s?_([xy])\b", "list", {"": "N"}),
]
SCAN_MASTERS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_make_variables(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS" and macro not in classes:
                classes[macro] = words[1].rstrip(";")
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + max(count_y, 1) * 3780) / units))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components[match.group(1)] = {
            "master": match.group(2),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    nets = {}
    net_layers = defaultdict(set)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        head = statement.split("+")[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            net_layers[match.group(1)].add(layer)

    # Pad nets turn special once their terminals sit on the pads
    special_layers = set()
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", special.group(1)))
        for statement in special.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", statement)
            if match:
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
                nets.setdefault(match.group(1), []).extend(connections)
    return die, rows, components, nets, net_layers, special_layers


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    settings = read_make_variables(args.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.endswith(".lef")]
    sizes, classes = read_lef_sizes(lefs)
    die, rows, components, nets, net_layers, special_layers = read_def(args.def_file)

    # Core from the settings, cells and macros from the DEF
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: c for name, c in components.items() if classes.get(c["master"]) == "BLOCK"}
    cells = {name: c for name, c in components.items()
             if classes.get(c["master"]) == "CORE" and not re.match(r"sg13g2_(fill|decap)", c["master"])}
    unplaced = [name for name, c in list(cells.items()) + list(macros.items()) if c["x"] is None]
    if unplaced:
        fail(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")
        return
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values())
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    placed = (cell_area + macro_area) / core_area
    final = (cell_area * GROWTH_AFTER_PLACEMENT + macro_area) / core_area
    print(f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, cells {cell_area / 1e6:.3f} mm2, "
          f"macros {macro_area / 1e6:.3f} mm2")
    print(f"utilization {100 * placed:.1f}% placed, {100 * final:.1f}% expected at the end")
    if abs(final - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        fail(f"expected final utilization {100 * final:.1f}% is not within "
             f"{100 * UTILIZATION_TOLERANCE:.0f} points of {100 * UTILIZATION_TARGET:.0f}%")

    # Macros: count, function, orientation
    roles = {}
    for name, component in macros.items():
        for master_part, pattern, kind, orientations in MACRO_ROLES:
            if master_part in component["master"]:
                match = re.search(pattern, name.replace("\\", ""))
                if not match:
                    fail(f"SRAM {name} has no known function")
                    break
                index = match.group(2) if kind == "bank" else ""
                role = f"{kind}_{match.group(1)}{index}"
                roles[role] = name
                if component["orient"] != orientations[index]:
                    fail(f"{role} ({name}) is {component['orient']}, not {orientations[index]}")
                break
        else:
            fail(f"macro {name} ({component['master']}) is not an SRAM of the design")
    if len(roles) != 12:
        fail(f"{len(roles)} SRAM functions found, not 12")

    # Keep-outs: no cell and no row within the halo
    halo = min(float(v) for v in settings.get("MACRO_PLACE_HALO", "0 0").split())
    if halo < MIN_HALO_UM:
        fail(f"halo {halo} um is under {MIN_HALO_UM} um")
    for name, component in macros.items():
        x0, y0, x1, y1 = box_of(component, sizes)
        keep_out = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        intruders = [cell for cell, c in cells.items() if overlap(box_of(c, sizes), keep_out)]
        if intruders:
            fail(f"{len(intruders)} cells inside the halo of {name}, such as {intruders[0]}")
        if any(overlap(row, keep_out) for row in rows):
            fail(f"placement rows inside the halo of {name}")

    # Pads: sides of signal pads, supply pad counts and spacing
    def side_of(component):
        x0, y0, x1, y1 = box_of(component, sizes)
        distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        return min(distances, key=distances.get)

    pads = {name: c for name, c in components.items() if c["master"].startswith("sg13g2_IOPad")}
    pad_of_port = {}
    for net, connections in nets.items():
        ports = [pin for inst, pin in connections if inst == "PIN"]
        for inst, pin in connections:
            if pin == "pad" and inst.replace("\\", "") in {n.replace("\\", "") for n in pads}:
                for port in ports:
                    pad_of_port[port] = next(n for n in pads if n.replace("\\", "") == inst.replace("\\", ""))
    for port, pad in sorted(pad_of_port.items()):
        sides = next((allowed for pattern, allowed in PORT_SIDES if re.fullmatch(pattern, port)), None)
        if sides is None:
            fail(f"port {port} has no side in the pinout")
        elif side_of(pads[pad]) not in sides:
            fail(f"port {port} is on the {side_of(pads[pad])} side, not {' or '.join(sorted(sides))}")
    if len(pad_of_port) != 48:
        fail(f"{len(pad_of_port)} signal pads found, not 48")
    clock_pad = pads.get(pad_of_port.get("core_clk", ""), None)
    if clock_pad and box_of(clock_pad, sizes)[1] - die[1] > 500:
        fail("core_clk pad is not at the southwest corner")

    supply_sides = defaultdict(lambda: defaultdict(int))
    for name, component in pads.items():
        if component["master"] in SUPPLY_PADS:
            supply_sides[SUPPLY_PADS[component["master"]][0]][side_of(component)] += 1
    for master, (supply, count) in SUPPLY_PADS.items():
        total = sum(supply_sides[supply].values())
        if total != count:
            fail(f"{total} {supply} pads, not {count}")
        missing = {"west", "east", "south", "north"} - set(supply_sides[supply])
        if missing:
            fail(f"no {supply} pad on the {', '.join(sorted(missing))} side")
    supply_boxes = [box_of(c, sizes) for c in pads.values() if c["master"] in SUPPLY_PADS]
    for index, first in enumerate(supply_boxes):
        for second in supply_boxes[index + 1:]:
            touching = (abs(first[2] - second[0]) < 1e-3 or abs(second[2] - first[0]) < 1e-3) and \
                first[1] < second[3] and second[1] < first[3]
            touching |= (abs(first[3] - second[1]) < 1e-3 or abs(second[3] - first[1]) < 1e-3) and \
                first[0] < second[2] and second[0] < first[2]
            if touching:
                fail(f"two supply pads abut at {first[0]:.0f} {first[1]:.0f}")

    # Scan chains, traced through the scan inputs from each hit_data pad. The scan-in
    # gate and delay cells, and buffers or inverter pairs of repair, are followed.
    sinks_of_net = defaultdict(list)
    output_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            master = components.get(inst, {}).get("master", "")
            if pin in ("SCD", "A", "A1"):
                sinks_of_net[net].append((inst, pin, master))
            if pin in ("Q", "X", "Y"):
                output_net[inst] = net

    def scan_sinks(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin, master in sinks_of_net.get(current, []):
                if master in SCAN_MASTERS and pin == "SCD":
                    found.append(inst)
                elif master.startswith("sg13g2_mux2") and pin == "A1" and inst.startswith("scan_out_mux"):
                    found.append(inst)
                elif re.match(r"sg13g2_(buf|dlygate|inv|and2)", master) and pin == "A" and inst in output_net:
                    pending.append(output_net[inst])
        return found

    pad_input_net = {}
    pad_output_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst in pads and pin == "p2c":
                pad_input_net[inst] = net
            if inst in pads and pin == "c2p":
                pad_output_net[net] = inst

    lengths = []
    chained = 0
    for chain in range(CHAIN_COUNT):
        in_pad = pad_of_port.get(f"hit_data[{chain}]")
        net = pad_input_net.get(in_pad)
        flops = []
        mux = None
        while net is not None and len(flops) <= len(components):
            following = scan_sinks(net)
            if len(following) != 1:
                break
            if components[following[0]]["master"].startswith("sg13g2_mux2"):
                mux = following[0]
                break
            flops.append(following[0])
            net = output_net.get(following[0])
        out_pad = pad_output_net.get(output_net.get(mux))
        if not flops:
            fail(f"chain {chain} has no flops behind hit_data[{chain}]")
            continue
        if out_pad != pad_of_port.get(f"seed_data[{chain}]"):
            fail(f"chain {chain} does not end on seed_data[{chain}] through a test-mode mux")
        if "sync" in flops[-1].lower():
            fail(f"chain {chain} ends on the synchronizer flop {flops[-1]}")
        lengths.append(len(flops))
        chained += len(flops)
    scan_flops = sum(1 for c in components.values() if c["master"] in SCAN_MASTERS)
    print(f"scan: {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"{chained} of {scan_flops} scan flops")
    if len(lengths) != CHAIN_COUNT:
        fail(f"{len(lengths)} scan chains, not {CHAIN_COUNT}")
    elif max(lengths) - min(lengths) > CHAIN_SPREAD:
        fail(f"chain lengths differ by {max(lengths) - min(lengths)} flops, more than {CHAIN_SPREAD}")
    if chained != scan_flops:
        fail(f"{scan_flops - chained} scan flops are on no chain")

    # Routing layers: signals up to Metal5, grid on the two top metals
    if settings.get("MIN_ROUTING_LAYER") != SIGNAL_LAYERS[1] or settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        fail(f"routing layers {settings.get('MIN_ROUTING_LAYER')}-{settings.get('MAX_ROUTING_LAYER')}, "
             f"not {SIGNAL_LAYERS[1]}-{SIGNAL_LAYERS[-1]}")
    high = {layer for layers in net_layers.values() for layer in layers} - set(SIGNAL_LAYERS)
    if high:
        fail(f"signal wires on {', '.join(sorted(high))}")
    if not set(SUPPLY_LAYERS) <= special_layers:
        fail(f"power grid lacks {', '.join(sorted(set(SUPPLY_LAYERS) - special_layers))}")

    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} faults")


if __name__ == "__main__":
    main()
    sys.exit(1 if failures else 0)
