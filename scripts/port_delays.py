#!/usr/bin/env python3
"""Seed port lag and pad delays of the final layout, from the port_delays.tcl sessions."""

import argparse
import math
import pathlib
import sys

SEED_PORTS = [f"seed_data[{bit}]" for bit in range(16)] + ["seed_valid", "trigger_accept"]

# Fields after the keyword: names, then figures in ns. A pad figure is none
# where no edge arrives, as on an input held by case analysis.
FIELDS = {
    "corner": (1, 0),
    "ports": (0, 1),
    "busy": (1, 4),
    "pad": (4, 4),
    "seed": (1, 8),
    "end": (0, 0),
    "exit": (1, 0),
}


class Failure(Exception):
    pass


def number(text, allow_none):
    if allow_none and text == "none":
        return None
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_session(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1].split() != ["exit", "0"]:
        status = lines[-1] if lines else "no exit status"
        log = path.with_suffix(".log")
        errors = []
        if log.is_file():
            errors = [line for line in log.read_text().splitlines() if line.startswith(("Error", "[ERROR"))]
        raise Failure(f"session {path.stem} failed ({status}): {'; '.join(errors) or f'see {log}'}")

    session = {"corner": None, "ports": None, "busy": None, "pads": {}, "seed": {}, "end": False}
    for count, line in enumerate(lines, 1):
        words = line.split()
        try:
            names, figures = FIELDS[words[0]]
            if len(words) != 1 + names + figures:
                raise ValueError
            values = [number(word, words[0] == "pad") for word in words[1 + names:]]
        except (IndexError, KeyError, ValueError):
            raise Failure(f"{path} line {count} does not parse: {line!r}") from None
        keyword, name = words[0], words[1] if names else None
        if keyword == "corner":
            session["corner"] = name
        elif keyword == "ports":
            session["ports"] = values[0]
        elif keyword == "busy":
            session["busy"] = values
        elif keyword == "pad":
            if name in session["pads"]:
                raise Failure(f"{path}: {name} has two pad lines")
            session["pads"][name] = (words[2], values)
        elif keyword == "seed":
            if name in session["seed"] or name not in SEED_PORTS:
                raise Failure(f"{path}: seed line of {name} is repeated or not a seed output")
            session["seed"][name] = values
        elif keyword == "end":
            session["end"] = True

    corner = session["corner"]
    if corner is None or not session["end"]:
        raise Failure(f"{path} has no corner or end line")
    for port in SEED_PORTS:
        if port not in session["seed"] or port not in session["pads"]:
            raise Failure(f"{corner}: {port} is missing from {path}")
    if session["busy"] is None or "hit_busy" not in session["pads"]:
        raise Failure(f"{corner}: hit_busy is missing from {path}")
    if session["ports"] != len(session["pads"]):
        raise Failure(f"{corner}: {session['ports']} ports, but {len(session['pads'])} pad lines in {path}")
    return session


def measure(session):
    corner = session["corner"]
    lags = {}
    plain = []
    for port, values in session["seed"].items():
        early, late, clock_late, clock_early, hold_credit, setup_credit = values[:6]
        if hold_credit < 0 or setup_credit < 0:
            raise Failure(f"{corner}: {port} has a negative reconvergence credit")
        # Earliest change against the late clock, latest against the early
        # one, as the hold and setup checks pair them.
        lags[port] = (early - clock_late + hold_credit, late - clock_early - setup_credit)
        plain.append((early - clock_early, late - clock_late))
        if lags[port][0] < 0:
            raise Failure(
                f"{corner}: {port} changes {-lags[port][0]:.4f} ns before seed_clk's edge at the pins"
            )

    clocks = [values[3] for values in session["seed"].values()] + [values[2] for values in session["seed"].values()]
    earliest = min(lags, key=lambda port: lags[port][0])
    latest = max(lags, key=lambda port: lags[port][1])

    pads = {"out": [], "in": []}
    untimed = []
    for port, (direction, values) in session["pads"].items():
        if direction not in pads:
            raise Failure(f"{corner}: {port} has direction {direction}")
        early = [value for value in values[:2] if value is not None]
        late = [value for value in values[2:] if value is not None]
        if not early and not late:
            if direction == "out":
                raise Failure(f"{corner}: output {port} has no pad delay")
            untimed.append(port)
            continue
        pads[direction].append((port, min(early) if early else None, max(late) if late else None))

    busy_early, busy_late = session["busy"][:2]
    return {
        "clock": (min(clocks), max(clocks)),
        "lag": (lags[earliest][0], earliest, lags[latest][1], latest),
        "lags": lags,
        "plain": (min(lag[0] for lag in plain), max(lag[1] for lag in plain)),
        "out": pads["out"],
        "in": pads["in"],
        "untimed": untimed,
        "busy": (busy_early, busy_late),
    }


def span(low, high, low_port=None, high_port=None):
    low_text = f"{low:.2f}" + (f" ({low_port})" if low_port else "")
    high_text = f"{high:.2f}" + (f" ({high_port})" if high_port else "")
    return f"{low_text} to {high_text}"


def pad_span(pads):
    low = min((pad for pad in pads if pad[1] is not None), key=lambda pad: pad[1])
    high = max((pad for pad in pads if pad[2] is not None), key=lambda pad: pad[2])
    return span(low[1], high[2], low[0], high[0])


def tables(corners):
    names = list(corners)
    summary = [["Figure (ns)"] + names]
    summary.append(["seed_clk rising edge at its pin"] + [span(*corners[name]["clock"]) for name in names])
    summary.append(["Seed outputs change after it"] + [span(*(corners[name]["lag"][index] for index in (0, 2, 1, 3)))
                                                       for name in names])
    summary.append(["The same, clock and data at one derate"] + [span(*corners[name]["plain"]) for name in names])
    summary.append(["Output pad into 5 pF"] + [pad_span(corners[name]["out"]) for name in names])
    summary.append(["Input pad, pin to core"] + [pad_span(corners[name]["in"]) for name in names])
    summary.append(["hit_busy after hit_clk at its pin"] + [span(*corners[name]["busy"]) for name in names])
    summary.append(["Inputs not timed"] + [", ".join(corners[name]["untimed"]) or "none" for name in names])

    ports = [["Seed output"] + [f"{name} {edge}" for name in names for edge in ("earliest", "latest")]]
    for port in SEED_PORTS:
        ports.append([port] + [f"{corners[name]['lags'][port][index]:.3f}" for name in names for index in (0, 1)])
    return [("Port timing of the final layout, mode func", summary),
            ("Seed output lag after seed_clk's rising edge at the pins (ns)", ports)]


def text_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)


def rst_table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", help="output of one session a corner")
    parser.add_argument("--rst", type=pathlib.Path, help="reStructuredText table to write")
    arguments = parser.parse_args()

    try:
        corners = {}
        for path in arguments.sessions:
            session = read_session(path)
            if session["corner"] in corners:
                raise Failure(f"corner {session['corner']} is given twice")
            corners[session["corner"]] = measure(session)
    except Failure as failure:
        print(f"port-delays: FAIL {failure}")
        return 1

    made = tables(corners)
    for title, rows in made:
        print(f"{title}\n{text_table(rows)}\n")
    if arguments.rst:
        arguments.rst.parent.mkdir(parents=True, exist_ok=True)
        arguments.rst.write_text("\n\n".join(rst_table(title, rows) for title, rows in made) + "\n")
        print(f"port-delays: table written to {arguments.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
