#!/usr/bin/env python3
"""Worst static drop of each rail with one of its supply pads left unbonded, from one solve per pad."""

import argparse
import csv
import os
import re
import sys

from ir_record import source_currents

PADS = [f"u_pad_{rail}_{number}" for rail in ("vdd", "vss") for number in range(6)]
SUPPLY_V = 1.2
GROUNDS = ("VSS",)
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
# The solver's log gives its figures to three digits.
LOG_TOLERANCE = 0.006
CURRENT_TOLERANCE = 0.02
BOX = r"(\w+) (\S+) (\S+) (\S+) (\S+)"


class Failed(Exception):
    pass


def read_log(path, rail):
    if not os.path.exists(path):
        raise Failed(f"no log {path}")
    text = open(path).read()
    figures = {}
    for key, pattern in (("net", r"^Net\s*:\s*(\S+)"), ("power", r"^Total power\s*:\s*(\S+) W"),
                         ("supply", r"^Supply voltage\s*:\s*(\S+) V"), ("worst", r"^Worstcase IR drop\s*:\s*(\S+) V"),
                         ("resistors", r"^Number of resistors\s*:\s*(\d+)"), ("loads", r"^IR-LOAD .* watts (\S+)$")):
        found = re.search(pattern, text, re.M)
        if not found:
            raise Failed(f"{path} has no {key} line, so the solve did not finish")
        figures[key] = found.group(1)
    if "[ERROR" in text or "are connected" not in text:
        raise Failed(f"{path} reports an error or unconnected shapes")
    if figures["net"] != rail:
        raise Failed(f"{path} solves {figures['net']}, not {rail}")

    def boxes(kind):
        return [(layer, tuple(float(v) for v in box)) for layer, *box in re.findall(rf"^{kind} {BOX}$", text, re.M)]

    return {"power": float(figures["power"]), "supply": float(figures["supply"]),
            "worst_mv": float(figures["worst"]) * 1e3, "resistors": int(figures["resistors"]),
            "loads": figures["loads"], "sources": boxes("IR-SOURCE"), "opened": boxes(r"IR-OPEN \S+"),
            "open_pads": re.findall(r"^IR-OPEN (\S+) ", text, re.M)}


def whole(path, what):
    if not os.path.exists(path):
        raise Failed(f"no {what} {path}")
    with open(path, "rb") as handle:
        size = handle.seek(0, os.SEEK_END)
        handle.seek(max(size - 1, 0))
        if handle.read(1) != b"\n":
            raise Failed(f"{path} is empty or cut short")


def worst_node(path, rail, supply):
    whole(path, "node voltages")
    worst = None
    count = 0
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != VOLTAGE_HEADER:
            raise Failed(f"{path} does not start with the solver's header")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(VOLTAGE_HEADER):
                    raise ValueError
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Failed(f"{path} line {number} cannot be read: {','.join(row)}")
            drop = 1e3 * (volts if rail.startswith(GROUNDS) else supply - volts)
            if worst is None or drop > worst[0]:
                worst = (drop, x, y, row[0])
            count += 1
    if worst is None:
        raise Failed(f"{path} has no nodes")
    return worst, count


def solve(folder, name, rail, open_pad):
    log = read_log(os.path.join(folder, f"{name}.log"), rail)
    worst, nodes = worst_node(os.path.join(folder, f"{name}.voltage.csv"), rail, log["supply"])
    if abs(worst[0] - log["worst_mv"]) > LOG_TOLERANCE * log["worst_mv"] + 0.01:
        raise Failed(f"{folder}/{name}: the node voltages give {worst[0]:.3f} mV, the log {log['worst_mv']:.3f} mV")
    expected = 5 if open_pad else 6
    if len(log["sources"]) != expected:
        raise Failed(f"{folder}/{name}: {len(log['sources'])} sources, expected {expected}")
    if log["open_pads"] != ([open_pad] if open_pad else []):
        raise Failed(f"{folder}/{name}: the log opens {log['open_pads'] or 'no pad'}, expected {open_pad or 'none'}")

    # Every resistor of the grid is a line of the current file.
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
    return {"log": log, "worst": worst, "nodes": nodes, "currents": dict(zip(log["sources"], currents))}


def table(title, headings, rows, rst):
    plain = [headings] + rows
    widths = [max(len(str(item)) for item in column) for column in zip(*plain)]
    print(f"\n{title}")
    for row in plain:
        print("  " + "  ".join(str(item).rjust(width) for item, width in zip(row, widths)))
    rst += [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in plain:
        rst += [f"   {'* -' if index == 0 else '  -'} {item}" for index, item in enumerate(row)]
    rst.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--solved", required=True, help="folder of the solves, PAD.log and PAD.voltage.csv")
    parser.add_argument("--bonded", required=True, help="folder of the solves with every pad bonded, NET.log")
    parser.add_argument("--pads", nargs="+", default=PADS)
    parser.add_argument("--scale", type=float, default=1.25, help="of the virus power, for the titles")
    parser.add_argument("--rst", help="write the tables as reStructuredText")
    args = parser.parse_args()

    rails = {}
    for pad in args.pads:
        rails.setdefault(pad.split("_")[2].upper(), []).append(pad)
    failures = []
    bonded = {}
    cases = {}
    for rail, pads in rails.items():
        for name, folder, open_pad in [(rail, args.bonded, None)] + [(pad, args.solved, pad) for pad in pads]:
            try:
                result = solve(folder, name, rail, open_pad)
            except (Failed, OSError, UnicodeDecodeError) as error:
                failures.append(str(error))
                print(f"FAIL {error}")
                continue
            if open_pad:
                cases[open_pad] = result
            else:
                bonded[rail] = result
    if failures:
        return 1

    # The open boxes of a rail are its six bonded sources.
    where = {}
    for rail, pads in rails.items():
        for pad in pads:
            log = cases[pad]["log"]
            where[log["opened"][0]] = pad
            if sorted(log["sources"] + log["opened"]) != sorted(bonded[rail]["log"]["sources"]):
                failures.append(f"{pad}: its sources and open box are not the bonded run's sources")
            if (log["loads"], cases[pad]["nodes"]) != (bonded[rail]["log"]["loads"], bonded[rail]["nodes"]):
                failures.append(f"{pad}: other loads or nodes than the bonded run of {rail}")
        if sorted(cases[pad]["log"]["opened"][0] for pad in pads) != sorted(bonded[rail]["log"]["sources"]):
            failures.append(f"{rail}: the open pads {' '.join(pads)} are not the bonded run's sources")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    rst = []
    rows = []
    for rail, pads in rails.items():
        base = bonded[rail]["worst"][0]
        for pad in pads:
            drop, x, y, _ = cases[pad]["worst"]
            rows.append([rail, pad, f"{drop:.2f}", f"({x:.0f}, {y:.0f})", f"{base:.2f}", f"{drop - base:+.2f}",
                         f"{100 * (drop / base - 1):+.1f}%"])
    table(f"Worst drop with one supply pad open, at {args.scale:g} times the virus power",
          ["Rail", "Open pad", "Worst (mV)", "Place (um)", "All bonded (mV)", "Increase (mV)", "Increase"], rows, rst)

    for rail, pads in rails.items():
        rows = []
        for open_pad in [None] + pads:
            result = cases[open_pad] if open_pad else bonded[rail]
            currents = {where[box]: current for box, current in result["currents"].items()}
            rows.append([open_pad or "none"] + [f"{currents[pad] * 1e3:.1f}" if pad in currents else "open"
                                                for pad in pads] + [f"{sum(currents.values()) * 1e3:.1f}"])
        table(f"Current of each {rail} pad (mA) with one pad open", ["Open pad"] + pads + ["Sum"], rows, rst)

    if args.rst:
        os.makedirs(os.path.dirname(args.rst) or ".", exist_ok=True)
        with open(args.rst, "w") as out:
            out.write("\n".join(rst))
        print(f"\ntables: {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
