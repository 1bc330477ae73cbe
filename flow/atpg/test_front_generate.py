# ============================================================================
# test_front_generate.py : solver classes, patterns and reruns
# ============================================================================

import random
import subprocess
import sys
from pathlib import Path

import pytest

import generate
import netlist
import sat
from faults import FaultList
from reference import Simulator
from test_front_model import CASES, LIBERTY, build

OUTPUTS = ("model.txt", "faults.txt", "patterns.txt", "faults.tsv", "coverage.txt", "summary.json")


@pytest.fixture(scope="module")
def small():
    model = build()
    faults = FaultList(model)
    generate.FRAME = sat.Frame(model)
    return model, faults


def fault_at(model, faults, instance, pin, value):
    site = next(index for index, (_, name, site_pin) in enumerate(model.sites) if (name, site_pin) == (instance, pin))
    return faults.representative[faults.fault_id(site, value)]


def search(faults, fault):
    return generate.search((fault, faults.signal_of(fault), faults.value_of(fault), 10000))


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
def test_redundant_fault_is_proved(small):
    model, faults = small
    for value in (0, 1):
        assert search(faults, fault_at(model, faults, "PORT", "d", value))[1] == "RE"
    assert search(faults, fault_at(model, faults, "u_pad_or", "A", 1))[1] == "RE"
    assert search(faults, fault_at(model, faults, "u_pad_or", "A", 0))[1] == "SAT"


def test_fault_before_sram_is_unobservable(small):
    model, faults = small
    tied, capture_tied, unobservable = generate.structural_classes(model, faults)
    fault = fault_at(model, faults, "u_mem_and", "X", 1)
    assert unobservable[fault] == (["u_mem.u_macro"], "data")
    assert fault_at(model, faults, "u_core_nand", "Y", 1) not in unobservable


def test_fault_after_sram_is_uncontrollable(small):
    model, faults = small
    fault, result, role, detail = search(faults, fault_at(model, faults, "u_mem.u_macro", "A_DOUT[0]", 0))
    assert result == "SC"
    assert generate.model_srams(model, detail) == ["u_mem.u_macro"]


def test_tied_fault(small):
    model, faults = small
    tied, capture_tied, _ = generate.structural_classes(model, faults)
    assert fault_at(model, faults, "tie_sync", "L_HI", 1) in tied
    assert fault_at(model, faults, "u_sync.stage_q", "D", 1) in tied
    assert fault_at(model, faults, "u_sync.stage_q", "D", 0) not in tied


def test_fault_blocked_by_test_mode(small):
    model, faults = small
    for value in (0, 1):
        assert search(faults, fault_at(model, faults, "reset_mux", "A0", value))[1] == "TM"


def test_sram_output_behind_read_bypass_is_blocked_by_test_mode():
    model = build(netlist_path=CASES / "bypass.v", chains=CASES / "bypass_chains.tsv")
    faults = FaultList(model)
    saved, generate.FRAME = generate.FRAME, sat.Frame(model)
    try:
        for instance, pin in (("u_mem.u_macro", "A_DOUT[0]"), ("u_mem_bypass", "A0")):
            for value in (0, 1):
                fault, result, _, detail = search(faults, fault_at(model, faults, instance, pin, value))
                assert (result, detail) == ("TM", "SRAM"), (instance, pin, value)
        assert search(faults, fault_at(model, faults, "u_mem_bypass", "A1", 0))[1] == "SAT"
    finally:
        generate.FRAME = saved


# ----------------------------------------------------------------------------
# Solver patterns in the reference simulator
# ----------------------------------------------------------------------------
def test_solver_patterns_detect_their_targets(small):
    model, faults = small
    simulator = Simulator(model)
    generator = random.Random(3)
    inputs = [port for _, port, role in model.inputs if role == "data"]
    solved = 0
    for fault in faults.representatives:
        site, value = faults.signal_of(fault), faults.value_of(fault)
        for role in generate.TRIES:
            status, cube, _ = generate.FRAME.solve(site, value, role, 10000)
            if status != "SAT":
                continue
            pattern = generate.fill(model, role, cube, generator)
            state = generate.pattern_state(model, pattern)
            values = {port: int(bit) for port, bit in zip(inputs, pattern.inputs)}
            good = simulator.capture(state, values, pattern.port)
            bad = simulator.capture(state, values, pattern.port, (site, value))
            pairs = list(zip(good[0] + good[1], bad[0] + bad[1]))
            assert any(None not in pair and pair[0] != pair[1] for pair in pairs), \
                f"fault {fault} ({model.sites[faults.site_of(fault)]}) with {role}"
            solved += 1
    assert solved > 60


def test_cube_leaves_unneeded_bits_open(small):
    model, faults = small
    fault = fault_at(model, faults, "u_core_xor", "B", 0)
    status, cube, _ = generate.FRAME.solve(faults.signal_of(fault), 0, "clock_dsp", 10000)
    assert status == "SAT"
    assert len(cube) < len(model.flops) + 4


# ----------------------------------------------------------------------------
# Whole run, twice
# ----------------------------------------------------------------------------
def run(folder, threads):
    command = [sys.executable, str(Path(generate.__file__)), "--netlist", str(CASES / "small.v"),
               "--liberty", str(LIBERTY), "--sram-models", str(CASES), "--chains", str(CASES / "small_chains.tsv"),
               "--def", str(CASES / "small.def"), "--engine", f"{sys.executable} {Path(generate.__file__).parent}"
               "/reference.py", "--out", str(folder), "--seed", "7", "--threads", str(threads)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout


def test_rerun_gives_identical_outputs(tmp_path):
    run(tmp_path / "first", 2)
    run(tmp_path / "second", 2)
    run(tmp_path / "third", 1)
    for name in OUTPUTS:
        first = (tmp_path / "first" / name).read_bytes()
        assert first == (tmp_path / "second" / name).read_bytes(), name
    for name in ("patterns.txt", "faults.tsv"):
        assert (tmp_path / "first" / name).read_bytes() == (tmp_path / "third" / name).read_bytes(), name
    text = (tmp_path / "first" / "coverage.txt").read_text()
    assert "u_mem.u_macro" in text
    rows = [line.split("\t") for line in (tmp_path / "first" / "faults.tsv").read_text().splitlines()
            if line.startswith("fault")]
    assert len(rows) == 198
    assert {row[6] for row in rows} >= {"DT", "DC", "TI", "TM", "RE", "SO", "SC"}
    assert not [row for row in rows if row[6] == "UD"]
    assert "DC faults by the proof that the chain test detects them from every start state" in text
    assert "An AB fault counts as undetected" in text


def test_bad_netlist_stops_the_run(tmp_path):
    text = (CASES / "small.v").read_text().replace("sg13g2_inv_1 u_host_inv", "sg13g2_inv_9 u_host_inv")
    (tmp_path / "bad.v").write_text(text)
    command = [sys.executable, str(Path(generate.__file__)), "--netlist", str(tmp_path / "bad.v"),
               "--liberty", str(LIBERTY), "--sram-models", str(CASES), "--chains", str(CASES / "small_chains.tsv"),
               "--engine", "false", "--out", str(tmp_path / "out"), "--seed", "1", "--threads", "1"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "FAIL pattern generation: unknown cell sg13g2_inv_9" in result.stdout


def test_failing_engine_stops_the_run(tmp_path):
    command = [sys.executable, str(Path(generate.__file__)), "--netlist", str(CASES / "small.v"),
               "--liberty", str(LIBERTY), "--sram-models", str(CASES), "--chains", str(CASES / "small_chains.tsv"),
               "--engine", "false", "--out", str(tmp_path / "out"), "--seed", "1", "--threads", "1"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "fault simulator failed" in result.stdout


def test_unparsed_result_line_fails(tmp_path):
    path = tmp_path / "results.txt"
    path.write_text("result 1 DT 3\nresult 2 XX -\n")
    with pytest.raises(netlist.CheckError, match="unparsed result line"):
        generate.read_results(path, [1, 2])
    path.write_text("result 1 DT 3\n")
    with pytest.raises(netlist.CheckError, match="no result for 1 faults"):
        generate.read_results(path, [1, 2])


def test_chain_test_detection_needs_a_proof(tmp_path):
    path = tmp_path / "results.txt"
    path.write_text("result 1 DC 0 unload\nresult 2 DC 0 both-values\nresult 3 SA -\n")
    assert generate.read_results(path, [1, 2, 3]) == {1: ("DC", "0", "unload"), 2: ("DC", "0", "both-values"),
                                                      3: ("SA", "-", None)}
    for bad in ("result 1 DC 0", "result 1 DC 0 guessed", "result 1 DT 3 unload"):
        path.write_text(bad + "\n")
        with pytest.raises(netlist.CheckError, match="chain test detection without a proof"):
            generate.read_results(path, [1])


def test_aborted_faults_count_as_undetected():
    fault_coverage, test_coverage = generate.coverage({"DT": 80, "DC": 10, "AB": 10, "TI": 4, "TM": 1, "RE": 0})
    assert test_coverage == pytest.approx(90.0)
    assert fault_coverage == pytest.approx(100.0 * 90 / 105)
    assert generate.coverage({"DT": 80, "DC": 20, "TI": 5})[1] == pytest.approx(100.0)


def test_unparsed_pattern_line_fails(tmp_path):
    path = tmp_path / "patterns.txt"
    path.write_text("format spectrum_engine-patterns 1\npattern 0 flush\nload 0 0011\nscan 1\nend\n")
    with pytest.raises(netlist.CheckError, match="unparsed pattern line: scan 1"):
        generate.read_patterns(path)
