# ============================================================================
# test_chains_trace.py : chain description written and read back
# ============================================================================

import os
from pathlib import Path

import pytest

import chains

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases" / "atpg" / "sim"
NETLIST = CASES / "tiny.v"
LOG = CASES / "tiny_place.log"
LIBERTY = (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"
           / "sg13g2_stdcell_slow_1p08V_125C.lib")


@pytest.fixture(scope="module")
def described(tmp_path_factory):
    path = tmp_path_factory.mktemp("chains") / "chains.tsv"
    assert chains.main(["--netlist", str(NETLIST), "--liberty", str(LIBERTY), "--log", str(LOG),
                        "--out", str(path)]) == 0
    return path


def edited(source, target, change):
    lines = source.read_text().splitlines()
    target.write_text("\n".join(change(lines)) + "\n")
    return target


def check(path, capsys):
    status = chains.main(["--netlist", str(NETLIST), "--liberty", str(LIBERTY), "--check", str(path)])
    return status, capsys.readouterr().out


def test_trace_matches_the_case(described):
    traced = chains.read_chains(described)
    assert [(chain.clock, chain.length, chain.inversions) for chain in traced] == [("clk_dsp", 5, 1),
                                                                                   ("clk_fabric", 3, 0)]
    assert [inversions for _, inversions in traced[0].flops] == [0, 1, 1, 1, 1]
    assert traced[1].flops[2][0] == "u_fabric.count_q[2]$_DFF_PP0_"


def test_check_passes_on_its_own_description(described, capsys):
    status, out = check(described, capsys)
    assert status == 0 and "PASS chains" in out


def test_check_fails_on_a_swapped_pair(described, tmp_path, capsys):
    def swap(lines):
        first = next(index for index, line in enumerate(lines) if line.startswith("flop\t0\t2\t"))
        one, two = lines[first].split("\t"), lines[first + 1].split("\t")
        one[3], two[3] = two[3], one[3]
        lines[first], lines[first + 1] = "\t".join(one), "\t".join(two)
        return lines

    status, out = check(edited(described, tmp_path / "swapped.tsv", swap), capsys)
    assert status == 1
    assert "chain 0 position 2: u_dsp.state_q[3]$_DFFE_PP_" in out and "FAIL chains" in out


def test_check_fails_on_a_missing_flop(described, tmp_path, capsys):
    def drop(lines):
        lines = [line for line in lines if not line.startswith("flop\t1\t2\t")]
        return [line.replace("clk_fabric\t3\t", "clk_fabric\t2\t") for line in lines]

    status, out = check(edited(described, tmp_path / "missing.tsv", drop), capsys)
    assert status == 1 and "chain 1: length 2 described, 3 traced" in out


def test_check_fails_on_a_wrong_clock(described, tmp_path, capsys):
    def clock(lines):
        return [line.replace("\tclk_fabric\t", "\tclk_dsp\t") for line in lines]

    status, out = check(edited(described, tmp_path / "clock.tsv", clock), capsys)
    assert status == 1 and "chain 1: clock clk_dsp described, clk_fabric traced" in out


def test_check_fails_on_a_wrong_inversion(described, tmp_path, capsys):
    def invert(lines):
        return [line[:-1] + "0" if line.startswith("flop\t0\t1\t") else line for line in lines]

    status, out = check(edited(described, tmp_path / "inversion.tsv", invert), capsys)
    assert status == 1 and "chain 0 position 1" in out


def test_description_fails_on_a_wrong_log(tmp_path, capsys):
    log = tmp_path / "place.log"
    log.write_text(LOG.read_text().replace("3 flip-flops", "4 flip-flops"))
    status = chains.main(["--netlist", str(NETLIST), "--liberty", str(LIBERTY), "--log", str(log),
                          "--out", str(tmp_path / "chains.tsv")])
    out = capsys.readouterr().out
    assert status == 1 and "chain 1: 3 flip-flops traced, 4 in the log" in out
    assert not (tmp_path / "chains.tsv").exists()


def test_reader_fails_on_a_gap(described, tmp_path):
    path = edited(described, tmp_path / "gap.tsv",
                  lambda lines: [line for line in lines if not line.startswith("flop\t0\t3\t")])
    with pytest.raises(chains.CheckError, match="position 4, expected 3"):
        chains.read_chains(path)
