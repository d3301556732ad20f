#!/usr/bin/env python3
# ----------------------------------------------------------------------
# enable_slack.py
# Stall enable slack at the slow and fast corners
# ----------------------------------------------------------------------

import argparse
import json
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
DESIGN = ROOT / "design.json"
MODE_SDC = ROOT / "constraints" / "func.sdc"
TCL = ROOT / "scripts" / "enable_slack.tcl"
SESSION_SECONDS = 900

GROUPS = {
    "beat_all":        "beat to every endpoint",
    "beat_enables":    "beat to gate and read enables",
    "advance_all":     "advance nets to every endpoint",
    "advance_enables": "advance nets to gate and read enables",
}
CHECKS = {"slow": ["setup"], "fast": ["setup", "hold"]}

SESSION = re.compile(r"^enable_slack: (\w+) clocks (ideal|propagated) parasitics (spef|placement) "
                     r"clock_loads (\d+) period ([\d.]+)$")
OBJECTS = re.compile(r"^enable_slack: (\w+) objects beat (\d+) advance (\d+) gates (\d+) read_enables (\d+)$")
GROUP = re.compile(r"^enable_slack: (\w+) (setup|hold) (\w+) endpoints (\d+) worst (?:none|(-?[\d.]+) at (\S+))$")
DONE = re.compile(r"^enable_slack: (\w+) done$")
TOOL_ERROR = re.compile(r"^(\[ERROR|Error)")


def fail(message):
    print(f"enable_slack: {message}")
    print("ENABLE SLACK FAIL")
    sys.exit(1)


# ======================================================================
# OpenROAD session
# ======================================================================


def run_corner(corner, odb, spef, settings, design, args, out):
    libraries = [settings[f"{corner.upper()}_CELL_LIB"], *settings[f"{corner.upper()}_MACRO_LIBS"].split()]
    for path in libraries + ([spef] if spef else []):
        if not Path(path).is_file():
            fail(f"{corner}: no file {path}")
    clock_port = design["clocks"][0]["port"]
    environment = dict(os.environ,
                       ENABLE_CORNER=corner,
                       ENABLE_THREADS=str(args.threads),
                       ENABLE_LIBS=" ".join(libraries),
                       ENABLE_ODB=str(odb),
                       ENABLE_SPEF=str(spef or ""),
                       ENABLE_RC=settings["RC_SETTINGS"],
                       ENABLE_SDC=str(MODE_SDC),
                       ENABLE_PERIOD="" if args.period is None else f"{args.period}",
                       ENABLE_CLOCK_PORT=clock_port,
                       BEAT_REGISTERS=settings["BEAT_REGISTERS"],
                       ADVANCE_NETS=settings["ADVANCE_NETS"],
                       MACRO_MASTER=settings["MACRO_MASTER"],
                       SRAM_READ_ENABLES=settings["SRAM_READ_ENABLES"])
    log = out / f"{corner}.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(TCL)]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"{corner}: openroad ran past {SESSION_SECONDS} s, see {shown(log)}")
    lines = log.read_text().splitlines()
    problems = [f"{corner}: {line}" for line in lines if TOOL_ERROR.match(line)]

    # A SPEF line that names no object of the database loses its part of
    # the net, and the slack would rest on incomplete parasitics.
    mismatches = [line for line in lines if spef and line.startswith("[WARNING") and f"{spef} line " in line]
    if mismatches:
        problems.append(f"{corner}: {len(mismatches)} SPEF warnings, first: {mismatches[0]}")
    if result.returncode != 0:
        problems.append(f"{corner}: openroad exit {result.returncode}, see {shown(log)}")
    return lines, problems


def parse_corner(corner, lines):
    # Every line the Tcl prints must parse, and every expected line must
    # be there exactly once.
    found = {"session": None, "objects": None, "groups": {}, "done": False}
    problems = []
    for line in lines:
        if not line.startswith("enable_slack:"):
            continue
        if line.split()[1:2] != [corner]:
            problems.append(f"{corner}: line of another corner: {line}")
        elif match := SESSION.match(line):
            found["session"] = match.groups()[1:]
        elif match := OBJECTS.match(line):
            found["objects"] = dict(zip(["beat", "advance", "gates", "read_enables"], map(int, match.groups()[1:])))
        elif match := GROUP.match(line):
            name, check, group, count, slack, pin = match.groups()
            key = (check, group)
            if key in found["groups"] or group not in GROUPS:
                problems.append(f"{corner}: unexpected line: {line}")
            found["groups"][key] = (int(count), None if slack is None else float(slack), pin)
        elif DONE.match(line):
            found["done"] = True
        else:
            problems.append(f"{corner}: unparsed line: {line}")

    if found["session"] is None:
        problems.append(f"{corner}: no clock and parasitics line")
    if found["objects"] is None:
        problems.append(f"{corner}: no object count line")
    else:
        for name in ("beat", "advance"):
            if found["objects"][name] == 0:
                problems.append(f"{corner}: no {name} object matches its pattern")
    for check in CHECKS[corner]:
        for group in GROUPS:
            if (check, group) not in found["groups"]:
                problems.append(f"{corner}: no {check} line for {group}")
    if not found["done"]:
        problems.append(f"{corner}: the report did not finish")
    return found, problems


# ======================================================================
# Report
# ======================================================================


def main():
    parser = argparse.ArgumentParser(description="Worst setup and clock-gate enable slack of the stall enable")
    parser.add_argument("odb")
    parser.add_argument("--spef-slow", default=None)
    parser.add_argument("--spef-fast", default=None)
    parser.add_argument("--corners", nargs="+", choices=["slow", "fast"], default=["slow", "fast"])
    parser.add_argument("--period", type=float, default=None, metavar="NS",
                        help="clock period in ns in place of the SDC's")
    parser.add_argument("--report", default=None, metavar="FILE")
    parser.add_argument("--out", default=None, help="work folder (default build/scripts/enable_slack)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--config", default=str(CONFIG), help="flow settings of the level (default flow/config.mk)")
    parser.add_argument("--design", default=str(DESIGN), help="design file of the level (default design.json)")
    args = parser.parse_args()

    start = time.time()
    odb = Path(args.odb).absolute()
    out = Path(args.out or ROOT / "build" / "scripts" / "enable_slack").absolute()
    out.mkdir(parents=True, exist_ok=True)
    corners = list(dict.fromkeys(args.corners))
    spefs = {"slow": args.spef_slow, "fast": args.spef_fast}
    if not odb.is_file():
        fail(f"no database {shown(odb)}")
    if shutil.which("openroad") is None:
        fail("openroad not found")
    if any(spefs.values()) and not all(spefs[corner] for corner in corners):
        fail("a SPEF is given for some corners only")
    for path in (args.config, args.design):
        if not Path(path).is_file():
            fail(f"no file {path}")
    settings = read_settings(args.config, fail)
    design = json.loads(Path(args.design).read_text())

    # Sessions
    results = {}
    problems = []
    for corner in corners:
        spef = Path(spefs[corner]).absolute() if spefs[corner] else None
        lines, session_problems = run_corner(corner, odb, spef, settings, design, args, out)
        found, parse_problems = parse_corner(corner, lines)
        results[corner] = found
        problems += session_problems + parse_problems
        if found["session"] and spef and found["session"][0] != "propagated":
            problems.append(f"{corner}: a SPEF is given, but the database has no clock tree")

    # Table
    report = [f"enable_slack: {shown(odb)}"]
    for corner in corners:
        session = results[corner]["session"]
        objects = results[corner]["objects"]
        if session:
            clocks, parasitics, loads, period = session
            source = "SPEF " + shown(spefs[corner]) if parasitics == "spef" else "placement estimate"
            report.append(f"enable_slack: {corner} corner, period {float(period):.3f} ns, {clocks} clocks "
                          f"({loads} loads on the clock port), parasitics from {source}")
        if objects:
            report.append(f"enable_slack: {corner} corner, {objects['beat']} beat register outputs, "
                          f"{objects['advance']} advance nets, {objects['gates']} clock-gate enables, "
                          f"{objects['read_enables']} SRAM read enables")
    report.append("")
    report.append(f"{'corner':<7} {'check':<6} {'group':<38} {'endpoints':>9} {'worst ns':>9}  worst endpoint")
    for corner in corners:
        for check in CHECKS[corner]:
            for group, title in GROUPS.items():
                count, slack, pin = results[corner]["groups"].get((check, group), (None, None, None))
                if count == 0:
                    problems.append(f"{corner}: {check} {group} has no endpoints")
                elif slack is not None and slack < 0:
                    problems.append(f"{corner}: {check} {group} slack {slack:.3f} ns at {pin}")
                report.append(f"{corner:<7} {check:<6} {title:<38} "
                              f"{'-' if count is None else count:>9} "
                              f"{'-' if slack is None else f'{slack:.3f}':>9}  {pin or '-'}")
    report.append("")
    report += [f"enable_slack: {problem}" for problem in problems]
    elapsed = time.time() - start
    if problems:
        report.append(f"ENABLE SLACK FAIL ({len(problems)} problem{'s' if len(problems) > 1 else ''}, "
                      f"{elapsed:.0f} s)")
    else:
        report.append(f"ENABLE SLACK PASS ({', '.join(corners)}, {elapsed:.0f} s)")

    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
