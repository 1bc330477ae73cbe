# ============================================================================
# test_memory_test.py : memory test procedure, STIL and bench
# ============================================================================

import os
from pathlib import Path

import pytest

import memory_test
from chains import CheckError
from memory_test import Step

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases" / "atpg" / "memory"
STAND_IN = CASES / "host_stand_in.v"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"


def write(folder, *extra):
    procedure, stil = folder / "procedure.txt", folder / "procedure.stil"
    assert memory_test.main(["write", "--design", "host_stand_in", "--procedure", str(procedure),
                             "--stil", str(stil), *extra]) == 0
    return procedure, stil


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def test_procedure_and_stil_read_back(tmp_path, capsys):
    procedure, stil = write(tmp_path)
    design, steps = memory_test.read_procedure(procedure)
    assert design == "host_stand_in"
    assert steps == memory_test.standard_steps()
    assert [step.kind for step in steps[:4]] == ["reset", "idle", "read", "write"]
    assert Step("read", address=0x3004, data=0x2, register="TEST_STATUS") in steps
    assert sum(step.register.startswith("TEST_RESULT") for step in steps) == 8
    assert memory_test.main(["read", "--stil", str(stil), "--compare", str(procedure)]) == 0
    assert "holds the 17 steps" in capsys.readouterr().out


def test_flipped_status_bit_differs_in_one_step(tmp_path, capsys):
    procedure, _ = write(tmp_path)
    flipped = tmp_path / "flipped"
    flipped.mkdir()
    _, flipped_stil = write(flipped, "--flip-status-bit", "2")
    capsys.readouterr()
    assert memory_test.main(["read", "--stil", str(flipped_stil), "--compare", str(procedure)]) == 1
    out = capsys.readouterr().out
    assert "step 9: 'step read 0x3004 0x00000002 TEST_STATUS' against 'step read 0x3004 0x00000006 TEST_STATUS'" in out
    assert "FAIL memory test: 1 differences" in out


@pytest.mark.parametrize("old, new, message", [
    ("'3ns' L/H/X;", "'4ns' L/H/X;", "Timing differs"),
    ("MatchLoop 16 {", "MatchLoop 15 {", "not a wait, a reset or a transfer"),
    ('"ahb_control" = 101;', '"ahb_control" = 100;', "address phase with ahb_hsel, ahb_hwrite, ahb_hready 100"),
    ('"responses" = HL;', '"responses" = HX;', "transfer vectors differ"),
    ('"hsize" = 010;', '"hsize" = 01;', "hsize is not 3 of '01'"),
    ('"clocks" = PR;', '"clocks" = RR;', "clocks RR has no waveform"),
    ('"clocks" = PR;', '"clocks" = P0;', "not a wait, a reset or a transfer"),
])
def test_altered_stil_is_refused(tmp_path, old, new, message):
    _, stil = write(tmp_path)
    text = stil.read_text()
    assert old in text
    stil.write_text(text.replace(old, new, 1))
    with pytest.raises(CheckError, match=message):
        memory_test.steps_of_blocks(memory_test.read_stil(stil)[1])


@pytest.mark.parametrize("old, new, message", [
    ("period 8.51ns", "period 10ns", "period 10ns"),
    ("step idle 16", "step idle sixteen", "unreadable line"),
    ("step reset 8", "step idle 8", "must begin with a reset step"),
    ("step read 0x0004 0x00000000 STATUS", "step read 0x4 0x0 STATUS", "unreadable line"),
])
def test_unreadable_procedure_is_refused(tmp_path, old, new, message):
    procedure, _ = write(tmp_path)
    procedure.write_text(procedure.read_text().replace(old, new, 1))
    with pytest.raises(CheckError, match=message):
        memory_test.read_procedure(procedure)


def test_program_covers_every_port_bit():
    text = memory_test.program_text(memory_test.vector_blocks(memory_test.standard_steps()))
    inputs = [line for line in text.splitlines() if line.startswith("input ")]
    outputs = [line for line in text.splitlines() if line.startswith("output ")]
    assert len(inputs) == 2 + 2 + 10 + 65 + 3 + 16 + 2 + 3 + 32
    assert len(outputs) == 2 + 32 + 2 + 8
    vectors = [line.split() for line in text.splitlines() if line.startswith("vector")]
    assert all(len(fields[1]) == len(inputs) and len(fields[2]) == len(outputs) for fields in vectors)
    assert "loop 29000" in text and text.count("match 16") == 13
    assert "wave 0 P 0:0 4250:1" in text and "wave 1 R 0:0 6500:1" in text


def test_netlist_without_a_port_is_refused(tmp_path):
    netlist = tmp_path / "short.v"
    netlist.write_text(STAND_IN.read_text().replace("  output        irq;\n", ""))
    with pytest.raises(CheckError, match="missing"):
        memory_test.check_ports(netlist)


# ----------------------------------------------------------------------------
# Bench on the stand-in
# ----------------------------------------------------------------------------
@pytest.fixture(scope="module")
def common(tmp_path_factory):
    folder = tmp_path_factory.mktemp("memory")
    return folder, ["--netlist", str(STAND_IN), "--liberty", str(LIBERTY), "--sram-models", str(SRAM_MODELS),
                    "--build", str(folder / "sim"), "--threads", "4", "--seeds", "1", "2"]


def run(common, capsys, *extra):
    capsys.readouterr()
    status = memory_test.main(["run", *common[1], *extra])
    return status, capsys.readouterr().out


def test_procedure_passes_and_times_the_test(common, capsys):
    procedure, _ = write(common[0])
    status, out = run(common, capsys, "--procedure", str(procedure), "--measure", "3000")
    assert status == 0, out
    assert "PASS memory test simulation" in out and "13 data phases compared" in out
    # 4,000 clk_dsp cycles and the start's crossing, read at every second bus cycle
    cycles = int(out.split("busy falls ")[1].split()[0])
    assert 4000 <= cycles <= 4012, out


def test_stil_passes(common, capsys):
    _, stil = write(common[0])
    status, out = run(common, capsys, "--stil", str(stil))
    assert status == 0, out


def test_flipped_expected_bit_fails(common, capsys):
    folder = common[0] / "flipped"
    folder.mkdir(exist_ok=True)
    procedure, _ = write(folder, "--flip-status-bit", "2")
    status, out = run(common, capsys, "--procedure", str(procedure))
    assert status == 1
    assert "mismatch step_9_read_TEST_STATUS, no match in 16 passes: step_9_read_TEST_STATUS cycle" in out
    assert "ahb_hrdata[2] expected H, got L" in out


def test_failing_memory_fails_the_procedure(common, capsys):
    steps = memory_test.standard_steps()
    steps[3] = Step("write", address=0x3000, data=0x3, register="TEST_CONTROL")
    procedure = common[0] / "failing.txt"
    procedure.write_text(memory_test.procedure_text("host_stand_in", steps))
    status, out = run(common, capsys, "--procedure", str(procedure))
    assert status == 1
    assert "step_9_read_TEST_STATUS" in out and "ahb_hrdata[11] expected L, got H, ahb_hrdata[2] expected L" in out
    assert "step_13_read_TEST_RESULT_3" in out and "ahb_hrdata[4] expected L, got H, ahb_hrdata[0] expected" in out
    assert "seed 1: FAIL 2 failing steps" in out


def test_short_wait_fails(common, capsys):
    steps = memory_test.standard_steps(wait=1000)
    procedure = common[0] / "short.txt"
    procedure.write_text(memory_test.procedure_text("host_stand_in", steps))
    status, out = run(common, capsys, "--procedure", str(procedure))
    assert status == 1
    assert "step_8_read_STATUS" in out and "ahb_hrdata[0] expected L, got H" in out
