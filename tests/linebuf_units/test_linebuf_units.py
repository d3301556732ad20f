# ----------------------------------------------------------------------
# test_linebuf_units.py
# Single-port line buffer under random beat traffic
# ----------------------------------------------------------------------

import os
import re
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "linebuf_units_tb.sv"
BUILD = ROOT / "build" / "tests" / "linebuf_units"
THREADS = 4
SEEDS = [1, 2, 3]
CYCLES = 40000
SLOTS = 6
PAIR_BITS = 9

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
              KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
UNIT = ["lsc_clock_gate.sv", "lsc_sram_1p.sv", "lsc_pair_writer.sv"]

# ======================================================================
# Broken copies
# ======================================================================

# Each copy changes one line of the unit and must return a wrong beat
BROKEN = {
    # Survivor 7 of the derivative's mutant run, in every slot: pair
    # address bit 5 taken as 0 in the half-word register's compare
    "survivor_7": {
        "file": "lsc_sram_1p.sv",
        "old": "assign half_hit     = half_held & (half_pair == pair_address);",
        "new": "assign half_hit     = half_held & (half_pair == {pair_address[8:6], 1'b0, pair_address[4:0]});",
    },
    # Second queue entry compared with pair address bit 2 stuck at 1
    "queue_hit_bit_stuck": {
        "file": "lsc_sram_1p.sv",
        "old": "assign queue_hit[1] = queue_held[1] & (queue_pair[1] == pair_address);",
        "new": "assign queue_hit[1] = queue_held[1] & (queue_pair[1] == {pair_address[8:3], 1'b1, pair_address[1:0]});",
    },
    # Older entry preferred when both entries hold the beat
    "take_younger_inverted": {
        "file": "lsc_sram_1p.sv",
        "old": "assign take_younger = queue_forward[1] & (~queue_forward[0] | ~queue_older);",
        "new": "assign take_younger = queue_forward[1] & (~queue_forward[0] | queue_older);",
    },
}

MISMATCH = re.compile(r"^linebuf_units: mismatch .*$", re.M)
FIGURES = {
    "checked": re.compile(r"checked (\d+) mismatches (\d+) traffic errors (\d+)"),
    "sources": re.compile(r"source half (\d+) queue (\d+) both entries (\d+) differing (\d+) "
                          r"macro (\d+) register (\d+) updated (\d+)"),
    "queue": re.compile(r"register updates (\d+) longest wait (\d+) two entries (\d+) "
                        r"partner (\d+) other slot (\d+)"),
}
NEAR_HALF = re.compile(r"near half slot (\d) pair bit (\d):((?: \d+){9})$", re.M)
NEAR_ENTRY = re.compile(r"near entry (\d) pair bit (\d):((?: \d+){9})$", re.M)


# ======================================================================
# Build and run
# ======================================================================

def build(name):
    out = BUILD / name
    copy = out / "rtl"
    shutil.rmtree(out, ignore_errors=True)
    copy.mkdir(parents=True)
    for file in UNIT:
        shutil.copy(ROOT / "rtl" / file, copy / file)
    if name in BROKEN:
        case = BROKEN[name]
        target = copy / case["file"]
        text = target.read_text()
        assert text.count(case["old"]) == 1, f"{case['old']!r} not found once in {target}"
        target.write_text(text.replace(case["old"], case["new"]))

    # One thread a build, as up to four copies build side by side.
    # Unoptimised C++ builds several times faster, and the runs are short.
    command = ["verilator", "--binary", "--timing", "-j", "1", "--build-jobs", "1",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--top-module", "linebuf_units_tb", "--Mdir", str(out / "obj"), "-o", "bench",
               *map(str, KIT_MODELS), *(str(copy / file) for file in UNIT), str(BENCH)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    (out / "verilator.log").write_text(result.stdout + result.stderr)
    binary = out / "obj" / "bench"
    if result.returncode != 0 or not binary.is_file():
        return None
    return binary


def simulate(binary, seed):
    command = [str(binary), f"+seed={seed}", f"+cycles={CYCLES}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=binary.parent.parent)
    output = result.stdout + result.stderr
    (binary.parent.parent / f"seed_{seed}.log").write_text(output)
    return result.returncode, output


def figures(output):
    found = {}
    for key, pattern in FIGURES.items():
        match = pattern.search(output)
        assert match, f"no {key} line in the bench output"
        found[key] = [int(value) for value in match.groups()]
    return found


def near_counts(pattern, output, rows):
    counts = {}
    for row, direction, values in pattern.findall(output):
        counts[(int(row), int(direction))] = [int(value) for value in values.split()]
    assert len(counts) == rows * 2, "near-miss table incomplete in the bench output"
    return counts


@pytest.fixture(scope="module")
def benches():
    # A missing tool or input fails every test
    assert shutil.which("verilator") is not None, "verilator not found"
    missing = [str(path) for path in KIT_MODELS + [ROOT / "rtl" / file for file in UNIT] + [BENCH]
               if not path.is_file()]
    assert not missing, f"missing: {' '.join(missing)}"
    names = ["unbroken", *BROKEN]
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        binaries = dict(zip(names, pool.map(build, names)))
    return binaries


def bench_for(benches, name):
    binary = benches[name]
    assert binary is not None, f"verilator failed, see {BUILD / name / 'verilator.log'}"
    return binary


# ======================================================================
# Unbroken unit
# ======================================================================

@pytest.fixture(scope="module")
def unbroken_runs(benches):
    binary = bench_for(benches, "unbroken")
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        return dict(zip(SEEDS, pool.map(lambda seed: simulate(binary, seed), SEEDS)))


@pytest.mark.parametrize("seed", SEEDS)
def test_unbroken_unit_passes(unbroken_runs, seed):
    code, output = unbroken_runs[seed]
    print("\n".join(line for line in output.splitlines() if line.startswith("linebuf_units:")))
    assert "Assertion failed" not in output and "%Error" not in output, \
        f"assertion or error, see {BUILD / 'unbroken' / f'seed_{seed}.log'}"
    assert code == 0, f"bench exited with {code}"
    assert "LINEBUF PASS" in output and "LINEBUF FAIL" not in output

    found = figures(output)
    checked, mismatches, traffic_errors = found["checked"]
    assert checked > 30000 and mismatches == 0 and traffic_errors == 0

    # Every source of a beat, and both queue entries holding it
    half, queue, both, differing, macro, register, updated = found["sources"]
    assert min(half, queue, differing, macro, register, updated) > 0
    updates, longest, two_entries, partner, other_slot = found["queue"]
    assert updates > 0 and longest == 3 and two_entries > 0
    assert partner > 0 and other_slot > 0


def test_traffic_reaches_every_pair_bit(unbroken_runs):
    # A pending beat of the same slot one pair-address bit away, in either
    # direction, summed over the seeds
    half = {}
    entry = {}
    for code, output in unbroken_runs.values():
        for key, values in near_counts(NEAR_HALF, output, SLOTS).items():
            half[key] = [a + b for a, b in zip(half.get(key, [0] * PAIR_BITS), values)]
        for key, values in near_counts(NEAR_ENTRY, output, 2).items():
            entry[key] = [a + b for a, b in zip(entry.get(key, [0] * PAIR_BITS), values)]
    missed = [f"half-word register, slot {slot}, pair bit {bit} = {direction}"
              for (slot, direction), values in half.items() for bit, count in enumerate(values) if count == 0]
    missed += [f"queue entry {index}, pair bit {bit} = {direction}"
               for (index, direction), values in entry.items() for bit, count in enumerate(values) if count == 0]
    assert not missed, "never reached: " + "; ".join(missed)


# ======================================================================
# Broken copies
# ======================================================================

@pytest.mark.parametrize("name", BROKEN)
def test_broken_copy_fails(benches, name):
    binary = bench_for(benches, name)
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        runs = list(pool.map(lambda seed: simulate(binary, seed), SEEDS))
    for seed, (code, output) in zip(SEEDS, runs):
        print(f"{name} seed {seed}: " + " ".join(MISMATCH.findall(output)[:1]))
        assert "LINEBUF FAIL" in output and "LINEBUF PASS" not in output, f"{name} passed with seed {seed}"
        checked, mismatches, traffic_errors = figures(output)["checked"]
        assert mismatches > 0 and traffic_errors == 0, \
            f"{name}, seed {seed}: {mismatches} wrong beats, {traffic_errors} traffic errors"
