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


def scan_run(binary, name, plusargs):
    period = json.loads(DESIGN.read_text())["clocks"][0]["period_ns"]
    command = [str(binary), *plusargs, f"+period_ns={period}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=ROOT)
    output = result.stdout + result.stderr
    (binary.parent.parent / f"{name}.log").write_text(output)
    return period, result.returncode, output


def shift_run(binary, seed):
    return (seed, *scan_run(binary, f"seed_{seed}", [f"+seed={seed}", f"+shift_cycles={SHIFT_CYCLES}"]))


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


# ======================================================================
# Scan shift and capture
# ======================================================================

# A tester shifts each pattern in and captures it with scan_en low and
# rst_n high, with no reset between patterns, so the capture cycles run
# the functional logic on the shifted state. About one seed in five holds
# a queued write past three cycles in a capture cycle.
CAPTURE_PATTERNS = 12
LONGEST_SHIFT = 700
LONGEST_CAPTURE = 3
CAPTURE_SEEDS = range(1, 101)

CAPTURE_PHASE = re.compile(r"^scan_shift: pattern (\d+) (shift|capture) of (\d+) cycles"
                           r"(?: with test_mode ([01]))? at (\d+)$", re.M)
CAPTURE_HELD = re.compile(r"^scan_shift: pattern (\d+) capture cycle (\d+) with test_mode ([01]): "
                          r"(queue_wait|queue_overflow|port_collision) condition held$", re.M)
CAPTURE_DONE = re.compile(r"^scan_shift: (\d+) patterns done, (\d+) shift edges, (\d+) capture edges, "
                          r"conditions held in capture: queue_wait (\d+), queue_overflow (\d+), "
                          r"port_collision (\d+)$", re.M)
CAPTURE_FRAME = re.compile(r"^scan_shift: (before|after) patterns frame clean at cycle \d+, \d+ records checked$",
                           re.M)


def capture_run(binary, seed):
    plusargs = [f"+seed={seed}", f"+patterns={CAPTURE_PATTERNS}", f"+longest_shift={LONGEST_SHIFT}"]
    return (seed, *scan_run(binary, f"capture_seed_{seed}", plusargs))


def capture_verdict(seed, period, code, output):
    """None for a clean run, else what went wrong first."""
    phases = [(int(pattern), kind, int(cycles), mode, int(time))
              for pattern, kind, cycles, mode, time in CAPTURE_PHASE.findall(output)]
    failed = SHIFT_FAILED.search(output)
    if failed:
        time = int(failed.group(1))
        started = [phase for phase in phases if phase[4] < time]
        if not started:
            return f"{failed.group(2)} failed before the patterns"
        pattern, kind, cycles, mode, start = started[-1]
        cycle = int((time - start) / (period * 1000)) + 1
        if cycle > cycles:
            return f"{failed.group(2)} failed {cycle - cycles} cycles after the capture of pattern {pattern}"
        where = f"pattern {pattern} {kind} cycle {cycle} of {cycles}"
        if kind == "capture":
            where += f" with test_mode {mode}"
        return f"{failed.group(2)} failed in {where}"
    if code != 0 or "SCAN SHIFT FAIL" in output:
        lines = [line for line in output.splitlines() if "FAIL" in line][:12]
        return f"exited with {code}" + "".join(f"\n    {line}" for line in lines)

    done = CAPTURE_DONE.search(output)
    if not done or CAPTURE_FRAME.findall(output) != ["before", "after"]:
        return "progress line missing"
    order = [(pattern, kind) for pattern in range(1, CAPTURE_PATTERNS + 1) for kind in ("shift", "capture")]
    if [(pattern, kind) for pattern, kind, _, _, _ in phases] != order:
        return "pattern lines out of order or missing"
    shifts = [cycles for _, kind, cycles, _, _ in phases if kind == "shift"]
    captures = [(cycles, mode) for _, kind, cycles, mode, _ in phases if kind == "capture"]
    if not all(1 <= cycles <= LONGEST_SHIFT for cycles in shifts):
        return "shift length out of range"
    if not all(1 <= cycles <= LONGEST_CAPTURE and mode in ("0", "1") for cycles, mode in captures):
        return "capture length or test_mode out of range"
    patterns, shift_edges, capture_edges, *held = map(int, done.groups())
    if (patterns, shift_edges, capture_edges) != \
            (CAPTURE_PATTERNS, sum(shifts), sum(cycles for cycles, _ in captures)):
        return "edge counts differ from the pattern lines"
    names = [name for _, _, _, name in CAPTURE_HELD.findall(output)]
    if held != [names.count(name) for name in ("queue_wait", "queue_overflow", "port_collision")]:
        return "held conditions differ from the summary"
    if "SCAN SHIFT PASS" not in output.splitlines():
        return "no pass line"
    return None


def test_scan_capture_leaves_assertions_quiet(shift_bench):
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        runs = list(pool.map(lambda seed: capture_run(shift_bench, seed), CAPTURE_SEEDS))

    verdicts = {run[0]: capture_verdict(*run) for run in runs}
    failures = [f"seed {seed}: {verdict}" for seed, verdict in verdicts.items() if verdict]
    assert not failures, f"{len(failures)} of {len(runs)} seeds failed:\n" + "\n".join(failures)

    # Capture must meet a held condition in some seeds, or the pass shows nothing
    held = {seed: CAPTURE_HELD.findall(output) for seed, _, _, output in runs}
    for seed, lines in held.items():
        cycles = sorted({(int(pattern), int(cycle), mode) for pattern, cycle, mode, _ in lines})
        names = [name for _, _, _, name in lines]
        print(f"seed {seed}: {len(cycles)} capture cycles held a condition "
              f"(queue_wait {names.count('queue_wait')}, queue_overflow {names.count('queue_overflow')}, "
              f"port_collision {names.count('port_collision')})"
              + "".join(f", pattern {pattern} cycle {cycle} test_mode {mode}" for pattern, cycle, mode in cycles))
    assert sum(1 for lines in held.values() if lines) >= 5, \
        "fewer than five seeds held an assertion's condition in a capture cycle"
