#!/usr/bin/env python3
"""Power of every bench run on a gate netlist, at the typical corner, from the
switching activity that the simulator writes for dut."""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
IO_LIBERTY = f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
CELL_LIBERTY = [f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib", IO_LIBERTY]
SRAM_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
WORKLOAD = "test=virus"
# Targets at the 133.3 MHz grade. A faster grade keeps the same energy a cycle,
# so its targets scale with the clock (45 and 90 mW at 150 MHz).
TARGET_PERIOD_NS = 7.5
TARGETS_MW = {"test=spi": 40.0, "test=reference": 80.0}
DUT = "dut"


# Liberty functions to Verilog

def liberty_groups(text, kind):
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*{{", text):
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        yield match.group(1), text[match.end():index - 1]


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def own_part(body):
    # A group's own attributes, without those of the groups inside it
    depth = 0
    kept = []
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def verilog_expression(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = either()
            take()
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    # Liberty binds ^ tighter than AND, and AND tighter than OR
    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return " & ".join(terms)

    def either():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return " | ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    return either()


def edge_of(expression):
    # Liberty states clear and preset as the level that acts, Verilog wants the edge that starts it
    text = expression.replace(" ", "")
    match = re.fullmatch(r"(?:!([A-Za-z_]\w*)|([A-Za-z_]\w*)')", text)
    if match:
        return f"negedge {match.group(1) or match.group(2)}"
    if re.fullmatch(r"[A-Za-z_]\w*", text):
        return f"posedge {text}"
    raise ValueError(f"clear or preset '{expression}' is not a single pin")


class NoModel(Exception):
    pass


def statetable_model(body, internal):
    # Level-sensitive tables only: a row of L, H and - per input and per node, then L, H or N
    tables = list(re.finditer(r"\bstatetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{", body))
    if len(tables) != 1:
        raise NoModel(f"{len(tables)} statetable groups")
    inputs = tables[0].group(1).split()
    nodes = tables[0].group(2).split()
    if len(nodes) != 1 or nodes != internal:
        raise NoModel(f"statetable nodes {' '.join(nodes)} against internal pins {' '.join(internal)}")
    node = nodes[0]
    rows = re.search(r"\btable\s*:\s*\"((?:[^\"\\]|\\.)*)\"", body[tables[0].end():], re.S)
    if not rows:
        raise NoModel("statetable without a table")
    levels = {"L": "~", "H": ""}
    branches = []
    for row in rows.group(1).replace("\\\n", " ").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[1]) != 1 or len(fields[2]) != 1:
            raise NoModel(f"statetable row '{row.strip()}'")
        terms = []
        for pin, value in zip(inputs + [node], fields[0] + fields[1]):
            if value in levels:
                terms.append(f"{levels[value]}{pin}")
            elif value != "-":
                raise NoModel(f"statetable value {value} in row '{row.strip()}'")
        condition = " & ".join(terms) or "1'b1"
        next_value = fields[2][0]
        if next_value in ("L", "H"):
            action = f"{node} <= 1'b{'1' if next_value == 'H' else '0'};"
        elif next_value == "N":
            action = "begin end"
        else:
            raise NoModel(f"statetable next state {next_value} in row '{row.strip()}'")
        branches.append(f"if ({condition}) {action}")
    return [f"    reg {node};", "    always_latch", "        " + "\n        else ".join(branches)]


def cell_model(name, body):
    # A scan flop's test_cell group repeats its pins and register without the scan mux.
    for _, test_body in list(liberty_groups(body, "test_cell")):
        body = body.replace(test_body, "")
    pins = []
    internal = []
    states = []
    outputs = []
    for pin, pin_body in liberty_groups(body, "pin"):
        own = own_part(pin_body)
        direction = attribute(own, "direction")
        function = attribute(own, "function") or attribute(own, "state_function")
        if direction == "internal":
            internal.append(pin)
            continue
        if direction not in ("input", "output"):
            raise NoModel(f"pin {pin} is {direction}")
        pins.append((pin, direction))
        if direction == "output":
            if not function:
                raise NoModel(f"output {pin} has no function")
            outputs.append(f"    assign {pin} = {verilog_expression(function)};")
    if internal:
        states += statetable_model(body, internal)
    elif re.search(r"\b(statetable|clock_gating_integrated_cell)\b", body):
        raise NoModel("clock gate or statetable without an internal node")
    for kind in ("ff", "latch"):
        for names, state_body in liberty_groups(body, kind):
            state, state_not = [n.strip() for n in names.split(",")]
            clear = attribute(state_body, "clear")
            preset = attribute(state_body, "preset")
            states.append(f"    reg {state};")
            states.append(f"    wire {state_not} = ~{state};")
            if kind == "ff":
                events = [f"posedge {attribute(state_body, 'clocked_on')}"]
                events += [edge_of(v) for v in (clear, preset) if v]
                states.append(f"    always @({' or '.join(events)})")
                data = verilog_expression(attribute(state_body, "next_state"))
            else:
                states.append("    always_latch")
                enable = verilog_expression(attribute(state_body, "enable"))
                data = f"{enable} ? {verilog_expression(attribute(state_body, 'data_in'))} : {state}"
            branches = []
            if clear:
                branches.append(f"if ({verilog_expression(clear)}) {state} <= 1'b0;")
            if preset:
                branches.append(f"if ({verilog_expression(preset)}) {state} <= 1'b1;")
            branches.append(f"{state} <= {data};")
            states.append("        " + "\n        else ".join(branches))
    ports = ", ".join(f"{direction} wire {pin}" for pin, direction in pins)
    return f"module {name}({ports});\n" + "\n".join(states + outputs) + "\nendmodule\n"


def write_models(netlist, path):
    used = set(re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", open(netlist).read(), re.M))
    models = {}
    problems = {}
    for liberty in CELL_LIBERTY:
        text = open(liberty).read()
        for name, body in liberty_groups(text, "cell"):
            if name in used and name not in models:
                try:
                    models[name] = cell_model(name, body)
                except (NoModel, ValueError) as error:
                    problems[name] = str(error)
    problems.update((name, "not in the libraries") for name in used - set(models) - set(problems))
    if problems:
        raise SystemExit("FAIL no model from Liberty for " +
                         ", ".join(f"{name} ({problems[name]})" for name in sorted(problems)))
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(models):
            out.write(models[name])
    return len(models)


# Clock gates and the flip-flops behind them

def cell_roles():
    # Flip-flops by their clock pin, clock gates by their gated output, buffers and inverters
    roles = {}
    for liberty in CELL_LIBERTY:
        for name, body in liberty_groups(open(liberty).read(), "cell"):
            pins = {}
            for pin, pin_body in liberty_groups(body, "pin"):
                own = own_part(pin_body)
                pins[pin] = (attribute(own, "direction"), attribute(own, "function"),
                             attribute(own, "clock_gate_out_pin") == "true")
            inputs = [pin for pin, (direction, _, _) in pins.items() if direction == "input"]
            outputs = [pin for pin, (direction, _, _) in pins.items() if direction == "output"]
            flops = list(liberty_groups(body, "ff"))
            if flops:
                clock = re.fullmatch(r"\s*([A-Za-z_]\w*)\s*", attribute(flops[0][1], "clocked_on") or "")
                if not clock:
                    raise SystemExit(f"FAIL {name}: flip-flop clock '{attribute(flops[0][1], 'clocked_on')}'")
                roles[name] = ("flop", clock.group(1))
            elif attribute(own_part(body), "clock_gating_integrated_cell"):
                gated = [pin for pin, (_, _, out) in pins.items() if out]
                if len(gated) != 1:
                    raise SystemExit(f"FAIL {name}: clock gate with {len(gated)} gated outputs")
                roles[name] = ("gate", gated[0])
            elif len(inputs) == 1 and len(outputs) == 1:
                function = re.sub(r"[\s()]", "", pins[outputs[0]][1] or "")
                if function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
                    roles[name] = ("buffer", inputs[0], outputs[0])
    return roles


def gated_flops(netlist, roles):
    text = open(netlist).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
    drivers = {}
    flops = []
    gates = 0
    for match in instance.finditer(text):
        role = roles.get(match.group(1))
        if not role:
            continue
        pins = dict(connection.findall(match.group(3)))
        if role[0] == "flop":
            flops.append(pins.get(role[1]))
        elif role[0] == "gate":
            gates += 1
            drivers[pins.get(role[1])] = None
        else:
            drivers[pins.get(role[2])] = pins.get(role[1])
    drivers.pop(None, None)

    # Back from each clock pin through buffers and inverters, to a gate or to something else
    behind = 0
    for net in flops:
        seen = set()
        while net in drivers and drivers[net] is not None and net not in seen:
            seen.add(net)
            net = drivers[net]
        behind += net in drivers and drivers[net] is None
    return {"gates": gates, "flops": len(flops), "behind": behind}


# Bench with the activity trace

def write_trace_module(path, bench_top):
    # Bound into the bench, so the bench files stay as they are
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n"
                  "module power_trace;\n"
                  "    string file;\n"
                  "    initial begin\n"
                  "        if (!$value$plusargs(\"saif=%s\", file))\n"
                  "            file = \"activity.saif\";\n"
                  "        $dumpfile(file);\n"
                  "        $dumpvars;\n"
                  "    end\n"
                  "endmodule\n"
                  f"bind {bench_top} power_trace power_trace_0();\n")


def build_bench(design, netlist, folder, jobs):
    models = os.path.join(folder, "cells.v")
    count = write_models(netlist, models)
    trace = os.path.join(folder, "trace.sv")
    write_trace_module(trace, design["bench"]["top"])
    macros = [f"{SRAM_DIR}/verilog/{name}.v" for name in design["macros"]]
    macros += [f"{SRAM_DIR}/verilog/{name}" for name in SRAM_CORES]
    bench = design["bench"]["files"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "--trace-saif", "--trace-underscore",
               "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL",
               "--top-module", design["bench"]["top"], "--Mdir", os.path.join(folder, "obj"), "-o", "bench",
               "--build-jobs", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    command += [f"-I{path}" for path in ["tb"] + design["bench"]["inc"]]
    command += [models, netlist] + macros + bench + [trace]
    print(f"cell models: {count}, from {', '.join(os.path.basename(p) for p in CELL_LIBERTY)}")

    # Built again only when the command or a file it reads has changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in command:
        if os.path.isfile(path):
            digest.update(open(path, "rb").read())
    stamp = os.path.join(folder, "obj", "inputs.sha256")
    binary = os.path.join(folder, "obj", "bench")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        print(f"bench unchanged: {binary}")
        return binary
    shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
    log = os.path.join(folder, "build.log")
    started = time.time()
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    print(f"bench built in {time.time() - started:.0f} s ({log})")
    if status:
        raise SystemExit(f"FAIL bench build, see {log}")
    with open(stamp, "w") as out:
        out.write(digest.hexdigest())
    return binary


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


def simulate(binary, plusargs, period_ns, folder):
    name = run_name(plusargs)
    saif = os.path.join(folder, f"{name}.saif")
    log = os.path.join(folder, f"{name}.log")
    command = [binary] + plusargs.split() + [f"+period_ns={period_ns:g}", "+verilator+rand+reset+2",
                                              "+verilator+seed+1", f"+saif={saif}"]
    started = time.time()
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    finished = re.search(r"\$finish at ([\d.]+)(\w+)", text)
    return name, saif, passed, finished.group(0) if finished else (lines[-1] if lines else "no output"), \
        time.time() - started


# Power from the activity

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
COLUMNS = ("internal", "switching", "leakage", "total")
PARTS = ("internal", "switching", "leakage", "clock", "srams", "pads")


def saif_window_us(saif):
    with open(saif) as handle:
        head = handle.read(4096)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", head)
    if not duration or not timescale:
        return None
    unit_us = {"fs": 1e-9, "ps": 1e-6, "ns": 1e-3, "us": 1.0}[timescale.group(2)]
    return int(duration.group(1)) * int(timescale.group(1)) * unit_us


def clock_parts(text):
    parts = {}
    for match in re.finditer(r"^clock group (\w+) (\d+) cells (\S+) W$", text, re.M):
        parts[match.group(1)] = (int(match.group(2)), float(match.group(3)) * 1e3)
    return parts if set(parts) == {"gates", "tree", "passive"} else None


def power_of(saif, netlist, sdc, spef, design, folder, gating, reuse=False):
    name = os.path.basename(saif)[:-5]
    libraries = CELL_LIBERTY + [f"{SRAM_DIR}/lib/{macro}_typ_1p20V_25C.lib" for macro in design["macros"]]
    environment = dict(os.environ, LIBERTY=" ".join(libraries), NETLIST=netlist, TOP=design["top"],
                       SDC=sdc, SPEF=spef or "", SAIF=saif,
                       SCOPE=f"{design['bench']['top']}/{DUT}", GATE_CELLS=" ".join(sorted(gating["gate_cells"])),
                       OTHER_CELLS=" ".join(sorted(gating["pad_cells"] | set(design["macros"]))))
    log = os.path.join(folder, f"{name}.power.rpt")
    status = 0
    if not reuse:
        with open(log, "w") as out:
            status = subprocess.run(["sta", "-no_splash", "-exit", "scripts/measure_power_clock.tcl"], env=environment,
                                    stdout=out, stderr=subprocess.STDOUT).returncode
    elif not os.path.exists(log):
        return {"name": name, "total": None, "log": log, "why": "no report"}
    text = open(log).read()
    broken = {"name": name, "total": None, "log": log}

    # Group rows of the report, in mW
    table = text[text.find("Group"):text.find("clock group ")]
    groups = {}
    for match in re.finditer(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$", table, re.M):
        try:
            groups[match.group(1)] = dict(zip(COLUMNS, (float(v) * 1e3 for v in match.groups()[1:])))
        except ValueError:
            broken["why"] = f"unread row '{match.group(0)}'"
            return broken
    unknown = sorted(set(groups) - set(GROUPS) - {"Total"})
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    window_us = saif_window_us(saif)
    if status or "Total" not in groups or not annotated or window_us is None:
        broken["why"] = "report or activity incomplete"
        return broken
    if unknown:
        broken["why"] = f"groups {', '.join(unknown)} have no column"
        return broken

    # The gates must fall in the Clock group, with the tree
    clock = clock_parts(text)
    if clock is None:
        broken["why"] = "parts of the Clock group unread"
        return broken
    if clock["gates"][0] != gating["gates"]:
        outside = gating["gates"] - clock["gates"][0]
        broken["why"] = f"{outside} of {gating['gates']} clock gates are outside the Clock group"
        return broken
    clock_group = groups.get("Clock", dict.fromkeys(COLUMNS, 0.0))["total"]
    clock_cells = sum(power for _, power in clock.values())
    if abs(clock_cells - clock_group) > 1e-3 * clock_group + 1e-3:
        broken["why"] = f"the clock network cells draw {clock_cells:.4f} mW, the Clock group {clock_group:.4f} mW"
        return broken

    # Logic is every cell outside the clock network, the SRAMs and the pads
    zero = dict.fromkeys(COLUMNS, 0.0)
    logic = [groups.get(group, zero) for group in ("Sequential", "Combinational")]
    power = {part: sum(group[part] for group in logic) for part in ("internal", "switching", "leakage")}
    power["clock"] = groups.get("Clock", zero)["total"]
    power["srams"] = groups.get("Macro", zero)["total"]
    power["pads"] = groups.get("Pad", zero)["total"]
    power["total"] = groups["Total"]["total"]
    parts = sum(power[part] for part in PARTS)
    # The report prints six digits, so the parts may miss the total by a few of the last one.
    if abs(parts - power["total"]) > 1e-4 * power["total"] + 1e-3:
        broken["why"] = f"parts add to {parts:.4f} mW, total {power['total']:.4f} mW"
        return broken
    pins = int(annotated.group(1)) + (int(unannotated.group(1)) if unannotated else 0)
    power.update(name=name, annotated=100.0 * int(annotated.group(1)) / pins, window_us=window_us, log=log,
                 gates=clock["gates"][1])
    return power


COLUMNS_BEFORE = ("workload", "window_us", "cycles", "total") + PARTS


def read_before(path):
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    rows = {}
    for row in csv.DictReader(lines):
        if set(row) != set(COLUMNS_BEFORE):
            raise SystemExit(f"FAIL {path}: columns {', '.join(row)}, expected {', '.join(COLUMNS_BEFORE)}")
        rows["test=" + row["workload"]] = dict({key: float(row[key]) for key in COLUMNS_BEFORE[1:]},
                                               name="test=" + row["workload"])
    return rows


HEADINGS = [("Workload", None), ("Release", "release"), ("Window (us)", "window_us"), ("Core cycles", "cycles"),
            ("Total (mW, estimate)", "total"), ("Target (mW)", "target"), ("Internal (mW)", "internal"),
            ("Switching (mW)", "switching"), ("Leakage (mW)", "leakage"),
            ("Clock tree and gates (mW)", "clock"), ("SRAMs (mW, estimate)", "srams"),
            ("Pads (mW)", "pads")]


def cell(power, key):
    if key is None:
        return power["name"].replace("test=", "")
    if key in ("release", "target"):
        return power.get(key, "")
    if key == "cycles":
        return f"{round(power['cycles']):,}"
    if key == "window_us":
        return f"{power[key]:.1f}"
    return f"{power[key]:.3f}" if key == "leakage" else f"{power[key]:.2f}"


def list_table(headings, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headings] + rows:
        for index, text in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {text}".rstrip())
    return lines


def write_table(powers, before, gating, path):
    rows = []
    for power in powers:
        target = TARGETS_MW.get(power["name"], "highest" if power["name"] == WORKLOAD else "")
        if power["name"] in before:
            rows.append([cell(dict(before[power["name"]], release="1.0"), key) for _, key in HEADINGS])
        rows.append([cell(dict(power, release="1.1", target=f"{target}"), key) for _, key in HEADINGS])
    lines = list_table([heading for heading, _ in HEADINGS], rows)
    lines += [""] + list_table(["Clock gates", "Flip-flops", "Behind a gate", "Share"],
                               [[f"{gating['gates']:,}", f"{gating['flops']:,}", f"{gating['behind']:,}",
                                 f"{100.0 * gating['behind'] / max(gating['flops'], 1):.1f}%"]])
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_figures(powers, path):
    with open(path, "w") as out:
        out.write(",".join(COLUMNS_BEFORE) + "\n")
        for power in powers:
            out.write(",".join([power["name"].replace("test=", ""), f"{power['window_us']:.1f}", f"{power['cycles']}"] +
                               [f"{power[key]:.4f}" for key in ("total",) + PARTS]) + "\n")


def misses(powers):
    by_name = {power["name"]: power for power in powers}
    found = []
    for name, target in TARGETS_MW.items():
        if name not in by_name:
            found.append(f"no {name} run for its target of {target:.1f} mW")
        elif by_name[name]["total"] > target:
            found.append(f"{name} draws {by_name[name]['total']:.2f} mW, over its target of {target:.1f} mW")
    workload = by_name.get(WORKLOAD)
    highest = max(powers, key=lambda power: power["total"])
    if workload is None:
        found.append(f"no {WORKLOAD} run")
    elif highest["total"] > workload["total"]:
        found.append(f"{highest['name']} draws {highest['total']:.2f} mW, more than the {workload['name']} "
                     f"run's {workload['total']:.2f} mW")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/synth/partridge.v")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef", help="parasitics of a layout's netlist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--before", default="runs/power_release_1_0.csv", help="figures of release 1.0")
    parser.add_argument("--new-run", action="append", default=[],
                        help="a run that release 1.0's bench did not have, so it has no figures to compare")
    parser.add_argument("--out", default="build/measure/power")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--period-ns", type=float, default=float(os.environ.get("CORE_PERIOD", "0")),
                        help="core clock period of the grade (default CORE_PERIOD, else design.json)")
    parser.add_argument("--power-only", action="store_true", help="reuse the activity of an earlier run")
    parser.add_argument("--reuse-reports", action="store_true",
                        help="reuse the activity and power reports of an earlier run")
    args = parser.parse_args()

    design = json.load(open(args.design))
    period_ns = args.period_ns or design["clocks"][0]["period_ns"]
    for name in TARGETS_MW:
        TARGETS_MW[name] = round(TARGETS_MW[name] * TARGET_PERIOD_NS / period_ns, 1)
    print(f"core clock {period_ns:g} ns, targets " + ", ".join(f"{name} {mw:.1f} mW" for name, mw in TARGETS_MW.items()))
    os.makedirs(args.out, exist_ok=True)
    runs = design["bench"]["plusargs"]
    netlist = os.path.abspath(args.netlist)
    before = read_before(args.before)
    roles = cell_roles()
    gating = gated_flops(netlist, roles)
    gating["gate_cells"] = {name for name, role in roles.items() if role[0] == "gate"}
    gating["pad_cells"] = {name for name, _ in liberty_groups(open(IO_LIBERTY).read(), "cell")}
    print(f"clock gates {gating['gates']}, flip-flops {gating['flops']}, behind a gate {gating['behind']}")

    # Simulation, one run a job
    if not args.power_only and not args.reuse_reports:
        binary = build_bench(design, netlist, args.out, args.jobs)
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            results = list(pool.map(lambda plusargs: simulate(binary, plusargs, period_ns, args.out), runs))
        failed = False
        for name, saif, passed, last, seconds in results:
            size = os.path.getsize(saif) / 1e6 if os.path.exists(saif) else 0
            print(f"run {name}: {'pass' if passed else 'FAIL'}, {last}, {seconds:.0f} s, activity {size:.1f} MB")
            failed |= not passed
        if failed:
            print("FAILED: a bench run failed on the netlist, so its activity is not a workload")
            return 1

    # Power, one analysis a run
    saifs = [os.path.join(args.out, f"{run_name(plusargs)}.saif") for plusargs in runs]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        powers = list(pool.map(lambda saif: power_of(saif, netlist, args.sdc, args.spef, design, args.out, gating,
                                                          args.reuse_reports), saifs))
    for power in powers:
        if power["total"] is not None:
            power["cycles"] = round(power["window_us"] * 1e3 / period_ns)
    ordered = sorted(powers, key=lambda p: -(p["total"] or 0))
    print(f"\n{'run':<18} {'us':>7} {'cycles':>8} {'total mW':>9} {'1.0 mW':>7} {'internal':>9} {'switching':>9} "
          f"{'leakage':>8} {'clock':>7} {'gates':>6} {'SRAMs':>7} {'pads':>6} {'annotated':>10}")
    for power in ordered:
        if power["total"] is None:
            print(f"{power['name']:<18} none: {power['why']}")
            continue
        earlier = before[power["name"]]["total"] if power["name"] in before else float("nan")
        print(f"{power['name']:<18} {power['window_us']:7.1f} {power['cycles']:8d} {power['total']:9.2f} "
              f"{earlier:7.2f} {power['internal']:9.2f} {power['switching']:9.2f} {power['leakage']:8.3f} "
              f"{power['clock']:7.2f} {power['gates']:6.2f} {power['srams']:7.2f} {power['pads']:6.2f} "
              f"{power['annotated']:9.1f}%")
    broken = [power["log"] for power in powers if power["total"] is None]
    if broken:
        print(f"FAILED: no power reported, see {', '.join(broken)}")
        return 1
    unmatched = sorted(power["name"] for power in powers if power["name"] not in before and power["name"] not in args.new_run)
    if unmatched:
        print(f"FAILED: {args.before} has no figures for {', '.join(unmatched)}")
        return 1
    table = os.path.join(args.out, "power_table.rst")
    write_table(ordered, before, gating, table)
    write_figures(ordered, os.path.join(args.out, "power.csv"))
    print(f"table: {table}")
    found = misses(powers)
    for miss in found:
        print(f"FAILED: {miss}")
    if found:
        return 1
    targets = ", ".join(f"{name} {target:.1f} mW" for name, target in TARGETS_MW.items())
    print(f"PASSED: the {WORKLOAD} run draws the most power, {max(p['total'] for p in powers):.2f} mW, "
          f"and every run is within its target ({targets})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
