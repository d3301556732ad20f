# ----------------------------------------------------------------------
# test_tag_fault.py
# Tag faults injected into the line buffers
# ----------------------------------------------------------------------

import json
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "tag_fault_tb.sv"
BUILD = ROOT / "build" / "tests" / "tag_fault"
THREADS = 4

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
              KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
              KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Cycles from the line-buffer read of a corrupted word to fault, with a
# main transfer in the cycle of the read and the next (interface
# specification, section 8)
TAG_FAULT_CYCLES = 4

# Line-number bit 2 or 0, or the frame parity, of word 16 of a line of
# the second frame. A latency line is flipped while two lines still lie
# between it and the window, a window line once the window reads it. A
# main-tap stall that starts in the cycle of the read or the next delays
# fault by its length, and one that starts later does not.
CASES = {
    "line_latency":   ({"bit": 26, "place": "latency", "line": 8},  TAG_FAULT_CYCLES),
    "line_window":    ({"bit": 24, "place": "window",  "line": 10}, TAG_FAULT_CYCLES),
    "parity_latency": ({"bit": 31, "place": "latency", "line": 9},  TAG_FAULT_CYCLES),
    "parity_window":  ({"bit": 31, "place": "window",  "line": 11}, TAG_FAULT_CYCLES),
    "stall_at_read":  ({"bit": 24, "place": "window",  "line": 10, "stall": 5, "stall_at": 0},
                       TAG_FAULT_CYCLES + 5),
    "stall_after":    ({"bit": 24, "place": "window",  "line": 10, "stall": 3, "stall_at": 1},
                       TAG_FAULT_CYCLES + 3),
    "stall_late":     ({"bit": 24, "place": "window",  "line": 10, "stall": 3, "stall_at": 2},
                       TAG_FAULT_CYCLES),
}

# Tag compare of every window row, and the same with the compare tied off
TAG_COMPARE = "(word[31:24] != expected)"
TAG_COMPARE_BROKEN = "1'b0"

RESULT = re.compile(r"tag_fault: written (\d+) flipped (\d+) shadow line (\d+) read (-?\d+) reads (\d+) "
                    r"tag (-?\d+) fault (-?\d+)")


# ======================================================================
# Build and run
# ======================================================================

def sources():
    # A missing tool or input fails the test
    assert shutil.which("verilator") is not None, "verilator not found"
    files = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    missing = [str(path) for path in KIT_MODELS + files + [BENCH] if not path.is_file()]
    assert not missing, f"missing: {' '.join(missing)}"
    return files


def build(files, out, models=KIT_MODELS, defines=()):
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "obj" / "tag_fault_tb"
    binary.unlink(missing_ok=True)
    # Registers behind a clock gate take their asynchronous reset only from
    # the reset's falling edge while their gate is shut. Verilator starts
    # every variable at 0 with no edge, so --x-initial-edge gives the
    # reset's first edge, as a four-state simulator does.
    command = ["verilator", "--binary", "--timing", "--assert", "--x-initial-edge", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", *[f"-D{define}" for define in defines],
               "--top-module", "tag_fault_tb",
               "--Mdir", str(out / "obj"), "-o", "tag_fault_tb", *map(str, models), *map(str, files), str(BENCH)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    (out / "verilator.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0 and binary.is_file(), f"verilator failed, see {out / 'verilator.log'}"
    return binary


def simulate(binary, name, bit=-1, place="latency", line=8, stall=0, stall_at=0, word=None):
    arguments = [f"+bit={bit}", f"+place={place}", f"+line={line}", f"+stall={stall}", f"+stall_at={stall_at}"]
    if word is not None:
        arguments.append(f"+word={word}")
    result = subprocess.run([str(binary), *arguments], capture_output=True, text=True, timeout=60)
    output = result.stdout + result.stderr
    (binary.parent.parent / f"{name}.log").write_text(output)
    print(output)
    assert result.returncode == 0, f"simulation of {name} exited with {result.returncode}"
    return output


@pytest.fixture(scope="module")
def bench():
    return build(sources(), BUILD)


@pytest.fixture(scope="module")
def broken_bench():
    files = sources()
    copy = BUILD / "broken_compare" / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for path in files:
        shutil.copy(path, copy / path.name)
    window = copy / "lsc_window.sv"
    text = window.read_text()
    assert text.count(TAG_COMPARE) == 1, f"tag compare not found in {window}"
    window.write_text(text.replace(TAG_COMPARE, TAG_COMPARE_BROKEN))
    return build([copy / path.name for path in files], BUILD / "broken_compare")


# ======================================================================
# Clean run
# ======================================================================

def test_clean_frames_raise_nothing(bench):
    output = simulate(bench, "clean")
    assert "TAG FAULT PASS" in output
    assert "tag_fault: causes 000" in output
    assert output.count("tag_fault: frame record ") == 2


# ======================================================================
# Flipped tag bits
# ======================================================================

@pytest.mark.parametrize("name", CASES)
def test_flipped_tag_raises_fault(bench, name):
    case, count = CASES[name]
    output = simulate(bench, name, **case)
    assert "TAG FAULT PASS" in output
    assert "tag_fault: causes 010" in output

    found = RESULT.search(output)
    assert found, "no result line"
    written, flipped, shadow_line, read, reads, tag, fault = map(int, found.groups())
    assert written < flipped < read
    assert reads == 3
    assert fault - read == count
    if case["place"] == "window":
        assert shadow_line == case["line"] - 1
    else:
        assert shadow_line <= case["line"] - 2


# ======================================================================
# Tag compare tied off
# ======================================================================

@pytest.mark.parametrize("name", ["line_window", "parity_latency"])
def test_broken_compare_is_caught(broken_bench, name):
    output = simulate(broken_bench, name, **CASES[name][0])
    assert "TAG FAULT PASS" not in output
    assert "fault never rose" in output
    assert "tag_fault: causes 000" in output


# ======================================================================
# Single-port derivative
# ======================================================================

DERIVATIVE_DESIGN = ROOT / "designs" / "velvetleaf_lsc_1p.json"
DERIVATIVE_BUILD = ROOT / "build" / "tests" / "tag_fault_1p"
DERIVATIVE_MODELS = KIT_MODELS[:2] + [KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                                      KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Word 16 is the even beat of pair 8, read from the macro in the cycle in
# which the base reads word 16, so the base's counts hold. Word 17 is the
# odd beat of the same pair: it has no read of its own and is taken from
# the read register at the next advance, one cycle after the pair's read,
# which is the cycle in which the base reads word 17. Counted from the
# pair's read, its fault comes one cycle later than on the base. The bits
# are those of the beat, so 24 to 31 of word 17 are macro bits 56 to 63.
ODD_BEAT_CASES = {
    "odd_line_latency":   ({"bit": 26, "place": "latency", "line": 8,  "word": 17}, TAG_FAULT_CYCLES + 1),
    "odd_line_window":    ({"bit": 24, "place": "window",  "line": 10, "word": 17}, TAG_FAULT_CYCLES + 1),
    "odd_parity_latency": ({"bit": 31, "place": "latency", "line": 9,  "word": 17}, TAG_FAULT_CYCLES + 1),
    "odd_parity_window":  ({"bit": 31, "place": "window",  "line": 11, "word": 17}, TAG_FAULT_CYCLES + 1),
}
DERIVATIVE_CASES = {**CASES, **ODD_BEAT_CASES}


def derivative_sources():
    files = [ROOT / name for name in json.loads(DERIVATIVE_DESIGN.read_text())["files"]]
    assert ROOT / "rtl" / "lsc_sram_1p.sv" in files, f"{DERIVATIVE_DESIGN} does not name the single-port wrapper"
    missing = [str(path) for path in DERIVATIVE_MODELS + files + [BENCH] if not path.is_file()]
    assert not missing, f"missing: {' '.join(missing)}"
    return files


@pytest.fixture(scope="module")
def derivative_bench():
    return build(derivative_sources(), DERIVATIVE_BUILD, DERIVATIVE_MODELS, ["LINE_BUFFER_1P"])


@pytest.fixture(scope="module")
def derivative_broken_bench():
    files = derivative_sources()
    copy = DERIVATIVE_BUILD / "broken_compare" / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for path in files:
        shutil.copy(path, copy / path.name)
    window = copy / "lsc_window.sv"
    text = window.read_text()
    assert text.count(TAG_COMPARE) == 1, f"tag compare not found in {window}"
    window.write_text(text.replace(TAG_COMPARE, TAG_COMPARE_BROKEN))
    return build([copy / path.name for path in files], DERIVATIVE_BUILD / "broken_compare",
                 DERIVATIVE_MODELS, ["LINE_BUFFER_1P"])


def test_derivative_clean_frames_raise_nothing(derivative_bench):
    output = simulate(derivative_bench, "clean")
    assert "TAG FAULT PASS" in output
    assert "tag_fault: causes 000" in output
    assert output.count("tag_fault: frame record ") == 2


@pytest.mark.parametrize("name", DERIVATIVE_CASES)
def test_derivative_flipped_tag_raises_fault(derivative_bench, bench, name):
    case, count = DERIVATIVE_CASES[name]
    output = simulate(derivative_bench, f"1p_{name}", **case)
    assert "TAG FAULT PASS" in output
    assert "tag_fault: causes 010" in output

    found = RESULT.search(output)
    assert found, "no result line"
    written, flipped, shadow_line, read, reads, tag, fault = map(int, found.groups())
    assert written < flipped < read
    assert reads == 3
    assert fault - read == count
    if case["place"] == "window":
        assert shadow_line == case["line"] - 1
    else:
        assert shadow_line <= case["line"] - 2

    # Same stream and flip on the base: fault in the same cycle
    reference = RESULT.search(simulate(bench, f"base_{name}", **case))
    assert reference, "no result line on the base"
    assert int(reference.group(7)) == fault


@pytest.mark.parametrize("name", ["line_window", "odd_parity_latency"])
def test_derivative_broken_compare_is_caught(derivative_broken_bench, name):
    output = simulate(derivative_broken_bench, f"1p_{name}", **DERIVATIVE_CASES[name][0])
    assert "TAG FAULT PASS" not in output
    assert "fault never rose" in output
    assert "tag_fault: causes 000" in output
