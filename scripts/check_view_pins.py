#!/usr/bin/env python3
"""Signal pins of the chip's LEF abstract against the ports of the RTL top."""

import argparse
import re
import sys

DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


def rtl_ports(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{top}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not match:
        raise ValueError(f"no module {top} with a port list in {path}")
    ports = {}
    direction = None
    width = None
    for item in match.group(1).split(","):
        declaration = re.match(r"\s*(?:(input|output|inout)\b)?\s*(?:wire|reg|logic|tri)?\s*(?:signed\s*)?"
                               r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*$", item)
        if not declaration:
            raise ValueError(f"unread port declaration '{item.strip()}' in {path}")
        if declaration.group(1):
            direction = DIRECTIONS[declaration.group(1)]
            width = declaration.group(2, 3) if declaration.group(2) else None
        if direction is None:
            raise ValueError(f"port {declaration.group(4)} has no direction in the header of {path}")
        name = declaration.group(4)
        if width:
            high, low = int(width[0]), int(width[1])
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def lef_pins(path, top):
    text = open(path).read()
    macro = re.search(rf"^\s*MACRO\s+{top}\s*$(.*?)^\s*END\s+{top}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {top} in {path}")
    signals = {}
    supplies = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        signals[name] = direction.group(1) if direction else "none"
    return signals, supplies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", default="partridge")
    args = parser.parse_args()

    try:
        ports = rtl_ports(args.rtl, args.top)
        pins, supplies = lef_pins(args.lef, args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    if not ports:
        failures.append(f"no port read from {args.rtl}")
    for name in sorted(ports.keys() - pins.keys()):
        failures.append(f"{name}: RTL {ports[name].lower()} port without a LEF pin")
    for name in sorted(pins.keys() - ports.keys()):
        failures.append(f"{name}: LEF pin without an RTL port")
    for name in sorted(ports.keys() & pins.keys()):
        if ports[name] != pins[name]:
            failures.append(f"{name}: RTL {ports[name].lower()}, LEF {pins[name].lower()}")

    print(f"{len(ports)} RTL ports, {len(pins)} LEF signal pins, supply pins aside: {' '.join(sorted(supplies))}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAILED: {len(failures)} pins differ between {args.lef} and {args.rtl}")
        return 1
    print("PASSED: every RTL port is a LEF pin of the same direction, and no other signal pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
