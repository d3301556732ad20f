#!/usr/bin/env python3
# ----------------------------------------------------------------------
# port_timing.py
# Clock and port timing figures from the hand-off views
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from flow_settings import read_settings, shown

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "flow" / "config.mk"
TCL = ROOT / "scripts" / "port_timing.tcl"
SESSION_SECONDS = 900

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
CLOCK = "clk"

# Port groups of each mode: name, side of the path, port patterns
GROUPS = {
    "func": [
        ("taps",       "from", "raw_* main_*"),
        ("sts_tready", "from", "sts_tready"),
        ("status",     "to",   "sts_tvalid sts_tdata[*] sts_tlast"),
        ("fault",      "to",   "fault"),
    ],
    "shift": [
        ("scan_in",    "from", "scan_in[*]"),
        ("scan_out",   "to",   "scan_out[*]"),
    ],
}

# Sessions of each corner: mode, clock edge at the pin, what is measured.
# A driven edge comes through the SDC's driving cell on clk. The ideal
# edge, as the Liberty models were written, reads the functional SDC
# without that cell.
SESSIONS = [
    ("func",  "driven", ("arrival", "capacitance", "slack")),
    ("func",  "ideal",   ("arrival",)),
    ("shift", "driven", ("slack",)),
]

NUMBER = r"(-?\d+\.\d+)"
TAG = r"^port_timing: (\w+) (\w+) (\w+) "
SESSION = re.compile(TAG + rf"session period {NUMBER}$")
ARRIVAL = re.compile(TAG + r"arrival (registers|srams) pins (\d+) missing (\d+)"
                     rf"(?: mean {NUMBER} earliest {NUMBER} latest {NUMBER} early {NUMBER} late {NUMBER})?$")
CAPACITANCE = re.compile(TAG + rf"capacitance total {NUMBER} external {NUMBER} wire {NUMBER} own {NUMBER}$")
SLACK = re.compile(TAG + rf"slack (\w+) (setup|hold) ports (\d+) endpoints (\d+) worst (?:none|{NUMBER} at (\S+))$")
DONE = re.compile(TAG + r"done$")
TOOL_PROBLEM = re.compile(r"^(\[ERROR|\[WARNING|Error)")
CLOCK_DRIVER = re.compile(r"^set_driving_cell .*\[get_ports \{?" + CLOCK + r"\}?\]\s*$")


def fail(messages):
    for message in messages:
        print(f"port_timing: {message}")
    print("PORT TIMING FAIL")
    sys.exit(1)


# ======================================================================
# Views
# ======================================================================


def view_files(views, top):
    files = {"netlist": views / f"{top}.v"}
    for corner in CORNERS:
        files[("spef", corner)] = views / f"{top}_{corner}.spef"
    for mode in MODES:
        files[("sdc", mode)] = views / f"{top}_{mode}.sdc"
        for corner in CORNERS:
            files[("lib", mode, corner)] = views / f"{top}_{mode}_{corner}.lib"
    return files


def describe(key):
    if key == "netlist":
        return "netlist"
    kind, *rest = key
    if kind == "spef":
        return f"SPEF, {rest[0]} corner"
    if kind == "sdc":
        return f"SDC, {rest[0]} mode"
    return f"Liberty model, {rest[0]} mode, {rest[1]} corner"


def kit_files(settings):
    lefs = [settings["TECH_LEF"], settings["CELL_LEF"], *settings["MACRO_LEFS"].split()]
    libraries = {corner: [settings[f"{corner.upper()}_CELL_LIB"], *settings[f"{corner.upper()}_MACRO_LIBS"].split()]
                 for corner in CORNERS}
    return lefs, libraries


def ideal_sdc(sdc, out):
    # Every line but the clock port's driving cell
    lines = sdc.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not CLOCK_DRIVER.match(line)]
    if len(lines) - len(kept) != 1:
        return None, f"{shown(sdc)} has {len(lines) - len(kept)} driving-cell lines on {CLOCK}, 1 expected"
    path = out / f"{sdc.stem}_ideal.sdc"
    path.write_text("".join(kept))
    return path, None


# ======================================================================
# Liberty models
# ======================================================================


def braced(text, start):
    # Body of the group whose opening brace is at start
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    return None


def read_model(path, problems):
    text = path.read_text()
    where = f"{shown(path)}, pin {CLOCK}"
    match = re.search(r'\bpin\s*\(\s*"?' + CLOCK + r'"?\s*\)\s*\{', text)
    body = braced(text, match.end() - 1) if match else None
    if body is None:
        problems.append(f"{shown(path)}: no pin {CLOCK} group")
        return None

    # Attributes of the pin itself, outside its timing groups
    top_level = re.sub(r"timing\s*\(\s*\)\s*\{", "\0", body)
    own = top_level.split("\0")[0]
    capacitance = re.findall(r"(?<!\w)capacitance\s*:\s*([\d.eE+-]+)\s*;", own)
    model = {"capacitance": float(capacitance[0]) if len(capacitance) == 1 else None}
    if model["capacitance"] is None:
        problems.append(f"{where}: {len(capacitance)} capacitance attributes, 1 expected")

    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        group = braced(body, timing.end() - 1) or ""
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        name = kind.group(1)
        if name in model:
            problems.append(f"{where}: more than one {name}")
        values = {}
        for edge in ("rise", "fall"):
            value = re.search(r"cell_" + edge + r'\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([\d.eE+-]+)"\s*\)', group)
            if value:
                values[edge] = float(value.group(1))
            else:
                problems.append(f"{where}: {name} has no scalar cell_{edge}")
        model[name] = values
    for name in ("min_clock_tree_path", "max_clock_tree_path"):
        if name not in model:
            problems.append(f"{where}: no {name}")
    return model


# ======================================================================
# OpenSTA sessions
# ======================================================================


def run_session(mode, corner, edge, measures, inputs, args, out, problems):
    groups = GROUPS[mode] if "slack" in measures else []
    environment = dict(os.environ,
                       PORT_MODE=mode,
                       PORT_CORNER=corner,
                       PORT_EDGE=edge,
                       PORT_MEASURES=" ".join(measures),
                       PORT_CLOCK=CLOCK,
                       PORT_THREADS=str(args.threads),
                       PORT_LEFS=" ".join(inputs["lefs"]),
                       PORT_LIBS=" ".join(inputs["libraries"][corner]),
                       PORT_NETLIST=str(inputs["netlist"]),
                       PORT_TOP=inputs["top"],
                       PORT_SPEF=str(inputs["spef"][corner]),
                       PORT_SDC=str(inputs["sdc"][(mode, edge)]),
                       PORT_MACRO=inputs["macro"],
                       PORT_GROUPS=" ".join(f"{{{name} {side} {{{patterns}}}}}"
                                            for name, side, patterns in groups))
    log = out / f"{mode}_{corner}_{edge}.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(TCL)]
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        problems.append(f"{mode} {corner} {edge}: openroad ran past {SESSION_SECONDS} s, see {shown(log)}")
        return [], 0.0
    lines = log.read_text().splitlines()
    for line in lines:
        if TOOL_PROBLEM.match(line):
            problems.append(f"{mode} {corner} {edge}: {line}")
    if result.returncode != 0:
        problems.append(f"{mode} {corner} {edge}: openroad exit {result.returncode}, see {shown(log)}")
    return lines, time.time() - start


def parse_session(mode, corner, edge, measures, lines, problems):
    # Every tagged line must parse and belong to this session, and every
    # expected line must be there exactly once.
    name = f"{mode} {corner} {edge}"
    found = {"arrival": {}, "slack": {}}
    for line in lines:
        if not line.startswith("port_timing:"):
            continue
        match = (SESSION.match(line) or ARRIVAL.match(line) or CAPACITANCE.match(line)
                 or SLACK.match(line) or DONE.match(line))
        if not match:
            problems.append(f"{name}: unparsed line: {line}")
            continue
        if match.groups()[:3] != (mode, corner, edge):
            problems.append(f"{name}: line of another session: {line}")
            continue
        values = match.groups()[3:]
        if match.re is SESSION:
            found["period"] = float(values[0])
        elif match.re is ARRIVAL:
            group, pins, missing = values[0], int(values[1]), int(values[2])
            if group in found["arrival"]:
                problems.append(f"{name}: repeated line: {line}")
            if pins == 0 or missing or values[3] is None:
                problems.append(f"{name}: {group}: {pins} clock pins, {missing} without an arrival")
                found["arrival"][group] = None
                continue
            found["arrival"][group] = dict(zip(("pins", "mean", "earliest", "latest", "early", "late"),
                                               [pins, *map(float, values[3:])]))
        elif match.re is CAPACITANCE:
            found["capacitance"] = dict(zip(("total", "external", "wire", "own"), map(float, values)))
        elif match.re is SLACK:
            group, check, ports, endpoints, worst, pin = values
            if (group, check) in found["slack"]:
                problems.append(f"{name}: repeated line: {line}")
            found["slack"][(group, check)] = (int(ports), int(endpoints),
                                              None if worst is None else float(worst), pin)
        else:
            found["done"] = True

    if "period" not in found:
        problems.append(f"{name}: no session line")
    if "arrival" in measures:
        for group in ("registers", "srams"):
            if group not in found["arrival"]:
                problems.append(f"{name}: no clock arrival at the {group}")
    if "capacitance" in measures and "capacitance" not in found:
        problems.append(f"{name}: no {CLOCK} capacitance line")
    if "slack" in measures:
        for group, _, patterns in GROUPS[mode]:
            for check in ("setup", "hold"):
                ports, endpoints, worst, _ = found["slack"].get((group, check), (0, 0, None, None))
                if (group, check) not in found["slack"]:
                    problems.append(f"{name}: no {check} line for {group}")
                elif ports == 0:
                    problems.append(f"{name}: no port matches {patterns}")
                elif endpoints == 0 or worst is None:
                    problems.append(f"{name}: no {check} path found for {group} ({patterns})")
    if "done" not in found:
        problems.append(f"{name}: the session did not finish")
    return found


# ======================================================================
# Tables
# ======================================================================


def table(title, header, rows, rst):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    if rst:
        rule = "  ".join("=" * width for width in widths)
        body = [rule, line(header), rule, *map(line, rows), rule]
        return [f".. table:: {title}", ""] + ["   " + text for text in body] + [""]
    rule = "  ".join("-" * width for width in widths)
    return [title, "", line(header), rule, *map(line, rows), ""]


def report(results, models, run, rst):
    def code(name):
        return f"``{name}``" if rst else name

    def ns(value):
        return f"{value:.3f} ns"

    def span(figures):
        return f"{figures['earliest']:.3f} to {figures['latest']:.3f} ns"

    def ports(patterns):
        return ", ".join(code(pattern.replace("[*]", "")) for pattern in patterns.split())

    suffix = f", run {run}" if run else ""
    arrival = {(corner, edge): results[("func", corner, edge)]["arrival"]
               for corner in CORNERS for edge in ("driven", "ideal")}
    lines = []

    # Clock arrival
    rows = [
        ["Registers, mean", *(ns(arrival[(corner, "driven")]["registers"]["mean"]) for corner in CORNERS)],
        ["Registers, earliest to latest", *(span(arrival[(corner, "driven")]["registers"]) for corner in CORNERS)],
        ["SRAM clock pins", *(span(arrival[(corner, "driven")]["srams"]) for corner in CORNERS)],
        [f"Registers, mean, ideal edge at {code(CLOCK)}",
         *(ns(arrival[(corner, "ideal")]["registers"]["mean"]) for corner in CORNERS)],
        ["Registers, ideal edge", *(span(arrival[(corner, "ideal")]["registers"]) for corner in CORNERS)],
        ["SRAM clock pins, ideal edge", *(span(arrival[(corner, "ideal")]["srams"]) for corner in CORNERS)],
    ]
    lines += table(f"Clock arrival{suffix}", ["Figure", "Slow", "Fast"], rows, rst)
    pins = arrival[("slow", "driven")]
    means = " and ".join(f"{arrival[(corner, 'driven')]['registers']['mean']:.6f} ns at {corner}"
                         for corner in CORNERS)
    lines += [f"Each arrival is midway between the early and late arrival under the derate, at "
              f"{pins['registers']['pins']} register and {pins['srams']['pins']} SRAM clock pins. "
              f"The mean register arrival with the SDC's driver is {means}.", ""]

    # Clock pin capacitance
    capacitance = {corner: results[("func", corner, "driven")]["capacitance"] for corner in CORNERS}

    def pf(value):
        return f"{value:.4f} pF"

    rows = [
        [f"{code(CLOCK)}, block's own pins and wire", *(pf(capacitance[corner]["own"]) for corner in CORNERS)],
        ["Of which wire", *(pf(capacitance[corner]["wire"]) for corner in CORNERS)],
        [f"SDC's set_load on {code(CLOCK)}", *(pf(capacitance[corner]["external"]) for corner in CORNERS)],
        *([f"Liberty model, {mode}", *(pf(models[(mode, corner)]["capacitance"]) for corner in CORNERS)]
          for mode in MODES),
    ]
    lines += table(f"Clock pin capacitance{suffix}", ["Figure", "Slow", "Fast"], rows, rst)

    # Clock-tree arcs of the Liberty models
    rows = [[f"{mode}, {corner}", *(ns(models[(mode, corner)][name][edge])
                                    for name in ("min_clock_tree_path", "max_clock_tree_path")
                                    for edge in ("rise", "fall"))]
            for mode in MODES for corner in CORNERS]
    lines += table(f"Clock-tree arcs of the Liberty models{suffix}",
                   ["Model", "Min, rise", "Min, fall", "Max, rise", "Max, fall"], rows, rst)
    earliest = " and ".join(f"{ns(arrival[(corner, 'ideal')]['srams']['earliest'])} at {corner}" for corner in CORNERS)
    latest = " and ".join(f"{ns(arrival[(corner, 'ideal')]['registers']['latest'])} at {corner}" for corner in CORNERS)
    lines += [f"With an ideal edge the earliest SRAM clock pin is at {earliest}, "
              f"and the latest register at {latest}.", ""]

    # Port slack
    rows = []
    for mode in MODES:
        for group, _, patterns in GROUPS[mode]:
            title = ports(patterns) + (f", {mode} mode" if mode != "func" else "")
            rows.append([title, *(f"{results[(mode, corner, 'driven')]['slack'][(group, check)][2]:+.3f} ns"
                                  for check in ("setup", "hold") for corner in CORNERS)])
    lines += table(f"Worst slack on port paths{suffix}",
                   ["Ports", "Setup slow", "Setup fast", "Hold slow", "Hold fast"], rows, rst)

    # Worst endpoints
    if not rst:
        rows = []
        for mode in MODES:
            for group, _, _ in GROUPS[mode]:
                for check in ("setup", "hold"):
                    for corner in CORNERS:
                        count, endpoints, worst, pin = results[(mode, corner, "driven")]["slack"][(group, check)]
                        rows.append([mode, corner, check, group, count, endpoints, f"{worst:+.3f}", pin])
        lines += table("Worst endpoint of each port group",
                       ["Mode", "Corner", "Check", "Group", "Ports", "Endpoints", "Slack ns", "Endpoint"],
                       rows, rst)
    return lines


# ======================================================================
# Main
# ======================================================================


def main():
    parser = argparse.ArgumentParser(description="Clock arrival, clk capacitance, Liberty clock-tree arcs "
                                                 "and port slack from a finished build's hand-off views")
    parser.add_argument("views", nargs="?", default=str(ROOT / "build" / "flow" / "views"))
    parser.add_argument("--config", default=str(CONFIG), help="flow settings of the level (default flow/config.mk)")
    parser.add_argument("--run", default="", help="run name for the table titles")
    parser.add_argument("--rst", action="store_true", help="tables for the integration notes")
    parser.add_argument("--report", default=None, metavar="FILE")
    parser.add_argument("--out", default=None, help="work folder (default build/scripts/port_timing)")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    start = time.time()
    views = Path(args.views).absolute()
    settings = read_settings(args.config, lambda message: fail([message]))

    # Inputs
    if not views.is_dir():
        fail([f"no views folder {shown(views)}"])
    files = view_files(views, settings["TOP"])
    lefs, libraries = kit_files(settings)
    missing = [f"missing {describe(key)}: {shown(path)}" for key, path in files.items() if not path.is_file()]
    missing += [f"missing kit file: {path}" for path in [*lefs, *sum(libraries.values(), [])]
                if not Path(path).is_file()]
    if shutil.which("openroad") is None:
        missing.append("openroad not found")
    if missing:
        fail(missing)

    out = Path(args.out or ROOT / "build" / "scripts" / "port_timing").absolute()
    out.mkdir(parents=True, exist_ok=True)
    ideal, message = ideal_sdc(files[("sdc", "func")], out)
    if message:
        fail([message])
    inputs = {"lefs": lefs, "libraries": libraries, "netlist": files["netlist"], "top": settings["TOP"],
              "macro": settings["MACRO_MASTER"],
              "spef": {corner: files[("spef", corner)] for corner in CORNERS},
              "sdc": {("func", "driven"): files[("sdc", "func")], ("func", "ideal"): ideal,
                      ("shift", "driven"): files[("sdc", "shift")]}}

    # Liberty models
    problems = []
    models = {(mode, corner): read_model(files[("lib", mode, corner)], problems)
              for mode in MODES for corner in CORNERS}

    # Sessions
    results = {}
    timings = []
    for corner in CORNERS:
        for mode, edge, measures in SESSIONS:
            lines, seconds = run_session(mode, corner, edge, measures, inputs, args, out, problems)
            results[(mode, corner, edge)] = parse_session(mode, corner, edge, measures, lines, problems)
            timings.append(f"{mode} {corner} {edge} {seconds:.0f} s")
    if problems:
        fail(problems)

    text = [f"port_timing: views {shown(views)}", f"port_timing: sessions {', '.join(timings)}", ""]
    text += report(results, models, args.run, args.rst)
    text.append(f"PORT TIMING PASS ({len(timings)} sessions, {time.time() - start:.0f} s)")
    output = "\n".join(text) + "\n"
    print(output, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
