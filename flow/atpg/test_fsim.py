# ============================================================================
# test_fsim.py : fault simulator checks on small circuits
# ============================================================================
"""Builds fsim into a temporary folder and runs it on the hand-written
circuits of tests/cases/atpg/engine and on small circuits generated here
from a fixed seed. The generated circuits are also simulated by a plain
Python model of the same capture and shift semantics, one full evaluation
a fault, and the two must agree fault by fault."""

import os
import random
import subprocess
from concurrent.futures import ThreadPoolExecutor

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(os.path.dirname(HERE)), "tests", "cases", "atpg", "engine")
SOURCES = sorted(name for name in os.listdir(HERE) if name.startswith("fsim") and name.endswith(".cpp"))
COMPILE = ["g++", "-std=c++17", "-O2", "-pthread"]


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

@pytest.fixture(scope="session")
def fsim(tmp_path_factory):
    folder = tmp_path_factory.mktemp("fsim")

    def compile_one(source):
        target = str(folder / (source[:-4] + ".o"))
        subprocess.run(COMPILE + ["-c", os.path.join(HERE, source), "-o", target], check=True)
        return target

    with ThreadPoolExecutor(max_workers=4) as pool:
        objects = list(pool.map(compile_one, SOURCES))
    binary = str(folder / "fsim")
    subprocess.run(COMPILE + objects + ["-o", binary], check=True)
    return binary


def case(name):
    return os.path.join(CASES, name)


def run(binary, *arguments):
    return subprocess.run([binary] + [str(a) for a in arguments], capture_output=True, text=True, timeout=120)


def simulate(binary, folder, model, faults, patterns, *extra):
    results = folder / "results.txt"
    output = folder / "out_patterns.txt"
    done = run(binary, "simulate", "--model", model, "--faults", faults, "--patterns", patterns, "--threads", 1,
               "--results", results, "--patterns-out", output, *extra)
    assert done.returncode == 0, done.stderr
    return read_results(results), read_patterns(output)


def read_results(path):
    results = {}
    for line in open(path):
        fields = line.split()
        assert fields[0] == "result" and len(fields) == (5 if fields[2] == "DC" else 4), line
        results[fields[1]] = tuple(fields[2:])
    return results


def read_patterns(path):
    patterns = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "pattern":
            patterns.append({"kind": fields[2:], "load": {}, "unload": {}, "in": "", "out": ""})
        elif fields[0] in ("load", "unload"):
            patterns[-1][fields[0]][int(fields[1])] = fields[2]
        elif fields[0] in ("in", "out"):
            patterns[-1][fields[0]] = fields[1] if len(fields) > 1 else ""
    return patterns


def write_text(folder, name, text):
    path = folder / name
    path.write_text(text)
    return path


def patterns_text(header, body):
    return header + "".join(
        f"pattern {n} {kind}\n" + "".join(f"load {c} {bits}\n" for c, bits in enumerate(loads)) +
        (f"in {inputs}\n" if inputs is not None else "") + "end\n"
        for n, (kind, loads, inputs) in enumerate(body))


BASIC_HEADER = "format spectrum_engine-patterns 1\ndesign basic\nlength 4\ninputs a b c\noutputs y\n"
BASIC_FLUSH = ("flush", ["0011"], None)


# ----------------------------------------------------------------------------
# Hand-written circuits
# ----------------------------------------------------------------------------

def test_basic_expected_values(fsim, tmp_path):
    """Expected values of the basic circuit, worked out by hand."""
    _, patterns = simulate(fsim, tmp_path, case("basic.model"), case("basic.faults"), case("basic.patterns"))
    assert [p["unload"][0] for p in patterns] == ["0011", "1101", "0000", "00X0", "1010"]
    assert [p["out"] for p in patterns[1:]] == ["0", "X", "0", "0"]


def test_and_input_fault_detected(fsim, tmp_path):
    """a & b into r0: a stuck-at-0 is found by the pattern with a = b = 1
    and missed by one with a = 0."""
    results, _ = simulate(fsim, tmp_path, case("basic.model"), case("basic.faults"), case("basic.patterns"))
    assert results["1"] == ("DT", "1")
    assert results["2"] == ("DT", "1")
    inactive = write_text(tmp_path, "inactive.patterns", patterns_text(
        BASIC_HEADER, [BASIC_FLUSH, ("capture clk_dsp", ["1010"], "010")]))
    results, _ = simulate(fsim, tmp_path, case("basic.model"), case("basic.faults"), inactive)
    assert results["1"] == ("UD", "-")


def test_redundant_fault_undetected(fsim, tmp_path):
    """a | (a & b) into r1: b stuck at either value on the AND is redundant
    and stays undetected under every input and load, while a stuck-at-1 on
    the same AND is found."""
    body = [BASIC_FLUSH]
    for load in range(16):
        for inputs in range(8):
            body.append(("capture clk_dsp", [format(load, "04b")], format(inputs, "03b")))
    exhaustive = write_text(tmp_path, "exhaustive.patterns", patterns_text(BASIC_HEADER, body))
    faults = write_text(tmp_path, "and2.faults", open(case("basic.faults")).read() + "fault 14 33 1\n")
    results, _ = simulate(fsim, tmp_path, case("basic.model"), faults, exhaustive)
    assert results["3"] == ("UD", "-")
    assert results["4"] == ("UD", "-")
    assert results["14"][0] == "DT"


def test_sram_output_masks_bit(fsim, tmp_path):
    """r2 takes an SRAM output & c: with c = 1 the unload bit is X and c
    stuck-at-0 is not counted; c stuck-at-1 with c = 0 turns a known 0
    into X (PT). With the SRAM replaced by c itself the bit is known and
    the fault is found."""
    results, patterns = simulate(fsim, tmp_path, case("basic.model"), case("basic.faults"), case("basic.patterns"))
    assert patterns[3]["unload"][0] == "00X0"
    assert results["6"] == ("UD", "-")
    assert results["5"] == ("PT", "1")
    text = open(case("basic.model")).read().replace("sram m0 outputs 39 inputs 40", "gate 39 BUF 40")
    model = write_text(tmp_path, "no_sram.model", text)
    results, patterns = simulate(fsim, tmp_path, model, case("basic.faults"), case("basic.patterns"))
    assert patterns[3]["unload"][0] == "0010"
    assert results["6"] == ("DT", "3")


def test_clock_gate_and_clock_logic(fsim, tmp_path):
    """With en = 0, r1 behind the clock gate and r3 behind clk & en hold
    while r2 toggles; with en = 1 r2's clock pin stays high and it holds.
    GATE stuck-at-1, the enable into r2's clock stuck-at-1 (its clock pin
    then never falls) and clk & en stuck-at-0 (seen only with the clock
    high) are found; without the pattern with en = 0, GATE stuck-at-1 is
    missed."""
    results, patterns = simulate(fsim, tmp_path, case("clock_gate.model"), case("clock_gate.faults"),
                                 case("clock_gate.patterns"))
    assert patterns[1]["unload"][0] == "1110"
    assert patterns[2]["unload"][0] == "0001"
    assert results["g1"] == ("DT", "1")
    assert results["g0"] == ("DT", "2")
    assert results["s1"] == ("DT", "1")
    assert results["e1"] == ("DT", "1")
    assert results["m0"] == ("DT", "2")
    text = open(case("clock_gate.patterns")).read()
    only_enabled = write_text(tmp_path, "enabled.patterns", text[:text.index("pattern 1")] +
                              text[text.index("pattern 2"):].replace("pattern 2", "pattern 1"))
    results, _ = simulate(fsim, tmp_path, case("clock_gate.model"), case("clock_gate.faults"), only_enabled)
    assert results["g1"] == ("UD", "-")


def test_clock_gate_enable_fault_in_shift(fsim, tmp_path):
    """SCE stuck-at-0 on the clock gate freezes r1 in shift: the chain test
    finds it where the load holds both values (whatever r1 held at the
    start) and cannot where the load is all 0."""
    results, _ = simulate(fsim, tmp_path, case("clock_gate.model"), case("clock_gate.faults"),
                          case("clock_gate.patterns"))
    assert results["s0"][:2] == ("DC", "0")
    text = open(case("clock_gate.patterns")).read().replace("load 0 0011", "load 0 0000")
    zeros = write_text(tmp_path, "zeros.patterns", text)
    results, _ = simulate(fsim, tmp_path, case("clock_gate.model"), case("clock_gate.faults"), zeros)
    assert results["s0"] == ("SA", "-")


def test_reset_pattern_detects_reset_pin(fsim, tmp_path):
    """RESET_B stuck-at-1 on r0 is found by the reset pattern and by no
    capture pattern. y stuck-at-0 shows only in the reset pattern, whose
    outputs are not compared."""
    results, _ = simulate(fsim, tmp_path, case("basic.model"), case("basic.faults"), case("basic.patterns"))
    assert results["7"] == ("DT", "2")
    assert results["15"] == ("UD", "-")
    text = open(case("basic.patterns")).read().replace("pattern 2 reset rst_dsp_n", "pattern 2 capture clk_dsp")
    no_reset = write_text(tmp_path, "no_reset.patterns", text)
    results, _ = simulate(fsim, tmp_path, case("basic.model"), case("basic.faults"), no_reset)
    assert results["7"] == ("UD", "-")


def test_chain_test_and_scan_enable_faults(fsim, tmp_path):
    """The chain test finds a stuck scan link into r1 and r1's scan enable
    stuck-at-0 (r1 then takes a | (a & b) = 0); r3's scan enable stuck-at-0
    acts in shift but r3's D is its SCD, so it stays SA. r0's scan enable
    stuck-at-1 does not act in shift and is found by a capture."""
    results, patterns = simulate(fsim, tmp_path, case("basic.model"), case("basic.faults"), case("basic.patterns"))
    assert patterns[0]["unload"][0] == patterns[0]["load"][0]
    assert results["9"][:2] == ("DC", "0")
    assert results["10"][:2] == ("DC", "0")
    assert results["11"][:2] == ("DC", "0")
    assert results["12"] == ("SA", "-")
    assert results["8"] == ("DT", "1")


def test_unusual_scan_paths(fsim, tmp_path):
    """bypass stuck-at-1 shortens the chain: found with load 001, not with
    111, where only the bit shifted in during the unload (unknown) would
    differ. A stuck input of the scan multiplexer acts in shift. x reaches
    p2's scan data only through both AND inputs: x stuck-at-1 acts in shift,
    one branch alone does not. SCE of a clock gate that drives nothing acts
    in shift and cannot be seen.

    rst_dsp_n stuck-at-0 into a flop leaves its reset to scan_in (p0, p2)
    or to scan_in | q0 (p1): p0 goes to 0 as scan_in falls at the start of
    a cycle and p1 takes that 0 at the edge; p2 stays at 0 through an edge
    while scan_in is 0; p1 is reset right after an edge at which q0 falls
    while scan_in is 0. The chain test sees each with load 001 or 011 and
    none with 111."""
    def run_with(load):
        patterns = write_text(tmp_path, f"load_{load}.patterns", open(case("scan_path.patterns")).read().replace(
            "load 0 001", "load 0 " + load))
        return simulate(fsim, tmp_path, case("scan_path.model"), case("scan_path.faults"), patterns)[0]

    results = run_with("001")
    assert results["b1"][:2] == ("DC", "0")
    assert results["m0"][:2] == ("DC", "0")
    assert results["x1"] == ("SA", "-")
    assert results["xa1"] == ("UD", "-")
    assert results["u0"] == ("SA", "-")
    assert results["q0"][:2] == ("DC", "0")
    assert results["r0"][:2] == ("DC", "0")
    assert run_with("011")["s0"][:2] == ("DC", "0")
    results = run_with("111")
    assert results["b1"] == ("SA", "-")
    assert all(results[name] == ("SA", "-") for name in ("q0", "r0", "s0"))


def test_enables_that_follow_flops(fsim, tmp_path):
    """A flop on no chain takes D in shift: the constant into rc acts in
    shift through ra's scan enable, and ra then takes its D (1), which the
    chain test sees. rb's scan enable stuck-at-0 makes it hold what it
    held at the start, found from both starting values. The constant into
    re acts through the clock gate's SCE; rb then keeps what it held, which
    the chain test sees only with GATE evaluated."""
    results, _ = simulate(fsim, tmp_path, case("enable_flop.model"), case("enable_flop.faults"),
                          case("enable_flop.patterns"))
    assert results["c0"][:2] == ("DC", "0")
    assert results["h0"][:2] == ("DC", "0")
    results, _ = simulate(fsim, tmp_path, case("enable_gate.model"), case("enable_gate.faults"),
                          case("enable_gate.patterns"))
    assert results["e0"][:2] == ("DC", "0")



def test_unload_argument_on_loops(fsim, tmp_path):
    """r1's scan enable stuck at 0 closes a loop of four flops, which
    carries 0011 unchanged from a start state that holds it: the chain test
    misses the fault from that state, so no proof may claim it. s1's loop
    of three cannot repeat 0011, and only the argument from the unload
    shows that. t1's enable fault also cuts t3 out of the scan path, so
    the unload says nothing of t3, and t2, t4 and t5 close a loop of four.
    v0's enable fault also clears v1 while the clock is low wherever its
    expected value is 0, so the unload says nothing of v0 and is right from
    every start. The reference agrees from the 64 start states of each
    chain (16 for v0 to v3)."""
    results, _ = simulate(fsim, tmp_path, case("unload_loop.model"), case("unload_loop.faults"),
                          case("unload_loop.patterns"))
    assert results["l4"] == ("SA", "-")
    assert results["l3"] == ("DC", "0", "unload")
    assert results["lt"] == ("SA", "-")
    assert results["lr"] == ("SA", "-")

    reference = Reference(open(case("unload_loop.model")).read())
    load = [[0, 0, 1, 1, 0, 0]] * 3 + [[0, 0, 1, 1]] * 2
    for site, chain, found in ((23, 0, "everywhere but"), (24, 1, "everywhere"), (36, 2, "everywhere but"),
                               (49, 3, "nowhere")):
        flops = reference.chains[chain]
        starts = 1 << len(flops)
        jobs = [(site, 0, {f: (start >> k) & 1 for k, f in enumerate(flops)}) for start in range(starts)]
        detected, _ = reference.chain_test(load, jobs)
        seen = "everywhere" if detected == (1 << starts) - 1 else "nowhere" if detected == 0 else "everywhere but"
        assert seen == found, (site, bin(detected).count("1"))


def test_clock_that_cannot_move_has_no_edge(fsim, tmp_path):
    """The clock gate's clock input stuck at 1 never opens its latch, so
    c1 to c3 hold whatever they and the latch held: the chain test finds it
    from both values of c3, although their clock pins are X. The reference
    agrees from all 32 starts of the four flops and the latch."""
    results, _ = simulate(fsim, tmp_path, case("steady_clock.model"), case("steady_clock.faults"),
                          case("steady_clock.patterns"))
    assert results["k1"] == ("DC", "0", "both-values")
    assert results["k0"][:2] == ("DC", "0")
    reference = Reference(open(case("steady_clock.model")).read())
    jobs = [(13, 1, {**{f: (start >> f) & 1 for f in range(4)}, ("latch", 16): start >> 4}) for start in range(32)]
    detected, _ = reference.chain_test([[0, 0, 1, 1]], jobs)
    assert detected == (1 << 32) - 1


def test_reverse_compaction(fsim, tmp_path):
    """Two equal capture patterns: reverse compaction keeps the later one,
    renumbered 1. A pattern that finds a subset of what a later one finds is
    dropped. Patterns that find different faults are all kept."""
    equal = write_text(tmp_path, "equal.patterns", patterns_text(
        BASIC_HEADER, [BASIC_FLUSH, ("capture clk_dsp", ["1010"], "110"), ("capture clk_dsp", ["1010"], "110")]))
    results, patterns = simulate(fsim, tmp_path, case("basic.model"), case("basic.faults"), equal, "--reverse-compact")
    assert len(patterns) == 2
    assert results["1"] == ("DT", "1")
    wider = write_text(tmp_path, "wider.patterns", patterns_text(
        BASIC_HEADER, [BASIC_FLUSH, ("capture clk_dsp", ["1111"], "110"), ("capture clk_dsp", ["0000"], "110")]))
    faults = write_text(tmp_path, "some.faults", "".join(
        line for line in open(case("basic.faults")) if line.split()[1] in ("1", "2", "13")))
    results, patterns = simulate(fsim, tmp_path, case("basic.model"), faults, wider, "--reverse-compact")
    assert [p["load"][0] for p in patterns] == ["0011", "0000"]
    assert results["1"] == ("DT", "1") and results["13"] == ("DT", "1")
    different = write_text(tmp_path, "different.patterns", patterns_text(
        BASIC_HEADER, [BASIC_FLUSH, ("capture clk_dsp", ["1010"], "110"), ("reset rst_dsp_n", ["1111"], "000")]))
    results, patterns = simulate(fsim, tmp_path, case("basic.model"), case("basic.faults"), different,
                                 "--reverse-compact")
    assert len(patterns) == 3
    assert results["1"] == ("DT", "1")
    assert results["7"] == ("DT", "2")


def test_good_recomputes_expected_values(fsim, tmp_path):
    """good writes the same expected values as simulate."""
    _, expected = simulate(fsim, tmp_path, case("basic.model"), case("basic.faults"), case("basic.patterns"))
    output = tmp_path / "good.txt"
    done = run(fsim, "good", "--model", case("basic.model"), "--patterns", case("basic.patterns"),
               "--patterns-out", output)
    assert done.returncode == 0, done.stderr
    assert read_patterns(output) == expected


# ----------------------------------------------------------------------------
# Failures
# ----------------------------------------------------------------------------

def run_model(fsim, tmp_path, old, new):
    text = open(case("basic.model")).read()
    assert old in text
    model = write_text(tmp_path, "bad.model", text.replace(old, new))
    return run(fsim, "simulate", "--model", model, "--faults", case("basic.faults"), "--patterns",
               case("basic.patterns"), "--threads", 1, "--results", tmp_path / "results.txt")


def test_unchanged_model_passes(fsim, tmp_path):
    assert run_model(fsim, tmp_path, "gate 36 AND 31 34", "gate 36 AND 31 34").returncode == 0


@pytest.mark.parametrize("old, new, message", [
    ("gate 36 AND 31 34", "gate 36 AND 31", "bad.model:44: wrong input count for AND"),
    ("gate 36 AND 31 34", "gate 36 AND 31 44", "bad.model:44: signal 44 out of range"),
    ("gate 36 AND 31 34", "gate 36 AND3 31 34", "bad.model:44: unknown gate op"),
    ("gate 36 AND 31 34", "gate 36 AND 31 3x", "bad.model:44: not an integer: 3x"),
    ("input 9 c data", "input 9 c control", "bad.model:16: unknown input role"),
    ("format spectrum_engine-model 1", "format spectrum_engine-model 2", "bad.model:4: expected 'format"),
    ("flop r0 0 0 10", "flop r0 -2 0 10", "bad.model:52: bad chain index"),
    ("flop r3 0 3 13", "flop r3 0 2 13", "flop r3 shares chain 0 position 2"),
    ("chain 0 4 6 29 0", "chain 0 4 6 29 2", "bad.model:56: inversions must be 0 or 1"),
    ("gate 43 BUF 12\n", "", "signal 43 has no driver"),
    ("gate 43 BUF 12", "gate 43 BUF 12\ngate 43 BUF 11", "bad.model:52: signal 43 has a second driver"),
    ("site 31 u_and1 A", "sight 31 u_and1 A", "bad.model:57: unknown record"),
    ("gate 37 AND 33 35", "gate 37 AND 33 38", "combinational loop through signal 3"),
])
def test_malformed_model(fsim, tmp_path, old, new, message):
    done = run_model(fsim, tmp_path, old, new)
    assert done.returncode == 2
    assert message in done.stderr


def test_cut_chain(fsim, tmp_path):
    """r2's scan data tied low: the fault-free chain test cannot unload its
    load, which names the chain and a position."""
    done = run_model(fsim, tmp_path, "gate 27 BUF 11", "gate 27 CONST0")
    assert done.returncode == 1
    assert "chain 0: position 2 does not follow position 1 in shift" in done.stderr
    assert "chain 0 position 3: the fault-free chain test unloads 0 where 1 was loaded (2 of 4" in done.stderr


def test_chain_inversions_differ(fsim, tmp_path):
    done = run_model(fsim, tmp_path, "chain 0 4 6 29 0", "chain 0 4 6 29 1")
    assert done.returncode == 1
    assert "chain 0: the model gives 1 inversions, the shift path has 0" in done.stderr


@pytest.mark.parametrize("old, new, message", [
    ("in 110", "in 11", "bad.patterns:12: expected 3 bits, found 2"),
    ("in 110", "in 1X0", "bad.patterns:12: bad bit 'X'"),
    ("in 110\n", "", "bad.patterns:12: pattern has no in record"),
    ("load 0 1010", "load 0 10X0", "bad.patterns:11: bad bit 'X'"),
    ("length 4", "length 5", "bad.patterns:4: length differs from the model's longest chain (4)"),
    ("pattern 2 reset", "pattern 3 reset", "bad.patterns:14: expected pattern 2"),
    ("inputs a b c", "inputs a b d", "bad.patterns:5: port d is not a data port of the model"),
    ("capture clk_dsp", "capture clk_fast", "bad.patterns:10: port clk_fast is not a clock input"),
    ("pattern 0 flush", "pattern 0 capture clk_dsp", "bad.patterns:7: pattern 0 must be the flush pattern"),
])
def test_malformed_pattern_file(fsim, tmp_path, old, new, message):
    text = open(case("basic.patterns")).read()
    assert old in text
    patterns = write_text(tmp_path, "bad.patterns", text.replace(old, new, 1))
    done = run(fsim, "good", "--model", case("basic.model"), "--patterns", patterns, "--patterns-out",
               tmp_path / "out.txt")
    assert done.returncode == 2
    assert message in done.stderr


# ----------------------------------------------------------------------------
# Generated circuits
# ----------------------------------------------------------------------------

OPS = ["AND", "OR", "NAND", "NOR", "XOR", "XNOR", "MUX", "NOT", "BUF"]


def generate_model(seed, chain_lengths=(7, 5, 6), logic=110):
    """Three chains (two on clk_dsp, one on clk_fabric), a flop on no
    chain, a clock gate per clock, resets through the test-mode gating,
    inverting scan links, scan links through a multiplexer on a data input,
    clock and reset pins with logic that is off in shift, an SRAM and
    random logic over the flops and data inputs."""
    rng = random.Random(seed)
    lines = []
    count = 0

    def signal():
        nonlocal count
        count += 1
        return count - 1

    def gate(op, *inputs):
        out = signal()
        lines.append(" ".join(["gate", str(out), op] + [str(i) for i in inputs]))
        return out

    def port(name, role):
        sig = signal()
        lines.append(f"input {sig} {name} {role}")
        return sig

    clocks = [port("clk_dsp", "clock_dsp"), port("clk_fabric", "clock_fabric")]
    scan_enable = port("scan_en", "scan_en")
    test_mode = port("test_mode", "test_mode")
    resets = [port("rst_dsp_n", "reset_dsp"), port("rst_fabric_n", "reset_fabric")]
    scan_ins = [port(f"scan_in[{c}]", "scan_in") for c in range(len(chain_lengths))]
    data = [port(f"d[{i}]", "data") for i in range(6)]

    flops = [[signal() for _ in range(length)] for length in chain_lengths]
    loose = signal()
    sram_outputs = [signal(), signal()]
    pool = [q for chain in flops for q in chain] + data + sram_outputs + [loose]
    for _ in range(logic):
        op = rng.choice(OPS)
        width = 1 if op in ("NOT", "BUF") else 3 if op == "MUX" else rng.choice([2, 2, 3])
        pool.append(gate(op, *[rng.choice(pool[-40:] if rng.random() < 0.6 else pool) for _ in range(width)]))
    pool.append(gate("CONST1"))
    lines.append("sram ram outputs " + " ".join(map(str, sram_outputs)) +
                 f" inputs {rng.choice(pool)} {rng.choice(pool)}")

    mode_low = gate("NOT", test_mode)
    reset_trees = [gate("OR", reset, mode_low) for reset in resets]
    roots = [gate("BUF", clock) for clock in clocks]
    zero = gate("CONST0")
    lines.append(f"flop loose -1 -1 {loose} {gate('BUF', roots[0])} {rng.choice(pool)} {zero} {zero} -1")

    def off_in_shift():
        return gate("AND", rng.choice(pool), gate("NOT", gate("BUF", scan_enable)))
    gated = []
    for domain, root in enumerate(roots):
        gclk = signal()
        lines.append(f"clock_gate cg{domain} {gclk} {gate('BUF', root)} {rng.choice(pool)} {gate('BUF', scan_enable)}")
        gated.append(gclk)

    for c, chain in enumerate(flops):
        domain = 1 if c == 2 else 0
        parity = 0
        previous = scan_ins[c]
        for p, q in enumerate(chain):
            clock = gated[domain] if rng.random() < 0.3 else gate("BUF", roots[domain])
            if rng.random() < 0.1:
                clock = gate("OR", clock, off_in_shift())
            scan_data = previous
            if rng.random() < 0.1:
                scan_data = gate("MUX", rng.choice(data), previous, rng.choice(pool))
            if rng.random() < 0.25:
                scan_data = gate("NOT", scan_data)
                parity ^= 1
            reset = gate("BUF", reset_trees[domain]) if rng.random() < 0.7 else -1
            if reset >= 0 and rng.random() < 0.15:
                reset = gate("AND", reset, gate("NOT", off_in_shift()))
            lines.append(f"flop f{c}_{p} {c} {p} {q} {clock} {rng.choice(pool)} {scan_data} "
                         f"{gate('BUF', scan_enable)} {reset}")
            previous = q
        scan_out = gate("BUF", previous)
        lines.append(f"output {scan_out} scan_out[{c}] scan_out")
        lines.append(f"chain {c} {len(chain)} {scan_ins[c]} {scan_out} {parity}")
    for i in range(3):
        lines.append(f"output {rng.choice(pool)} y[{i}] data")
    model = f"format spectrum_engine-model 1\ndesign generated\nsignals {count}\n" + "\n".join(lines) + "\n"
    faults = "".join(f"fault {2 * s + v} {s} {v}\n" for s in range(count) for v in (0, 1))
    return model, faults


def generate_patterns(model_text, seed, count):
    """Flush 0011..., then random capture and reset patterns."""
    reference = Reference(model_text)
    rng = random.Random(seed)
    kinds = ["capture clk_dsp"] * 5 + ["capture clk_fabric"] * 3 + ["reset rst_dsp_n", "reset rst_fabric_n"]
    body = [("flush", ["".join("0011"[p % 4] for p in range(len(c))) for c in reference.chains], None)]
    for _ in range(count):
        loads = ["".join(rng.choice("01") for _ in c) for c in reference.chains]
        body.append((rng.choice(kinds), loads, "".join(rng.choice("01") for _ in reference.data_inputs)))
    header = ("format spectrum_engine-patterns 1\ndesign generated\n"
              f"length {max(len(c) for c in reference.chains)}\n"
              "inputs " + " ".join(reference.names[s] for s in reference.data_inputs) + "\n"
              "outputs " + " ".join(reference.output_names) + "\n")
    return patterns_text(header, body), body


# ----------------------------------------------------------------------------
# Reference model: three-valued words as (ones, zeros) integers
# ----------------------------------------------------------------------------

def v_and(a, b):
    return a[0] & b[0], a[1] | b[1]


def v_or(a, b):
    return a[0] | b[0], a[1] & b[1]


def v_not(a):
    return a[1], a[0]


def v_xor(a, b):
    return (a[0] & b[1]) | (a[1] & b[0]), (a[0] & b[0]) | (a[1] & b[1])


def v_mux(select, low, high):
    return ((select[1] & low[0]) | (select[0] & high[0]) | (low[0] & high[0]),
            (select[1] & low[1]) | (select[0] & high[1]) | (low[1] & high[1]))


def v_differ(good, faulty):
    return (good[0] & faulty[1]) | (good[1] & faulty[0])


def v_possible(good, faulty):
    return (good[0] | good[1]) & ~(faulty[0] | faulty[1])


class Reference:
    """Full re-evaluation of the whole circuit for every fault."""

    def __init__(self, text):
        self.inputs, self.names, self.gates, self.clock_gates = {}, {}, {}, {}
        self.data_inputs = []
        self.srams, self.flops, self.chains, self.outputs = [], [], [], []
        chains = {}
        for line in text.splitlines():
            f = line.split()
            if not f or f[0].startswith("#"):
                continue
            if f[0] == "signals":
                self.count = int(f[1])
            elif f[0] == "input":
                self.inputs[int(f[1])] = f[3]
                self.names[int(f[1])] = f[2]
                if f[3] == "data":
                    self.data_inputs.append(int(f[1]))
            elif f[0] == "output":
                self.outputs.append((int(f[1]), f[3], f[2]))
            elif f[0] == "gate":
                self.gates[int(f[1])] = (f[2], [int(x) for x in f[3:]])
            elif f[0] == "clock_gate":
                self.clock_gates[int(f[2])] = [int(x) for x in f[3:6]]
            elif f[0] == "sram":
                self.srams += [int(x) for x in f[3:f.index("inputs")]]
            elif f[0] == "flop":
                self.flops.append(dict(zip(["chain", "position", "q", "clk", "d", "si", "se", "rb"],
                                           [int(x) for x in f[2:10]])))
            elif f[0] == "chain":
                chains[int(f[1])] = (int(f[2]), int(f[3]), int(f[4]))
        self.chains = [[None] * chains[c][0] for c in range(len(chains))]
        self.scan_ins = [chains[c][1] for c in range(len(chains))]
        self.scan_outs = [chains[c][2] for c in range(len(chains))]
        for index, flop in enumerate(self.flops):
            if flop["chain"] >= 0:
                self.chains[flop["chain"]][flop["position"]] = index
        self.length = max(len(c) for c in self.chains)
        self.data_outputs = [s for s, role, _ in self.outputs if role == "data"]
        self.output_names = [name for _, role, name in self.outputs if role == "data"]
        self.order = self.topological()

    def topological(self):
        order, state = [], {}

        def visit(sig):
            if state.get(sig) == 2:
                return
            assert state.get(sig) != 1, "loop"
            state[sig] = 1
            for i in self.gates[sig][1] if sig in self.gates else self.clock_gates.get(sig, []):
                if i in self.gates or i in self.clock_gates:
                    visit(i)
            state[sig] = 2
            order.append(sig)

        for sig in list(self.gates) + list(self.clock_gates):
            visit(sig)
        return order

    # one evaluation of every gate; latch holds the clock gate latches
    def evaluate(self, value, latch, force, steady_latch=False):
        for sig in self.order:
            if sig in self.gates:
                op, ins = self.gates[sig]
                a = [value[i] for i in ins]
                if op in ("CONST0", "CONST1"):
                    ones = self.full if op == "CONST1" else 0
                    result = (ones, self.full ^ ones)
                elif op in ("BUF", "NOT"):
                    result = a[0]
                elif op == "MUX":
                    result = v_mux(*a)
                else:
                    combine = {"AND": v_and, "NAND": v_and, "OR": v_or, "NOR": v_or, "XOR": v_xor, "XNOR": v_xor}[op]
                    result = a[0]
                    for x in a[1:]:
                        result = combine(result, x)
                if op in ("NOT", "NAND", "NOR", "XNOR"):
                    result = v_not(result)
            else:
                clock, enable, scan = (value[i] for i in self.clock_gates[sig])
                if steady_latch:
                    open_value = v_or(enable, scan)
                else:
                    open_value = latch[sig] = v_mux(clock, v_or(enable, scan), latch[sig])
                result = v_and(clock, open_value)
            value[sig] = self.forced(sig, result, force)

    def forced(self, sig, value, force):
        if sig not in force:
            return value
        ones, zeros = force[sig]
        return (value[0] & ~(ones | zeros)) | ones, (value[1] & ~(ones | zeros)) | zeros

    def start(self, width, force, role_values, flop_values):
        self.full = (1 << width) - 1
        value = {}
        for sig, role in self.inputs.items():
            value[sig] = self.forced(sig, role_values(sig, role), force)
        for sig in self.srams:
            value[sig] = self.forced(sig, (0, 0), force)
        for index, flop in enumerate(self.flops):
            value[flop["q"]] = self.forced(flop["q"], flop_values[index], force)
        return value

    # capture and reset patterns: all patterns at once, bit n-1 is pattern n
    def capture(self, body, fault=None):
        patterns = body[1:]
        width = len(patterns)
        full = (1 << width) - 1
        force = {}
        if fault:
            force[fault[0]] = (full, 0) if fault[1] else (0, full)

        def bits(test):
            ones = sum(1 << n for n, pattern in enumerate(patterns) if test(pattern))
            return ones, full ^ ones

        def role_values(sig, role, high=False):
            name = self.names[sig]
            if role == "data":
                i = self.data_inputs.index(sig)
                return bits(lambda p: p[2][i] == "1")
            if role.startswith("clock"):
                return bits(lambda p: high and p[0] == "capture " + name)
            if role.startswith("reset"):
                return bits(lambda p: p[0] != "reset " + name)
            return bits(lambda p: role == "test_mode")

        state = []
        for flop in self.flops:
            if flop["chain"] < 0:
                state.append((0, 0))
            else:
                state.append(bits(lambda p, f=flop: p[1][f["chain"]][f["position"]] == "1"))
        low = self.start(width, force, role_values, state)
        latch = {sig: (0, 0) for sig in self.clock_gates}
        self.evaluate(low, latch, force)
        high = dict(low)
        for sig, role in self.inputs.items():
            if role.startswith("clock"):
                high[sig] = self.forced(sig, role_values(sig, role, True), force)
        self.evaluate(high, dict(latch), force)
        result = {}
        for index, flop in enumerate(self.flops):
            reset = low[flop["rb"]] if flop["rb"] >= 0 else (full, 0)
            edge = v_and(v_not(low[flop["clk"]]), high[flop["clk"]])
            data = v_mux(low[flop["se"]], low[flop["d"]], low[flop["si"]])
            result[index] = v_and(reset, v_mux(edge, state[index], data))
        strobed = bits(lambda p: p[0].startswith("capture"))[0]
        return low, result, strobed

    # shift: steady values, observed signals and the faults that act
    def shift_faults(self, faults):
        def role_values(sig, role):
            return {"data": (0, 1), "scan_in": (0, 0), "clock_dsp": (0, 0), "clock_fabric": (0, 0)}.get(role, (1, 0))

        constant = self.start(1, {}, role_values, [(0, 0)] * len(self.flops))
        self.evaluate(constant, {}, {}, steady_latch=True)
        targets = {self.scan_outs[c] for c in range(len(self.chains))}
        targets |= {s for s, role, _ in self.outputs if role == "scan_out"}
        for flop in self.flops:
            targets |= {flop["si"], flop["se"], flop["clk"]} | ({flop["rb"]} if flop["rb"] >= 0 else set())
            if not constant[flop["se"]][0] & 1:
                targets.add(flop["d"])
        for clock, _, scan in self.clock_gates.values():
            targets |= {clock, scan}

        def is_constant(sig, bit):
            return constant[sig][1 - bit] & 1

        observed, stack = set(targets), list(targets)
        while stack:
            sig = stack.pop()
            if sig in self.gates:
                op, ins = self.gates[sig]
                for k, i in enumerate(ins):
                    others = ins[:k] + ins[k + 1:]
                    if op in ("AND", "NAND") and any(is_constant(o, 0) for o in others):
                        continue
                    if op in ("OR", "NOR") and any(is_constant(o, 1) for o in others):
                        continue
                    if op == "MUX" and ((k == 1 and is_constant(ins[0], 1)) or (k == 2 and is_constant(ins[0], 0)) or
                                        (k == 0 and any(is_constant(ins[1], b) and is_constant(ins[2], b)
                                                        for b in (0, 1)))):
                        continue
                    if i not in observed:
                        observed.add(i)
                        stack.append(i)
            elif sig in self.clock_gates:
                clock, enable, scan = self.clock_gates[sig]
                for i, blocker in ((clock, None), (enable, scan), (scan, enable)):
                    if (blocker is None or not is_constant(blocker, 1)) and i not in observed:
                        observed.add(i)
                        stack.append(i)

        acting = set()
        for site, stuck in faults:
            known = [b for b in (0, 1) if is_constant(site, b)]
            if site in observed:
                if not known or known[0] != stuck:
                    acting.add((site, stuck))
                continue
            if not known or known[0] == stuck:
                continue
            faulty = self.start(1, {site: (1, 0) if stuck else (0, 1)}, role_values, [(0, 0)] * len(self.flops))
            self.evaluate(faulty, {}, {site: (1, 0) if stuck else (0, 1)}, steady_latch=True)
            if any(faulty[s] != constant[s] for s in observed):
                acting.add((site, stuck))
        return acting

    # inversions of each scan link, from all-0 and all-1 states
    def parities(self):
        def role_values(sig, role):
            return {"data": (0, 3), "scan_in": (2, 1), "clock_dsp": (0, 3), "clock_fabric": (0, 3)}.get(role, (3, 0))

        value = self.start(2, {}, role_values, [(2, 1)] * len(self.flops))
        self.evaluate(value, {s: (0, 0) for s in self.clock_gates}, {})
        result = []
        for c, chain in enumerate(self.chains):
            links = [value[self.flops[f]["si"]][0] & 1 for f in chain] + [value[self.scan_outs[c]][0] & 1]
            into = [sum(links[:p + 1]) % 2 for p in range(len(chain))]
            out = [sum(links[p + 1:]) % 2 for p in range(len(chain))]
            result.append((into, out))
        return result

    # chain test, one machine a bit: jobs are (site, stuck, starting values
    # of some flops, and of clock gate latches keyed ("latch", GCLK)), the
    # others start at X. `pins` maps a flop to the
    # machines whose states the unload fixes; a state computed against it
    # detects the machine.
    def chain_test(self, load, jobs, pins=None):
        pins = pins or {}
        width = len(jobs)
        full = (1 << width) - 1
        force = {}
        for bit, (site, stuck, _) in enumerate(jobs):
            ones, zeros = force.get(site, (0, 0))
            force[site] = (ones | (stuck << bit), zeros | ((1 - stuck) << bit))
        parities = self.parities()
        length = self.length

        def constant(bit):
            return (full, 0) if bit else (0, full)

        drive = {}

        def role_values(sig, role):
            if role == "scan_in":
                return drive.get(sig, (0, 0))
            if role.startswith("clock"):
                return drive["clock"]
            return (0, full) if role == "data" else (full, 0)

        state = [(0, 0)] * len(self.flops)
        latch = {s: (0, 0) for s in self.clock_gates}
        for bit, (_, _, start) in enumerate(jobs):
            for key, value in start.items():
                table, index = (latch, key[1]) if isinstance(key, tuple) else (state, key)
                ones, zeros = table[index]
                table[index] = (ones | (value << bit), zeros | ((1 - value) << bit))
        irregular = [0] * len(self.flops)
        unshifted = [0] * len(self.flops)
        reset_unsafe = [0] * len(self.flops)
        detected = 0

        def pin(index, cycle, computed):
            nonlocal detected
            flop = self.flops[index]
            chain = self.chains[flop["chain"]] if flop["chain"] >= 0 else []
            unload = cycle + len(chain) - 1 - flop["position"] - length
            machines = pins.get(index, 0)
            if not machines or not 0 <= unload < len(chain):
                return computed
            bit = load[flop["chain"]][len(chain) - 1 - unload] ^ parities[flop["chain"]][1][len(chain) - 1 - unload]
            bit ^= parities[flop["chain"]][1][flop["position"]]
            detected |= machines & (computed[1] if bit else computed[0])
            keep = full & ~machines
            return (computed[0] & keep) | (machines if bit else 0), (computed[1] & keep) | (0 if bit else machines)

        def settle(value):
            for round_number in range(33):
                changed = False
                for index, flop in enumerate(self.flops):
                    if flop["rb"] < 0:
                        continue
                    after = v_and(state[index], value[flop["rb"]])
                    if after != state[index]:
                        if round_number == 32:
                            moving = (after[0] ^ state[index][0]) | (after[1] ^ state[index][1])
                            after = state[index][0] & ~moving, state[index][1] & ~moving
                        state[index] = after
                        changed = True
                if not changed:
                    return
                for index, flop in enumerate(self.flops):
                    value[flop["q"]] = self.forced(flop["q"], state[index], force)
                self.evaluate(value, latch, force)

        for cycle in range(2 * length):
            for c, chain in enumerate(self.chains):
                position = length - 1 - cycle
                bit = 0
                if cycle >= length:
                    drive[self.scan_ins[c]] = (0, 0)
                    continue
                if position < len(chain):
                    bit = load[c][position] ^ parities[c][0][position]
                drive[self.scan_ins[c]] = constant(bit)
            drive["clock"] = (0, full)
            value = self.start(width, force, role_values, state)
            self.evaluate(value, latch, force)
            settle(value)
            if cycle >= length:
                unload = cycle - length
                for c, chain in enumerate(self.chains):
                    if unload < len(chain):
                        position = len(chain) - 1 - unload
                        expected = constant(load[c][position] ^ parities[c][1][position])
                        detected |= v_differ(expected, value[self.scan_outs[c]])
            taken = [(v_mux(value[f["se"]], value[f["d"]], value[f["si"]]), value[f["clk"]]) for f in self.flops]
            for index, flop in enumerate(self.flops):
                unshifted[index] |= full & ~value[flop["se"]][0]
                if flop["rb"] >= 0:
                    reset_unsafe[index] |= full & ~value[flop["rb"]][0]
            drive["clock"] = (full, 0)
            for sig, role in self.inputs.items():
                if role.startswith("clock"):
                    value[sig] = self.forced(sig, drive["clock"], force)
            self.evaluate(value, latch, force)

            # a clock pin that only a stuck site or no clock reaches has no edge
            moved = {}
            for sig, role in self.inputs.items():
                moved[sig] = full & ~sum(force.get(sig, (0, 0))) if role.startswith("clock") else 0
            for sig in self.order:
                ins = self.gates[sig][1] if sig in self.gates else self.clock_gates[sig]
                reached = 0
                for i in ins:
                    reached |= moved.get(i, 0)
                moved[sig] = reached & ~sum(force.get(sig, (0, 0)))
            for index, flop in enumerate(self.flops):
                edge = v_and(v_not(taken[index][1]), value[flop["clk"]])
                steady = full & ~moved.get(flop["clk"], 0)
                edge = edge[0] & ~steady, edge[1] | steady
                reset = value[flop["rb"]] if flop["rb"] >= 0 else (full, 0)
                state[index] = pin(index, cycle + 1, v_and(reset, v_mux(edge, state[index], taken[index][0])))
                irregular[index] |= full & ~v_and(v_and(edge, value[flop["se"]]), reset)[0]
                unshifted[index] |= irregular[index]
            for index, flop in enumerate(self.flops):
                value[flop["q"]] = self.forced(flop["q"], state[index], force)
            self.evaluate(value, latch, force)
            settle(value)
            for index, flop in enumerate(self.flops):
                if flop["rb"] >= 0:
                    reset_unsafe[index] |= full & ~value[flop["rb"]][0]
        self.unshifted, self.reset_unsafe = unshifted, reset_unsafe
        return detected, irregular

    # per chain and signal: the last position whose scan data (the chain's
    # length for scan_out) has the signal in its structural fan-in
    def path_ranks(self):
        ranks = []
        for c, chain in enumerate(self.chains):
            rank = {}
            for p, seed in enumerate([self.flops[f]["si"] for f in chain] + [self.scan_outs[c]]):
                stack, seen = [seed], {seed}
                while stack:
                    sig = stack.pop()
                    rank[sig] = p
                    for i in self.gates[sig][1] if sig in self.gates else self.clock_gates.get(sig, []):
                        if i not in seen:
                            seen.add(i)
                            stack.append(i)
            ranks.append(rank)
        return ranks

    # faults found by the chain test from every start: {fault: proof}
    def chain_results(self, load, acting):
        faults = sorted(acting)
        detected, irregular = self.chain_test(load, [(s, v, {}) for s, v in faults])
        unshifted, reset_unsafe = self.unshifted, self.reset_unsafe
        found = {fault: "unknown-start" for bit, fault in enumerate(faults) if (detected >> bit) & 1}
        jobs = []
        for bit, fault in enumerate(faults):
            if fault in found:
                continue
            for chain in self.chains:
                for flop in reversed(chain):
                    if (irregular[flop] >> bit) & 1:
                        jobs += [(fault[0], fault[1], {flop: 0}), (fault[0], fault[1], {flop: 1})]
                        break
        if jobs:
            detected, _ = self.chain_test(load, jobs)
            for k in range(0, len(jobs), 2):
                if (detected >> k) & 1 and (detected >> (k + 1)) & 1:
                    found[jobs[k][:2]] = "both-values"

        # the unload's own values behind the last flop that may miss a shift
        ranks = self.path_ranks()
        jobs, pins = [], {}
        for bit, fault in enumerate(faults):
            if fault in found:
                continue
            firsts = []
            for c, chain in enumerate(self.chains):
                first = max(0, ranks[c].get(fault[0], -1))
                for p in range(len(chain) - 1, first - 1, -1):
                    if (reset_unsafe[chain[p]] >> bit) & 1:
                        first = p + 1
                        break
                    if (unshifted[chain[p]] >> bit) & 1:
                        first = p
                        break
                firsts.append(first)
            if all(first >= len(chain) for first, chain in zip(firsts, self.chains)):
                continue
            for c, chain in enumerate(self.chains):
                for p in range(firsts[c], len(chain)):
                    pins[chain[p]] = pins.get(chain[p], 0) | (1 << len(jobs))
            jobs.append(fault)
        if jobs:
            detected, _ = self.chain_test(load, [(s, v, {}) for s, v in jobs], pins)
            for k, fault in enumerate(jobs):
                if (detected >> k) & 1:
                    found[fault] = "unload"
        return found


def bit_text(value, bit):
    return "1" if (value[0] >> bit) & 1 else "0" if (value[1] >> bit) & 1 else "X"


def reference_results(model_text, fault_text, body):
    reference = Reference(model_text)
    faults = [(int(line.split()[2]), int(line.split()[3])) for line in fault_text.splitlines()]
    ids = [line.split()[1] for line in fault_text.splitlines()]
    acting = reference.shift_faults(faults)
    load = [[int(b) for b in bits] for bits in body[0][1]]
    found = reference.chain_results(load, acting)

    good_low, good_next, strobed = reference.capture(body)
    expected = []
    for n in range(len(body) - 1):
        out = "".join(bit_text(good_low[s], n) if (strobed >> n) & 1 else "X" for s in reference.data_outputs)
        unload = {c: "".join(bit_text(good_next[f], n) for f in chain) for c, chain in enumerate(reference.chains)}
        expected.append((out, unload))

    results = {}
    for identifier, fault in zip(ids, faults):
        if fault in acting:
            results[identifier] = ("DC", "0", found[fault]) if fault in found else ("SA", "-")
            continue
        low, after, _ = reference.capture(body, fault)
        detected = possible = 0
        for index, flop in enumerate(reference.flops):
            if flop["chain"] >= 0:
                detected |= v_differ(good_next[index], after[index])
                possible |= v_possible(good_next[index], after[index])
        for s in reference.data_outputs:
            detected |= v_differ(good_low[s], low[s]) & strobed
            possible |= v_possible(good_low[s], low[s]) & strobed
        if detected:
            results[identifier] = ("DT", str((detected & -detected).bit_length()))
        elif possible:
            results[identifier] = ("PT", str((possible & -possible).bit_length()))
        else:
            results[identifier] = ("UD", "-")
    return results, expected


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("generated")
    model_text, fault_text = generate_model(seed=1)
    pattern_text, body = generate_patterns(model_text, seed=2, count=150)
    return {"folder": folder, "model_text": model_text, "fault_text": fault_text, "body": body,
            "model": write_text(folder, "model.txt", model_text),
            "faults": write_text(folder, "faults.txt", fault_text),
            "patterns": write_text(folder, "patterns.txt", pattern_text)}


def test_generated_circuit_matches_reference(fsim, generated, tmp_path):
    """Every fault's class and first pattern, and every expected value, as
    the reference model finds them."""
    results, patterns = simulate(fsim, tmp_path, generated["model"], generated["faults"], generated["patterns"])
    expected_results, expected_values = reference_results(generated["model_text"], generated["fault_text"],
                                                          generated["body"])
    classes = {}
    for status, *_ in results.values():
        classes[status] = classes.get(status, 0) + 1
    assert all(classes.get(status, 0) > 10 for status in ("DT", "DC", "SA", "UD", "PT")), classes
    mismatches = [(i, results[i], expected_results[i]) for i in results if results[i] != expected_results[i]]
    assert not mismatches, mismatches[:10]
    assert [(p["out"], p["unload"]) for p in patterns[1:]] == expected_values


def test_reference_sees_a_wrong_result(generated):
    """The comparison above is not empty: a wrong detecting pattern or a
    wrong expected bit in the reference's view of the same run shows."""
    results, values = reference_results(generated["model_text"], generated["fault_text"], generated["body"])
    detected = [i for i, (status, *_) in results.items() if status == "DT"]
    altered = dict(results)
    altered[detected[0]] = ("DT", str(int(results[detected[0]][1]) + 1))
    assert altered != results
    body = [list(entry) for entry in generated["body"]]
    body[1][1] = ["".join("1" if b == "0" else "0" for b in bits) for bits in body[1][1]]
    _, changed = reference_results(generated["model_text"], generated["fault_text"], body)
    assert changed[0] != values[0]


def test_threads_give_identical_results(fsim, generated, tmp_path):
    """random with 1 and 4 threads writes the same patterns and results; a
    different seed does not."""
    outputs = []
    for threads, seed in ((1, 3), (4, 3), (4, 4)):
        patterns, results = tmp_path / f"p{threads}_{seed}.txt", tmp_path / f"r{threads}_{seed}.txt"
        done = run(fsim, "random", "--model", generated["model"], "--faults", generated["faults"], "--seed", seed,
                   "--threads", threads, "--patterns-out", patterns, "--results", results,
                   "--mix", "dsp=40,fabric=20,reset_dsp=2,reset_fabric=2")
        assert done.returncode == 0, done.stderr
        outputs.append((patterns.read_text(), results.read_text()))
    assert outputs[0] == outputs[1]
    assert outputs[1][1] != outputs[2][1]

    # every kept pattern is the first to find some fault
    kept = len([line for line in outputs[0][0].splitlines() if line.startswith("pattern ")])
    first = {line.split()[3] for line in outputs[0][1].splitlines() if line.split()[2] in ("DT", "PT")}
    assert first >= {str(n) for n in range(1, kept)}



def test_unload_proofs_hold_for_every_start(fsim, tmp_path):
    """On a circuit of nine flops where the argument from the unload proves
    faults that both simulated rounds leave, the reference finds each of
    them from every one of the 512 start states."""
    model_text, fault_text = generate_model(seed=3, chain_lengths=(3, 3, 2), logic=40)
    pattern_text, body = generate_patterns(model_text, seed=4, count=4)
    results, _ = simulate(fsim, tmp_path, write_text(tmp_path, "model.txt", model_text),
                          write_text(tmp_path, "faults.txt", fault_text),
                          write_text(tmp_path, "patterns.txt", pattern_text))
    reference = Reference(model_text)
    by_id = {line.split()[1]: (int(line.split()[2]), int(line.split()[3])) for line in fault_text.splitlines()}
    proved = sorted(by_id[i] for i, result in results.items() if result == ("DC", "0", "unload"))
    assert len(proved) >= 2, proved
    load = [[int(b) for b in bits] for bits in body[0][1]]
    flops = len(reference.flops)
    jobs = [(site, stuck, {f: (start >> f) & 1 for f in range(flops)}) for site, stuck in proved
            for start in range(1 << flops)]
    detected, _ = reference.chain_test(load, jobs)
    assert detected == (1 << len(jobs)) - 1
    first_round, _ = reference.chain_test(load, [(site, stuck, {}) for site, stuck in proved])
    assert first_round == 0


MASK = (1 << 64) - 1


class SplitMix:
    """The documented generator: splitmix64, bits from the low end."""

    def __init__(self, seed):
        self.state, self.buffer, self.left = seed, 0, 0

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK
        return z ^ (z >> 31)

    def bit(self):
        if self.left == 0:
            self.buffer, self.left = self.next(), 64
        value = self.buffer & 1
        self.buffer >>= 1
        self.left -= 1
        return value


def test_random_patterns_follow_the_seed(fsim, generated, tmp_path):
    """The kept patterns of the first block are, in order, among the 64 that
    splitmix64 from the seed gives: kinds shuffled from the mix, then each
    pattern's load (chain by chain, position 0 first) and inputs."""
    patterns, results = tmp_path / "p.txt", tmp_path / "r.txt"
    done = run(fsim, "random", "--model", generated["model"], "--faults", generated["faults"], "--seed", 11,
               "--threads", 2, "--patterns-out", patterns, "--results", results,
               "--mix", "dsp=40,fabric=20,reset_dsp=2,reset_fabric=2")
    assert done.returncode == 0, done.stderr
    reference = Reference(generated["model_text"])
    random_bits = SplitMix(11)
    kinds = (["capture clk_dsp"] * 40 + ["capture clk_fabric"] * 20 + ["reset rst_dsp_n"] * 2 +
             ["reset rst_fabric_n"] * 2)
    for i in range(63, 0, -1):
        j = random_bits.next() % (i + 1)
        kinds[i], kinds[j] = kinds[j], kinds[i]
    candidates = []
    for kind in kinds:
        loads = {c: "".join(str(random_bits.bit()) for _ in chain) for c, chain in enumerate(reference.chains)}
        inputs = "".join(str(random_bits.bit()) for _ in reference.data_inputs)
        candidates.append((kind.split(), loads, inputs))
    written = [(p["kind"], p["load"], p["in"]) for p in read_patterns(patterns)[1:]]
    position = matched = 0
    for pattern in written:
        while position < len(candidates) and candidates[position] != pattern:
            position += 1
        if position == len(candidates):
            break
        matched += 1
    assert matched >= 5, matched


def test_chain_test_holds_for_every_start(fsim, tmp_path):
    """On a circuit of six flops, every DC fault is also found by the
    reference from each of the 64 starting states, with X nowhere but in
    the SRAM; and some DC fault needs the second round (its first round
    from X misses it)."""
    model_text, fault_text = generate_model(seed=8, chain_lengths=(2, 2, 2), logic=40)
    pattern_text, body = generate_patterns(model_text, seed=9, count=4)
    model = write_text(tmp_path, "model.txt", model_text)
    faults = write_text(tmp_path, "faults.txt", fault_text)
    patterns = write_text(tmp_path, "patterns.txt", pattern_text)
    results, _ = simulate(fsim, tmp_path, model, faults, patterns)
    reference = Reference(model_text)
    by_id = {line.split()[1]: (int(line.split()[2]), int(line.split()[3])) for line in fault_text.splitlines()}
    found = sorted(by_id[i] for i, (status, *_) in results.items() if status == "DC")
    load = [[int(b) for b in bits] for bits in body[0][1]]
    flops = len(reference.flops)
    jobs = [(site, stuck, {f: (start >> f) & 1 for f in range(flops)}) for site, stuck in found
            for start in range(1 << flops)]
    detected, _ = reference.chain_test(load, jobs)
    assert detected == (1 << len(jobs)) - 1
    first_round, _ = reference.chain_test(load, [(site, stuck, {}) for site, stuck in found])
    assert first_round != (1 << len(found)) - 1
    capture_only = [by_id[i] for i, (status, *_) in results.items() if status == "DT"][:3]
    jobs = [(site, stuck, {f: (start >> f) & 1 for f in range(flops)}) for site, stuck in capture_only
            for start in range(1 << flops)]
    detected, _ = reference.chain_test(load, jobs)
    assert detected == 0

