# ============================================================================
# test_front_model.py : netlist model, decomposition and collapsing tests
# ============================================================================

import itertools
import os
from pathlib import Path

import pytest

import netlist
from faults import FaultList
from netlist import CheckError

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "atpg"
LIBERTY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib" / \
    "sg13g2_stdcell_slow_1p08V_125C.lib"

# Reference truth tables
TRUTH = {
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), lambda a1, a2, b1: 1 - ((a1 & a2) | b1)),
    "sg13g2_a221oi_1": (("A1", "A2", "B1", "B2", "C1"),
                        lambda a1, a2, b1, b2, c1: 1 - ((a1 & a2) | (b1 & b2) | c1)),
    "sg13g2_o21ai_1": (("A1", "A2", "B1"), lambda a1, a2, b1: 1 - ((a1 | a2) & b1)),
    "sg13g2_mux2_1": (("A0", "A1", "S"), lambda a0, a1, s: a1 if s else a0),
    "sg13g2_nand2b_1": (("A_N", "B"), lambda a_n, b: 1 - ((1 - a_n) & b)),
    "sg13g2_nor2b_1": (("A", "B_N"), lambda a, b_n: 1 - (a | (1 - b_n))),
    "sg13g2_xnor2_1": (("A", "B"), lambda a, b: 1 - (a ^ b)),
    "sg13g2_nand3b_1": (("A_N", "B", "C"), lambda a_n, b, c: 1 - ((1 - a_n) & b & c)),
    "sg13g2_tiehi": ((), lambda: 1),
}


@pytest.fixture(scope="module")
def liberty():
    if not LIBERTY.is_file():
        raise AssertionError(f"no Liberty at {LIBERTY}")
    return netlist.read_liberty(LIBERTY)


def build(liberty_path=LIBERTY, netlist_path=CASES / "small.v", chains=CASES / "small_chains.tsv"):
    return netlist.build_model(netlist_path, liberty_path, CASES, chains, CASES / "small.def")


# ----------------------------------------------------------------------------
# Decomposition
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("cell", sorted(TRUTH))
def test_decomposition_matches_truth_table(liberty, cell):
    pins, reference = TRUTH[cell]
    output = next(pin for pin, (direction, _) in liberty[cell].items() if direction == "output")
    model = netlist.Model()
    signals = {pin: model.signal(pin) for pin in pins}
    signals[output] = model.signal(output)
    tree = netlist.parse_function(liberty[cell][output][1])
    netlist.Decomposer(model).emit(tree, signals, target=signals[output])
    for values in itertools.product((0, 1), repeat=len(pins)):
        fixed = {signals[pin]: value for pin, value in zip(pins, values)}
        result = netlist.constants(model, fixed)[signals[output]]
        assert result == reference(*values), f"{cell} at {dict(zip(pins, values))}"


def test_multiplexer_is_one_gate(liberty):
    model = netlist.Model()
    signals = {pin: model.signal(pin) for pin in ("A0", "A1", "S", "X")}
    netlist.Decomposer(model).emit(netlist.parse_function(liberty["sg13g2_mux2_1"]["X"][1]), signals,
                                   target=signals["X"])
    assert model.gates == [(signals["X"], "MUX", (signals["S"], signals["A0"], signals["A1"]))]


def test_unparsed_function_fails():
    with pytest.raises(CheckError, match="unbalanced Liberty function"):
        netlist.parse_function("(A*B")
    with pytest.raises(CheckError, match="unparsed Liberty function"):
        netlist.parse_function("A*B)")


# ----------------------------------------------------------------------------
# Model of the small netlist
# ----------------------------------------------------------------------------
def test_small_model_structure():
    model = build()
    assert len(model.flops) == 6
    assert len(model.clock_gates) == 1
    assert [len(sram.outputs) for sram in model.srams] == [2]
    assert [len(sram.inputs) for sram in model.srams] == [4]
    assert model.excluded == {"sg13g2_antennanp": 1, "sg13g2_decap_4": 1, "sg13g2_fill_1": 1, "sg13g2_fill_2": 1}
    assert not any(instance == "ANTENNA_1" for _, instance, _ in model.sites)
    roles = {port: role for _, port, role in model.inputs}
    assert roles["rst_fabric_n"] == "reset_fabric" and roles["scan_in[1]"] == "scan_in" and roles["a"] == "data"
    assert [chain.length for chain in model.chains] == [4, 2]
    assert [chain.inversions for chain in model.chains] == [0, 1]


def test_model_file_reads_back(tmp_path):
    model = build()
    netlist.write_model(model, tmp_path / "model.txt")
    again = netlist.read_model(tmp_path / "model.txt")
    assert again.gates == model.gates
    assert again.flops == model.flops
    assert again.sites == model.sites
    assert again.signal_count == model.signal_count


def test_branch_per_load_on_fanout():
    model = build()
    loads = [signal for signal, instance, pin in model.sites if instance in ("u_core_xor", "u_pad_or") and pin in
             ("B", "A")]
    assert len(set(loads)) == len(loads)


# ----------------------------------------------------------------------------
# Collapsing, counted by hand
# ----------------------------------------------------------------------------
def test_collapsing_counts():
    model = netlist.build_model(CASES / "collapse.v", LIBERTY, CASES, CASES / "collapse_chains.tsv")
    faults = FaultList(model)
    assert faults.count == 36
    assert len(faults.representatives) == 14
    site = {(instance, pin): index for index, (_, instance, pin) in enumerate(model.sites)}

    def same(first, second):
        return faults.representative[faults.fault_id(site[first[:2]], first[2])] == \
            faults.representative[faults.fault_id(site[second[:2]], second[2])]

    assert same(("PORT", "a", 0), ("u2", "Y", 0))
    assert same(("u3", "A", 1), ("PORT", "y", 0))
    assert not same(("u3", "A", 0), ("u2", "Y", 0))
    assert same(("u4", "A", 1), ("PORT", "y2", 1))


# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
def variant(tmp_path, old, new):
    text = (CASES / "small.v").read_text()
    assert old in text
    path = tmp_path / "variant.v"
    path.write_text(text.replace(old, new, 1))
    return path


def test_unknown_cell_fails(tmp_path):
    path = variant(tmp_path, "sg13g2_nor2_1 u_host_nor", "sg13g2_nor9_1 u_host_nor")
    with pytest.raises(CheckError, match="unknown cell sg13g2_nor9_1"):
        build(netlist_path=path)


def test_unparsed_statement_fails(tmp_path):
    path = variant(tmp_path, " sg13g2_tiehi tie_sync", " assign z = a & b;\n sg13g2_tiehi tie_sync")
    with pytest.raises(CheckError, match="unparsed statement"):
        build(netlist_path=path)


def test_reset_from_flop_in_test_mode_fails(tmp_path):
    path = variant(tmp_path, ".S(test_mode)", ".S(scan_en)")
    model = build(netlist_path=path)
    with pytest.raises(CheckError, match="RESET_B of u_core.f0_q depends on flop u_sync.stage_q"):
        netlist.check_test_mode(model)


def test_clock_from_flop_in_test_mode_fails(tmp_path):
    path = variant(tmp_path, ".CLK(clk_fabric),\n    .D(g1d)", ".CLK(f0),\n    .D(g1d)")
    model = build(netlist_path=path)
    with pytest.raises(CheckError, match="CLK of u_host.g1_q depends on flop u_core.f0_q"):
        netlist.check_test_mode(model)


def test_good_netlist_passes_test_mode_check():
    netlist.check_test_mode(build())


def test_flop_missing_from_chains_fails(tmp_path):
    chains = tmp_path / "chains.tsv"
    chains.write_text("".join(line + "\n" for line in (CASES / "small_chains.tsv").read_text().splitlines()
                              if "u_host.g1_q" not in line).replace("clk_fabric\t2", "clk_fabric\t1"))
    with pytest.raises(CheckError, match="flop u_host.g1_q lies on no chain"):
        build(chains=chains)


def test_unparsed_model_line_fails(tmp_path):
    path = tmp_path / "model.txt"
    netlist.write_model(build(), path)
    path.write_text(path.read_text() + "wire 3 4\n")
    with pytest.raises(CheckError, match="unparsed model line: wire 3 4"):
        netlist.read_model(path)


def test_unparsed_chains_line_fails(tmp_path):
    path = tmp_path / "chains.tsv"
    path.write_text((CASES / "small_chains.tsv").read_text() + "flop 1 2\n")
    with pytest.raises(CheckError, match="unparsed chains line"):
        netlist.read_chains(path)
