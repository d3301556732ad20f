# ----------------------------------------------------------------------
# test_project_scripts.py
# Project scripts on good and broken inputs
# ----------------------------------------------------------------------

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
PLACED_ODB = Path(os.environ.get("SCAN_FLUSH_ODB", ROOT / "build" / "flow" / "place" / "velvetleaf_lsc.odb"))
SYNTH_NETLIST = ROOT / "build" / "flow" / "synth" / "velvetleaf_lsc.v"


# A missing tool or input fails the test. It must never pass a bad-input
# case for the wrong reason, so those also look for the check's own lines.
def require(*tools, inputs=()):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    missing += [str(path) for path in inputs if not Path(path).is_file()]
    assert not missing, f"missing: {' '.join(missing)}"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout + result.stderr


# ======================================================================
# Scan flush
# ======================================================================


@pytest.mark.slow
def test_scan_flush_passes_on_placed_database():
    require("openroad", "yosys", "verilator", inputs=[PLACED_ODB])
    code, output = run("scan_flush.py", PLACED_ODB, "--threads", 4)
    assert code == 0
    assert "SCAN FLUSH PASS" in output
    assert output.count(" pass\n") == 8


@pytest.mark.slow
def test_scan_flush_fails_on_cut_chain():
    require("openroad", "yosys", "verilator", inputs=[PLACED_ODB])
    code, output = run("scan_flush.py", PLACED_ODB, "--threads", 4, "--break-chain", 3)
    assert code != 0
    assert "SCAN FLUSH FAIL" in output
    assert "chain 3 broken" in output
    assert output.count(" pass\n") == 7


# ======================================================================
# Four-state check
# ======================================================================


def test_xcheck_passes_on_rtl():
    require("iverilog", "vvp")
    code, output = run("xcheck.py")
    assert code == 0
    assert "XCHECK PASS" in output


def test_xcheck_fails_without_fault_reset():
    require("iverilog", "vvp")
    code, output = run("xcheck.py", "--inject-x")
    assert code != 0
    assert "XCHECK FAIL" in output
    assert "unknown control output" in output


@pytest.mark.slow
def test_xcheck_passes_on_synthesized_netlist():
    require("iverilog", "vvp", inputs=[SYNTH_NETLIST])
    code, output = run("xcheck.py", "--netlist", SYNTH_NETLIST)
    assert code == 0
    assert "XCHECK PASS" in output


@pytest.mark.slow
def test_xcheck_fails_on_netlist_without_fault_reset():
    require("iverilog", "vvp", inputs=[SYNTH_NETLIST])
    code, output = run("xcheck.py", "--netlist", SYNTH_NETLIST, "--inject-x")
    assert code != 0
    assert "XCHECK FAIL" in output
    assert "unknown control output" in output


# ======================================================================
# Stall enable slack
# ======================================================================


@pytest.mark.slow
def test_enable_slack_passes_on_placed_database(tmp_path):
    require("openroad", inputs=[PLACED_ODB])
    report = tmp_path / "enable_slack.rpt"
    code, output = run("enable_slack.py", PLACED_ODB, "--out", tmp_path, "--report", report)
    assert code == 0
    assert "ENABLE SLACK PASS" in output
    assert "ideal clocks" in output
    rows = re.findall(r"^(slow|fast) +(setup|hold) .* (\d+) +(-?\d+\.\d+)  \S+$", output, re.M)
    assert len(rows) == 12
    assert all(int(count) > 0 and float(slack) >= 0 for _, _, count, slack in rows)
    assert "ENABLE SLACK PASS" in report.read_text()


@pytest.mark.slow
def test_enable_slack_fails_on_short_period(tmp_path):
    require("openroad", inputs=[PLACED_ODB])
    code, output = run("enable_slack.py", PLACED_ODB, "--period", 4.0, "--out", tmp_path)
    assert code != 0
    assert "ENABLE SLACK FAIL" in output
    assert "period 4.000 ns" in output
    assert re.search(r"slow: setup beat_enables slack -\d", output)
    assert re.search(r"slow: setup advance_all slack -\d", output)
    assert not re.search(r"openroad exit|unparsed|has no endpoints|no \w+ line", output)


def test_enable_slack_fails_without_database(tmp_path):
    code, output = run("enable_slack.py", tmp_path / "missing.odb", "--out", tmp_path)
    assert code != 0
    assert "ENABLE SLACK FAIL" in output
    assert "no database" in output


# ======================================================================
# Build comparison
# ======================================================================


def make_build(folder, netlist):
    (folder / "synth").mkdir(parents=True)
    (folder / "synth" / "velvetleaf_lsc.v").write_text(netlist)


NETLIST = "// Generated by Yosys on a date\nmodule velvetleaf_lsc;\n  sg13g2_buf_1 u0 ();\nendmodule\n"


def test_compare_builds_passes_on_equal_builds(tmp_path):
    make_build(tmp_path / "a", NETLIST)
    make_build(tmp_path / "b", NETLIST.replace("on a date", "on another date"))
    code, output = run("compare_builds.py", tmp_path / "a", tmp_path / "b", "--stages", "synth")
    assert code == 0
    assert "COMPARE IDENTICAL" in output


def test_compare_builds_fails_on_changed_cell(tmp_path):
    make_build(tmp_path / "a", NETLIST)
    make_build(tmp_path / "b", NETLIST.replace("buf_1", "buf_2"))
    code, output = run("compare_builds.py", tmp_path / "a", tmp_path / "b", "--stages", "synth")
    assert code == 1
    assert "COMPARE DIFFERS" in output
    assert "first difference: synth" in output
    assert "+  sg13g2_buf_2 u0 ();" in output


def test_compare_builds_fails_on_missing_stage(tmp_path):
    make_build(tmp_path / "a", NETLIST)
    (tmp_path / "b").mkdir()
    code, output = run("compare_builds.py", tmp_path / "a", tmp_path / "b", "--stages", "synth")
    assert code == 2
    assert "COMPARE ERROR" in output
    assert "missing:" in output


# ======================================================================
# Run table rows
# ======================================================================


def test_stage_rows_fails_on_summary_without_hold(tmp_path):
    (tmp_path / "place").mkdir()
    (tmp_path / "place" / "summary.rpt").write_text(
        "standard cells 100\nutilization 50.00 %\nslow     setup       0.013        0.000\n")
    (tmp_path / "cts").mkdir()
    (tmp_path / "cts" / "summary.rpt").write_text(
        "standard cells 120\nutilization 51.00 %\nslow     setup       0.080        0.000\n")
    code, output = run("stage_rows.py", tmp_path, "--run", "r", "--commit", "c")
    assert code != 0
    assert "no line for slow hold, fast hold" in output


# ======================================================================
# Slack correlation
# ======================================================================


def test_correlation_fails_on_report_without_shift_figures(tmp_path):
    for folder in ("func_slow", "func_fast", "shift_slow", "shift_fast"):
        corner = folder.split("_")[-1]
        (tmp_path / folder).mkdir()
        (tmp_path / folder / "summary.rpt").write_text(
            f"{corner}     setup       0.500        0.000\n{corner}     hold        0.080        0.000\n")
    figures = {f"{check}_slack_func_{corner}_ns": 0.1 for check in ("setup", "hold")
               for corner in ("slow_1p08V_125C", "fast_1p32V_m40C")}
    (tmp_path / "report.json").write_text(json.dumps({"figures": figures}))
    code, output = run("correlation.py", tmp_path, tmp_path / "report.json")
    assert code != 0
    assert "no figure setup_slack_shift_slow_1p08V_125C_ns" in output


# ======================================================================
# Abstract held to the floorplan
# ======================================================================

FLOORPLAN_ODB = PLACED_ODB.parent.parent / "floorplan" / "velvetleaf_lsc.odb"

# Writes an abstract of the placed block in the form the views stage
# gives: the placed signal pins, supply stripes on TopMetal1 and
# blockages over the die on Metal1 to Metal5
ABSTRACT_WRITER = """
import sys
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
um = lambda value: f"{value / dbu:.3f}"
lines = ["VERSION 5.8 ;", "MACRO velvetleaf_lsc", "  CLASS BLOCK ;",
         f"  SIZE {um(die.dx())} BY {um(die.dy())} ;"]
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    lines += [f"  PIN {bterm.getName()}", f"    DIRECTION {bterm.getIoType()} ;", "    USE SIGNAL ;", "    PORT"]
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            lines += [f"      LAYER {box.getTechLayer().getName()} ;",
                      f"        RECT {um(box.xMin())} {um(box.yMin())} {um(box.xMax())} {um(box.yMax())} ;"]
    lines += ["    END", f"  END {bterm.getName()}"]
for name, use, left in (("VDD", "POWER", 100.0), ("VSS", "GROUND", 140.0)):
    lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER TopMetal1 ;",
              f"        RECT {left} 11.0 {left + 2.2} {um(die.dy()) } ;", "    END", f"  END {name}"]
lines.append("  OBS")
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    lines += [f"    LAYER {layer} ;", f"     RECT 0 0 {um(die.dx())} {um(die.dy())} ;"]
lines += ["  END", "END velvetleaf_lsc", "END LIBRARY"]
open(sys.argv[2], "w").write("\\n".join(lines) + "\\n")
"""


def write_abstract(tmp_path):
    writer = tmp_path / "write_abstract.py"
    writer.write_text(ABSTRACT_WRITER)
    lef = tmp_path / "good.lef"
    result = subprocess.run(["openroad", "-no_splash", "-exit", "-python", str(writer), str(PLACED_ODB), str(lef)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert lef.is_file(), result.stdout + result.stderr
    return lef.read_text()


def check_floorplan(*arguments):
    result = subprocess.run(["openroad", "-no_splash", "-exit", "-python", str(ROOT / "scripts" / "check_floorplan.py"),
                             *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout + result.stderr


def check_abstract(tmp_path, text):
    lef = tmp_path / "abstract.lef"
    lef.write_text(text)
    return check_floorplan("--floorplan", FLOORPLAN_ODB, "--placed", PLACED_ODB, "--lef", lef)


@pytest.mark.slow
def test_check_floorplan_passes_on_good_abstract(tmp_path):
    require("openroad", inputs=[PLACED_ODB, FLOORPLAN_ODB])
    code, output = check_abstract(tmp_path, write_abstract(tmp_path))
    assert code == 0
    assert "pass  abstract signal pins on the floorplan's sides, layers and places" in output
    assert "check_floorplan: PASS" in output


@pytest.mark.slow
def test_check_floorplan_fails_on_bad_abstract(tmp_path):
    require("openroad", inputs=[PLACED_ODB, FLOORPLAN_ODB])
    good = write_abstract(tmp_path)

    # A tap pin moved to Metal2, a blockage on TopMetal2 and none on Metal5
    bad = re.sub(r"(PIN raw_tvalid\n.*?LAYER )Metal3", r"\1Metal2", good, flags=re.S)
    bad = bad.replace("    LAYER Metal5 ;", "    LAYER TopMetal2 ;")
    code, output = check_abstract(tmp_path, bad)
    assert code != 0
    assert "FAIL  abstract signal pins on the floorplan's sides, layers and places, raw_tvalid" in output
    assert "FAIL  abstract blocks Metal5 over the core" in output
    assert "FAIL  abstract has no shape above TopMetal1 (found ['TopMetal2'])" in output
    assert "check_floorplan: FAIL, 3 item(s)" in output


# ======================================================================
# Derivative's macro column
# ======================================================================

PLACED_1P_ODB = ROOT / "build" / "flow_1p" / "place" / "velvetleaf_lsc.odb"
FLOORPLAN_1P_ODB = ROOT / "build" / "flow_1p" / "floorplan" / "velvetleaf_lsc.odb"

# Turns the lowest macro of the column so that its pins face south, away
# from its channel
MACRO_TURNER = """
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
lowest = min(macros, key=lambda inst: inst.getBBox().yMin())
x, y = lowest.getLocation()
lowest.setPlacementStatus("PLACED")
lowest.setOrient("R0")
lowest.setLocation(x, y)
lowest.setPlacementStatus("FIRM")
odb.write_db(db, sys.argv[2])
"""


def check_column(placed):
    return check_floorplan("--config", "flow/config_1p.mk", "--level", "velvetleaf_lsc_1p",
                           "--floorplan", FLOORPLAN_1P_ODB, "--placed", placed)


@pytest.mark.slow
def test_check_floorplan_passes_on_derivative(tmp_path):
    require("openroad", inputs=[PLACED_1P_ODB, FLOORPLAN_1P_ODB])
    code, output = check_column(PLACED_1P_ODB)
    assert code == 0
    assert "pass  six macros in a column flush with the east and south edges" in output
    assert "check_floorplan: PASS" in output


@pytest.mark.slow
def test_check_floorplan_fails_on_turned_macro(tmp_path):
    require("openroad", inputs=[PLACED_1P_ODB, FLOORPLAN_1P_ODB])
    turner = tmp_path / "turn_macro.py"
    turner.write_text(MACRO_TURNER)
    turned = tmp_path / "turned.odb"
    result = subprocess.run(["openroad", "-no_splash", "-exit", "-python", str(turner), str(PLACED_1P_ODB), str(turned)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert turned.is_file(), result.stdout + result.stderr
    code, output = check_column(turned)
    assert code != 0
    assert re.search(r"FAIL  \S+ R0 with pins S \(target MX, pins north\)", output)
    assert "check_floorplan: FAIL" in output


# ======================================================================
# Clock and port timing of the hand-off views
# ======================================================================

VIEWS = Path(os.environ.get("PORT_TIMING_VIEWS", ROOT / "build" / "flow" / "views"))
VIEWS_CONFIG = Path(os.environ.get("PORT_TIMING_CONFIG", ROOT / "flow" / "config.mk"))
VIEW_FILES = ["velvetleaf_lsc.v", "velvetleaf_lsc_slow.spef", "velvetleaf_lsc_fast.spef",
              "velvetleaf_lsc_func.sdc", "velvetleaf_lsc_shift.sdc"] + \
             [f"velvetleaf_lsc_{mode}_{corner}.lib" for mode in ("func", "shift") for corner in ("slow", "fast")]


@pytest.mark.views
def test_port_timing_passes_on_views(tmp_path):
    require("openroad", inputs=[VIEWS / name for name in VIEW_FILES])
    report = tmp_path / "port_timing.rpt"
    code, output = run("port_timing.py", VIEWS, "--config", VIEWS_CONFIG, "--out", tmp_path, "--report", report)
    assert code == 0
    assert "PORT TIMING PASS (6 sessions" in output
    assert re.search(r"^Registers, mean +\d+\.\d{3} ns +\d+\.\d{3} ns$", output, re.M)
    assert re.search(r"^SRAM clock pins, ideal edge +\d+\.\d{3} to \d+\.\d{3} ns +\d+\.\d{3} to \d+\.\d{3} ns$",
                     output, re.M)
    assert len(re.findall(r"^(func|shift), (slow|fast)( +\d+\.\d{3} ns){4}$", output, re.M)) == 4
    slack_rows = re.findall(r"^(raw_\*, main_\*|sts_tready|sts_tvalid, sts_tdata, sts_tlast|fault|"
                            r"scan_in, shift mode|scan_out, shift mode)( +[+-]\d+\.\d{3} ns){4}$", output, re.M)
    assert len(slack_rows) == 6
    assert report.read_text() in output


def test_port_timing_fails_on_unset_setting(tmp_path):
    # A derivative's settings that include the base's and name a setting
    # that neither file nor the environment sets
    config = tmp_path / "config_bad.mk"
    config.write_text(f"include {ROOT / 'flow' / 'config.mk'}\nMACRO_LEFS = $(VELVETLEAF_UNSET_SETTING)\n")
    code, output = run("port_timing.py", tmp_path, "--config", config, "--out", tmp_path / "work")
    assert code != 0
    assert "PORT TIMING FAIL" in output
    assert "VELVETLEAF_UNSET_SETTING is neither set in " in output
    assert "sessions" not in output


def test_port_timing_fails_without_fast_spef(tmp_path):
    views = tmp_path / "views"
    views.mkdir()
    for name in VIEW_FILES:
        if name != "velvetleaf_lsc_fast.spef":
            (views / name).write_text("")
    code, output = run("port_timing.py", views, "--out", tmp_path / "work")
    assert code != 0
    assert "PORT TIMING FAIL" in output
    assert "missing SPEF, fast corner: " in output and output.count("missing") == 1
    assert "sessions" not in output
