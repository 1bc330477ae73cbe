# ============================================================================
# test_sim_bench.py : pattern bench and fault check on the small netlist
# ============================================================================

import os
from pathlib import Path

import pytest

import chains
import pattern_sim
import stil

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases" / "atpg" / "sim"
NETLIST = CASES / "tiny.v"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
RECORD_SEEDS = [str(seed) for seed in range(21, 37)]


@pytest.fixture(scope="module")
def bench(tmp_path_factory):
    folder = tmp_path_factory.mktemp("bench")
    assert chains.main(["--netlist", str(NETLIST), "--liberty", str(LIBERTY), "--log", str(CASES / "tiny_place.log"),
                        "--out", str(folder / "chains.tsv")]) == 0
    common = ["--netlist", str(NETLIST), "--chains", str(folder / "chains.tsv"), "--liberty", str(LIBERTY),
              "--sram-models", str(SRAM_MODELS), "--macro", "RM_IHPSG13_1P_64x64_c2_bm_bist",
              "--build", str(folder), "--threads", "4"]
    assert pattern_sim.main(["make", *common, "--out", str(folder / "stimulus.txt"), "--count", "24",
                             "--reset-every", "4"]) == 0
    assert pattern_sim.main(["record", *common, "--patterns", str(folder / "stimulus.txt"),
                             "--out", str(folder / "recorded.txt"), "--seeds", *RECORD_SEEDS]) == 0
    return folder, common


def simulate(common, capsys, *extra):
    capsys.readouterr()
    status = pattern_sim.main(["run", *common, *extra])
    return status, capsys.readouterr().out


def edited_patterns(folder, name, change):
    pattern_set = stil.read_patterns(folder / "recorded.txt")
    change(pattern_set)
    stil.write_patterns(pattern_set, folder / name)
    return str(folder / name)


def flip(bit):
    return "1" if bit == "0" else "0"


# ----------------------------------------------------------------------------
# Pattern runs
# ----------------------------------------------------------------------------
def test_recorded_patterns_pass(bench, capsys):
    folder, common = bench
    status, out = simulate(common, capsys, "--patterns", str(folder / "recorded.txt"))
    assert status == 0, out
    assert "PASS pattern simulation: 24 patterns" in out and "0 and 0 differ" in out
    assert "pattern simulation: 0 compared bits differ between the runs" in out
    assert "random start: seed" not in out


def test_hand_derived_patterns_pass(bench, capsys):
    _, common = bench
    status, out = simulate(common, capsys, "--patterns", str(CASES / "tiny_patterns.txt"))
    assert status == 0, out
    assert "PASS pattern simulation: 5 patterns, 47 bits compared" in out


def test_flipped_unload_bit_fails(bench, capsys):
    folder, common = bench
    where = {}

    def change(pattern_set):
        pattern = next(item for item in pattern_set.patterns if item.kind == "capture" and
                       item.port == "clk_dsp" and item.unloads[0][0] != "X")
        bits = pattern.unloads[0]
        pattern.unloads[0] = flip(bits[0]) + bits[1:]
        where.update(number=pattern.number, expected=flip(bits[0]))

    path = edited_patterns(folder, "flipped.txt", change)
    status, out = simulate(common, capsys, "--patterns", path)
    assert status == 1
    assert (f"mismatch pattern {where['number']} chain 0 position 0 flop u_dsp.state_q[0]$_DFF_PP0_ "
            f"expected {where['expected']} got {flip(where['expected'])}") in out
    assert "pattern simulation: seed 1, patterns in file order: FAIL 1 of" in out
    assert "bits compared, 1 and 1 differ (seeds 1 and 2)" in out


def test_flipped_output_bit_fails(bench, capsys):
    folder, common = bench

    def change(pattern_set):
        pattern = next(item for item in pattern_set.patterns if item.kind == "capture" and item.outputs[1] != "X")
        pattern.outputs = pattern.outputs[0] + flip(pattern.outputs[1]) + pattern.outputs[2:]

    status, out = simulate(common, capsys, "--patterns", edited_patterns(folder, "output.txt", change))
    assert status == 1 and " output data_out[0] expected " in out


def test_scan_enable_held_high_fails(bench, capsys):
    folder, common = bench
    status, out = simulate(common, capsys, "--patterns", str(folder / "recorded.txt"), "--hold-scan-enable")
    assert status == 1
    assert "protocol: pattern 1 capture cycle: 1 clocks pulse, scan_en 1" in out
    assert "reset cycle: 0 clocks pulse, scan_en 1" in out
    assert "seed 1: mismatch pattern" in out


def test_memory_bit_marked_known_differs_between_runs(bench, capsys):
    folder, common = bench

    # Every masked bit of the recorded patterns depends on the SRAM
    def change(pattern_set):
        for pattern in pattern_set.patterns:
            pattern.unloads = {chain: bits.replace("X", "0") for chain, bits in pattern.unloads.items()}
            if pattern.kind == "capture":
                pattern.outputs = pattern.outputs.replace("X", "0")

    status, out = simulate(common, capsys, "--patterns", edited_patterns(folder, "known.txt", change))
    assert status == 1
    assert "known bit differs between the runs: pattern" in out
    assert "pattern simulation: 0 compared bits differ" not in out


def test_selection_of_patterns(bench, capsys):
    folder, common = bench
    status, out = simulate(common, capsys, "--patterns", str(folder / "recorded.txt"), "--select", "0,5,9")
    assert status == 0 and "PASS pattern simulation: 3 patterns" in out


def test_stil_is_simulated_again(bench, capsys, tmp_path):
    folder, common = bench
    assert stil.main(["write", "--patterns", str(folder / "recorded.txt"), "--chains", str(folder / "chains.tsv"),
                      "--out", str(tmp_path / "patterns.stil")]) == 0
    status, out = simulate(common, capsys, "--stil", str(tmp_path / "patterns.stil"))
    assert status == 0 and "PASS pattern simulation: 24 patterns" in out


def test_wrong_chain_description_stops_the_run(bench, capsys, tmp_path):
    folder, common = bench
    text = (folder / "chains.tsv").read_text().replace("\tclk_fabric\t", "\tclk_dsp\t")
    (tmp_path / "chains.tsv").write_text(text)
    arguments = [str(tmp_path / "chains.tsv") if item == str(folder / "chains.tsv") else item for item in common]
    status, out = simulate(arguments, capsys, "--patterns", str(folder / "recorded.txt"))
    assert status == 1 and "does not describe the netlist" in out


# ----------------------------------------------------------------------------
# Fault check
# ----------------------------------------------------------------------------
def tiny_faults(pattern_set):
    output = pattern_set.outputs.index("data_out[0]")
    dsp_captures = [item for item in pattern_set.patterns if item.kind == "capture" and item.port == "clk_dsp"]
    resets = [item for item in pattern_set.patterns if item.kind == "reset" and item.port == "rst_dsp_n"]
    observed = next(item for item in pattern_set.patterns if item.kind == "capture" and item.outputs[output] == "1")
    captured = next(item for item in dsp_captures if item.unloads[0][0] == "0")
    # A stuck reset net keeps a loaded 1 in a flip-flop that the reset clears
    cleared = next(item for item in resets if "1" in "".join(item.loads[0][position] for position in (0, 1, 2, 4)))
    return [("PORT", "data_out[0]", 0, "DT", observed.number),
            ("u_dsp.state_q[0]$_DFF_PP0_", "D", 1, "DT", captured.number),
            ("reset_buffer_dsp", "X", 1, "DT", cleared.number),
            ("u_dsp.state_q[1]$_DFF_PP0_", "Q", 0, "DC", 0),
            ("scan_out_driver", "Y", 0, "DC", 0),
            ("write_block", "B_N", 1, "RE", "-"),
            ("PORT", "test_mode", 1, "TM", "-"),
            ("u_memory.u_macro", "A_DIN[5]", 1, "SO", "-"),
            ("u_memory.u_macro", "A_DOUT[1]", 0, "SC", "-")]


def write_faults(path, faults):
    lines = ["# faults of the small netlist"]
    for identifier, (instance, pin, value, kind, pattern) in enumerate(faults, 1):
        lines.append("\t".join(["fault", str(identifier), instance, pin, str(value), str(identifier), kind,
                                str(pattern)]))
    path.write_text("\n".join(lines) + "\n")
    return str(path)


def check_faults(bench, capsys, faults):
    folder, common = bench
    capsys.readouterr()
    path = write_faults(folder / "faults.tsv", faults)
    status = pattern_sim.main(["faults", *common, "--patterns", str(folder / "recorded.txt"), "--faults", path])
    return status, capsys.readouterr().out


def test_fault_classes_agree(bench, capsys):
    folder, _ = bench
    status, out = check_faults(bench, capsys, tiny_faults(stil.read_patterns(folder / "recorded.txt")))
    assert status == 0, out
    assert "sample of 5 detected and 4 undetected faults" in out
    assert "PASS fault check: 9 faults, 9 agree" in out


def test_fault_wrongly_reported_detected_fails(bench, capsys):
    folder, _ = bench
    faults = tiny_faults(stil.read_patterns(folder / "recorded.txt"))
    faults[5] = ("write_block", "B_N", 1, "DT", faults[0][4])
    status, out = check_faults(bench, capsys, faults)
    assert status == 1
    assert "missed: 6 write_block/B_N stuck-at 1 DT" in out
    assert "FAIL fault check: 1 disagreements" in out


def test_fault_wrongly_reported_undetected_is_listed(bench, capsys):
    folder, _ = bench
    faults = tiny_faults(stil.read_patterns(folder / "recorded.txt"))
    faults[0] = ("PORT", "data_out[0]", 0, "UD", "-")
    status, out = check_faults(bench, capsys, faults)
    assert status == 0, out
    assert "pessimistic: 1 PORT/data_out[0] stuck-at 0 UD patterns all" in out
    assert "1 listed as pessimistic or start-state dependent" in out


def test_fault_wrongly_proved_undetectable_fails(bench, capsys):
    folder, _ = bench
    faults = tiny_faults(stil.read_patterns(folder / "recorded.txt"))
    faults[0] = ("PORT", "data_out[0]", 0, "TM", "-")
    status, out = check_faults(bench, capsys, faults)
    assert status == 1
    assert "proof contradicted: 1 PORT/data_out[0] stuck-at 0 TM patterns all" in out


def test_fault_on_an_unknown_instance_fails(bench, capsys):
    folder, _ = bench
    faults = tiny_faults(stil.read_patterns(folder / "recorded.txt"))
    faults[3] = ("u_dsp.no_such_flop", "Q", 0, "DC", 0)
    status, out = check_faults(bench, capsys, faults)
    assert status == 1 and "fault sites not in the netlist: u_dsp.no_such_flop/Q" in out


def test_draw_takes_every_undetected_class():
    pattern_set = stil.PatternSet("spectrum_engine", 1, [], [], [stil.Pattern(0, "flush"),
                                                                stil.Pattern(1, "capture", "clk_dsp")])
    faults = [pattern_sim.Fault(str(number), f"u_cell_{number}", "A", 0, str(number), kind, pattern)
              for number, (kind, pattern) in enumerate([("DT", "1")] * 300 + [("DC", "0")] * 30
                                                       + [("SO", "-")] * 1000 + [("TM", "-")] * 2)]
    sample = pattern_sim.draw(faults, pattern_set, 200, 50, 1)
    kinds = [fault.kind for fault in sample]
    assert kinds.count("DT") + kinds.count("DC") == 200
    assert kinds.count("TM") == 2 and kinds.count("SO") == 48
    assert sorted(fault.select for fault in sample) == list(range(1, 251))
