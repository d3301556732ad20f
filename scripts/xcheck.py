#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xcheck.py
# Four-state output check after reset in Icarus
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

from kit_models import sram_models

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
               KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]

# Fault register whose reset the broken copy loses. Its next state holds
# its own value, so it stays unknown for good.
INJECT_FILE = "rtl/lsc_fault_ctrl.sv"
INJECT_LINE = r"^\s*fault\s*<=\s*1'b0;\n"
INJECT_CELL = r"(\bfault_reg\s*\([^;]*?\.RESET_B\()[^()]*(\))"


def fail(message):
    print(f"xcheck: {message}")
    print("XCHECK FAIL")
    sys.exit(1)


def shown(path):
    try:
        return str(Path(path).relative_to(Path.cwd()))
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset")
    parser.add_argument("--design", default="design.json", help="design file of the level (default design.json)")
    parser.add_argument("--netlist", default=None, help="gate netlist in place of the RTL")
    parser.add_argument("--inject-x", action="store_true",
                        help="remove the reset of the fault register in a copy of the sources")
    parser.add_argument("--out", default=None, help="work folder (default build/scripts/xcheck)")
    args = parser.parse_args()

    start = time.time()
    name = "xcheck" + ("_gates" if args.netlist else "") + ("_inject" if args.inject_x else "")
    out = Path(args.out or ROOT / "build" / "scripts" / name).absolute()
    out.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # Sources
    design_path = ROOT / args.design
    if not design_path.is_file():
        fail(f"no design file {args.design}")
    design = json.loads(design_path.read_text())
    try:
        macro_models = sram_models(design_path)
    except ValueError as error:
        fail(str(error))
    if args.netlist:
        sources = [Path(args.netlist).absolute()]
    else:
        sources = [ROOT / path for path in design["files"]]
    if args.inject_x and args.netlist:
        broken, count = re.subn(INJECT_CELL, r"\g<1>1'b1\g<2>", sources[0].read_text(), count=1)
        if count != 1:
            fail(f"no reset pin on fault_reg in {shown(sources[0])}")
        sources = [out / sources[0].name]
        sources[0].write_text(broken)
        print(f"xcheck: RESET_B of fault_reg tied high in {shown(sources[0])}")
    elif args.inject_x:
        original = ROOT / INJECT_FILE
        broken, count = re.subn(INJECT_LINE, "", original.read_text(), count=1, flags=re.M)
        if count != 1:
            fail(f"no reset of fault found in {INJECT_FILE}")
        copy = out / "rtl" / original.name
        copy.parent.mkdir(exist_ok=True)
        copy.write_text(broken)
        sources = [copy if source == original else source for source in sources]
        print(f"xcheck: reset of fault removed in {shown(copy)}")
    missing = [str(path) for path in sources + CELL_MODELS + macro_models if not path.is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")

    # Compile and run
    image = out / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(image),
               str(ROOT / "scripts" / "xcheck_tb.sv"), *map(str, sources), *map(str, CELL_MODELS),
               *map(str, macro_models)]
    with open(out / "iverilog.log", "w") as log:
        compiled = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        errors = [line for line in (out / "iverilog.log").read_text().splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        print(f"XCHECK FAIL (iverilog exit {compiled.returncode}, see {shown(out / 'iverilog.log')})")
        return 1

    with open(out / "simulation.log", "w") as log:
        simulated = subprocess.run(["vvp", "-n", str(image)], stdout=log, stderr=subprocess.STDOUT, cwd=out)
    lines = (out / "simulation.log").read_text().splitlines()
    for line in lines:
        if line.startswith("xcheck:"):
            print(line)

    # The RTL's assertions see unknown values before the first reset, so
    # only those from the start of the check on are listed.
    check_start = None
    early = 0
    for message, place in zip(lines, lines[1:]):
        started = re.search(r"checking from (\d+)", message)
        if started:
            check_start = int(started.group(1))
        failed = re.search(r"Time:\s*(\d+)\s+Scope:\s*(\S+)", place)
        if message.startswith("ERROR:") and failed:
            if check_start is None or int(failed.group(1)) < check_start:
                early += 1
            else:
                print(f"xcheck: assertion at {failed.group(1)} ps in {failed.group(2)}: {message}")
    if early:
        print(f"xcheck: {early} assertion messages before the check starts, not counted")

    elapsed = time.time() - start
    verdict = [line for line in lines if line.startswith("XCHECK ")]
    if simulated.returncode == 0 and verdict == ["XCHECK PASS"]:
        print(f"XCHECK PASS ({'gates' if args.netlist else 'RTL'}, {elapsed:.0f} s)")
        return 0
    print(f"XCHECK FAIL ({'gates' if args.netlist else 'RTL'}, vvp exit {simulated.returncode}, "
          f"{verdict[-1] if verdict else 'no verdict'}, {elapsed:.0f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
