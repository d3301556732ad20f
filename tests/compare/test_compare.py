# ----------------------------------------------------------------------
# test_compare.py
# Base and single-port derivative compared port by port
# ----------------------------------------------------------------------

import json
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "tests" / "compare"
THREADS = 4

BASE_DESIGN = ROOT / "design.json"
DERIVATIVE_DESIGN = ROOT / "designs" / "velvetleaf_lsc_1p.json"
BENCH = [ROOT / "tb" / "lsc_tb_pkg.sv", ROOT / "tb" / "lsc_tb_main_pipe.sv", HERE / "compare_tb.sv"]

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
               KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
SRAM_VERILOG = KIT / "sg13g2_sram" / "verilog"
SRAM_CORES = {"_1P_": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "_2P_": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}

# Trace columns after the cycle and the inputs
PORTS = ["sts_tvalid", "sts_tdata", "sts_tlast", "fault", "scan_out"]
CAUSES = 5
CAUSE_OVERRUN = 3
LEAD_CYCLES = 11

FIGURE = re.compile(r"^compare: figure (\S+) (-?\d+)$", re.M)


# ======================================================================
# Build and run
# ======================================================================

def design_sources(design):
    description = json.loads(design.read_text())
    files = [ROOT / name for name in description["files"]]
    models = []
    for macro in description["macros"]:
        cores = [core for kind, core in SRAM_CORES.items() if kind in macro]
        assert len(cores) == 1, f"no behavioral core known for {macro}"
        models += [SRAM_VERILOG / f"{macro}.v", SRAM_VERILOG / cores[0]]
    return files, models


def build(name, files, models, defines=()):
    # A missing tool or input fails the test
    assert shutil.which("verilator") is not None, "verilator not found"
    missing = [str(path) for path in CELL_MODELS + models + files + BENCH if not path.is_file()]
    assert not missing, f"missing: {' '.join(missing)}"

    out = BUILD / name
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "obj" / "compare_tb"
    binary.unlink(missing_ok=True)
    # --x-initial-edge gives the reset's first edge to registers behind a
    # clock gate, as a four-state simulator does
    command = ["verilator", "--binary", "--timing", "--assert", "--x-initial-edge",
               "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DTILES_PER_ROW=24",
               *[f"-D{define}" for define in defines],
               "--top-module", "compare_tb", "--Mdir", str(out / "obj"), "-o", "compare_tb",
               *map(str, CELL_MODELS + models + files + BENCH)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    (out / "verilator.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0 and binary.is_file(), f"verilator failed, see {out / 'verilator.log'}"
    return binary


def simulate(binary, scenario, seed):
    folder = binary.parent.parent
    name = f"{scenario}_{seed}"
    trace = folder / f"{name}.trace"
    trace.unlink(missing_ok=True)
    result = subprocess.run([str(binary), f"+scenario={scenario}", f"+seed={seed}", f"+trace={trace}"],
                            capture_output=True, text=True, timeout=120, cwd=folder)
    output = result.stdout + result.stderr
    (folder / f"{name}.log").write_text(output)
    assert result.returncode == 0, f"{binary} {name} exited with {result.returncode}, see {folder / name}.log"
    assert "Assertion failed" not in output and "%Error" not in output, \
        f"assertion or error in {folder / name}.log"
    assert "COMPARE RUN DONE" in output and "COMPARE FAIL" not in output, \
        f"{name} failed or did not finish, see {folder / name}.log"
    figures = {key: int(value) for key, value in FIGURE.findall(output)}
    rows = [line.split() for line in trace.read_text().splitlines()]
    assert rows and all(len(row) == 8 for row in rows), f"unparsed line in {trace}"
    return figures, rows


def records(rows):
    """Records taken from the status stream, as (cycle of the last word, words)."""
    taken, words = [], []
    for row in rows:
        if row[2] == "1" and int(row[1], 16) & 1:
            words.append(int(row[3], 16))
            if row[4] == "1":
                taken.append((int(row[0]), words))
                words = []
    return taken


def first_difference(base, other, ports=PORTS, start=0, stop=None):
    """First cycle and port at which two traces differ, or None."""
    for base_row, other_row in zip(base[start:stop], other[start:stop]):
        for index, port in enumerate(ports):
            column = 2 + PORTS.index(port)
            if base_row[column] != other_row[column]:
                return int(base_row[0]), port, base_row[column], other_row[column]
    return None


def compare(base, other, overrun):
    """Every port equal in every cycle. After an overrun, fault and the
    overrun cause alone."""
    assert len(base) == len(other), f"traces of {len(base)} and {len(other)} cycles"
    for base_row, other_row in zip(base, other):
        assert base_row[:2] == other_row[:2], f"inputs differ in cycle {base_row[0]}: harness fault"

    if not overrun:
        return first_difference(base, other)

    raised = [next((i for i, row in enumerate(trace) if int(row[2 + CAUSES], 16) >> CAUSE_OVERRUN & 1),
                   len(trace)) for trace in (base, other)]
    start = min(raised)
    found = first_difference(base, other, stop=start)
    if found:
        return found
    found = first_difference(base, other, ports=["fault"], start=start)
    if found:
        return found
    for base_row, other_row in zip(base[start:], other[start:]):
        if (int(base_row[2 + CAUSES], 16) ^ int(other_row[2 + CAUSES], 16)) >> CAUSE_OVERRUN & 1:
            return int(base_row[0]), "overrun cause", base_row[2 + CAUSES], other_row[2 + CAUSES]
    return None


# ======================================================================
# Scenarios and the figures that show what each one did
# ======================================================================

def check_clean(figures, rows, seed):
    assert figures.get("beats_without_lead", 0) == 0
    assert figures["fault"] == 0 and figures["causes"] == 0
    assert all(row[5] == "0" for row in rows), "fault raised on a clean stream"
    frame_records = [words for cycle, words in records(rows) if words[0] >> 30 == 2]
    assert len(frame_records) >= figures["frames_sent"] - 1


def check_stalls(figures, rows, seed):
    check_clean(figures, rows, seed)
    assert figures["raw_stalls"] >= 100 and figures["main_stalls"] >= 100
    assert figures["sts_low_cycles"] >= 500


def check_raw_gaps(figures, rows, seed):
    check_clean(figures, rows, seed)
    assert figures["raw_single_gaps"] >= 100
    assert figures["raw_stall_cycles"] == figures["raw_single_gaps"], "raw gaps longer than a cycle"
    assert figures["beats_at_minimum_lead"] >= figures["beats"] // 4


def check_lead_min(figures, rows, seed):
    check_clean(figures, rows, seed)
    assert figures["lead_min"] == LEAD_CYCLES
    assert figures["beats_at_minimum_lead"] >= figures["beats"] // 2
    assert figures["frames_at_exact_gap"] >= 1
    for frame in (3, 4):
        assert figures[f"frame{frame}_first_lead"] == LEAD_CYCLES
        assert figures[f"frame{frame}_raw_start_after_main"] > 0


def check_lead_max(figures, rows, seed):
    check_clean(figures, rows, seed)
    assert figures["rule3_margin"] == 1
    assert figures["rule3_exact_lines"] >= 20
    assert figures.get("rule3_broken_lines", 0) == 0


def check_lead_above(figures, rows, seed):
    check_clean(figures, rows, seed)
    for frame in range(4):
        assert figures[f"frame{frame}_lead_min"] == LEAD_CYCLES + 1 + frame


def check_priming(figures, rows, seed):
    check_clean(figures, rows, seed)
    for frame, extra in enumerate([0, 1, 2, 3, 5, 0]):
        assert figures[f"frame{frame}_first_lead"] == LEAD_CYCLES + extra
        if frame > 0:
            assert figures[f"frame{frame}_raw_start_after_main"] > 0, "line buffer not empty at priming"


def check_odd_width(figures, rows, seed):
    check_clean(figures, rows, seed)
    assert figures["odd_width_frames"] == 4 and figures["odd_words_min"] >= 17
    assert figures.get("raw_stalls", 0) == 0 and figures.get("main_stalls", 0) == 0
    for frame in range(4):
        assert figures[f"frame{frame}_lead_min"] == LEAD_CYCLES + (frame + seed - 1) % 4


def check_reset(figures, rows, seed):
    check_clean(figures, rows, seed)
    assert figures["reset1_first_raw_transfer"] == 1 and figures["reset1_first_main_transfer"] == 1
    assert figures["reset2_first_packet_beat"] == 1
    taken = records(rows)
    for reset in (1, 2):
        after = [words for cycle, words in taken if cycle > figures[f"reset{reset}_cycle"]]
        assert any(words[0] >> 30 == 2 for words in after), f"no frame record after reset {reset}"


def check_overrun(figures, rows, seed):
    assert figures["rule3_broken_lines"] >= 1
    assert figures["fault"] == 1 and figures["causes"] >> CAUSE_OVERRUN & 1
    rise = next(i for i, row in enumerate(rows) if row[5] == "1")
    assert int(rows[rise][0]) > figures["overrun_from_cycle"]
    assert int(rows[rise][2 + CAUSES], 16) == 1 << CAUSE_OVERRUN, "fault not raised by the overrun"
    frame_records = [words for cycle, words in records(rows) if cycle > int(rows[rise][0]) and words[0] >> 30 == 2]
    assert frame_records and frame_records[0][0] >> CAUSE_OVERRUN & 1, "no record carries the overrun cause"


# Derivative's own events that a scenario must reach
def check_probes(scenario, figures):
    if scenario in ("raw_gaps", "lead_min", "lead_above", "priming", "odd_width", "stalls"):
        assert figures["probe_read_register_updates"] > 0, "no write landed in a held pair"
    if scenario == "stalls":
        assert figures["probe_half_forwards"] > 0, "no beat forwarded from the half-word register"
    if scenario == "odd_width":
        assert figures["probe_lone_beats"] > 0 and figures["probe_two_entries"] > 0
        assert figures["probe_queue_wait_max"] == 3
    if scenario == "reset":
        assert figures["probe_reset1_half_held"] + figures["probe_reset1_queue_held"] > 0, \
            "reset met an empty half-word register and queue"


SCENARIOS = {
    "stalls-1":     ("stalls", 1, check_stalls),
    "stalls-2":     ("stalls", 2, check_stalls),
    "stalls-3":     ("stalls", 3, check_stalls),
    "stalls-4":     ("stalls", 4, check_stalls),
    "raw_gaps-1":   ("raw_gaps", 1, check_raw_gaps),
    "raw_gaps-2":   ("raw_gaps", 2, check_raw_gaps),
    "lead_min-1":   ("lead_min", 1, check_lead_min),
    "lead_max-1":   ("lead_max", 1, check_lead_max),
    "lead_above-1": ("lead_above", 1, check_lead_above),
    "priming-1":    ("priming", 1, check_priming),
    "odd_width-1":  ("odd_width", 1, check_odd_width),
    "odd_width-2":  ("odd_width", 2, check_odd_width),
    "reset-1":      ("reset", 1, check_reset),
    "reset-2":      ("reset", 2, check_reset),
    "reset-3":      ("reset", 3, check_reset),
    "reset-4":      ("reset", 4, check_reset),
    "overrun-1":    ("overrun", 1, check_overrun),
}


def describe(name, found):
    cycle, port, base_value, other_value = found
    return f"{name}: first difference in cycle {cycle} on {port}: base {base_value}, derivative {other_value}"


# ======================================================================
# Builds
# ======================================================================

@pytest.fixture(scope="module")
def base_bench():
    return build("base", *design_sources(BASE_DESIGN))


@pytest.fixture(scope="module")
def derivative_bench():
    base_files, _ = design_sources(BASE_DESIGN)
    files, models = design_sources(DERIVATIVE_DESIGN)
    assert files != base_files, "the derivative's design file names the base's RTL"
    return build("derivative", files, models, defines=["PAIR_PROBES"])


# ======================================================================
# Comparison
# ======================================================================

@pytest.mark.compare
@pytest.mark.parametrize("name", SCENARIOS)
def test_levels_equal(base_bench, derivative_bench, name):
    scenario, seed, check = SCENARIOS[name]
    base_figures, base_rows = simulate(base_bench, scenario, seed)
    other_figures, other_rows = simulate(derivative_bench, scenario, seed)
    print(f"{name}: " + " ".join(f"{key}={value}" for key, value in sorted(base_figures.items())))

    print(f"{name} derivative: " + " ".join(f"{key}={value}" for key, value in sorted(other_figures.items())
                                            if key.startswith("probe_")))

    check(base_figures, base_rows, seed)
    check(other_figures, other_rows, seed)
    check_probes(scenario, other_figures)
    found = compare(base_rows, other_rows, overrun=(scenario == "overrun"))
    assert found is None, describe(name, found)


# ======================================================================
# Read register without its update by writes
# ======================================================================

READ_REGISTER_UPDATE = "assign landing   = write_grant & (write_select ? queue_hit[1] : queue_hit[0]);"
READ_REGISTER_FROZEN = "assign landing   = 1'b0;"


@pytest.fixture(scope="module")
def frozen_read_register_bench():
    files, models = design_sources(DERIVATIVE_DESIGN)
    copy = BUILD / "frozen_read_register" / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for path in files:
        shutil.copy(path, copy / path.name)
    wrapper = copy / "lsc_sram_1p.sv"
    text = wrapper.read_text()
    assert text.count(READ_REGISTER_UPDATE) == 1, f"read register update not found in {wrapper}"
    wrapper.write_text(text.replace(READ_REGISTER_UPDATE, READ_REGISTER_FROZEN))
    return build("frozen_read_register", [copy / path.name for path in files], models)


@pytest.mark.compare
@pytest.mark.parametrize("name", ["lead_min-1", "raw_gaps-1", "priming-1"])
def test_frozen_read_register_is_caught(base_bench, frozen_read_register_bench, name):
    scenario, seed, _ = SCENARIOS[name]
    _, base_rows = simulate(base_bench, scenario, seed)
    _, other_rows = simulate(frozen_read_register_bench, scenario, seed)
    found = compare(base_rows, other_rows, overrun=False)
    assert found is not None, f"{name}: no difference found with the read register update removed"
    print(describe(name, found))
