#!/usr/bin/env python3
"""Signal routing layers of a routed DEF: no signal wire or via above the top
routing layer, and a signal port above it only on a bond pad of the kit."""

import argparse
import os
import re
import sys

BOND_PAD = "bondpad_70x70"


def routing_layers(tech_lef):
    text = open(tech_lef).read()
    layers = []
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        if re.search(r"\bTYPE\s+(ROUTING|CUT)\b", body):
            layers.append(name)
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        vias[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    return layers, vias


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--top", default="Metal5")
    parser.add_argument("--tech-lef", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    args = parser.parse_args()

    layers, vias = routing_layers(args.tech_lef)
    if args.top not in layers:
        print(f"FAIL {args.top} is no layer of {args.tech_lef}")
        return 1
    above = set(layers[layers.index(args.top) + 1:])

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"^\s*-\s+(\S+)\s.*?\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", section(text, "VIAS"), re.M):
        vias[match.group(1)] = set(match.group(2, 3, 4))

    # Bond pads
    bond_pads = []
    for match in re.finditer(rf"^\s*-\s+(\S+)\s+{BOND_PAD}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "COMPONENTS"), re.M):
        x, y = int(match.group(2)), int(match.group(3))
        bond_pads.append((x, y, x + 70 * units, y + 70 * units))

    failures = []

    # Signal wires and vias
    nets = 0
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        nets += 1
        used = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
        for word in re.findall(r"\)\s+(\w+)", statement):
            if word in vias:
                used |= vias[word]
            elif word not in ("RECT", "MASK", "NEW", "VIRTUAL") and not word.isdigit():
                failures.append(f"net {match.group(1)}: unknown via or word {word}")
        high = sorted(used & above)
        if high:
            failures.append(f"net {match.group(1)}: wires or vias on {', '.join(high)}")
    if nets == 0:
        failures.append("no signal net found")

    # Signal ports
    ports = 0
    on_bond_pads = 0
    for statement in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        ports += 1
        for port in re.split(r"\+\s+PORT\b", statement):
            for layer, x0, y0, x1, y1, x, y in re.findall(
                    r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                    r".*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port, re.S):
                if layer not in above:
                    continue
                box = (int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1))
                if any(b[0] <= box[0] and b[1] <= box[1] and box[2] <= b[2] and box[3] <= b[3] for b in bond_pads):
                    on_bond_pads += 1
                else:
                    failures.append(f"port {match.group(1)}: {layer} at {int(x) / units:.1f} {int(y) / units:.1f}"
                                    f" um, not on a bond pad")
    if ports == 0:
        failures.append("no signal port found")

    print(f"{nets} signal nets, {ports} signal ports, {on_bond_pads} port shapes above {args.top} on "
          f"{len(bond_pads)} bond pads")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAILED: {len(failures)} signal shapes above {args.top} or unread")
        return 1
    print(f"PASSED: no signal wire or via above {args.top}, and every signal port above it is on a bond pad")
    return 0


if __name__ == "__main__":
    sys.exit(main())
