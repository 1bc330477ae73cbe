# ============================================================================
# test_stil_round_trip.py : STIL written, read back and corrupted
# ============================================================================

import random

import pytest

import chains
import stil

INPUTS = ["valid", "data_in[0]", "data_in[1]", "data_in[2]", "data_in[3]"]
OUTPUTS = ["ready", "data_out[0]", "data_out[1]"]


@pytest.fixture(scope="module")
def case(tmp_path_factory):
    folder = tmp_path_factory.mktemp("stil")
    described = [chains.Chain(0, "scan_in[0]", "scan_out[0]", "clk_dsp", 1,
                              [("u_dsp.state_q[0]$_DFF_PP0_", 0), ("u_dsp.state_q[1]$_DFF_PP0_", 1),
                               ("u_dsp.state_q[2]$_DFFE_PP0P_", 1), ("u_dsp.state_q[3]$_DFFE_PP_", 0),
                               ("u_dsp.state_q[4]$_DFF_PP0_", 0)]),
                 chains.Chain(1, "scan_in[1]", "scan_out[1]", "clk_fabric", 0,
                              [("u_fabric.count_q[0]$_DFF_PP0_", 0), ("u_fabric.count_q[1]$_DFF_PP0_", 0),
                               ("u_fabric.count_q[2]$_DFF_PP0_", 0)])]
    chains.write_chains(described, folder / "chains.tsv", "test")
    generator = random.Random(5)
    patterns = stil.PatternSet("spectrum_engine", 5, INPUTS, OUTPUTS)
    flush = {chain.index: ("0011" * 2)[: chain.length] for chain in described}
    patterns.patterns.append(stil.Pattern(0, "flush", "", dict(flush), "", "", dict(flush)))
    for number, (kind, port) in enumerate([("capture", "clk_dsp"), ("capture", "clk_fabric"),
                                           ("reset", "rst_fabric_n"), ("capture", "clk_dsp"),
                                           ("reset", "rst_dsp_n")], 1):
        def bits(count, alphabet):
            return "".join(generator.choice(alphabet) for _ in range(count))

        patterns.patterns.append(stil.Pattern(
            number, kind, port, {chain.index: bits(chain.length, "01") for chain in described}, bits(5, "01"),
            bits(3, "01X") if kind == "capture" else "XXX",
            {chain.index: bits(chain.length, "01X") for chain in described}))
    stil.write_patterns(patterns, folder / "patterns.txt")
    assert stil.main(["write", "--patterns", str(folder / "patterns.txt"), "--chains", str(folder / "chains.tsv"),
                      "--out", str(folder / "patterns.stil")]) == 0
    return folder, described, patterns


def test_write_and_read_give_the_same_patterns(case):
    folder, described, patterns = case
    back, back_chains, signals = stil.read_stil(folder / "patterns.stil")
    assert stil.compare_patterns(patterns, back) == []
    assert back == patterns
    assert chains.compare(back_chains, described) == []
    assert signals.clocks == ["clk_dsp", "clk_fabric"] and signals.resets == ["rst_dsp_n", "rst_fabric_n"]


def test_reader_writes_patterns_txt(case, tmp_path):
    folder, _, _ = case
    assert stil.main(["read", "--stil", str(folder / "patterns.stil"), "--patterns-out", str(tmp_path / "back.txt"),
                      "--chains-out", str(tmp_path / "chains.tsv"), "--compare", str(folder / "patterns.txt")]) == 0
    assert chains.read_chains(tmp_path / "chains.tsv")[0].flops[1] == ("u_dsp.state_q[1]$_DFF_PP0_", 1)


def test_scan_data_are_pin_values(case):
    folder, _, patterns = case
    text = (folder / "patterns.stil").read_text()
    # chain 0 load 00110 with inversions 0 1 1 0 0, shifted from the last cell
    assert '"pattern_0": Call "load_unload" {\n    "scan_in[0]" = 01010;\n    "scan_in[1]" = 00100;' in text
    # flush unload: value ^ chain inversion ^ cell inversion, last cell first
    assert '"scan_out[0]" = HLHLH;\n    "scan_out[1]" = HLLXX;' in text


CORRUPTIONS = {
    "missing brace": (lambda text: text[: text.rstrip().rfind("}")], "missing '}'"),
    "strobe time": (lambda text: text.replace("'28ns'", "'25ns'"), "Timing differs"),
    "scan_en in capture": (lambda text: text.replace('"capture_clk_dsp" {\n    W "test_cycle";\n    C { "clocks" = '
                                                     '\\r2 0; "resets" = \\r2 1; "scan_enable" = 0;',
                                                     '"capture_clk_dsp" {\n    W "test_cycle";\n    C { "clocks" = '
                                                     '\\r2 0; "resets" = \\r2 1; "scan_enable" = 1;'),
                           "Procedures differs"),
    "unknown statement": (lambda text: text.replace('  W "test_cycle";\n  "pattern_0"',
                                                    '  W "test_cycle";\n  Loop 2 { }\n  "pattern_0"'),
                          "expected a Call"),
    "short scan data": (lambda text: text.replace('"scan_in[0]" = 01010;', '"scan_in[0]" = 0101;'),
                        "scan_in\\[0\\] data is not 5"),
    "bad character": (lambda text: text.replace('"valid" In;', '"valid" In; @'), "unexpected character"),
    "missing semicolon": (lambda text: text.replace("ScanLength 5;", "ScanLength 5"), "chain_0"),
    "unknown procedure": (lambda text: text.replace('Call "capture_clk_fabric" {', 'Call "capture_clk_other" {'),
                          "unknown procedure"),
    "second unload of a flush": (lambda text: text.replace('"scan_out[0]" = HLHLH;', '"scan_out[0]" = HLHLL;'),
                                 "flush unload differs"),
    "missing final unload": (lambda text: text.replace('"final_unload": ', '"pattern_9": '),
                             "without the final_unload"),
}


@pytest.mark.parametrize("name", sorted(CORRUPTIONS))
def test_corrupted_stil_fails(case, tmp_path, name):
    folder, _, _ = case
    change, message = CORRUPTIONS[name]
    text = (folder / "patterns.stil").read_text()
    corrupted = change(text)
    assert corrupted != text
    (tmp_path / "bad.stil").write_text(corrupted)
    with pytest.raises(stil.StilError, match=message):
        stil.read_stil(tmp_path / "bad.stil")


def test_lost_inversion_marker_fails_the_read_back(case, tmp_path):
    folder, _, _ = case
    text = (folder / "patterns.stil").read_text().replace('! "u_dsp.state_q[1]', '"u_dsp.state_q[1]')
    (tmp_path / "bad.stil").write_text(text)
    back, back_chains, _ = stil.read_stil(tmp_path / "bad.stil")
    assert chains.compare(back_chains, chains.read_chains(folder / "chains.tsv"))
