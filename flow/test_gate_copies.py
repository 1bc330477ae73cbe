# ============================================================================
# test_gate_copies.py : gate copy check on small netlists
# ============================================================================
"""Runs flow/gate_copies.py on small netlists of kit cells: a gate and its
copy on the same enable, test enable and clock pass and are merged; a copy
on another enable, through one inverter, missing from the log or beside an
unread statement fails. The cell Liberty comes from GATE_COPIES_LIBERTY."""

import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate_copies.py")
LIBERTY = os.environ.get("GATE_COPIES_LIBERTY", "")

LOG = ("flow: clock gate u_gate.u_cell split, 2 of 4 registers to u_gate.u_cell_copy, groups 300 um apart\n"
       "flow: 1 clock gates split\n")


def netlist(copy_gate="en_a_buf", extra=""):
    return f"""module spectrum_engine (clk, en_a, en_b, scan_en, q);
 input clk;
 input en_a;
 input en_b;
 input scan_en;
 output [3:0] q;

 wire clk_leaf_1;
 wire clk_leaf_2;
 wire en_a_buf;
 wire en_a_n;
 wire en_a_nn;
 wire gclk;
 wire gclk_buf;
 wire \\u_gate.u_cell_copy_clock ;
 wire tie;

 sg13g2_buf_8 clkbuf_1 (.A(clk), .X(clk_leaf_1));
 sg13g2_buf_8 clkbuf_2 (.A(clk), .X(clk_leaf_2));
 sg13g2_buf_1 enbuf (.A(en_a), .X(en_a_buf));
 sg13g2_inv_1 eninv_1 (.A(en_a), .Y(en_a_n));
 sg13g2_inv_1 eninv_2 (.A(en_a_n), .Y(en_a_nn));
 sg13g2_slgcp_1 \\u_gate.u_cell  (.GATE(en_a),
    .SCE(scan_en),
    .CLK(clk_leaf_1),
    .GCLK(gclk));
 sg13g2_slgcp_1 \\u_gate.u_cell_copy  (.GATE({copy_gate}),
    .SCE(scan_en),
    .CLK(clk_leaf_2),
    .GCLK(\\u_gate.u_cell_copy_clock ));
 sg13g2_buf_4 gbuf (.A(\\u_gate.u_cell_copy_clock ), .X(gclk_buf));
 sg13g2_tiehi tie_1 (.L_HI(tie));
 sg13g2_dfrbpq_1 r0 (.D(en_b), .CLK(gclk), .RESET_B(tie), .Q(q[0]));
 sg13g2_dfrbpq_1 r1 (.D(q[0]), .CLK(gclk), .RESET_B(tie), .Q(q[1]));
 sg13g2_dfrbpq_1 r2 (.D(q[1]), .CLK(gclk_buf), .RESET_B(tie), .Q(q[2]));
 sg13g2_dfrbpq_1 r3 (.D(q[2]), .CLK(gclk_buf), .RESET_B(tie), .Q(q[3]));
 sg13g2_antennanp ant_1 (.A(gclk_buf));
{extra}endmodule
"""


def run(tmp_path, text, log=LOG, liberty=LIBERTY):
    (tmp_path / "final.v").write_text(text)
    (tmp_path / "3_place.log").write_text(log)
    result = subprocess.run([sys.executable, SCRIPT, "--netlist", str(tmp_path / "final.v"),
                             "--log", str(tmp_path / "3_place.log"), "--liberty", liberty,
                             "--top", "spectrum_engine", "--out", str(tmp_path / "merged.v"),
                             "--report", str(tmp_path / "copies.rpt")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(autouse=True)
def liberty_given():
    if not os.path.isfile(LIBERTY):
        pytest.fail(f"GATE_COPIES_LIBERTY does not name a file: {LIBERTY!r}")


# Passing copies
def test_copy_through_buffer_is_merged(tmp_path):
    status, output = run(tmp_path, netlist())
    assert status == 0, output
    merged = (tmp_path / "merged.v").read_text()
    assert "u_cell_copy" not in merged
    assert "sg13g2_buf_4 gbuf (.A(gclk ), .X(gclk_buf));" in merged
    assert "copies 1, merged 1" in (tmp_path / "copies.rpt").read_text()


def test_generate_block_name_escaped_in_log_is_merged(tmp_path):
    # The layout log writes a generate block's brackets escaped, the netlist plain
    text = netlist().replace("u_gate.u_cell", "u_bank[2].u_cell")
    log = LOG.replace("u_gate.u_cell", "u_bank\\[2\\].u_cell")
    status, output = run(tmp_path, text, log=log)
    assert status == 0, output
    assert "copies 1, merged 1" in (tmp_path / "copies.rpt").read_text()


def test_copy_through_inverter_pair_passes(tmp_path):
    status, output = run(tmp_path, netlist(copy_gate="en_a_nn"))
    assert status == 0, output


# Failing copies and inputs
def test_copy_on_other_enable_fails(tmp_path):
    status, output = run(tmp_path, netlist(copy_gate="en_b"))
    assert status == 1 and "pin GATE traces to en_b" in output
    assert not (tmp_path / "merged.v").exists()


def test_copy_through_one_inverter_fails(tmp_path):
    status, output = run(tmp_path, netlist(copy_gate="en_a_n"))
    assert status == 1 and "inverted 1" in output


def test_copy_missing_from_log_fails(tmp_path):
    status, output = run(tmp_path, netlist(), log="")
    assert status == 1 and "not in the layout log" in output


def test_logged_copy_missing_from_netlist_fails(tmp_path):
    log = LOG.replace("u_gate.u_cell_copy", "u_other.u_cell_copy")
    status, output = run(tmp_path, netlist(), log=log)
    assert status == 1


def test_moved_register_count_checked(tmp_path):
    status, output = run(tmp_path, netlist(), log=LOG.replace("2 of 4", "3 of 4"))
    assert status == 1 and "moved 3 of 4" in output


def test_unread_statement_fails(tmp_path):
    status, output = run(tmp_path, netlist(extra=" assign q[3] = en_a & en_b;\n"))
    assert status == 1 and "unparsed" in output


def test_second_driver_fails(tmp_path):
    status, output = run(tmp_path, netlist(extra=" sg13g2_buf_1 extra (.A(en_b), .X(gclk));\n"))
    assert status == 1 and "two drivers" in output


def test_missing_liberty_cannot_run(tmp_path):
    status, output = run(tmp_path, netlist(), liberty=str(tmp_path / "none.lib"))
    assert status == 2
