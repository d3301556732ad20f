# ----------------------------------------------------------------------
# test_assertions.py
# Line-buffer assertions of the single-port derivative
# ----------------------------------------------------------------------

import json
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
DESIGN = ROOT / "designs" / "velvetleaf_lsc_1p.json"
PROBE = Path(__file__).resolve().parent / "linebuf_probe.sv"
BUILD = ROOT / "build" / "tests" / "linebuf_1p"
THREADS = 4

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
              KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Minimum lead puts the write slot in the window, so writes meet reads,
# and the stall run moves the meeting points about
RUNS = {"lead": ["+test=lead"], "stalls": ["+test=stalls", "+seed=1"]}

FAILED = re.compile(r"Assertion failed in (\S+?):")
PROBE_LINE = re.compile(r"queue_probe: pushes pair (\d+) half (\d+) single (\d+), "
                        r"two entries held (\d+) cycles, longest wait (\d+) cycles")

# ======================================================================
# Broken copies
# ======================================================================

# Each copy changes one file of the derivative and must trip one assertion
BROKEN = {
    # Grant without the read test: a macro gets a read and a write
    "grant_ignores_read": {
        "file": "lsc_pair_writer.sv",
        "edits": [("assign write_grant[k] = (queue_held[k][0] | queue_held[k][1]) & ~read_now[k];",
                   "assign write_grant[k] = queue_held[k][0] | queue_held[k][1];")],
        "assertion": "port_collision",
    },
    # Writes also held off in the cycle after a read, so a slot read every
    # second cycle is never written
    "write_after_read": {
        "file": "lsc_pair_writer.sv",
        "edits": [("assign write_grant[k] = (queue_held[k][0] | queue_held[k][1]) & ~read_now[k];",
                   "assign write_grant[k] = (queue_held[k][0] | queue_held[k][1]) & ~read_now[k] & ~read_before[k];"),
                  ("assign leave[0] = |(candidate[0] & ~read_now);",
                   "logic [5:0] read_before;\n"
                   "    always_ff @(posedge clk) read_before <= read_now;\n"
                   "    assign leave[0] = |(candidate[0] & ~read_now & ~read_before);"),
                  ("assign leave[1] = |(candidate[1] & ~read_now);",
                   "assign leave[1] = |(candidate[1] & ~read_now & ~read_before);")],
        "assertion": "queue_wait",
    },
    # Pair address compared on the beat word instead of its upper bits, so
    # no beat pairs and every beat takes a queue entry of its own
    "pair_never_matches": {
        "file": "lsc_pair_writer.sv",
        "edits": [("(half_pair == beat_pair)", "(half_pair == write_address[8:0])")],
        "assertion": "queue_overflow",
    },
}


# ======================================================================
# Build and run
# ======================================================================

def design():
    # A missing tool or input fails the test
    assert shutil.which("verilator") is not None, "verilator not found"
    spec = json.loads(DESIGN.read_text())
    files = [ROOT / name for name in spec["files"]]
    bench = [ROOT / name for name in spec["bench"]["files"]]
    data = [ROOT / name for name in spec["bench"]["data"]]
    missing = [str(path) for path in KIT_MODELS + files + bench + data + [PROBE] if not path.exists()]
    assert not missing, f"missing: {' '.join(missing)}"
    return spec, files, bench


def build(name, edits=None, file=None):
    spec, files, bench = design()
    out = BUILD / name
    copy = out / "rtl"
    shutil.rmtree(out, ignore_errors=True)
    copy.mkdir(parents=True)
    for path in files:
        shutil.copy(path, copy / path.name)
    for old, new in edits or []:
        target = copy / file
        text = target.read_text()
        assert text.count(old) == 1, f"{old!r} not found once in {target}"
        target.write_text(text.replace(old, new))

    # Unoptimised C++ builds in a fifth of the time, and the runs are short
    defines = [f"-D{define}" for define in spec["bench"].get("defines", [])]
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-DFUNCTIONAL", *defines, "--top-module", spec["bench"]["top"],
               "--Mdir", str(out / "obj"), "-o", "bench",
               *map(str, KIT_MODELS), *(str(copy / path.name) for path in files), *map(str, bench), str(PROBE)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    (out / "verilator.log").write_text(result.stdout + result.stderr)
    binary = out / "obj" / "bench"
    assert result.returncode == 0 and binary.is_file(), f"verilator failed, see {out / 'verilator.log'}"
    return binary


def simulate(binary, run):
    # The bench reads its vectors from the repository root
    period = json.loads(DESIGN.read_text())["clocks"][0]["period_ns"]
    command = [str(binary), *RUNS[run], f"+period_ns={period}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=ROOT)
    output = result.stdout + result.stderr
    (binary.parent.parent / f"{run}.log").write_text(output)
    return result.returncode, output


# ======================================================================
# Unbroken derivative
# ======================================================================

@pytest.fixture(scope="module")
def clean_bench():
    return build("clean")


@pytest.mark.parametrize("run", RUNS)
def test_clean_copy_passes(clean_bench, run):
    code, output = simulate(clean_bench, run)
    print("\n".join(line for line in output.splitlines() if "probe" in line))
    assert not FAILED.search(output), f"{run}: assertion failed on the unbroken copy"
    assert code == 0, f"{run}: bench exited with {code}"
    assert "BENCH PASS" in output and "BENCH FAIL" not in output

    found = PROBE_LINE.search(output)
    assert found, f"{run}: no queue probe line"
    pairs, halves, singles, both_held, longest = map(int, found.groups())
    assert pairs > 0
    assert 1 <= longest <= 3


# ======================================================================
# Broken copies
# ======================================================================

@pytest.mark.parametrize("name", BROKEN)
def test_broken_copy_trips_assertion(name):
    case = BROKEN[name]
    binary = build(name, case["edits"], case["file"])
    code, output = simulate(binary, "lead")
    found = FAILED.search(output)
    assert found, f"{name}: no assertion failed"
    assert found.group(1).endswith("." + case["assertion"]), \
        f"{name}: first failure is {found.group(1)}, not {case['assertion']}"
    assert code != 0
    assert "BENCH PASS" not in output
