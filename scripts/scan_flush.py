#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_flush.py
# Scan shift simulation through every chain
# ----------------------------------------------------------------------

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from kit_models import sram_models

ROOT = Path(__file__).resolve().parent.parent
TOP = "velvetleaf_lsc"
CHAINS = 8
PATTERN_MARGIN = 16

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"


def shown(path):
    try:
        return str(Path(path).relative_to(Path.cwd()))
    except ValueError:
        return str(path)


def fail(message):
    print(f"scan_flush: {message}")
    print("SCAN FLUSH FAIL")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("\n".join(Path(log).read_text().splitlines()[-15:]))
        fail(f"{Path(command[0]).name} failed (exit {result.returncode}), see {shown(log)}")


# ======================================================================
# Liberty
# ======================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}();:,"]+|[{}();:,]')


def read_liberty(path):
    # Pin directions and functions, register groups and test_cell scan
    # pins of every cell, from a flat scan of the group nesting.
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    cells = {}
    stack = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "}":
            stack.pop()
            index += 1
        elif following == ":":
            value = tokens[index + 2].strip('"')
            index += 3
            while index < len(tokens) and tokens[index] not in (";", "}"):
                index += 1
            if tokens[index:index + 1] == [";"]:
                index += 1
            note_attribute(cells, stack, token, value)
        elif following == "(":
            close = tokens.index(")", index)
            arguments = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            index = close + 1
            if tokens[index:index + 1] == ["{"]:
                stack.append((token, arguments))
                note_group(cells, stack)
                index += 1
            elif tokens[index:index + 1] == [";"]:
                index += 1
        else:
            index += 1
    return cells


def note_group(cells, stack):
    kinds = [kind for kind, _ in stack]
    if kinds == ["library", "cell"]:
        cells[stack[1][1][0]] = {"pins": {}, "register": None, "latch": None,
                                 "scan_in": None, "scan_out": {}}
    elif len(kinds) == 3 and kinds[:2] == ["library", "cell"]:
        cell = cells[stack[1][1][0]]
        if kinds[2] == "pin":
            cell["pins"][stack[2][1][0]] = {}
        elif kinds[2] in ("ff", "latch", "statetable"):
            cell["register"] = {"kind": kinds[2], "names": stack[2][1]}


def note_attribute(cells, stack, name, value):
    kinds = [kind for kind, _ in stack]
    if kinds[:2] != ["library", "cell"] or len(kinds) < 3:
        return
    cell = cells[stack[1][1][0]]
    if kinds[2:] == ["pin"]:
        cell["pins"][stack[2][1][0]][name] = value
    elif kinds[2:] == ["latch"] and name == "data_in":
        cell["latch"] = value
    elif kinds[2:] == ["test_cell", "pin"] and name == "signal_type":
        pin = stack[3][1][0]
        if value == "test_scan_in":
            cell["scan_in"] = pin
        elif value in ("test_scan_out", "test_scan_out_inverted"):
            cell["scan_out"][pin] = value.endswith("inverted")


def classify(cell):
    inputs = [pin for pin, info in cell["pins"].items() if info.get("direction") == "input"]
    outputs = {pin: info.get("function", "") for pin, info in cell["pins"].items()
               if info.get("direction") == "output"}
    cell["inputs"] = inputs
    cell["outputs"] = outputs
    cell["kind"] = "other"
    if cell["scan_in"] and cell["register"] and cell["register"]["kind"] == "ff":
        cell["kind"] = "scan_flop"
    elif cell["latch"] and re.fullmatch(r"\w+", cell["latch"]):
        cell["kind"] = "latch"
    elif cell["register"] is None and len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", next(iter(outputs.values())))
        if function == inputs[0]:
            cell["kind"] = "buffer"
        elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            cell["kind"] = "inverter"


# ======================================================================
# Netlist
# ======================================================================

CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*?)\s*$", re.S)


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def read_netlist(text, cells):
    # Nets keep the spelling of the written netlist, escapes removed
    ports = {}
    nets = set()
    instances = {}
    for statement in text.split(";"):
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, bus, high, low, names = declaration.groups()
            for name in names.split(","):
                name = plain(name)
                bits = [name] if not bus else [f"{name}[{bit}]" for bit in
                                               range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                for bit in bits:
                    nets.add(bit)
                    if kind != "wire":
                        ports[bit] = kind
            continue
        instance = INSTANCE.match(statement)
        if instance and instance.group(1) not in ("module", "assign"):
            master, name, body = instance.groups()
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)
                    if net and not net.startswith("{")}
            instances[plain(name)] = (master, pins)

    drivers = {net: ("port", net) for net, kind in ports.items() if kind == "input"}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin in cell["outputs"]:
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return ports, nets, instances, drivers


def rename_colliding_instances(text, nets):
    # OpenROAD names a tie cell after the net it drives. Verilog keeps one
    # name space per module, so Verilator needs such an instance renamed.
    def rename(match):
        name = plain(match.group(2))
        if name not in nets:
            return match.group(0)
        return f"{match.group(1)}{escaped(name + '_cell')} ("

    return re.sub(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+ |[A-Za-z_][\w$]*)\s*\(", rename, text, flags=re.M)


# ======================================================================
# Chain trace
# ======================================================================


def trace_chain(chain, cells, instances, drivers):
    # Walks back from scan_out through buffers, inverters and lockup
    # latches, from each scan flop to the net on its scan input.
    net = f"scan_out[{chain}]"
    flops = []
    inverted = False
    visited = set()
    while True:
        if net in visited:
            return flops[::-1], inverted, f"loop at net {net}"
        visited.add(net)
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return flops[::-1], inverted, f"tied to {net} ahead of {describe(flops)}"
        driver = drivers.get(net)
        if driver is None:
            return flops[::-1], inverted, f"net {net} undriven ahead of {describe(flops)}"
        name, pin = driver
        if name == "port":
            if net == f"scan_in[{chain}]":
                return flops[::-1], inverted, None
            return flops[::-1], inverted, f"starts at port {net}"
        master, pins = instances[name]
        cell = cells[master]
        if cell["kind"] == "scan_flop" and pin in cell["scan_out"]:
            flops.append(name)
            inverted ^= cell["scan_out"][pin]
            net = pins.get(cell["scan_in"], "")
        elif cell["kind"] in ("buffer", "inverter"):
            inverted ^= cell["kind"] == "inverter"
            net = pins.get(cell["inputs"][0], "")
        elif cell["kind"] == "latch":
            net = pins.get(cell["latch"], "")
        else:
            return flops[::-1], inverted, f"passes through {master} {name} pin {pin}"
        if not net:
            return flops[::-1], inverted, f"{name} has no scan input connection"


def describe(flops):
    return flops[-1] if flops else "scan_out"


# ======================================================================
# Flow
# ======================================================================


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed or routed database")
    parser.add_argument("odb", nargs="?", default="build/flow/place/velvetleaf_lsc.odb")
    parser.add_argument("--design", default="design.json", help="design file of the level (default design.json)")
    parser.add_argument("--out", default=None, help="work folder (default build/scripts/scan_flush)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, default=None, metavar="CHAIN",
                        help="cut the scan input of the middle flop of CHAIN in a copy of the netlist")
    args = parser.parse_args()

    start = time.time()
    odb_path = Path(args.odb).absolute()
    default_out = "scan_flush" if args.break_chain is None else "scan_flush_broken"
    out = Path(args.out or ROOT / "build" / "scripts" / default_out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    if not odb_path.is_file():
        fail(f"no database {shown(odb_path)}")
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    try:
        macro_models = sram_models(ROOT / args.design)
    except (OSError, ValueError) as error:
        fail(str(error))

    # Netlist and cell models
    netlist_path = out / f"{TOP}.v"
    (out / "write_netlist.tcl").write_text(f"read_db {odb_path}\nwrite_verilog {netlist_path}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
         str(out / "write_netlist.tcl")], out / "write_netlist.log")
    models_path = out / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {models_path}"],
        out / "cells.log")

    cells = read_liberty(CELL_LIBERTY)
    for cell in cells.values():
        classify(cell)
    text = netlist_path.read_text()
    _, nets, instances, drivers = read_netlist(text, cells)
    print(f"scan_flush: {shown(netlist_path)} written from {shown(odb_path)}")

    # Broken copy
    if args.break_chain is not None:
        flops, _, problem = trace_chain(args.break_chain, cells, instances, drivers)
        if problem or len(flops) < 3:
            fail(f"chain {args.break_chain} cannot be cut: {problem}")
        victim = flops[len(flops) // 2]
        pin = cells[instances[victim][0]]["scan_in"]
        head = re.search(rf"(?<![\w\\]){re.escape(escaped(victim))}\s*\(", text)
        tail = text.index(";", head.end())
        body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", text[head.end():tail])
        text = text[:head.end()] + body + text[tail:]
        netlist_path = out / f"{TOP}_broken.v"
        netlist_path.write_text(text)
        _, nets, instances, drivers = read_netlist(text, cells)
        print(f"scan_flush: chain {args.break_chain} cut at {victim} "
              f"(position {len(flops) // 2} of {len(flops)}), {pin} tied low in {netlist_path.name}")

    # Trace
    traces = [trace_chain(chain, cells, instances, drivers) for chain in range(CHAINS)]
    scan_flops = {name for name, (master, _) in instances.items()
                  if master in cells and cells[master]["kind"] == "scan_flop"}
    chained = [flop for flops, _, problem in traces if problem is None for flop in flops]
    problems = []
    for chain, (flops, inverted, problem) in enumerate(traces):
        if problem:
            problems.append(f"chain {chain} broken: {problem}")
    if len(set(chained)) != len(chained):
        problems.append(f"{len(chained) - len(set(chained))} flops on more than one chain")
    unchained = scan_flops - set(chained)
    if unchained and not any(problem for _, _, problem in traces):
        problems.append(f"{len(unchained)} scan flops on no chain, first {sorted(unchained)[0]}")
    print(f"scan_flush: {len(scan_flops)} scan flops, {len(set(chained))} on intact chains")

    # Stimulus
    lengths = [len(flops) for flops, _, problem in traces if problem is None]
    longest = max(lengths) if lengths else -(-len(scan_flops) // CHAINS)
    pattern_bits = longest + PATTERN_MARGIN
    cycles = longest + PATTERN_MARGIN + pattern_bits
    generator = random.Random(args.seed)
    patterns = []
    while len(patterns) < CHAINS:
        pattern = [generator.getrandbits(1) for _ in range(pattern_bits)]
        if pattern not in patterns:
            patterns.append(pattern)
    words = [sum(patterns[chain][cycle] << chain for chain in range(CHAINS)) if cycle < pattern_bits
             else generator.getrandbits(CHAINS) for cycle in range(cycles)]
    (out / "stimulus.hex").write_text("".join(f"{word:02x}\n" for word in words))

    # Simulation
    simulated_path = out / f"{TOP}_sim.v"
    simulated_path.write_text(rename_colliding_instances(text, nets))
    model_dir = out / "obj"
    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
         "-DFUNCTIONAL", "--top-module", "scan_flush_tb", "--Mdir", str(model_dir), "-o", "scan_flush_tb",
         str(ROOT / "scripts" / "scan_flush_tb.sv"), str(ROOT / "scripts" / "scan_flush_cells.sv"),
         str(models_path), *map(str, macro_models), str(simulated_path)], out / "verilator.log")

    # Flops start from random values, not from zero
    response_path = out / "response.hex"
    response_path.unlink(missing_ok=True)
    run([str(model_dir / "scan_flush_tb"), f"+stimulus={out / 'stimulus.hex'}", f"+response={response_path}",
         f"+cycles={cycles}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], out / "simulation.log")
    response = [int(line, 16) for line in response_path.read_text().split()]
    if len(response) != cycles + 1:
        fail(f"{len(response)} response words for {cycles} cycles")

    # Check
    print(f"scan_flush: {pattern_bits}-bit pattern a chain, {cycles} shift cycles")
    print(f"{'chain':>5}  {'traced':>6}  {'measured':>8}  {'inverted':>8}  result")
    for chain, (flops, inverted, problem) in enumerate(traces):
        stream = [(word >> chain) & 1 for word in response]
        expected = [bit ^ inverted for bit in patterns[chain]]
        measured = next((delay for delay in range(cycles - pattern_bits + 2)
                         if stream[delay:delay + pattern_bits] == expected), None)
        traced = None if problem else len(flops)
        result = "pass" if traced is not None and measured == traced else "FAIL"
        if problem is None and measured != traced:
            problems.append(f"chain {chain} traced {traced} flops, pattern "
                            + ("never seen" if measured is None else f"seen after {measured} cycles"))
        elif problem is not None and measured is not None:
            problems.append(f"chain {chain} pattern seen after {measured} cycles despite the broken trace")
        print(f"{chain:5d}  {traced if traced is not None else '-':>6}  "
              f"{measured if measured is not None else 'never':>8}  {'yes' if inverted else 'no':>8}  {result}")

    elapsed = time.time() - start
    for problem in problems:
        print(f"scan_flush: {problem}")
    if problems:
        print(f"SCAN FLUSH FAIL ({len(problems)} problem{'s' if len(problems) > 1 else ''}, {elapsed:.0f} s)")
        return 1
    print(f"SCAN FLUSH PASS ({CHAINS} chains, {len(chained)} flops, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
