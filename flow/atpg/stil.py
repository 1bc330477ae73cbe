#!/usr/bin/env python3
# ============================================================================
# stil.py : stuck-at patterns to STIL and back
# ============================================================================

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import chains as chain_file  # noqa: E402
from chains import Chain, CheckError  # noqa: E402

FORMAT_LINE = "format spectrum_engine-patterns 1"
KINDS = {"flush": None, "capture": "clock", "reset": "reset"}
WAVEFORM_TABLE = "test_cycle"
PATTERN_NAME = "stuck_at"
LOAD_UNLOAD = "load_unload"
FINAL_LABEL = "final_unload"


# ----------------------------------------------------------------------------
# patterns.txt
# ----------------------------------------------------------------------------
@dataclass
class Pattern:
    number: int
    kind: str
    port: str = ""
    loads: dict = field(default_factory=dict)
    inputs: str = ""
    outputs: str = ""
    unloads: dict = field(default_factory=dict)


@dataclass
class PatternSet:
    design: str
    length: int
    inputs: list
    outputs: list
    patterns: list = field(default_factory=list)


def read_patterns(path):
    design = length = inputs = outputs = None
    patterns = []
    current = None
    seen_format = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path} line {number}"
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        keyword = words[0]
        if not seen_format:
            if line.strip() != FORMAT_LINE:
                raise CheckError(f"{where}: expected '{FORMAT_LINE}'")
            seen_format = True
        elif keyword == "design" and len(words) == 2 and design is None:
            design = words[1]
        elif keyword == "length" and len(words) == 2 and length is None and words[1].isdigit():
            length = int(words[1])
        elif keyword == "inputs" and inputs is None:
            inputs = words[1:]
        elif keyword == "outputs" and outputs is None:
            outputs = words[1:]
        elif keyword == "pattern" and current is None:
            if None in (design, length, inputs, outputs):
                raise CheckError(f"{where}: pattern before the design, length, inputs and outputs lines")
            if len(words) not in (3, 4) or not words[1].isdigit() or words[2] not in KINDS:
                raise CheckError(f"{where}: unreadable pattern line: {line[:80]}")
            if (KINDS[words[2]] is None) != (len(words) == 3):
                raise CheckError(f"{where}: a {words[2]} pattern {'takes no' if len(words) == 4 else 'needs a'} port")
            current = Pattern(int(words[1]), words[2], words[3] if len(words) == 4 else "")
            if patterns and current.number <= patterns[-1].number:
                raise CheckError(f"{where}: pattern {current.number} after pattern {patterns[-1].number}")
        elif keyword in ("load", "unload") and current is not None and len(words) == 3 and words[1].isdigit():
            table = current.loads if keyword == "load" else current.unloads
            if int(words[1]) in table:
                raise CheckError(f"{where}: second {keyword} of chain {words[1]}")
            table[int(words[1])] = words[2]
        elif keyword in ("in", "out") and current is not None and len(words) <= 2:
            attribute = "inputs" if keyword == "in" else "outputs"
            if getattr(current, attribute):
                raise CheckError(f"{where}: second '{keyword}' line")
            setattr(current, attribute, words[1] if len(words) == 2 else "")
        elif keyword == "end" and current is not None and len(words) == 1:
            patterns.append(current)
            current = None
        else:
            raise CheckError(f"{where}: unreadable line: {line[:80]}")
    if current is not None:
        raise CheckError(f"{path}: pattern {current.number} has no 'end'")
    if not seen_format or None in (design, length, inputs, outputs):
        raise CheckError(f"{path}: missing format, design, length, inputs or outputs line")
    return PatternSet(design, length, inputs, outputs, patterns)


def validate(pattern_set, chains):
    length = max(chain.length for chain in chains)
    if pattern_set.length != length:
        raise CheckError(f"patterns shift {pattern_set.length} cycles, the longest chain has {length} flip-flops")
    if not pattern_set.patterns:
        raise CheckError("no patterns")
    for pattern in pattern_set.patterns:
        label = f"pattern {pattern.number}"
        for name, table, allowed in (("load", pattern.loads, "01"), ("unload", pattern.unloads, "01X")):
            if sorted(table) != [chain.index for chain in chains]:
                raise CheckError(f"{label}: {name} lines for chains {sorted(table)}, {len(chains)} chains")
            for chain in chains:
                bits = table[chain.index]
                if len(bits) != chain.length or set(bits) - set(allowed):
                    raise CheckError(f"{label}: {name} of chain {chain.index} is not {chain.length} of '{allowed}'")
        if pattern.kind == "flush":
            if pattern.inputs or pattern.outputs:
                raise CheckError(f"{label}: a flush pattern takes no inputs or outputs")
            if pattern.unloads != pattern.loads:
                raise CheckError(f"{label}: a flush pattern's unload must equal its load")
            continue
        if len(pattern.inputs) != len(pattern_set.inputs) or set(pattern.inputs) - set("01"):
            raise CheckError(f"{label}: 'in' is not {len(pattern_set.inputs)} of '01'")
        if pattern.kind == "reset" and not pattern.outputs:
            pattern.outputs = "X" * len(pattern_set.outputs)
        if len(pattern.outputs) != len(pattern_set.outputs) or set(pattern.outputs) - set("01X"):
            raise CheckError(f"{label}: 'out' is not {len(pattern_set.outputs)} of '01X'")
        if pattern.kind == "reset" and set(pattern.outputs) != {"X"}:
            raise CheckError(f"{label}: a reset pattern compares no output")


def write_patterns(pattern_set, path, comments=()):
    lines = [f"# {comment}" for comment in comments]
    lines += [FORMAT_LINE, f"design {pattern_set.design}", f"length {pattern_set.length}",
              "inputs " + " ".join(pattern_set.inputs), "outputs " + " ".join(pattern_set.outputs)]
    for pattern in pattern_set.patterns:
        lines.append(f"pattern {pattern.number} {pattern.kind}" + (f" {pattern.port}" if pattern.port else ""))
        lines += [f"load {chain} {bits}" for chain, bits in sorted(pattern.loads.items())]
        if pattern.kind != "flush":
            lines.append(f"in {pattern.inputs}")
            lines.append(f"out {pattern.outputs}")
        lines += [f"unload {chain} {bits}" for chain, bits in sorted(pattern.unloads.items())]
        lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Signal roles
# ----------------------------------------------------------------------------
@dataclass
class Signals:
    clocks: list
    resets: list
    scan_enable: str
    test_mode: list
    data_inputs: list
    data_outputs: list
    scan_inputs: list
    scan_outputs: list

    def groups(self):
        return [("clocks", self.clocks), ("resets", self.resets), ("scan_enable", [self.scan_enable]),
                ("test_mode_inputs", self.test_mode), ("data_inputs", self.data_inputs),
                ("data_outputs", self.data_outputs), ("scan_inputs", self.scan_inputs),
                ("scan_outputs", self.scan_outputs)]


def signal_roles(pattern_set, chains, resets, scan_enable, test_mode):
    clocks = []
    for port in [chain.clock for chain in chains] + [p.port for p in pattern_set.patterns if p.kind == "capture"]:
        if port not in clocks:
            clocks.append(port)
    for pattern in pattern_set.patterns:
        if pattern.kind == "reset" and pattern.port not in resets:
            raise CheckError(f"pattern {pattern.number} pulses {pattern.port}, not a reset port ({' '.join(resets)})")
    signals = Signals(clocks, list(resets), scan_enable, list(test_mode), pattern_set.inputs, pattern_set.outputs,
                      [chain.scan_in for chain in chains], [chain.scan_out for chain in chains])
    check_roles(signals)
    return signals


def check_roles(signals):
    names = [name for _, group in signals.groups() for name in group]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise CheckError(f"signals in two roles: {', '.join(repeated[:5])}")


# ----------------------------------------------------------------------------
# STIL writer
# ----------------------------------------------------------------------------
def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def repeat(count, character):
    return f"\\r{count} {character}" if count > 1 else character


def timing_text(signals):
    lines = ["Timing {",
             f'  WaveformTable "{WAVEFORM_TABLE}" {{',
             "    Period '40ns';",
             "    Waveforms {"]
    for group in ("data_inputs", "scan_inputs", "scan_enable", "test_mode_inputs"):
        lines.append(f"      \"{group}\" {{ 01 {{ '0ns' D/U; }} }}")
    lines.append("      \"resets\" { 01 { '0ns' D/U; } N { '0ns' D; '20ns' U; } }")
    lines.append("      \"clocks\" { 01 { '0ns' D; '30ns' D/U; '35ns' D; } }")
    lines.append("      \"data_outputs\" { LHX { '0ns' X; '28ns' L/H/X; } }")
    lines.append("      \"scan_outputs\" { LHX { '0ns' X; '28ns' L/H/X; } }")
    lines += ["    }", "  }", "}"]
    return lines


# Fixed values of a cycle: {signal or group: waveform characters}
def condition(signals, scan_enable, resets="1", clocks="0", outputs="X"):
    return [("clocks", clocks * len(signals.clocks)), ("resets", resets * len(signals.resets)),
            ("scan_enable", scan_enable), ("test_mode_inputs", "1" * len(signals.test_mode)),
            ("scan_inputs", "0" * len(signals.scan_inputs)), ("data_inputs", "0" * len(signals.data_inputs)),
            ("data_outputs", outputs * len(signals.data_outputs)),
            ("scan_outputs", outputs * len(signals.scan_outputs))]


def assignments(pairs):
    parts = []
    for name, value in pairs:
        if value and value == value[0] * len(value):
            value = repeat(len(value), value[0])
        parts.append(f'"{name}" = {value};')
    return " ".join(parts)


def procedures_text(signals):
    lines = ["Procedures {",
             f'  "{LOAD_UNLOAD}" {{',
             f'    W "{WAVEFORM_TABLE}";',
             "    C { " + assignments(condition(signals, "1")) + " }",
             "    Shift { V { " + assignments([(name, "#") for name in signals.scan_inputs + signals.scan_outputs]
                                         + [("clocks", "1" * len(signals.clocks))]) + " } }",
             "  }"]
    for clock in signals.clocks:
        pulse = "".join("1" if name == clock else "0" for name in signals.clocks)
        lines += [f'  "capture_{clock}" {{',
                  f'    W "{WAVEFORM_TABLE}";',
                  "    C { " + assignments(condition(signals, "0")) + " }",
                  "    V { " + assignments([("data_inputs", "#" * len(signals.data_inputs)),
                                            ("data_outputs", "#" * len(signals.data_outputs)),
                                            ("clocks", pulse)]) + " }",
                  "  }"]
    for reset in signals.resets:
        pulse = "".join("N" if name == reset else "1" for name in signals.resets)
        lines += [f'  "reset_{reset}" {{',
                  f'    W "{WAVEFORM_TABLE}";',
                  "    C { " + assignments(condition(signals, "0")) + " }",
                  "    V { " + assignments([("data_inputs", "#" * len(signals.data_inputs)),
                                            ("resets", pulse)]) + " }",
                  "  }"]
    lines.append("}")
    return lines


# Scan data are pin values in shift order: a chain shorter than the longest
# is padded with 0 ahead of its load and with X after its unload.
def scan_in_data(chain, loads, length):
    pins = [str(int(loads[position]) ^ chain.flops[position][1]) for position in range(chain.length - 1, -1, -1)]
    return "0" * (length - chain.length) + "".join(pins)


def scan_out_data(chain, unloads, length):
    expected = []
    for position in range(chain.length - 1, -1, -1):
        value = unloads[position]
        if value != "X":
            value = "LH"[int(value) ^ chain.inversions ^ chain.flops[position][1]]
        expected.append(value)
    return "".join(expected) + "X" * (length - chain.length)


def strobe(bits):
    return bits.replace("0", "L").replace("1", "H")


def write_stil(pattern_set, chains, path, source, resets, scan_enable, test_mode):
    validate(pattern_set, chains)
    signals = signal_roles(pattern_set, chains, resets, scan_enable, test_mode)
    length = pattern_set.length
    lines = ["STIL 1.0;", "",
             "Header {",
             f'  Title "{pattern_set.design}";',
             f'  Source "{source}";',
             "  Ann {* generated by flow/atpg/stil.py *}",
             "  Ann {* scan data are pin values in shift order, padded at the scan-in end *}",
             "}", "",
             "Signals {"]
    for name in signals.clocks + signals.resets + [signals.scan_enable] + signals.test_mode + signals.data_inputs:
        lines.append(f'  "{name}" In;')
    for name in signals.scan_inputs:
        lines.append(f'  "{name}" In {{ ScanIn; }}')
    for name in signals.data_outputs:
        lines.append(f'  "{name}" Out;')
    for name in signals.scan_outputs:
        lines.append(f'  "{name}" Out {{ ScanOut; }}')
    lines += ["}", "", "SignalGroups {"]
    for group, names in signals.groups():
        lines.append(f"  \"{group}\" = '{quoted(names)}';")
    lines += ["}", ""]
    lines += timing_text(signals)
    lines += ["", "ScanStructures {"]
    for chain in chains:
        cells = []
        previous = 0
        for name, inversions in chain.flops:
            cells.append(("! " if inversions != previous else "") + f'"{name}"')
            previous = inversions
        rows = ["      " + " ".join(cells[start:start + 4]) for start in range(0, len(cells), 4)] or ["     "]
        rows[-1] += ";"
        lines += [f'  ScanChain "chain_{chain.index}" {{',
                  f"    ScanLength {chain.length};",
                  f'    ScanIn "{chain.scan_in}";',
                  f'    ScanOut "{chain.scan_out}";',
                  f"    ScanInversion {chain.inversions};",
                  "    ScanCells", *rows,
                  f'    ScanMasterClock "{chain.clock}";',
                  "  }"]
    lines += ["}", "",
              f'PatternBurst "{PATTERN_NAME}_burst" {{ PatList {{ "{PATTERN_NAME}"; }} }}', "",
              f'PatternExec {{ PatternBurst "{PATTERN_NAME}_burst"; }}', ""]
    lines += procedures_text(signals)
    lines += ["", f'Pattern "{PATTERN_NAME}" {{', f'  W "{WAVEFORM_TABLE}";']

    def load_unload(label, loads, unloads):
        lines.append(f'  "{label}": Call "{LOAD_UNLOAD}" {{')
        for chain in chains:
            data = scan_in_data(chain, loads[chain.index], length) if loads else "0" * length
            lines.append(f'    "{chain.scan_in}" = {data};')
        for chain in chains:
            data = scan_out_data(chain, unloads[chain.index], length) if unloads else "X" * length
            lines.append(f'    "{chain.scan_out}" = {data};')
        lines.append("  }")

    previous = None
    for pattern in pattern_set.patterns:
        load_unload(f"pattern_{pattern.number}", pattern.loads, previous.unloads if previous else None)
        if pattern.kind == "capture":
            lines.append(f'  Call "capture_{pattern.port}" {{ "data_inputs" = {pattern.inputs}; '
                         f'"data_outputs" = {strobe(pattern.outputs)}; }}')
        elif pattern.kind == "reset":
            lines.append(f'  Call "reset_{pattern.port}" {{ "data_inputs" = {pattern.inputs}; }}')
        previous = pattern
    load_unload(FINAL_LABEL, None, previous.unloads)
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")
    return signals


# ----------------------------------------------------------------------------
# STIL reader: tokens
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<annotation>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expression>'[^'\n]*')
  | (?P<punctuation>[{};=:!])
  | (?P<word>\\r\d+|[A-Za-z0-9_#%./]+)
""", re.S | re.X)


class StilError(CheckError):
    pass


@dataclass
class Token:
    kind: str
    value: str
    line: int


@dataclass
class Node:
    kind: str                  # statement, block or annotation
    head: list                 # tokens before ';' or '{'
    line: int
    label: str = ""
    body: list = field(default_factory=list)

    def words(self):
        return [token.value for token in self.head]


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"line {line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("string", "expression"):
            tokens.append(Token(kind, value[1:-1], line))
        elif kind in ("punctuation", "word", "annotation"):
            tokens.append(Token(kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse_items(tokens, position, closing):
    items = []
    while position < len(tokens):
        token = tokens[position]
        if token.kind == "punctuation" and token.value == "}":
            if not closing:
                raise StilError(f"line {token.line}: '}}' without an open block")
            return items, position + 1
        if token.kind == "annotation":
            items.append(Node("annotation", [token], token.line))
            position += 1
            continue
        label = ""
        if (token.kind == "string" and position + 1 < len(tokens)
                and tokens[position + 1].kind == "punctuation" and tokens[position + 1].value == ":"):
            label = token.value
            position += 2
        head = []
        while True:
            if position >= len(tokens):
                raise StilError(f"line {token.line}: statement without ';' or block")
            current = tokens[position]
            if current.kind == "punctuation" and current.value in ";{}:":
                break
            if current.kind == "annotation":
                raise StilError(f"line {current.line}: annotation inside a statement")
            head.append(current)
            position += 1
        if not head:
            raise StilError(f"line {current.line}: empty statement before '{current.value}'")
        if current.value == ";":
            items.append(Node("statement", head, head[0].line, label))
            position += 1
        elif current.value == "{":
            body, position = parse_items(tokens, position + 1, True)
            items.append(Node("block", head, head[0].line, label, body))
        else:
            raise StilError(f"line {current.line}: unexpected '{current.value}'")
    if closing:
        raise StilError("end of file inside a block (missing '}')")
    return items, position


def parse(text):
    items, _ = parse_items(tokenize(text), 0, False)
    return items


# Canonical text of a node, one entry per statement, for exact comparisons
def render(node, prefix=""):
    head = " ".join(token.value if token.kind != "string" else f'"{token.value}"' for token in node.head)
    label = f'"{node.label}": ' if node.label else ""
    if node.kind == "annotation":
        return []
    if node.kind == "statement":
        return [(node.line, f"{prefix}{label}{head};")]
    rows = [(node.line, f"{prefix}{label}{head} {{")]
    for item in node.body:
        rows += render(item, prefix + "  ")
    return rows + [(node.line, prefix + "}")]


def vector_data(tokens, line):
    data = []
    count = 1
    for token in tokens:
        if token.kind != "word":
            raise StilError(f"line {line}: unexpected {token.value!r} in vector data")
        if token.value.startswith("\\r"):
            count = int(token.value[2:])
            continue
        data.append(token.value * count)
        count = 1
    if count != 1:
        raise StilError(f"line {line}: repeat count without data")
    return "".join(data)


# ----------------------------------------------------------------------------
# STIL reader: blocks
# ----------------------------------------------------------------------------
def expect(node, kind, words, count=None):
    have = node.words()
    if node.kind != kind or have[: len(words)] != words or (count is not None and len(have) != count):
        shown = " ".join(have) if node.kind != "annotation" else "annotation"
        raise StilError(f"line {node.line}: expected {kind} '{' '.join(words)}', found '{shown}'")
    return have


def statements(node):
    return [item for item in node.body if item.kind != "annotation"]


def read_signals(node):
    signals = {}
    for item in statements(node):
        have = item.words()
        if len(have) != 2 or item.head[0].kind != "string" or have[1] not in ("In", "Out") or item.label:
            raise StilError(f"line {item.line}: unreadable signal '{' '.join(have)}'")
        role = ""
        if item.kind == "block":
            inner = statements(item)
            if len(inner) != 1 or inner[0].kind != "statement" or inner[0].words() not in (["ScanIn"], ["ScanOut"]):
                raise StilError(f"line {item.line}: signal {have[0]}: only ScanIn or ScanOut is read")
            role = inner[0].words()[0]
        if have[0] in signals:
            raise StilError(f"line {item.line}: signal {have[0]} declared twice")
        signals[have[0]] = (have[1], role)
    return signals


def read_groups(node, declared):
    groups = {}
    for item in statements(node):
        if (item.kind != "statement" or len(item.head) != 3 or item.head[0].kind != "string"
                or item.head[1].value != "=" or item.head[2].kind != "expression"):
            raise StilError(f"line {item.line}: unreadable signal group")
        names = []
        for part in item.head[2].value.split("+"):
            part = part.strip()
            if len(part) < 2 or part[0] != '"' or part[-1] != '"' or part[1:-1] not in declared:
                raise StilError(f"line {item.line}: {part!r} is not a declared signal")
            names.append(part[1:-1])
        groups[item.head[0].value] = names
    wanted = ["clocks", "resets", "scan_enable", "test_mode_inputs", "data_inputs", "data_outputs", "scan_inputs",
              "scan_outputs"]
    if sorted(groups) != sorted(wanted):
        raise StilError(f"line {node.line}: signal groups {sorted(groups)}, expected {wanted}")
    if len(groups["scan_enable"]) != 1:
        raise StilError(f"line {node.line}: scan_enable must hold one signal")
    signals = Signals(groups["clocks"], groups["resets"], groups["scan_enable"][0], groups["test_mode_inputs"],
                      groups["data_inputs"], groups["data_outputs"], groups["scan_inputs"], groups["scan_outputs"])
    try:
        check_roles(signals)
    except CheckError as error:
        raise StilError(f"line {node.line}: {error}")
    return signals


def read_scan_structures(node, signals):
    chains = []
    for index, item in enumerate(statements(node)):
        expect(item, "block", ["ScanChain", f"chain_{index}"], 2)
        values = {}
        for entry in statements(item):
            have = entry.words()
            if entry.kind != "statement" or have[0] in values or have[0] not in (
                    "ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanCells", "ScanMasterClock"):
                raise StilError(f"line {entry.line}: unexpected '{' '.join(have[:2])}' in chain_{index}")
            values[have[0]] = entry
        if len(values) != 6:
            raise StilError(f"line {item.line}: chain_{index} lacks {6 - len(values)} of its six statements")
        single = {}
        for key in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanMasterClock"):
            have = values[key].words()
            if len(have) != 2:
                raise StilError(f"line {values[key].line}: {key} takes one value")
            single[key] = have[1]
        if not single["ScanLength"].isdigit() or single["ScanInversion"] not in ("0", "1"):
            raise StilError(f"line {item.line}: chain_{index}: unreadable ScanLength or ScanInversion")
        flops = []
        inversions = 0
        flip = False
        for token in values["ScanCells"].head[1:]:
            if token.kind == "punctuation" and token.value == "!" and not flip:
                flip = True
            elif token.kind == "string":
                inversions ^= flip
                flip = False
                flops.append((token.value, int(inversions)))
            else:
                raise StilError(f"line {token.line}: unexpected {token.value!r} in ScanCells")
        if flip or len(flops) != int(single["ScanLength"]):
            raise StilError(f"line {item.line}: chain_{index} lists {len(flops)} cells, ScanLength "
                            f"{single['ScanLength']}")
        chain = Chain(index, single["ScanIn"], single["ScanOut"], single["ScanMasterClock"],
                      int(single["ScanInversion"]), flops)
        if (index >= min(len(signals.scan_inputs), len(signals.scan_outputs))
                or chain.scan_in != signals.scan_inputs[index] or chain.scan_out != signals.scan_outputs[index]
                or chain.clock not in signals.clocks):
            raise StilError(f"line {item.line}: chain_{index} ports differ from the signal groups")
        chains.append(chain)
    if len(chains) != len(signals.scan_inputs) or len(chains) != len(signals.scan_outputs):
        raise StilError(f"line {node.line}: {len(chains)} chains, {len(signals.scan_inputs)} scan inputs")
    return chains


def compare_fixed(node, reference, name):
    have = render(node)
    want = [text for _, text in reference]
    for index, (line, text) in enumerate(have):
        if index >= len(want) or text != want[index]:
            expected = want[index] if index < len(want) else "end of block"
            raise StilError(f"line {line}: {name} differs from the test protocol: '{text.strip()}', "
                            f"expected '{expected.strip()}'")
    if len(have) != len(want):
        raise StilError(f"line {node.line}: {name} lacks '{want[len(have)].strip()}'")


def call_data(node, names, line):
    data = {}
    for item in statements(node):
        if (item.kind != "statement" or len(item.head) < 3 or item.head[0].kind != "string"
                or item.head[1].value != "=" or item.label):
            raise StilError(f"line {item.line}: unreadable call data")
        if item.head[0].value not in names or item.head[0].value in data:
            raise StilError(f"line {item.line}: unexpected or repeated data for {item.head[0].value}")
        data[item.head[0].value] = vector_data(item.head[2:], item.line)
    missing = [name for name in names if name not in data]
    if missing:
        raise StilError(f"line {line}: call lacks data for {', '.join(missing[:4])}")
    return data


def read_pattern_block(node, signals, chains, length):
    items = [item for item in node.body if item.kind != "annotation"]
    if not items:
        raise StilError(f"line {node.line}: empty Pattern block")
    expect(items[0], "statement", ["W", WAVEFORM_TABLE], 2)
    by_input = {chain.scan_in: chain for chain in chains}
    by_output = {chain.scan_out: chain for chain in chains}
    patterns = []
    current = None
    finished = False
    for item in items[1:]:
        have = item.words()
        if finished or item.kind != "block" or len(have) != 2 or have[0] != "Call":
            raise StilError(f"line {item.line}: expected a Call, found '{' '.join(have[:3])}'")
        procedure = have[1]
        if procedure == LOAD_UNLOAD:
            data = call_data(item, signals.scan_inputs + signals.scan_outputs, item.line)
            for name, bits in data.items():
                allowed = "01" if name in by_input else "LHX"
                if len(bits) != length or set(bits) - set(allowed):
                    raise StilError(f"line {item.line}: {name} data is not {length} of '{allowed}'")

            # Unload of the pattern before
            for name in signals.scan_outputs:
                chain = by_output[name]
                bits = data[name]
                if set(bits[chain.length:]) - {"X"}:
                    raise StilError(f"line {item.line}: {name} compares past the chain's {chain.length} cells")
                if current is None:
                    if set(bits) != {"X"}:
                        raise StilError(f"line {item.line}: the first load_unload compares {name}")
                    continue
                unload = [""] * chain.length
                for cycle in range(chain.length):
                    position = chain.length - 1 - cycle
                    value = bits[cycle]
                    if value != "X":
                        value = str("LH".index(value) ^ chain.inversions ^ chain.flops[position][1])
                    unload[position] = value
                current.unloads[chain.index] = "".join(unload)
            if current is not None:
                patterns.append(current)

            # Load of the next pattern
            if item.label == FINAL_LABEL:
                finished = True
                continue
            match = re.fullmatch(r"pattern_(\d+)", item.label)
            if not match:
                raise StilError(f"line {item.line}: load_unload label {item.label!r} is not pattern_N or "
                                f"{FINAL_LABEL}")
            current = Pattern(int(match.group(1)), "flush")
            if patterns and current.number <= patterns[-1].number:
                raise StilError(f"line {item.line}: pattern {current.number} after {patterns[-1].number}")
            for name in signals.scan_inputs:
                chain = by_input[name]
                bits = data[name]
                load = [""] * chain.length
                for position in range(chain.length):
                    load[position] = str(int(bits[length - 1 - position]) ^ chain.flops[position][1])
                current.loads[chain.index] = "".join(load)
            continue

        if current is None or current.kind != "flush" or item.label:
            raise StilError(f"line {item.line}: call of {procedure} out of place")
        kind, _, port = procedure.partition("_")
        if kind == "capture" and port in signals.clocks:
            data = call_data(item, ["data_inputs", "data_outputs"], item.line)
            current.outputs = data["data_outputs"]
            if len(current.outputs) != len(signals.data_outputs) or set(current.outputs) - set("LHX"):
                raise StilError(f"line {item.line}: data_outputs is not {len(signals.data_outputs)} of 'LHX'")
            current.outputs = current.outputs.replace("L", "0").replace("H", "1")
        elif kind == "reset" and port in signals.resets:
            data = call_data(item, ["data_inputs"], item.line)
            current.outputs = "X" * len(signals.data_outputs)
        else:
            raise StilError(f"line {item.line}: unknown procedure {procedure}")
        current.kind = kind
        current.port = port
        current.inputs = data["data_inputs"]
        if len(current.inputs) != len(signals.data_inputs) or set(current.inputs) - set("01"):
            raise StilError(f"line {item.line}: data_inputs is not {len(signals.data_inputs)} of '01'")
    if not finished:
        raise StilError(f"line {node.line}: Pattern block ends without the {FINAL_LABEL} call")
    for pattern in patterns:
        if pattern.kind == "flush":
            # The chain test's expected unload is its load
            if pattern.unloads != pattern.loads:
                raise StilError(f"pattern {pattern.number}: flush unload differs from its load")
    return patterns


def read_stil(path):
    items = [item for item in parse(Path(path).read_text()) if item.kind != "annotation"]
    order = ["STIL", "Header", "Signals", "SignalGroups", "Timing", "ScanStructures", "PatternBurst",
             "PatternExec", "Procedures", "Pattern"]
    if [item.words()[0] for item in items] != order:
        found = " ".join(item.words()[0] for item in items)
        raise StilError(f"top-level blocks are '{found}', expected '{' '.join(order)}'")
    expect(items[0], "statement", ["STIL", "1.0"], 2)

    header = items[1]
    expect(header, "block", ["Header"], 1)
    title = None
    for item in statements(header):
        have = item.words()
        if item.kind != "statement" or len(have) != 2 or have[0] not in ("Title", "Source"):
            raise StilError(f"line {item.line}: unexpected '{' '.join(have)}' in Header")
        if have[0] == "Title":
            title = have[1]
    if title is None:
        raise StilError(f"line {header.line}: Header has no Title")

    expect(items[2], "block", ["Signals"], 1)
    declared = read_signals(items[2])
    expect(items[3], "block", ["SignalGroups"], 1)
    signals = read_groups(items[3], declared)
    for group, names in signals.groups():
        direction = "Out" if group in ("data_outputs", "scan_outputs") else "In"
        role = {"scan_inputs": "ScanIn", "scan_outputs": "ScanOut"}.get(group, "")
        for name in names:
            if declared[name] != (direction, role):
                raise StilError(f"signal {name} is declared {' '.join(declared[name])}, group {group} needs "
                                f"{direction} {role}".rstrip())
    grouped = {name for _, names in signals.groups() for name in names}
    if set(declared) != grouped:
        raise StilError(f"signals in no group: {', '.join(sorted(set(declared) - grouped)[:5])}")

    compare_fixed(items[4], render(parse("\n".join(timing_text(signals)))[0]), "Timing")
    expect(items[5], "block", ["ScanStructures"], 1)
    chains = read_scan_structures(items[5], signals)
    length = max(chain.length for chain in chains)
    burst = parse(f'PatternBurst "{PATTERN_NAME}_burst" {{ PatList {{ "{PATTERN_NAME}"; }} }}')[0]
    compare_fixed(items[6], render(burst), "PatternBurst")
    compare_fixed(items[7], render(parse(f'PatternExec {{ PatternBurst "{PATTERN_NAME}_burst"; }}')[0]),
                  "PatternExec")
    compare_fixed(items[8], render(parse("\n".join(procedures_text(signals)))[0]), "Procedures")
    expect(items[9], "block", ["Pattern", PATTERN_NAME], 2)
    patterns = read_pattern_block(items[9], signals, chains, length)
    pattern_set = PatternSet(title, length, signals.data_inputs, signals.data_outputs, patterns)
    validate(pattern_set, chains)
    return pattern_set, chains, signals


def compare_patterns(first, second, limit=6):
    faults = []
    for item in ("design", "length", "inputs", "outputs"):
        if getattr(first, item) != getattr(second, item):
            faults.append(f"{item} differs")
    if len(first.patterns) != len(second.patterns):
        faults.append(f"{len(first.patterns)} patterns against {len(second.patterns)}")
    for old, new in zip(first.patterns, second.patterns):
        if old != new:
            fields = [name for name in ("number", "kind", "port", "loads", "inputs", "outputs", "unloads")
                      if getattr(old, name) != getattr(new, name)]
            faults.append(f"pattern {old.number}: {', '.join(fields)} differ")
    return faults[:limit] + ([f"{len(faults) - limit} more differences"] if len(faults) > limit else [])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Write patterns.txt as STIL and read STIL back.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="patterns.txt and chains.tsv to STIL, read back and compared")
    write.add_argument("--patterns", required=True)
    write.add_argument("--chains", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("--reset", action="append", help="reset port (default rst_dsp_n and rst_fabric_n)")
    write.add_argument("--scan-enable", default="scan_en")
    write.add_argument("--test-mode", action="append", help="port held at 1 (default test_mode)")
    read = commands.add_parser("read", help="STIL to patterns.txt and chains.tsv")
    read.add_argument("--stil", required=True)
    read.add_argument("--patterns-out", required=True)
    read.add_argument("--chains-out")
    read.add_argument("--compare", help="patterns.txt that the STIL must equal")
    arguments = parser.parse_args(argv)

    try:
        if arguments.command == "write":
            pattern_set = read_patterns(arguments.patterns)
            chains = chain_file.read_chains(arguments.chains)
            write_stil(pattern_set, chains, arguments.out, Path(arguments.patterns).name,
                       arguments.reset or ["rst_dsp_n", "rst_fabric_n"], arguments.scan_enable,
                       arguments.test_mode or ["test_mode"])
            back, back_chains, _ = read_stil(arguments.out)
            faults = compare_patterns(pattern_set, back) + chain_file.compare(back_chains, chains)
            target = arguments.out
        else:
            back, back_chains, _ = read_stil(arguments.stil)
            write_patterns(back, arguments.patterns_out, [f"read by flow/atpg/stil.py from {arguments.stil}"])
            if arguments.chains_out:
                chain_file.write_chains(back_chains, arguments.chains_out, arguments.stil)
            faults = compare_patterns(read_patterns(arguments.compare), back) if arguments.compare else []
            target = arguments.patterns_out
    except (CheckError, OSError) as error:
        print(f"FAIL STIL: {error}")
        return 1
    for fault in faults:
        print(f"STIL: read back: {fault}")
    if faults:
        print(f"FAIL STIL: {len(faults)} differences after the read-back")
        return 1
    bits = sum(len(bits) for pattern in back.patterns for bits in pattern.loads.values())
    print(f"PASS STIL: {len(back.patterns)} patterns, {len(back_chains)} chains, {bits} load bits, "
          f"{target} read back equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
