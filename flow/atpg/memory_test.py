#!/usr/bin/env python3
# ============================================================================
# memory_test.py : memory test procedure, its STIL and its simulation
# ============================================================================

import argparse
import hashlib
import re
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import stil  # noqa: E402
from chains import CheckError, read_ports  # noqa: E402
from scan_shift import CLOCK_GATE_MODEL, SRAM_BEHAVIOURS, run  # noqa: E402

FORMAT_LINE = "format spectrum_engine-memory-test 1"
BENCH = Path(__file__).resolve().parent / "memory_bench.cpp"
CLOSING = re.compile(r"^(PASS|FAIL) memory test simulation: (.*)$", re.M)

# The tester cycle is one clk_dsp period, so that the march runs at its
# functional clock. clk_fabric has no period in common with it and runs at a
# third of its rate instead, one bus cycle in three tester cycles: the
# inputs change at the start of the first, the outputs are strobed in the
# second before clk_fabric rises, and clk_fabric falls at the start of the
# next bus cycle. Times in ps.
PERIOD_PS = 8510
STROBE_PS = 3000
WAVEFORMS = {"clk_dsp": {"P": ((0, 0), (4250, 1))},
             "clk_fabric": {"0": ((0, 0),), "R": ((0, 0), (6500, 1)), "1": ((0, 1),)}}
BUS_CLOCKS = ("P0", "PR", "P1")

# Reset and waits in bus cycles
RESET_CYCLES = 8
RELEASE_CYCLES = 16
START_CYCLES = 8
WAIT_CYCLES = 29000
DATA_PHASE_LIMIT = 16


def ns(picoseconds):
    return f"{picoseconds / 1000:g}ns"

# Registers (AHB byte addresses)
STATUS = 0x0004
TEST_CONTROL = 0x3000
TEST_STATUS = 0x3004
TEST_RESULT = 0x3020
MEMORIES = ("u_overlap", "u_window", "u_bank_a0", "u_bank_a1", "u_bank_b0", "u_bank_b1", "u_acc_auto",
            "u_acc_cross")

WAVEFORM_TABLE = "memory_test_cycle"
PATTERN_NAME = "memory_test"
FIXED = ("test_inputs", "stream_inputs", "scan_outputs")
VARIABLE_INPUTS = ("clocks", "resets", "ahb_control", "haddr", "htrans", "hsize", "hwdata")
VARIABLE_OUTPUTS = ("responses", "hrdata", "flags")


# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------
def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


INPUT_GROUPS = [("clocks", ["clk_dsp", "clk_fabric"]),
                ("resets", ["rst_dsp_n", "rst_fabric_n"]),
                ("test_inputs", ["scan_en", "test_mode"] + bus("scan_in", 8)),
                ("stream_inputs", ["iq_valid"] + bus("iq_data", 64)),
                ("ahb_control", ["ahb_hsel", "ahb_hwrite", "ahb_hready"]),
                ("haddr", bus("ahb_haddr", 16)),
                ("htrans", bus("ahb_htrans", 2)),
                ("hsize", bus("ahb_hsize", 3)),
                ("hwdata", bus("ahb_hwdata", 32))]
OUTPUT_GROUPS = [("responses", ["ahb_hreadyout", "ahb_hresp"]),
                 ("hrdata", bus("ahb_hrdata", 32)),
                 ("flags", ["irq", "iq_ready"]),
                 ("scan_outputs", bus("scan_out", 8))]
GROUPS = dict(INPUT_GROUPS + OUTPUT_GROUPS)


def check_ports(netlist):
    ports = {bit for _, _, bits in read_ports(netlist) for bit in bits}
    named = [name for _, names in INPUT_GROUPS + OUTPUT_GROUPS for name in names]
    missing = sorted(set(named) - ports)
    extra = sorted(ports - set(named))
    if missing or extra:
        raise CheckError(f"{netlist}: ports differ from the memory test's signals: missing {missing[:4]}, "
                         f"not driven or strobed {extra[:4]}")


# ----------------------------------------------------------------------------
# Procedure
# ----------------------------------------------------------------------------
@dataclass
class Step:
    kind: str                  # reset, idle, write or read
    count: int = 0
    address: int = 0
    data: int = 0
    register: str = ""

    def text(self):
        if self.kind in ("reset", "idle"):
            return f"step {self.kind} {self.count}"
        return f"step {self.kind} 0x{self.address:04x} 0x{self.data:08x} {self.register}"


def standard_steps(wait=WAIT_CYCLES, flip=None, watch=0):
    status = 0x2 ^ (1 << flip if flip is not None else 0)
    steps = [Step("reset", RESET_CYCLES), Step("idle", RELEASE_CYCLES),
             Step("read", address=STATUS, data=0x0, register="STATUS"),
             Step("write", address=TEST_CONTROL, data=0x1, register="TEST_CONTROL"),
             Step("idle", START_CYCLES),
             Step("read", address=TEST_STATUS, data=0x1, register="TEST_STATUS")]
    if watch:
        steps += [Step("watch", count=watch, address=STATUS, register="STATUS")]
    else:
        steps += [Step("idle", wait)]
    steps += [Step("read", address=STATUS, data=0x0, register="STATUS"),
              Step("read", address=TEST_STATUS, data=status, register="TEST_STATUS")]
    steps += [Step("read", address=TEST_RESULT + 4 * memory, data=0x0, register=f"TEST_RESULT_{memory}")
              for memory in range(len(MEMORIES))]
    return steps


def procedure_text(design, steps, comments=()):
    lines = [f"# Memory test of {design}, written by flow/atpg/memory_test.py"]
    lines += [f"# {comment}" for comment in comments]
    bus = 3 * PERIOD_PS
    lines += ["#",
              f"# Tester cycle {PERIOD_PS / 1000:g} ns, clk_dsp's period: clk_dsp rises at 4.25 ns in every cycle",
              f"# (117.5 MHz). A bus cycle is three tester cycles, {bus / 1000:g} ns: the inputs change at 0 ns",
              f"# of its first, the outputs are strobed at {STROBE_PS / 1000:g} ns of its second, and clk_fabric",
              f"# rises at 6.5 ns of its second and falls at 0 ns of the next bus cycle ({1e6 / bus:.1f} MHz).",
              "# test_mode, scan_en, scan_in, iq_valid and iq_data are 0 throughout, ahb_hready is 1.",
              "# The resets are 1 except in the reset step. In an idle bus cycle ahb_hsel and ahb_htrans",
              "# are 0 and no output is compared. The counts below are bus cycles.",
              "#",
              "# A write or read is an address phase (ahb_hsel 1, ahb_htrans NONSEQ, ahb_hsize word)",
              "# and a data phase that ends in the first bus cycle with ahb_hreadyout 1, within",
              f"# {DATA_PHASE_LIMIT} bus cycles. There ahb_hresp must be 0 and, for a read, ahb_hrdata the",
              "# value given and irq 0. The register values are those of the Spectrum Engine",
              "# Interface, sections 5.3 and 12.",
              "#",
              "# The test takes about 78,900 clk_dsp cycles, 0.67 ms. The wait of "
              f"{WAIT_CYCLES:,} bus cycles",
              f"# holds {3 * WAIT_CYCLES:,} clk_dsp cycles ({WAIT_CYCLES * bus / 1e9:.3f} ms).",
              FORMAT_LINE, f"design {design}", f"period {ns(PERIOD_PS)}"]
    notes = {"reset": "both resets low with both clocks running",
             "idle": "no transfer",
             "watch": "reads of STATUS, logged and not compared"}
    for step in steps:
        if step.kind in notes:
            lines.append(f"# {notes[step.kind]}")
        lines.append(step.text())
    return "\n".join(lines) + "\n"


def read_procedure(path):
    design = period = None
    steps = []
    seen_format = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path} line {number}"
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if not seen_format:
            if line.strip() != FORMAT_LINE:
                raise CheckError(f"{where}: expected '{FORMAT_LINE}'")
            seen_format = True
        elif words[0] == "design" and len(words) == 2 and design is None:
            design = words[1]
        elif words[0] == "period" and len(words) == 2 and period is None:
            if words[1] != ns(PERIOD_PS):
                raise CheckError(f"{where}: period {words[1]}, the procedure's tester cycle is {ns(PERIOD_PS)}")
            period = words[1]
        elif words[0] == "step" and len(words) == 3 and words[1] in ("reset", "idle") and words[2].isdigit():
            steps.append(Step(words[1], int(words[2])))
        elif (words[0] == "step" and len(words) == 5 and words[1] in ("write", "read")
              and re.fullmatch(r"0x[0-9a-f]{4}", words[2]) and re.fullmatch(r"0x[0-9a-f]{8}", words[3])):
            steps.append(Step(words[1], address=int(words[2], 16), data=int(words[3], 16), register=words[4]))
        else:
            raise CheckError(f"{where}: unreadable line: {line[:80]}")
    if not seen_format or design is None or period is None:
        raise CheckError(f"{path}: missing format, design or period line")
    if not steps or steps[0].kind != "reset":
        raise CheckError(f"{path}: the procedure must begin with a reset step")
    return design, steps


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
@dataclass
class Vector:
    values: dict               # group: waveform characters
    log: bool = False


@dataclass
class Block:
    kind: str                  # V, Loop or MatchLoop
    label: str = ""
    count: int = 1
    vectors: list = field(default_factory=list)


def bits(value, width):
    return format(value, f"0{width}b")


def strobe_bits(value, width):
    return bits(value, width).replace("0", "L").replace("1", "H")


UNSTROBED = {"responses": "XX", "hrdata": "X" * 32, "flags": "XX"}


# The three tester cycles of one bus cycle; the second strobes the outputs
def bus_cycle(inputs, outputs=None, log=False):
    vectors = []
    for index, clocks in enumerate(BUS_CLOCKS):
        values = dict(inputs, clocks=clocks, **(outputs if outputs and index == 1 else UNSTROBED))
        vectors.append(Vector(values, log and index == 1))
    return vectors


def idle_inputs(resets="11"):
    return {"resets": resets, "ahb_control": "001", "haddr": "0" * 16, "htrans": "00", "hsize": "000",
            "hwdata": "0" * 32}


def transfer_blocks(step, label, log=False):
    address = {"resets": "11", "ahb_control": "1" + ("1" if step.kind == "write" else "0") + "1",
               "haddr": bits(step.address, 16), "htrans": "10", "hsize": "010", "hwdata": "0" * 32}
    data = idle_inputs()
    expected = {"responses": "HL", "hrdata": "X" * 32, "flags": "XX"}
    if step.kind == "write":
        data["hwdata"] = bits(step.data, 32)
    elif not log:
        expected = {"responses": "HL", "hrdata": strobe_bits(step.data, 32), "flags": "LX"}
    return [Block("V", label, 1, bus_cycle(address)),
            Block("MatchLoop", "", DATA_PHASE_LIMIT, bus_cycle(data, expected, log))]


def vector_blocks(steps):
    blocks = []
    for number, step in enumerate(steps, 1):
        label = f"step_{number}_{step.kind}" + (f"_{step.register}" if step.register else "")
        if step.kind == "reset":
            blocks.append(Block("Loop", label, step.count, bus_cycle(idle_inputs("00"))))
        elif step.kind == "idle":
            blocks.append(Block("Loop", label, step.count, bus_cycle(idle_inputs())))
        elif step.kind == "watch":
            for index in range(step.count):
                blocks += transfer_blocks(Step("read", address=step.address), label if index == 0 else "", log=True)
        else:
            blocks += transfer_blocks(step, label)
    return blocks


def steps_of_blocks(blocks):
    steps = []
    position = 0
    while position < len(blocks):
        block = blocks[position]
        values = block.vectors[0].values if block.vectors else {}
        resets = values.get("resets")
        if block.kind == "Loop" and resets in ("00", "11") and block.vectors == bus_cycle(idle_inputs(resets)):
            steps.append(Step("reset" if resets == "00" else "idle", block.count))
            position += 1
            continue
        if (block.kind != "V" or len(block.vectors) != 3 or position + 1 >= len(blocks)
                or blocks[position + 1].kind != "MatchLoop" or blocks[position + 1].count != DATA_PHASE_LIMIT
                or len(blocks[position + 1].vectors) != 3):
            raise CheckError(f"{block.label or 'vector'}: not a wait, a reset or a transfer")
        address, data = values, dict(blocks[position + 1].vectors[0].values, **blocks[position + 1].vectors[1].values)
        kind = {"111": "write", "101": "read"}.get(address.get("ahb_control"))
        if kind is None:
            raise CheckError(f"{block.label}: address phase with ahb_hsel, ahb_hwrite, ahb_hready "
                             f"{address.get('ahb_control')}")
        step = Step(kind, address=int(address["haddr"], 2),
                    data=int(data["hwdata"] if kind == "write" else
                             data["hrdata"].replace("L", "0").replace("H", "1"), 2),
                    register=block.label.split("_", 3)[3] if block.label.count("_") >= 3 else "")
        expected = transfer_blocks(step, block.label)
        if block.vectors != expected[0].vectors or blocks[position + 1].vectors != expected[1].vectors:
            raise CheckError(f"{block.label}: transfer vectors differ from the procedure's form")
        steps.append(step)
        position += 2
    return steps


# ----------------------------------------------------------------------------
# STIL
# ----------------------------------------------------------------------------
def header_text(design):
    lines = ["STIL 1.0;", "", "Header {", f'  Title "{design} memory test";',
             '  Source "flow/atpg/memory_test.py";', "}", "", "Signals {"]
    for _, names in INPUT_GROUPS:
        lines += [f'  "{name}" In;' for name in names]
    for _, names in OUTPUT_GROUPS:
        lines += [f'  "{name}" Out;' for name in names]
    lines += ["}", "", "SignalGroups {"]
    lines += [f"  \"{group}\" = '{stil.quoted(names)}';" for group, names in INPUT_GROUPS + OUTPUT_GROUPS]
    lines += ["}", "", "Timing {", f'  WaveformTable "{WAVEFORM_TABLE}" {{', f"    Period '{ns(PERIOD_PS)}';",
              "    Waveforms {"]
    for name, waveforms in WAVEFORMS.items():
        shapes = " ".join("{} {{ {} }}".format(
            character, " ".join(f"'{ns(when)}' {'U' if value else 'D'};" for when, value in edges))
            for character, edges in waveforms.items())
        lines.append(f'      "{name}" {{ {shapes} }}')
    for group, _ in INPUT_GROUPS[1:]:
        lines.append(f"      \"{group}\" {{ 01 {{ '0ns' D/U; }} }}")
    for group, _ in OUTPUT_GROUPS:
        lines.append(f"      \"{group}\" {{ LHX {{ '0ns' X; '{ns(STROBE_PS)}' L/H/X; }} }}")
    lines += ["    }", "  }", "}", "",
              f'PatternBurst "{PATTERN_NAME}_burst" {{ PatList {{ "{PATTERN_NAME}"; }} }}', "",
              f'PatternExec {{ PatternBurst "{PATTERN_NAME}_burst"; }}', ""]
    return lines


def fixed_values():
    return {"test_inputs": "0" * len(GROUPS["test_inputs"]),
            "stream_inputs": "0" * len(GROUPS["stream_inputs"]), "scan_outputs": "X" * len(GROUPS["scan_outputs"])}


def assignments(values, order):
    parts = []
    for group in order:
        value = values[group]
        parts.append(f'"{group}" = {stil.repeat(len(value), value[0]) if value == value[0] * len(value) else value};')
    return " ".join(parts)


def write_stil(design, steps, path):
    blocks = vector_blocks(steps)
    lines = header_text(design)
    lines += [f'Pattern "{PATTERN_NAME}" {{', f'  W "{WAVEFORM_TABLE}";',
              f"  C {{ {assignments(fixed_values(), FIXED)} }}"]
    order = VARIABLE_INPUTS + VARIABLE_OUTPUTS
    for block in blocks:
        label = f'"{block.label}": ' if block.label else ""
        vectors = [f"V {{ {assignments(vector.values, order)} }}" for vector in block.vectors]
        if block.kind == "V":
            lines += [f"  {label if index == 0 else ''}{vector}" for index, vector in enumerate(vectors)]
        else:
            lines.append(f"  {label}{block.kind} {block.count} {{")
            lines += [f"    {vector}" for vector in vectors]
            lines.append("  }")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")
    return blocks


def read_vector(node, order):
    stil.expect(node, "block", ["V"], 1)
    values = {}
    for item in stil.statements(node):
        if (item.kind != "statement" or len(item.head) < 3 or item.head[0].kind != "string"
                or item.head[1].value != "=" or item.label):
            raise CheckError(f"line {item.line}: unreadable vector data")
        group = item.head[0].value
        if group not in order or group in values:
            raise CheckError(f"line {item.line}: unexpected or repeated group {group}")
        data = stil.vector_data(item.head[2:], item.line)
        allowed = "LHX" if group in VARIABLE_OUTPUTS + ("scan_outputs",) else "01"
        if group == "clocks":
            if len(data) != 2 or data[0] not in WAVEFORMS["clk_dsp"] or data[1] not in WAVEFORMS["clk_fabric"]:
                raise CheckError(f"line {item.line}: clocks {data} has no waveform")
        elif len(data) != len(GROUPS[group]) or set(data) - set(allowed):
            raise CheckError(f"line {item.line}: {group} is not {len(GROUPS[group])} of '{allowed}'")
        values[group] = data
    if sorted(values) != sorted(order):
        raise CheckError(f"line {node.line}: a vector lacks {sorted(set(order) - set(values))}")
    return Vector(values)


def read_stil(path):
    text = Path(path).read_text()
    items = [item for item in stil.parse(text) if item.kind != "annotation"]
    if len(items) < 7 or items[1].words() != ["Header"]:
        raise CheckError(f"{path}: not a memory test STIL file")
    title = [item.words()[1] for item in stil.statements(items[1]) if item.words()[0] == "Title"]
    if len(title) != 1 or not title[0].endswith(" memory test"):
        raise CheckError(f"{path}: Header has no memory test Title")
    design = title[0][: -len(" memory test")]
    reference = [item for item in stil.parse("\n".join(header_text(design))) if item.kind != "annotation"]
    for have, want, name in zip(items[:6], reference, ("STIL", "Header", "Signals", "SignalGroups", "Timing",
                                                       "PatternBurst")):
        stil.compare_fixed(have, stil.render(want), name)
    stil.compare_fixed(items[6], stil.render(reference[6]), "PatternExec")
    if len(items) != 8:
        raise CheckError(f"{path}: {len(items)} top-level blocks, expected 8")
    pattern = items[7]
    stil.expect(pattern, "block", ["Pattern", PATTERN_NAME], 2)
    body = stil.statements(pattern)
    stil.expect(body[0], "statement", ["W", WAVEFORM_TABLE], 2)
    fixed = read_vector(stil.Node("block", [stil.Token("word", "V", body[1].line)], body[1].line,
                                  body[1].label, body[1].body), FIXED) if body[1].words() == ["C"] else None
    if fixed is None or fixed.values != fixed_values():
        raise CheckError(f"line {body[1].line}: the C statement differs from the procedure's fixed values")
    blocks = []
    order = VARIABLE_INPUTS + VARIABLE_OUTPUTS
    for item in body[2:]:
        have = item.words()
        if have == ["V"] and not item.label:
            if not blocks or blocks[-1].kind != "V":
                raise CheckError(f"line {item.line}: a vector without a label outside a loop")
            blocks[-1].vectors.append(read_vector(item, order))
        elif have == ["V"]:
            blocks.append(Block("V", item.label, 1, [read_vector(item, order)]))
        elif item.kind == "block" and len(have) == 2 and have[0] in ("Loop", "MatchLoop") and have[1].isdigit():
            vectors = [read_vector(inner, order) for inner in stil.statements(item)]
            if not vectors:
                raise CheckError(f"line {item.line}: empty {have[0]}")
            blocks.append(Block(have[0], item.label, int(have[1]), vectors))
        else:
            raise CheckError(f"line {item.line}: expected V, Loop or MatchLoop, found '{' '.join(have[:3])}'")
    return design, blocks


def compare_steps(first, second):
    faults = []
    if len(first) != len(second):
        faults.append(f"{len(first)} steps against {len(second)}")
    for number, (old, new) in enumerate(zip(first, second), 1):
        if old != new:
            faults.append(f"step {number}: '{old.text()}' against '{new.text()}'")
    return faults


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def program_text(blocks):
    inputs = [name for _, names in INPUT_GROUPS for name in names]
    outputs = [name for _, names in OUTPUT_GROUPS for name in names]
    lines = [f"period {PERIOD_PS}", f"strobe {STROBE_PS}"]
    lines += [f"input {index} {name}" for index, name in enumerate(inputs)]
    lines += [f"output {index} {name}" for index, name in enumerate(outputs)]
    lines += ["wave {} {} {}".format(inputs.index(name), character, " ".join(f"{when}:{value}" for when, value in edges))
              for name, waveforms in WAVEFORMS.items() for character, edges in waveforms.items()]
    fixed = fixed_values()

    def vector(item):
        values = dict(fixed, **item.values)
        text_in = "".join(values[group] for group, _ in INPUT_GROUPS)
        text_out = "".join(values[group] for group, _ in OUTPUT_GROUPS)
        return f"vector {text_in} {text_out}" + (" log" if item.log else "")

    for block in blocks:
        if block.label:
            lines.append(f"label {block.label}")
        if block.kind == "V":
            lines += [vector(item) for item in block.vectors]
        else:
            lines.append(f"{'loop' if block.kind == 'Loop' else 'match'} {block.count}")
            lines += [vector(item) for item in block.vectors]
            lines.append("end")
    return "\n".join(lines) + "\n"


def wrapper_text(top, ports):
    inputs = [name for _, names in INPUT_GROUPS for name in names]
    outputs = [name for _, names in OUTPUT_GROUPS for name in names]
    lines = ["// Generated by flow/atpg/memory_test.py", "module memory_top (",
             f"  input  [{len(inputs) - 1}:0] inputs,", f"  output [{len(outputs) - 1}:0] outputs", ");",
             f"  {top} dut ("]
    connections = []
    for name, direction, bits_of_port in ports:
        names = inputs if direction == "input" else outputs
        vector_name = "inputs" if direction == "input" else "outputs"
        parts = [f"{vector_name}[{names.index(bit)}]" for bit in bits_of_port]
        connections.append(f"    .{name}({parts[0] if len(parts) == 1 else '{' + ', '.join(parts) + '}'})")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    return "\n".join(lines)


def build(arguments, folder):
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    text = Path(arguments.netlist).read_text()
    top = re.search(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M).group(1)
    (folder / "memory_top.sv").write_text(wrapper_text(top, read_ports(arguments.netlist)))
    (folder / "clock_gate.v").write_text(CLOCK_GATE_MODEL)
    cells = folder / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {arguments.liberty}; write_verilog -noattr {cells}"],
        folder / "cells.log", 300)
    sram = Path(arguments.sram_models)
    sources = [cells, folder / "clock_gate.v"] + [sram / name for name in SRAM_BEHAVIOURS]
    sources += [sram / f"{macro}.v" for macro in arguments.macro]
    sources += [Path(arguments.netlist).resolve(), folder / "memory_top.sv"]
    for source in sources + [BENCH]:
        if not source.is_file():
            raise CheckError(f"missing source {source}")
    binary = folder / "obj" / "memory_bench"
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(arguments.threads), "--top-module", "memory_top",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Mdir", str(folder / "obj"), "-o", "memory_bench"]
    command += [str(source) for source in sources] + [str(BENCH)]
    digest = hashlib.sha256(" ".join(command).encode())
    digest.update(subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.encode())
    for source in sources + [BENCH]:
        digest.update(source.read_bytes())
    stamp = folder / "build.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == digest.hexdigest():
        print(f"memory test simulation: model in {folder} up to date")
        return binary, 0.0
    stamp.unlink(missing_ok=True)
    seconds = run(command, folder / "build.log", arguments.timeout)
    stamp.write_text(digest.hexdigest() + "\n")
    print(f"memory test simulation: model built in {seconds:.1f} s ({folder / 'build.log'})")
    return binary, seconds


def simulate(arguments, blocks, folder, label):
    folder = Path(folder).resolve()
    binary, build_seconds = build(arguments, folder / "model")
    program = folder / f"{label}.program"
    program.write_text(program_text(blocks))
    results = []
    for seed in arguments.seeds:
        log = folder / f"{label}_{seed}.log"
        start = time.monotonic()
        with open(log, "w") as stream:
            try:
                status = subprocess.run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                                         f"+program={program}"], stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                raise CheckError(f"seed {seed}: simulation timed out ({log})")
        text = log.read_text()
        closing = CLOSING.findall(text)
        for line in text.splitlines():
            if line.startswith("mismatch"):
                print(f"seed {seed}: {line}")
        verdict = f"{closing[-1][0]} {closing[-1][1]}" if closing else "no closing line"
        print(f"memory test simulation: seed {seed}: {verdict} (exit status {status}, "
              f"{time.monotonic() - start:.0f} s)")
        results.append((seed, status == 0 and bool(closing) and closing[-1][0] == "PASS", text))
    return results, build_seconds


# First logged STATUS read with busy 0, in tester cycles (clk_dsp cycles)
# after the start write
def busy_end(text):
    start = re.search(r"^label step_\d+_write_TEST_CONTROL cycle (\d+)$", text, re.M)
    for cycle, word in re.findall(r"^observed (\d+) [LH]{2}([LH]{32})", text, re.M):
        if start and word[-1] == "L":
            return int(cycle) - int(start.group(1))
    return None


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def command_write(arguments):
    steps = standard_steps(flip=arguments.flip_status_bit)
    comments = [f"expected TEST_STATUS with bit {arguments.flip_status_bit} flipped, a bad input on purpose"] \
        if arguments.flip_status_bit is not None else []
    Path(arguments.procedure).write_text(procedure_text(arguments.design, steps, comments))
    design, back = read_procedure(arguments.procedure)
    faults = compare_steps(steps, back)
    if arguments.stil:
        write_stil(arguments.design, steps, arguments.stil)
        design, blocks = read_stil(arguments.stil)
        faults += compare_steps(steps, steps_of_blocks(blocks))
    for fault in faults:
        print(f"memory test: read back: {fault}")
    if faults:
        print(f"FAIL memory test: {len(faults)} differences after the read-back")
        return 1
    print(f"PASS memory test: {len(steps)} steps written to {arguments.procedure}"
          + (f" and {arguments.stil}" if arguments.stil else "") + ", read back equal")
    return 0


def command_read(arguments):
    design, blocks = read_stil(arguments.stil)
    steps = steps_of_blocks(blocks)
    _, procedure = read_procedure(arguments.compare)
    faults = compare_steps(procedure, steps)
    for fault in faults:
        print(f"memory test: STIL against {arguments.compare}: {fault}")
    if faults:
        print(f"FAIL memory test: {len(faults)} differences between the STIL and the procedure")
        return 1
    print(f"PASS memory test: {arguments.stil} holds the {len(steps)} steps of {arguments.compare}")
    return 0


def command_run(arguments):
    check_ports(arguments.netlist)
    folder = Path(arguments.build)
    if arguments.stil:
        _, blocks = read_stil(arguments.stil)
        steps_of_blocks(blocks)
        source = arguments.stil
    else:
        _, steps = read_procedure(arguments.procedure)
        blocks = vector_blocks(steps)
        source = arguments.procedure
    results, build_seconds = simulate(arguments, blocks, folder, Path(source).stem)
    passed = all(ok for _, ok, _ in results)

    # The busy flag's fall, from STATUS reads in place of the fixed wait
    measured = ""
    if arguments.measure and passed:
        runs, _ = simulate(arguments, vector_blocks(standard_steps(watch=arguments.measure)), folder, "measure")
        ends = [busy_end(text) for _, _, text in runs]
        if None in ends or not all(ok for _, ok, _ in runs):
            print("memory test simulation: busy did not fall within the reads of the measurement")
            passed = False
        else:
            cycles = max(ends)
            measured = (f", busy falls {cycles} clk_dsp cycles ({cycles * PERIOD_PS / 1e6:.1f} us) after the start "
                        f"write, the wait holds {3 * WAIT_CYCLES}")
            passed &= cycles + 3 * 16 < 3 * WAIT_CYCLES
    cycles = [re.search(r"^(?:PASS|FAIL) memory test simulation: .*?(\d+) cycles", text, re.M)
              for _, _, text in results]
    summary = (f"{source}, seeds {' and '.join(str(seed) for seed, _, _ in results)}, "
               f"{cycles[0].group(1) if cycles[0] else '?'} cycles, build {build_seconds:.0f} s{measured}")
    print(f"{'PASS' if passed else 'FAIL'} memory test simulation: {summary}")
    return 0 if passed else 1


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write, read back and simulate the memory test procedure.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="the procedure and its STIL, each read back")
    write.add_argument("--design", required=True)
    write.add_argument("--procedure", required=True)
    write.add_argument("--stil")
    write.add_argument("--flip-status-bit", type=int, choices=range(32),
                       help="flip one bit of the final TEST_STATUS value (a bad input on purpose)")
    read = commands.add_parser("read", help="the STIL's steps against the procedure")
    read.add_argument("--stil", required=True)
    read.add_argument("--compare", required=True)
    simulation = commands.add_parser("run", help="the procedure or STIL on the netlist in Verilator")
    source = simulation.add_mutually_exclusive_group(required=True)
    source.add_argument("--procedure")
    source.add_argument("--stil")
    simulation.add_argument("--netlist", required=True)
    simulation.add_argument("--liberty", required=True)
    simulation.add_argument("--sram-models", required=True)
    simulation.add_argument("--macro", action="append", default=[])
    simulation.add_argument("--build", required=True)
    simulation.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    simulation.add_argument("--measure", type=int, default=0,
                            help="also read STATUS this many times after the start to time the test")
    simulation.add_argument("--threads", type=int, default=4)
    simulation.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args(argv)
    handlers = {"write": command_write, "read": command_read, "run": command_run}
    try:
        return handlers[arguments.command](arguments)
    except (CheckError, OSError) as error:
        print(f"FAIL memory test: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
