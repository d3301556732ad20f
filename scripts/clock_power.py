#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_power.py
# Clock network power of a signed-off database by cause
# ----------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import shutil
import statistics
import subprocess
import sys
import textwrap
import time
from collections import defaultdict
from pathlib import Path

from flow_settings import read_settings, shown

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "flow" / "config.mk"
MODE_SDC = ROOT / "constraints" / "func.sdc"
TCL = ROOT / "scripts" / "clock_power.tcl"
SESSION_SECONDS = 900

CORNERS = ("typical", "slow", "fast")
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER_FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "pad_power_mw", "internal_power_mw", "switching_power_mw",
                 "leakage_power_mw", "workload_ns")

# Cells that the tree stage names, and the masters of the gating cell
TREE_NAMES = r"^(clkbuf|clkload|delaybuf|sram_clock|clock_slew)"
GATE_MASTERS = r"^sg13g2_s?lgcp"
CATEGORIES = (
    ("clkbuf", "Register tree buffers (clkbuf)"),
    ("delaybuf", "Delay buffers (delaybuf)"),
    ("clkload", "Dummy loads (clkload)"),
    ("sram_clock", "SRAM clock chains (sram_clock)"),
    ("clock_slew", "Clock-slew buffers (clock_slew)"),
    ("gate", "Clock gates (lsc_clock_gate)"),
    ("repair", "Other buffers on clock nets"),
    ("other", "Other cells on clock nets"),
)

# A register counts as rarely toggled below this share of the workload's
# cycles, and its clock as running from this share on
RARE_SHARE = 0.01
RUNNING_SHARE = 0.5
FANOUT_LIMIT = 8
UNPREFIXED = "no prefix, free-running"
SLEW_BINS_PS = (50, 75, 100, 125, 150)

# Gates by the share of clock edges they pass
PASSED_CLASSES = ((0.99, "0.99 and over"), (0.5, "0.5 to 0.99"), (0.05, "0.05 to 0.5"), (0.0, "under 0.05"))
COSTLIEST = 10

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOOL_ERROR = re.compile(r"^(\[ERROR|Error)")
RECORD_FIELDS = {"session": 5, "net": 8, "cell": 11, "named": 3, "registers": 2, "libcell": 3,
                 "pin": 4, "skew": 3, "done": 1}


def fail(message):
    print(f"clock_power: {message}", file=sys.stderr)
    print("CLOCK POWER FAIL", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"clock_power: {message}", file=sys.stderr)


def need_file(path, what):
    if not Path(path).is_file():
        fail(f"no {what} {shown(path)}")
    return Path(path)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: not a number: {text!r}")
    if math.isnan(value) or math.isinf(value):
        fail(f"{where}: not a finite number: {text!r}")
    return value


# ======================================================================
# Flow settings
# ======================================================================


def corner_libraries(settings, args):
    libraries = {
        "slow": [settings["SLOW_CELL_LIB"], *settings["SLOW_MACRO_LIBS"].split()],
        "fast": [settings["FAST_CELL_LIB"], *settings["FAST_MACRO_LIBS"].split()],
    }
    if args.typical_libs:
        libraries["typical"] = args.typical_libs
    else:
        # The flow times slow and fast only. Power is judged at the kit's
        # typical corner, from the platform's copy of its Liberty.
        libraries["typical"] = [
            f"{settings['PLATFORM_DIR']}/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            f"{settings['SRAM_DIR']}/lib/{settings['MACRO_MASTER']}_typ_1p20V_25C.lib",
        ]
    for corner, paths in libraries.items():
        for path in paths:
            need_file(path, f"{corner} Liberty")
    return libraries


def nominal_voltage(liberty):
    with open(liberty) as stream:
        for number_of_line, line in enumerate(stream):
            match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", line)
            if match:
                return float(match.group(1))
            if number_of_line > 2000:
                break
    fail(f"no nom_voltage in the first lines of {shown(liberty)}")


# ======================================================================
# Sign-off power run
# ======================================================================


def read_report(path):
    report = json.loads(need_file(path, "sign-off report").read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{shown(path)} has no figures")
    missing = [name for name in POWER_FIGURES if name not in figures]
    if missing:
        fail(f"{shown(path)} lacks the figures {', '.join(missing)}")
    return {name: float(figures[name]) for name in POWER_FIGURES}


def read_instances(path):
    lines = need_file(path, "instance power file").read_text().splitlines()
    if not lines:
        fail(f"{shown(path)} is empty")
    header = lines[0].split("\t")
    missing = [name for name in POWER_COLUMNS if name not in header]
    if missing:
        fail(f"{shown(path)}: no column {', '.join(missing)}")
    index = {name: header.index(name) for name in POWER_COLUMNS}
    power = {}
    for number_of_line, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{shown(path)} line {number_of_line}"
        if len(fields) != len(header):
            fail(f"{where}: {len(fields)} fields, {len(header)} expected")
        name = fields[index["instance"]]
        if name in power:
            fail(f"{where}: instance {name} listed twice")
        internal, switching, leakage, total = (number(fields[index[column]], where)
                                               for column in POWER_COLUMNS[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
            fail(f"{where}: total is not internal + switching + leakage")
        power[name] = {"cell": fields[index["cell"]], "internal": internal * 1e3,
                       "switching": switching * 1e3, "leakage": leakage * 1e3, "total": total * 1e3}
    return power


def read_activity(path):
    # Activity of every pin of the final netlist as the power run set it:
    # toggle density in 1/s and the share of time high. The file ends with
    # the loop that applies it.
    activity = {}
    for number_of_line, line in enumerate(need_file(path, "activity file").read_text().splitlines(), start=1):
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{shown(path)} line {number_of_line}: unparsed line: {line[:120]}")
        name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\", "")
        where = f"{shown(path)} line {number_of_line}"
        activity[name] = (number(match.group(2), where), number(match.group(3), where))
    else:
        fail(f"{shown(path)} does not end with the loop that applies it")
    if not activity:
        fail(f"{shown(path)} holds no activity")
    return activity


def pin_activity(activity, pin):
    key = pin.replace("/", ".")
    if key not in activity:
        fail(f"no activity for pin {pin}")
    return activity[key]


# ======================================================================
# OpenROAD sessions
# ======================================================================


def run_corner(corner, libraries, spef, args, settings, out):
    for path in libraries + [spef]:
        need_file(path, f"{corner} input")
    records = out / f"{corner}.tsv"
    if records.exists():
        records.unlink()
    environment = dict(os.environ,
                       CLOCK_POWER_CORNER=corner,
                       CLOCK_POWER_THREADS=str(args.threads),
                       CLOCK_POWER_LIBS=" ".join(str(Path(path).absolute()) for path in libraries),
                       CLOCK_POWER_ODB=str(Path(args.odb).absolute()),
                       CLOCK_POWER_SPEF=str(Path(spef).absolute()),
                       CLOCK_POWER_SDC=str(MODE_SDC),
                       CLOCK_POWER_RECORDS=str(records),
                       CLOCK_POWER_CLOCK_PORT=args.clock_port,
                       CLOCK_POWER_MACRO_MASTER=settings["MACRO_MASTER"],
                       CLOCK_POWER_TREE_NAMES=TREE_NAMES,
                       CLOCK_POWER_GATE_MASTERS=GATE_MASTERS)
    log = out / f"{corner}.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(TCL)]
    say(f"{corner}: openroad session, log {shown(log)}")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"{corner}: openroad ran past {SESSION_SECONDS} s, see {shown(log)}")
    lines = log.read_text().splitlines()
    errors = [line for line in lines if TOOL_ERROR.match(line)]
    if errors:
        fail(f"{corner}: {errors[0]} (see {shown(log)})")

    # A SPEF line that names no object of the database loses its part of
    # the net, and the capacitance would be short.
    mismatches = [line for line in lines if line.startswith("[WARNING") and " line " in line and "spef" in line]
    if mismatches:
        fail(f"{corner}: {len(mismatches)} SPEF warnings, first: {mismatches[0]}")
    if result.returncode != 0:
        fail(f"{corner}: openroad exit {result.returncode}, see {shown(log)}")
    return parse_records(corner, need_file(records, f"{corner} record file"))


def parse_records(corner, path):
    found = {"nets": {}, "cells": {}, "named": {}, "pins": {}, "skew": {}, "libcells": {},
             "registers": None, "session": None, "done": False}
    for number_of_line, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        where = f"{shown(path)} line {number_of_line}"
        kind = fields[0]
        if kind not in RECORD_FIELDS or len(fields) != RECORD_FIELDS[kind]:
            fail(f"{where}: unparsed line: {line[:120]}")
        if found["done"]:
            fail(f"{where}: line after the end")
        if kind == "session":
            if fields[1] != corner:
                fail(f"{where}: session of corner {fields[1]}, {corner} expected")
            found["session"] = {"period": number(fields[2], where), "spef": fields[3],
                                "dbu": number(fields[4], where)}
        elif kind == "net":
            name, driver, level, gate, loads, wire, pins = fields[1:]
            found["nets"][name] = {"driver": driver, "level": int(level), "gate": None if gate == "-" else gate,
                                   "loads": int(loads),
                                   "wire_pf": number(wire, where) * 1e12, "pin_pf": number(pins, where) * 1e12}
        elif kind == "cell":
            name, master, cell_kind, pin, level, net, output, gate, x, y = fields[1:]
            if cell_kind not in ("buffer", "inverter", "gate", "logic", "register", "macro", "other", "unmapped"):
                fail(f"{where}: unknown kind {cell_kind}")
            entry = {"master": master, "kind": cell_kind, "pin": pin, "level": int(level), "net": net,
                     "output": None if output == "-" else output, "gate": None if gate == "-" else gate,
                     "x": int(x), "y": int(y)}
            if cell_kind == "macro":
                found["cells"].setdefault(name, entry).setdefault("pins", []).append(pin)
            elif name in found["cells"]:
                fail(f"{where}: cell {name} reached twice")
            else:
                found["cells"][name] = entry
        elif kind == "named":
            # The database escapes the brackets that the timer's names leave bare
            found["named"][fields[1].replace("\\", "")] = fields[2]
        elif kind == "registers":
            found["registers"] = int(fields[1])
        elif kind == "libcell":
            found["libcells"][fields[1]] = number(fields[2], where)
        elif kind == "pin":
            found["pins"][fields[1]] = {"arrival": number(fields[2], where), "slew": number(fields[3], where)}
        elif kind == "skew":
            found["skew"][fields[1]] = number(fields[2], where)
        else:
            found["done"] = True
    if found["session"] is None:
        fail(f"{shown(path)}: no session line")
    if not found["done"]:
        fail(f"{shown(path)}: the session did not finish")
    for check in ("setup", "hold"):
        if check not in found["skew"]:
            fail(f"{shown(path)}: no {check} skew")
    if not found["nets"] or not found["pins"]:
        fail(f"{shown(path)}: no clock net traced")
    return found


# ======================================================================
# Clock network
# ======================================================================


def name_category(name, cell):
    if cell["kind"] == "gate":
        return "gate"
    for prefix in ("clkbuf", "delaybuf", "clkload", "sram_clock", "clock_slew"):
        if name.startswith(prefix):
            return prefix
    return "repair" if cell["kind"] in ("buffer", "inverter") else "other"


def unit_of(name, gate=None):
    # The unit is the module instance path down to the first u_ level,
    # with generate indices folded. A register at a module's output port
    # takes the top level's net name in the flat netlist, so it is given
    # the unit of its clock gate, or none when its clock runs free.
    parts = name.split(".")
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:depth + 1]))
    if gate:
        return unit_of(gate)
    return UNPREFIXED


def folded(name):
    return re.sub(r"\[\d+\]", "[*]", name)


class Network:
    def __init__(self, trace, power, activity, workload_ns):
        self.trace = trace
        self.cells = trace["cells"]
        self.nets = trace["nets"]
        self.power = power
        self.activity = activity
        self.seconds = workload_ns * 1e-9
        self.tree = {name: cell for name, cell in self.cells.items()
                     if cell["kind"] not in ("register", "macro")}
        self.registers = {name: cell for name, cell in self.cells.items() if cell["kind"] == "register"}
        self.macros = {name: cell for name, cell in self.cells.items() if cell["kind"] == "macro"}
        for name in list(self.tree) + list(self.registers):
            if name not in power:
                fail(f"no power figure for {name} in the instance file")

        # Loads of each net and the cone of sinks below each tree cell
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            self.loads[cell["net"]].append(name)
        self.cone = {}
        for name in self.tree:
            self.cone_of(name)

    def cone_of(self, name):
        if name in self.cone:
            return self.cone[name]
        stack = [name]
        order = []
        while stack:
            current = stack.pop()
            order.append(current)
            output = self.cells[current].get("output")
            for load in self.loads.get(output, []) if output else []:
                if self.cells[load]["kind"] not in ("register", "macro") and load not in self.cone:
                    stack.append(load)
        for current in reversed(order):
            if current in self.cone:
                continue
            kinds = defaultdict(int)
            output = self.cells[current].get("output")
            for load in self.loads.get(output, []) if output else []:
                load_kind = self.cells[load]["kind"]
                if load_kind in ("register", "macro", "gate"):
                    kinds[load_kind] += 1
                if load_kind not in ("register", "macro"):
                    for sink_kind, count in self.cone.get(load, {}).items():
                        kinds[sink_kind] += count
            self.cone[current] = dict(kinds)
        return self.cone[name]

    def structure(self, name):
        cell = self.tree[name]
        if cell["kind"] == "gate":
            return "gate"
        if cell["output"] is None:
            return "dummy load"
        cone = self.cone[name]
        if cone and set(cone) == {"macro"}:
            return "SRAM chain"
        direct = [self.cells[load]["kind"] for load in self.loads.get(cell["output"], [])]
        if direct and all(kind in ("register", "macro") for kind in direct):
            return "leaf"
        return "upper"

    def cell_power(self, name, part="total"):
        return self.power[name][part]

    def toggles(self, pin):
        return pin_activity(self.activity, pin)[0] * self.seconds


# ======================================================================
# Tables
# ======================================================================


def simple_table(title, header, rows, wrap=None, header_lines=2):
    # A simple table continues a row on a line whose first column is
    # blank, so only the other columns are wrapped, the header to
    # header_lines lines and the body to the widths given in wrap.
    for row in rows:
        if len(row) != len(header):
            fail(f"table {title}: row of {len(row)} cells, {len(header)} expected")
    body = [[str(cell) if str(cell) != "" else "–" for cell in row] for row in rows]
    limits = list(wrap) if wrap else [None] * len(header)
    widths = []
    for column, label in enumerate(header):
        cells = [row[column] for row in body] or ["–"]
        if column == 0 or limits[column] is None:
            width = max(len(cell) for cell in cells)
        else:
            words = [word for cell in cells for word in cell.split()]
            width = max([min(max(len(cell) for cell in cells), limits[column])] + [len(word) for word in words])
        if column == 0:
            width = max(width, len(label))
        else:
            while True:
                parts = textwrap.wrap(label, width, break_long_words=False)
                if len(parts) <= header_lines and max(len(part) for part in parts) <= width:
                    break
                width += 1
        widths.append(width)

    def lines_of(row, header_row):
        columns = []
        for column, cell in enumerate(row):
            if column and (header_row or limits[column] is not None):
                columns.append(textwrap.wrap(cell, widths[column], break_long_words=False,
                                             break_on_hyphens=header_row) or [""])
            else:
                columns.append([cell])
        height = max(len(parts) for parts in columns)
        lines = []
        for index in range(height):
            parts = [parts[index] if index < len(parts) else "" for parts in columns]
            lines.append("   " + "  ".join(part.ljust(width) for part, width in zip(parts, widths)).rstrip())
        return lines

    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule, *lines_of(header, True), rule]
    for row in body:
        lines += lines_of(row, False)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{0.0 if abs(value) < 5e-4 else value:.3f}"


def share(value, total):
    return f"{100.0 * value / total:.1f}%" if total else "-"


def power_groups(figures, power):
    total = figures["power_mw"]
    rows = [[label, mw(figures[key]), share(figures[key], total)] for label, key in (
        ("Total", "power_mw"),
        ("Clock network", "clock_power_mw"),
        ("Sequential", "sequential_power_mw"),
        ("Combinational", "combinational_power_mw"),
        ("Macro (SRAM)", "macro_power_mw"),
        ("Pad", "pad_power_mw"),
        ("Internal", "internal_power_mw"),
        ("Switching", "switching_power_mw"),
        ("Leakage", "leakage_power_mw"),
    )]
    summed = sum(entry["total"] for entry in power.values())
    if abs(summed - total) > 0.001 * total:
        fail(f"the instance file sums to {summed:.4f} mW, the report gives {total:.4f} mW")
    rows.append(["Sum of the instance file", mw(summed), share(summed, total)])
    return simple_table("Power by group", ["Group", "Power (mW)", "Share of total"], rows)


def tree_by_master(network, figures):
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell in network.tree.items():
        key = (name_category(name, cell), cell["master"])
        entry = groups[key]
        entry[0] += 1
        entry[1] += network.cell_power(name, "internal")
        entry[2] += network.cell_power(name, "switching")
        entry[3] += network.cell_power(name)
    order = [key for key, _ in CATEGORIES]
    rows = []
    totals = [0, 0.0, 0.0, 0.0]
    for key in sorted(groups, key=lambda key: (order.index(key[0]), key[1])):
        count, internal, switching, total = groups[key]
        rows.append([dict(CATEGORIES)[key[0]], f"``{key[1]}``", count, mw(internal), mw(switching),
                     mw(total), share(total, figures["clock_power_mw"])])
        totals = [a + b for a, b in zip(totals, groups[key])]
    rows.append(["All clock-network cells", "", totals[0], mw(totals[1]), mw(totals[2]), mw(totals[3]),
                 share(totals[3], figures["clock_power_mw"])])
    header = ["Cells", "Master", "Count", "Internal (mW)", "Switching (mW)", "Total (mW)", "Share of clock"]
    return simple_table("Clock-network cells by cause and master", header, rows), totals[3]


def tree_by_level(network):
    levels = defaultdict(lambda: defaultdict(float))
    for name, cell in network.cells.items():
        entry = levels[cell["level"]]
        if cell["kind"] in ("register", "macro"):
            entry[cell["kind"]] += 1
            continue
        structure = network.structure(name)
        entry[structure] += 1
        entry["power"] += network.cell_power(name)

    # The trunk above the first gate or register is one row
    first = min(level for level, entry in levels.items() if entry["gate"] or entry["register"])
    trunk = defaultdict(float)
    for level in [level for level in levels if level < first]:
        for key, value in levels.pop(level).items():
            trunk[key] += value
    rows = []
    for level in sorted(levels):
        entry = levels[level]
        rows.append([level, int(entry["upper"]), int(entry["leaf"]), int(entry["SRAM chain"]),
                     int(entry["dummy load"]), int(entry["gate"]), mw(entry["power"]),
                     int(entry["register"]), int(entry["macro"])])
    if trunk:
        rows.insert(0, [f"0 to {first - 1}", int(trunk["upper"]), int(trunk["leaf"]), int(trunk["SRAM chain"]),
                        int(trunk["dummy load"]), int(trunk["gate"]), mw(trunk["power"]),
                        int(trunk["register"]), int(trunk["macro"])])
    header = ["Level", "Upper buffers", "Leaf drivers", "SRAM chain", "Dummy loads", "Gates",
              "Cell power (mW)", "Registers", "SRAMs"]
    return simple_table("Clock-network cells and sinks by level", header, rows)


def names_against_trace(network, typical):
    named = typical["named"]
    traced = network.tree
    rows = []
    untraced = sorted(name for name in named if name not in traced)
    unnamed = sorted(name for name, cell in traced.items()
                     if not re.match(TREE_NAMES, name) and cell["kind"] != "gate")
    gates_by_master = {name for name, master in named.items() if re.match(GATE_MASTERS, master)}
    gates_traced = {name for name, cell in traced.items() if cell["kind"] == "gate"}
    sram_named = {name for name in traced if name.startswith("sram_clock")}
    sram_traced = {name for name in traced if network.structure(name) == "SRAM chain"}
    loads_named = {name for name in traced if name.startswith("clkload")}
    loads_traced = {name for name in traced if network.structure(name) == "dummy load"}

    def listed(names):
        names = sorted(names)
        if not names:
            return "none"
        text = ", ".join(f"``{name}``" for name in names[:6])
        return text + (f" and {len(names) - 6} more" if len(names) > 6 else "")

    rows.append(["Tree-stage names off the clock network", len(untraced), listed(untraced)])
    rows.append(["Clock-network cells with no tree-stage name", len(unnamed),
                 listed(f"{name} ({traced[name]['master']})" for name in unnamed)])
    rows.append(["Gating cells off the clock network", len(gates_by_master - gates_traced),
                 listed(gates_by_master - gates_traced)])
    rows.append(["Gates of another master", len(gates_traced - gates_by_master),
                 listed(gates_traced - gates_by_master)])
    rows.append(["``sram_clock`` cells with other sinks", len(sram_named - sram_traced),
                 listed(sram_named - sram_traced)])
    rows.append(["SRAM-only drivers not named ``sram_clock``", len(sram_traced - sram_named),
                 listed(sram_traced - sram_named)])
    rows.append(["``clkload`` cells that drive a net", len(loads_named - loads_traced),
                 listed(loads_named - loads_traced)])
    rows.append(["Cells without a load not named ``clkload``", len(loads_traced - loads_named),
                 listed(loads_traced - loads_named)])
    registers = typical["registers"]
    rows.append(["Registers in the timer / reached",
                 f"{registers} / {len(network.registers)}", "equal" if registers == len(network.registers)
                 else "differ"])
    header = ["Comparison", "Count", "Cells"]
    return simple_table("Names against the trace", header, rows, [None, None, 44])


def net_group(network, net_name):
    net = network.nets[net_name]
    driver = net["driver"]
    if driver in network.tree and network.structure(driver) == "SRAM chain":
        return "SRAM chains"
    if net["gate"] is not None:
        return "Behind the gates"
    return "Free-running tree"


def wire_and_pins(network, activity, volts):
    groups = defaultdict(lambda: defaultdict(float))
    port_estimate = 0.0
    for name, net in network.nets.items():
        group = groups[net_group(network, name)]
        group["nets"] += 1
        group["wire"] += net["wire_pf"]
        group["pins"] += net["pin_pf"]
        if net["driver"] in network.tree:
            switching = network.cell_power(net["driver"], "switching")
        else:
            # The port's own net has no driving instance, so its power is
            # not in the report. It is estimated from its toggle rate.
            density = pin_activity(activity, net["driver"])[0]
            switching = 0.5 * (net["wire_pf"] + net["pin_pf"]) * 1e-12 * volts ** 2 * density * 1e3
            port_estimate += switching
        capacitance = net["wire_pf"] + net["pin_pf"]
        group["switching"] += switching
        if capacitance > 0:
            group["wire_switching"] += switching * net["wire_pf"] / capacitance
            group["pin_switching"] += switching * net["pin_pf"] / capacitance
    rows = []
    total = defaultdict(float)
    for label in ("Free-running tree", "Behind the gates", "SRAM chains"):
        group = groups[label]
        for key, value in group.items():
            total[key] += value
        rows.append(capacitance_row(label, group))
    rows.append(capacitance_row("All clock nets", total))
    header = ["Nets", "Count", "Wire (pF)", "Pin (pF)", "Wire share", "Switching (mW)",
              "In the wire (mW)", "In the pins (mW)"]
    return simple_table("Clock wire against pin capacitance", header, rows), port_estimate


def capacitance_row(label, group):
    capacitance = group["wire"] + group["pins"]
    return [label, int(group["nets"]), f"{group['wire']:.2f}", f"{group['pins']:.2f}",
            share(group["wire"], capacitance), mw(group["switching"]), mw(group["wire_switching"]),
            mw(group["pin_switching"])]


def gate_subtrees(network, activity):
    gates = {}
    for name, cell in network.tree.items():
        if cell["kind"] != "gate":
            continue
        clock_density = pin_activity(activity, f"{name}/CLK")[0]
        gated_density = pin_activity(activity, f"{name}/GCLK")[0]
        enable_duty = pin_activity(activity, f"{name}/GATE")[1]
        gates[name] = {"enable": enable_duty, "passed": gated_density / clock_density if clock_density else 0.0,
                       "sinks": 0, "buffers": 0, "gate_power": network.cell_power(name),
                       "buffer_power": 0.0, "register_power": 0.0}
    for name, cell in network.cells.items():
        gate = cell["gate"]
        if gate is None:
            continue
        if gate not in gates:
            fail(f"{name} sits behind {gate}, which is not a traced gate")
        entry = gates[gate]
        if cell["kind"] == "register":
            entry["sinks"] += 1
            entry["register_power"] += network.cell_power(name, "internal")
        elif cell["kind"] not in ("gate", "macro"):
            entry["buffers"] += 1
            entry["buffer_power"] += network.cell_power(name)

    ranked = sorted(gates.items(), key=lambda item: -sum_gate(item[1]))
    header = ["Gate", "Enable duty", "Edges passed", "Registers", "Tree cells", "Gate (mW)",
              "Tree cells (mW)", "Register internal (mW)", "Total (mW)"]
    rows = [gate_row(name, entry) for name, entry in ranked]
    every = simple_table("Sub-trees behind each lsc_clock_gate", header, rows)
    costliest = simple_table(f"The {COSTLIEST} costliest gated sub-trees", header, rows[:COSTLIEST])

    classes = defaultdict(list)
    for entry in gates.values():
        label = next(label for floor, label in PASSED_CLASSES if entry["passed"] >= floor)
        classes[label].append(entry)
    rows = []
    for label in [label for _, label in PASSED_CLASSES] + ["All gates"]:
        entries = list(gates.values()) if label == "All gates" else classes[label]
        rows.append([label, len(entries), sum(e["sinks"] for e in entries), sum(e["buffers"] for e in entries),
                     mw(sum(e["gate_power"] for e in entries)), mw(sum(e["buffer_power"] for e in entries)),
                     mw(sum(e["register_power"] for e in entries)), mw(sum(sum_gate(e) for e in entries))])
    header = ["Edges passed", "Gates", "Registers", "Tree cells", "Gates (mW)", "Tree cells (mW)",
              "Register internal (mW)", "Total (mW)"]
    grouped = simple_table("Gated sub-trees by share of edges passed", header, rows)
    return grouped, costliest, every


def gate_row(name, entry):
    return [f"``{wrapper(name)}``", f"{entry['enable']:.3f}", f"{entry['passed']:.3f}", entry["sinks"],
            entry["buffers"], mw(entry["gate_power"]), mw(entry["buffer_power"]), mw(entry["register_power"]),
            mw(sum_gate(entry))]


def sum_gate(entry):
    return entry["gate_power"] + entry["buffer_power"] + entry["register_power"]


def wrapper(name):
    return name[:-len(".u_cell")] if name.endswith(".u_cell") else name


def sram_chains(network, corners):
    rows = []
    chains = {}
    for macro, cell in sorted(network.macros.items()):
        chain = []
        net = cell["net"]
        while network.nets[net]["driver"] in network.tree:
            driver = network.nets[net]["driver"]
            chain.append(driver)
            net = network.cells[driver]["net"]
        chain.reverse()
        chains[macro] = chain
    shared = set.intersection(*(set(chain) for chain in chains.values())) if chains else set()
    dbu = network.trace["session"]["dbu"]
    for macro, chain in chains.items():
        own = [name for name in chain if name not in shared]
        length = 0.0
        points = [(network.cells[name]["x"], network.cells[name]["y"]) for name in chain]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length += (abs(x1 - x0) + abs(y1 - y0)) / dbu
        masters = sorted({network.cells[name]["master"] for name in own})
        arrivals = []
        for corner in ("typical", "slow"):
            values = [corners[corner]["pins"][f"{macro}/{pin}"]["arrival"] for pin in network.macros[macro]["pins"]]
            arrivals.append(f"{max(values):.3f}")
        rows.append([f"``{macro}``", len(chain), ", ".join(f"``{m}``" for m in masters), f"{length:.0f}",
                     mw(sum(network.cell_power(name) for name in own)), *arrivals])
    shared_power = sum(network.cell_power(name) for name in shared)
    rows.append([f"Shared ({', '.join(sorted(shared)) or 'none'})", len(shared), "", "", mw(shared_power), "", ""])
    chain_cells = set(name for chain in chains.values() for name in chain)
    rows.append(["All chains", len(chain_cells), "", "", mw(sum(network.cell_power(n) for n in chain_cells)), "", ""])
    header = ["SRAM", "Stages from clk", "Masters", "Path (um)", "Power (mW)", "Arrival typical (ns)",
              "Arrival slow (ns)"]
    return simple_table("SRAM clock chains", header, rows), chain_cells


def tree_figures(network, corners):
    columns = []
    levels = [cell["level"] for cell in network.registers.values()]
    tree_cells = sum(1 for name in network.tree if network.tree[name]["kind"] in ("buffer", "inverter", "gate"))
    for corner in CORNERS:
        pins = corners[corner]["pins"]
        arrivals = []
        slews = []
        for name, cell in network.registers.items():
            pin = pins.get(f"{name}/{cell['pin']}")
            if pin is None:
                fail(f"{corner}: no arrival for {name}/{cell['pin']}")
            arrivals.append(pin["arrival"])
            slews.append(pin["slew"] * 1e3)
        macro_arrivals = [pins[f"{macro}/{pin}"]["arrival"] for macro, cell in network.macros.items()
                          for pin in cell["pins"]]
        mean = statistics.mean(arrivals)
        ahead = [mean - value for value in macro_arrivals]
        slews.sort()
        counts = [0] * (len(SLEW_BINS_PS) + 1)
        for slew in slews:
            counts[sum(1 for edge in SLEW_BINS_PS if slew > edge)] += 1
        columns.append([tree_cells, f"{min(levels)} to {max(levels)}", f"{min(arrivals):.3f}", f"{mean:.3f}",
                        f"{max(arrivals):.3f}", f"{max(arrivals) - min(arrivals):.3f}",
                        f"{corners[corner]['skew']['setup']:.3f}", f"{slews[-1]:.0f}",
                        f"{slews[len(slews) // 2]:.0f}", f"{slews[int(0.95 * (len(slews) - 1))]:.0f}",
                        f"{min(ahead):.3f} to {max(ahead):.3f}", *counts])

    # One row a figure, one column a corner
    bins = [f"up to {SLEW_BINS_PS[0]}"] + [f"{low} to {high}" for low, high in zip(SLEW_BINS_PS, SLEW_BINS_PS[1:])]
    bins.append(f"over {SLEW_BINS_PS[-1]}")
    labels = ["Tree cells", "Register levels", "Insertion min (ns)", "Insertion mean (ns)", "Insertion max (ns)",
              "Spread (ns)", "Timer setup skew, SRAM paths included (ns)", "Slew max (ps)", "Slew median (ps)",
              "Slew 95% (ps)", "SRAM ahead of mean (ns)"] + [f"Registers with slew {text} ps" for text in bins]
    rows = [[label, *(column[index] for column in columns)] for index, label in enumerate(labels)]
    return simple_table("Clock tree of the signed-off database", ["Figure", *CORNERS], rows)


def registers_by_unit(network, activity, cycles):
    # The internal power of a register whose output holds while its clock
    # runs on every cycle is drawn at its clock pin. The median of those,
    # by master, scaled by each register's clock rate, estimates every
    # register's clock-pin power.
    registers = {}
    for name, cell in network.registers.items():
        output = [key for key in (f"{name}/Q", f"{name}/Q_N") if key.replace("/", ".") in activity]
        if not output:
            fail(f"no activity for the output of {name}")
        registers[name] = {"rate": network.toggles(f"{name}/{cell['pin']}") / 2 / cycles,
                           "toggles": round(network.toggles(output[0])),
                           "internal": network.cell_power(name, "internal")}
    calibration = defaultdict(list)
    for name, entry in registers.items():
        if entry["toggles"] == 0 and entry["rate"] > 0.99:
            calibration[network.registers[name]["master"]].append(entry["internal"])
    if not calibration:
        fail("no register holds its output while clocked on every cycle, so no clock-pin power to scale")
    clock_pin = {master: statistics.median(values) for master, values in calibration.items()}

    # A master with no such register takes the median over all of them
    every = statistics.median(value for values in calibration.values() for value in values)
    for cell in network.registers.values():
        if cell["master"] not in clock_pin:
            say(f"no held {cell['master']} clocked on every cycle, its clock pin taken as the median of all masters")
            clock_pin[cell["master"]] = every

    units = defaultdict(lambda: defaultdict(float))
    candidates = {}
    for name, entry in registers.items():
        cell = network.registers[name]
        estimate = clock_pin[cell["master"]] * entry["rate"]
        held = entry["toggles"] == 0
        rare = 0 < entry["toggles"] < RARE_SHARE * cycles
        unit = units[unit_of(name, cell["gate"])]
        unit["registers"] += 1
        if not cell["gate"]:
            unit["free"] += 1
        if not any(part.startswith("u_") for part in name.split(".")[:-1]):
            unit["unprefixed"] += 1
        unit["internal"] += entry["internal"]
        unit["clock_pin"] += estimate
        if held:
            unit["held"] += 1
        if rare:
            unit["rare"] += 1
        if (held or rare) and entry["rate"] >= RUNNING_SHARE:
            unit["candidates"] += 1
            unit["candidate_pin"] += estimate
            if not cell["gate"]:
                unit["candidates_free"] += 1
            candidates[name] = {"rate": entry["rate"], "held": held, "estimate": estimate}
    rows = []
    total = defaultdict(float)
    order = sorted(units, key=lambda key: -units[key]["registers"])
    for unit_name in order:
        unit = units[unit_name]
        for key, value in unit.items():
            total[key] += value
        rows.append(unit_row(literal_unit(unit_name), unit))
    rows.append(unit_row("All units", total))
    header = ["Unit", "Registers", "Top-level name", "Free-running", "Held", "Rare",
              "Held or rare, clock running (free-running)", "Internal (mW)", "Clock pins (mW)",
              "Held or rare, clock running (mW)"]
    table = simple_table("Registers by unit", header, rows, header_lines=3)
    return table, total, clock_pin, held_registers(network, candidates, order)


def unit_row(label, unit):
    return [label, int(unit["registers"]), int(unit["unprefixed"]), int(unit["free"]), int(unit["held"]),
            int(unit["rare"]), f"{int(unit['candidates'])} ({int(unit['candidates_free'])})",
            mw(unit["internal"]), mw(unit["clock_pin"]), mw(unit["candidate_pin"])]


def literal_unit(name):
    return name if name == UNPREFIXED else f"``{name}``"


def bit_ranges(bits):
    if not bits:
        return "–"
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(f"[{high}]" if high == low else f"[{high}:{low}]" for high, low in ranges)


def held_registers(network, candidates, order):
    # Registers of one flat name, bit and generate indices folded
    groups = defaultdict(lambda: {"names": [], "bits": set(), "clocks": set()})
    for name, entry in candidates.items():
        cell = network.registers[name]
        base = name[:-len("_reg")] if name.endswith("_reg") else name
        match = re.search(r"\[(\d+)\]$", base)
        group = groups[(unit_of(name, cell["gate"]), folded(base))]
        group["names"].append(name)
        if match:
            group["bits"].add(int(match.group(1)))
        group["clocks"].add(folded(wrapper(cell["gate"])) if cell["gate"] else "free-running")
    rows = []
    for unit_name, register in sorted(groups, key=lambda key: (order.index(key[0]), key[1])):
        group = groups[(unit_name, register)]
        entries = [candidates[name] for name in group["names"]]
        rows.append([f"``{register}``", literal_unit(unit_name), len(entries), bit_ranges(group["bits"]),
                     ", ".join(f"``{clock}``" if clock != "free-running" else clock
                               for clock in sorted(group["clocks"])),
                     f"{statistics.mean(entry['rate'] for entry in entries):.3f}",
                     sum(1 for entry in entries if entry["held"]),
                     sum(1 for entry in entries if not entry["held"]),
                     mw(sum(entry["estimate"] for entry in entries))])
    total = list(candidates.values())
    rows.append(["All registers", "", len(total), "", "", "", sum(1 for entry in total if entry["held"]),
                 sum(1 for entry in total if not entry["held"]), mw(sum(entry["estimate"] for entry in total))])
    header = ["Register", "Unit", "Count", "Bits", "Clock", "Clock rate", "Held", "Rare", "Clock pins (mW)"]
    return simple_table("Held or rarely toggled registers with a running clock", header, rows)


def part_of(network, name):
    cell = network.tree[name]
    if cell["kind"] == "gate":
        return "Clock gates"
    if network.structure(name) == "SRAM chain":
        return "SRAM chains"
    if cell["gate"]:
        return "Behind the gates"
    return "Free-running tree"


def tree_by_part(network, figures):
    parts = defaultdict(lambda: defaultdict(float))
    for name in network.tree:
        part = parts[part_of(network, name)]
        structure = network.structure(name)
        part["cells"] += 1
        part["power"] += network.cell_power(name)
        balancing = structure == "dummy load" or name.startswith("delaybuf")
        key = "balancing" if balancing else structure
        part[f"{key}_cells"] += 1
        part[f"{key}_power"] += network.cell_power(name)
    rows = []
    for label in ("Free-running tree", "Clock gates", "Behind the gates", "SRAM chains"):
        part = parts[label]
        rows.append([label, int(part["cells"]), mw(part["power"]), share(part["power"], figures["clock_power_mw"]),
                     f"{int(part['upper_cells'])} / {mw(part['upper_power'])}",
                     f"{int(part['leaf_cells'])} / {mw(part['leaf_power'])}",
                     f"{int(part['balancing_cells'])} / {mw(part['balancing_power'])}"])
    header = ["Part", "Cells", "Power (mW)", "Share of clock power", "Upper levels (cells / mW)",
              "Leaf drivers (cells / mW)", "Delay buffers and dummy loads (cells / mW)"]
    return simple_table("Clock-network cells by part of the tree", header, rows)


def minimum_tree(sinks):
    # Driving cells per level under a root that drives up to eight
    levels = []
    while sinks > FANOUT_LIMIT:
        sinks = math.ceil(sinks / FANOUT_LIMIT)
        levels.append(sinks)
    return levels


def tree_fanout(network):
    rows = []
    for label in ("Free-running tree", "Behind the gates", "SRAM chains"):
        counts = defaultdict(int)
        for name, cell in network.tree.items():
            if part_of(network, name) != label or cell["output"] is None:
                continue
            fanout = len(network.loads.get(cell["output"], []))
            counts[min(fanout, FANOUT_LIMIT + 1)] += 1
        rows.append([label] + [counts[fanout] for fanout in range(1, FANOUT_LIMIT + 2)])
    header = ["Part"] + [str(fanout) for fanout in range(1, FANOUT_LIMIT + 1)] + [f"Over {FANOUT_LIMIT}"]
    return simple_table("Buffers and inverters by fanout", header, rows)


def levers(network, units_total, chain_cells, libcells, activity, volts):
    # Every figure here is an estimate. A cell that goes saves its
    # internal and leakage power and the switching of its input pin. The
    # wire stays, since the same sinks must still be reached.
    def power(names):
        return sum(network.cell_power(name) for name in names)

    def cost(names):
        total = 0.0
        for name in names:
            cell = network.tree[name]
            capacitance = libcells.get(cell["master"], 0.0)
            density = pin_activity(activity, f"{name}/{cell['pin']}")[0]
            total += (network.cell_power(name, "internal") + network.cell_power(name, "leakage")
                      + 0.5 * capacitance * 1e-12 * volts ** 2 * density * 1e3)
        return total

    free = [name for name in network.tree if part_of(network, name) == "Free-running tree"]
    gates = [name for name, cell in network.tree.items() if cell["kind"] == "gate"]
    free_sinks = len(gates) + sum(1 for cell in network.registers.values() if cell["gate"] is None)
    gate_level = round(statistics.mean(network.tree[name]["level"] for name in gates))
    tree = minimum_tree(free_sinks)
    trunk = max(gate_level - len(tree), 0)
    free_keep = min(sum(tree) + trunk, len(free))
    free_saving = cost(free) * (1 - free_keep / len(free)) if free else 0.0

    behind = defaultdict(list)
    sinks = defaultdict(int)
    for name, cell in network.cells.items():
        if not cell["gate"]:
            continue
        if cell["kind"] == "register":
            sinks[cell["gate"]] += 1
        elif cell["kind"] in ("buffer", "inverter", "other"):
            behind[cell["gate"]].append(name)
    gated_keep = 0
    gated_saving = 0.0
    for gate, names in behind.items():
        keep = min(sum(minimum_tree(sinks[gate])), len(names))
        gated_keep += keep
        gated_saving += cost(names) * (1 - keep / len(names))
    gated_cells = sum(len(names) for names in behind.values())
    gated_power = sum(power(names) for names in behind.values())

    balance = [name for name in network.tree
               if network.structure(name) == "dummy load" or name.startswith("delaybuf")]

    leaves = [name for name in network.tree if network.structure(name) == "leaf"
              and network.tree[name]["master"] == "sg13g2_buf_16"]
    small = libcells.get("sg13g2_buf_4")
    large = libcells.get("sg13g2_buf_16")
    if not small or not large:
        fail("no input capacitance of sg13g2_buf_4 or sg13g2_buf_16 in the typical Liberty")
    internal = sum(network.cell_power(name, "internal") for name in leaves) * (1 - small / large)
    upstream = sum(0.5 * (large - small) * 1e-12 * volts ** 2 * pin_activity(activity, f"{name}/A")[0] * 1e3
                   for name in leaves)

    chain_power = power(chain_cells)
    rows = [
        ["Free-running tree",
         f"{len(free)} cells, {mw(power(free))} mW, for {free_sinks} sinks",
         f"Fanout 8 ({' + '.join(str(level) for level in tree)} cells) and a trunk of {trunk} cells to the "
         f"gates' mean level {gate_level}, {free_keep} cells. No repeaters counted, no wire saved.",
         mw(free_saving)],
        ["Sub-trees behind the gates",
         f"{gated_cells} cells, {mw(gated_power)} mW",
         f"Fanout 8 under each gate, the gate among its sinks, {gated_keep} cells. No wire saved.",
         mw(gated_saving)],
        ["Delay buffers and dummy loads",
         f"{len(balance)} cells, {mw(power(balance))} mW",
         "Part of the two rows above",
         mw(cost(balance))],
        ["Leaf buffer size",
         f"{len(leaves)} leaf ``sg13g2_buf_16``",
         f"``sg13g2_buf_4`` leaves, internal power scaled by input capacitance ({small * 1e3:.1f} / "
         f"{large * 1e3:.1f} fF) {mw(internal)} mW, less load above {mw(upstream)} mW. Overlaps the rows "
         f"above. Slew at 8 sinks not checked.",
         mw(internal + upstream)],
        ["SRAM chains",
         f"{len(chain_cells)} cells, {mw(chain_power)} mW",
         "Half, with one trunk down the column in place of six chains",
         mw(chain_power / 2)],
        ["Gating held or rare registers",
         f"{int(units_total['candidates'])} registers with a running clock",
         "Their clock-pin power before the gates' own. Some hold only on a clean stream.",
         mw(units_total["candidate_pin"])],
    ]
    header = ["Lever", "Today", "Estimate", "Could give (mW)"]
    return simple_table("Levers against the 6.8 mW saving (estimates)", header, rows, [None, 24, 56, None])


# ======================================================================
# Main
# ======================================================================


def main():
    parser = argparse.ArgumentParser(description="Clock network power of a signed-off database by cause")
    parser.add_argument("report", help="report.json of a signoff run that ran the power check")
    parser.add_argument("--instances", help="power/instances.tsv (default: beside the report)")
    parser.add_argument("--activity", help="activity/activity.tcl (default: beside the report)")
    parser.add_argument("--odb", required=True, help="the final database")
    parser.add_argument("--spef-typical", required=True, help="SPEF of the typical corner")
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--typical-libs", nargs="+", help="Liberty of the typical corner")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--every-gate", action="store_true", help="also list every gate's sub-tree")
    parser.add_argument("--held-registers", action="store_true",
                        help="also list the registers that hold or rarely toggle while their clock runs")
    parser.add_argument("--out", required=True, help="work folder for the sessions")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    report = Path(args.report)
    figures = read_report(report)
    need_file(args.odb, "database")
    if shutil.which("openroad") is None:
        fail("openroad not found")
    power = read_instances(args.instances or report.parent / "power" / "instances.tsv")
    activity = read_activity(args.activity or report.parent / "activity" / "activity.tcl")
    settings = read_settings(CONFIG, fail)
    libraries = corner_libraries(settings, args)
    volts = nominal_voltage(libraries["typical"][0])
    out = Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)

    spefs = {"typical": args.spef_typical, "slow": args.spef_slow, "fast": args.spef_fast}
    corners = {corner: run_corner(corner, libraries[corner], spefs[corner], args, settings, out)
               for corner in CORNERS}
    typical = corners["typical"]
    for corner in ("slow", "fast"):
        if set(corners[corner]["cells"]) != set(typical["cells"]):
            fail(f"the {corner} trace reached other cells than the typical one")

    network = Network(typical, power, activity, figures["workload_ns"])
    cycles = figures["workload_ns"] / typical["session"]["period"]

    tables = [power_groups(figures, power)]
    by_master, traced_power = tree_by_master(network, figures)
    tables += [by_master, tree_by_part(network, figures), tree_by_level(network), tree_fanout(network),
               names_against_trace(network, typical)]
    wire_table, port_estimate = wire_and_pins(network, activity, volts)
    tables.append(wire_table)
    grouped, costliest, every = gate_subtrees(network, activity)
    tables += [grouped, costliest]
    chain_table, chain_cells = sram_chains(network, corners)
    tables.append(chain_table)
    unit_table, units_total, clock_pin, held_table = registers_by_unit(network, activity, cycles)
    tables += [unit_table, tree_figures(network, corners)]
    tables.append(levers(network, units_total, chain_cells, typical["libcells"], activity, volts))
    if args.every_gate:
        tables.append(every)
    if args.held_registers:
        tables.append(held_table)

    print("\n".join(tables), end="")
    say(f"clock-network cells traced: {len(network.tree)}, {traced_power:.3f} mW against the report's "
        f"clock_power_mw {figures['clock_power_mw']:.3f}")
    say(f"clk port net switching, estimated at {volts:.2f} V and not in the report: {port_estimate:.3f} mW")
    say(f"workload {cycles:.0f} cycles; registers rarely toggled below {RARE_SHARE * cycles:.0f} toggles")
    for master, value in sorted(clock_pin.items()):
        say(f"clock-pin power of a {master} clocked on every cycle: {value * 1e3:.2f} uW "
            f"(median internal power of those whose output holds)")
    say(f"CLOCK POWER DONE ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
