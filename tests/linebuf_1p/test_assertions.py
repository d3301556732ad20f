# ----------------------------------------------------------------------
# test_assertions.py
# Line-buffer assertions of the single-port derivative
# ----------------------------------------------------------------------

import json
import os
import re
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
DESIGN = ROOT / "designs" / "velvetleaf_lsc_1p.json"
HERE = Path(__file__).resolve().parent
PROBE = HERE / "linebuf_probe.sv"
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


def copy_design(out, edits=None, file=None, replacements=None):
    spec, files, bench = design()
    copy = out / "rtl"
    shutil.rmtree(out, ignore_errors=True)
    copy.mkdir(parents=True)
    for path in files:
        shutil.copy(path, copy / path.name)
    for path in replacements or []:
        assert (copy / path.name).is_file(), f"{path.name} is not a file of the derivative"
        shutil.copy(path, copy / path.name)
    for old, new in edits or []:
        target = copy / file
        text = target.read_text()
        assert text.count(old) == 1, f"{old!r} not found once in {target}"
        target.write_text(text.replace(old, new))
    return spec, [copy / path.name for path in files], bench


def verilate(out, spec, top, sources):
    # Unoptimised C++ builds in a fifth of the time, and the runs are short
    defines = [f"-D{define}" for define in spec["bench"].get("defines", [])]
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-DFUNCTIONAL", *defines, "--top-module", top,
               "--Mdir", str(out / "obj"), "-o", "bench",
               *map(str, KIT_MODELS + sources)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    (out / "verilator.log").write_text(result.stdout + result.stderr)
    binary = out / "obj" / "bench"
    assert result.returncode == 0 and binary.is_file(), f"verilator failed, see {out / 'verilator.log'}"
    return binary


def build(name, edits=None, file=None):
    out = BUILD / name
    spec, files, bench = copy_design(out, edits, file)
    return verilate(out, spec, spec["bench"]["top"], files + bench + [PROBE])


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


# ======================================================================
# Scan shift
# ======================================================================

# Random inputs with every clock gate open fill the write queue in ways
# that functional traffic never does. On a copy that judges the assertions
# in shift, queue_wait trips within a few hundred cycles in roughly one
# seed in four, and in the others the queue never holds a write too long.
SHIFT_SOURCES = [ROOT / "tb" / "lsc_tb_pkg.sv", ROOT / "tb" / "lsc_tb_main_pipe.sv",
                 ROOT / "tb" / "lsc_tb_scoreboard.sv", HERE / "scan_shift_tb.sv"]
SHIFT_SEEDS = range(1, 41)
SHIFT_CYCLES = 3000

# Design files of the same name taken from this folder, to run the test on
# an older or broken copy of the derivative
SHIFT_RTL = os.environ.get("SCAN_SHIFT_RTL")

SHIFT_FAILED = re.compile(r"^\[(\d+)\] %Error: \S+ Assertion failed in \S+?\.(\w+): ", re.M)
SHIFT_START = re.compile(r"^scan_shift: shift of (\d+) cycles from cycle (\d+) at (\d+)$", re.M)
SHIFT_DONE = re.compile(r"^scan_shift: shift done, (\d+) edges, conditions held: "
                        r"queue_wait (\d+) \(first -?\d+\), queue_overflow (\d+) \(first -?\d+\), "
                        r"port_collision (\d+) \(first -?\d+\)$", re.M)
SHIFT_FRAME = re.compile(r"^scan_shift: (before|after) shift frame clean at cycle \d+, \d+ records checked$", re.M)


@pytest.fixture(scope="module")
def shift_bench():
    missing = [str(path) for path in SHIFT_SOURCES if not path.is_file()]
    assert not missing, f"missing: {' '.join(missing)}"
    replacements = []
    if SHIFT_RTL:
        replacements = sorted(Path(SHIFT_RTL).glob("*.sv"))
        assert replacements, f"no RTL in {SHIFT_RTL}"
    out = BUILD / ("scan_shift_replaced" if replacements else "scan_shift")
    spec, files, _ = copy_design(out, replacements=replacements)
    return verilate(out, spec, "scan_shift_tb", files + SHIFT_SOURCES)


def shift_run(binary, seed):
    period = json.loads(DESIGN.read_text())["clocks"][0]["period_ns"]
    command = [str(binary), f"+seed={seed}", f"+shift_cycles={SHIFT_CYCLES}", f"+period_ns={period}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=ROOT)
    output = result.stdout + result.stderr
    (binary.parent.parent / f"seed_{seed}.log").write_text(output)
    return seed, period, result.returncode, output


def shift_verdict(seed, period, code, output):
    """None for a clean run, else what went wrong first."""
    start = SHIFT_START.search(output)
    failed = SHIFT_FAILED.search(output)
    if failed and start:
        cycle = int((int(failed.group(1)) - int(start.group(3))) / (period * 1000)) + 1
        where = f"shift cycle {cycle}" if cycle <= SHIFT_CYCLES else f"{cycle - SHIFT_CYCLES} cycles after the shift"
        return f"{failed.group(2)} failed in {where}"
    if failed:
        return f"{failed.group(2)} failed before the shift"
    if code != 0 or "SCAN SHIFT FAIL" in output:
        lines = [line for line in output.splitlines() if "FAIL" in line][:12]
        return f"exited with {code}" + "".join(f"\n    {line}" for line in lines)
    if not start or not SHIFT_DONE.search(output) or SHIFT_FRAME.findall(output) != ["before", "after"]:
        return "progress line missing"
    if int(start.group(1)) != SHIFT_CYCLES or int(SHIFT_DONE.search(output).group(1)) != SHIFT_CYCLES:
        return "shift length differs"
    if "SCAN SHIFT PASS" not in output.splitlines():
        return "no pass line"
    return None


def test_scan_shift_leaves_assertions_quiet(shift_bench):
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        runs = list(pool.map(lambda seed: shift_run(shift_bench, seed), SHIFT_SEEDS))

    verdicts = {run[0]: shift_verdict(*run) for run in runs}
    failures = [f"seed {seed}: {verdict}" for seed, verdict in verdicts.items() if verdict]
    assert not failures, f"{len(failures)} of {len(runs)} seeds failed:\n" + "\n".join(failures)

    # The shift must reach what the assertions judge, or the pass shows nothing
    held = {seed: tuple(map(int, SHIFT_DONE.search(output).groups()[1:])) for seed, _, _, output in runs}
    print("\n".join(f"seed {seed}: queue_wait {waits}, queue_overflow {overflows}, port_collision {collisions}"
                    for seed, (waits, overflows, collisions) in held.items()))
    assert sum(1 for waits, _, _ in held.values() if waits > 0) >= 3, \
        "fewer than three seeds held a queued write past three cycles in shift"
