# ----------------------------------------------------------------------
# test_eco_netlists.py
# Cone comparison and proofs of the ECO's netlist patch
# ----------------------------------------------------------------------

import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "eco"))

import netlists  # noqa: E402

LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib" / \
    "sg13g2_stdcell_slow_1p08V_125C.lib"

REGISTER = """
  sg13g2_dfrbpq_1 \\q_reg  (.CLK(clk), .D(d), .Q(q), .RESET_B(rst_n));
"""


def netlist(tmp_path, name, body):
    text = f"""module top (clk, rst_n, a, b, q);
  input clk;
  input rst_n;
  input a;
  input b;
  output q;
  wire d;
  wire n1;
{body}{REGISTER}endmodule
"""
    path = tmp_path / f"{name}.v"
    path.write_text(text)
    return netlists.netlist_from_verilog(path, CELLS)


@pytest.fixture(scope="module", autouse=True)
def cells():
    global CELLS
    if not LIBERTY.exists():
        pytest.fail(f"Liberty missing: {LIBERTY}")
    CELLS = netlists.read_cells([LIBERTY])


def test_restructured_cone_is_equal(tmp_path):
    first = netlist(tmp_path, "first", "  sg13g2_and2_1 g1 (.A(a), .B(b), .X(d));\n")
    second = netlist(tmp_path, "second", "  sg13g2_nand2_1 g1 (.A(b), .B(a), .Y(n1));\n"
                                         "  sg13g2_inv_1 g2 (.A(n1), .Y(d));\n")
    _, missing, changed = netlists.compare(first, second, netlists.simulate(first), netlists.simulate(second))
    assert not missing and not changed
    assert netlists.prove([(first, "d", second, "d")], tmp_path) == []


def test_changed_cone_is_found_and_not_proved(tmp_path):
    first = netlist(tmp_path, "first", "  sg13g2_and2_1 g1 (.A(a), .B(b), .X(d));\n")
    second = netlist(tmp_path, "second", "  sg13g2_or2_1 g1 (.A(a), .B(b), .X(d));\n")
    _, missing, changed = netlists.compare(first, second, netlists.simulate(first), netlists.simulate(second))
    assert not missing and changed == [("data", "q_reg")]
    assert len(netlists.prove([(first, "d", second, "d")], tmp_path)) == 1


def test_complex_gate_function(tmp_path):
    first = netlist(tmp_path, "first", "  sg13g2_a21oi_1 g1 (.A1(a), .A2(b), .B1(q), .Y(d));\n")
    second = netlist(tmp_path, "second", "  sg13g2_and2_1 g1 (.A(a), .B(b), .X(n1));\n"
                                         "  sg13g2_nor2_1 g2 (.A(n1), .B(q), .Y(d));\n")
    assert netlists.prove([(first, "d", second, "d")], tmp_path) == []
