#!/usr/bin/env python3
# ============================================================================
# gate_copies.py : merge layout clock gate copies into their originals
# ============================================================================
"""Reads a flat gate netlist written by the layout, finds every clock gate
copy that the gate split after the first placement made (flow/lib/clocks.tcl
names it after its original with "_copy"), checks that each copy computes
its original's function, and writes the netlist with every copy removed and
its gated clock net joined to the original's.

A copy computes the original's function where it is the same cell and each
of its inputs traces back, through buffers and inverters (an even count of
inverters on both sides, or an odd count on both), to the same net as the
original's input on the same pin. Cell kinds come from the Liberty files:
a clock gate has a clock_gate_out_pin, a buffer or an inverter has one
input, one output and the function "A" or "!A", and no three-state.

The check fails where a copy has no original, a different cell, an input
that traces to another net or through another inverter parity, or an open
pin; where the layout log lists copies that the netlist lacks or the other
way round; where a net has two drivers, a name is not declared, a cell or
pin is not in the Liberty files, or a statement is not one of the forms
below. The netlist forms read are module, input, output, inout, wire,
assign of a net or constant to a net, cell instances with named pins, and
endmodule.

Exit status 0 passes, 1 fails, 2 means the check could not run."""

import argparse
import os
import re
import sys

COPY_SUFFIX = "_copy"
SPLIT_LINE = re.compile(r"^flow: clock gate (\S+) split, (\d+) of (\d+) registers to (\S+), groups (\d+) um apart\s*$")
COUNT_LINE = re.compile(r"^flow: (\d+) clock gates split\s*$")
LOG_ESCAPE = re.compile(r"\\(.)")


class CheckError(Exception):
    """A netlist or log that fails the check."""


class InputError(Exception):
    """An input that can't be read."""


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|(?:[^\s{}();:,"\[\\]|\[[^\]]*\])+|[{}();:,]|\n|\\\n|[ \t\r]+|\\')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            raise InputError(f"unreadable Liberty text at offset {position}")
        position = match.end()
        token = match.group(0)
        if token[0] in " \t\r" or token in ("\\\n", "\\"):
            continue
        yield token


def liberty_groups(tokens):
    """Nested groups as (kind, name, attributes, children)."""
    root = ("root", "", {}, [])
    stack = [root]
    pending = []
    for token in tokens:
        if token == "{":
            if len(pending) < 3 or pending[1] != "(" or ")" not in pending:
                raise InputError(f"Liberty group without a header: {' '.join(pending)}")
            name = "".join(pending[2:pending.index(")")]).strip('"')
            group = (pending[0], name, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            pending = []
        elif token == "}":
            if len(stack) == 1:
                raise InputError("Liberty group closed twice")
            stack.pop()
            pending = []
        elif token in (";", "\n"):
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1][2][pending[0]] = " ".join(pending[2:]).strip('"').strip()
            if token == ";" or (pending and pending[-1] != "," and pending.count("(") == pending.count(")")):
                pending = []
        else:
            pending.append(token)
    if len(stack) != 1:
        raise InputError("Liberty group not closed")
    return root


class Cell:
    """Pin directions and kind of one library cell."""

    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.three_state = False
        self.gate_output = None

    def kind(self):
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if self.gate_output is not None:
            return "gate"
        if len(inputs) != 1 or len(outputs) != 1 or self.three_state:
            return "logic"
        function = re.sub(r"\s+", "", self.functions.get(outputs[0], ""))
        if function == inputs[0] or function == f"({inputs[0]})":
            return "buffer"
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'", f"({inputs[0]})'"):
            return "inverter"
        return "logic"

    def pins(self, direction):
        return sorted(pin for pin, value in self.directions.items() if value == direction)


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as source:
                root = liberty_groups(liberty_tokens(source.read()))
        except OSError as error:
            raise InputError(f"{path}: {error}")
        libraries = [group for group in root[3] if group[0] == "library"]
        if not libraries:
            raise InputError(f"{path}: no library group")
        for group in libraries[0][3]:
            if group[0] != "cell":
                continue
            cell = Cell(group[1])
            for pin in group[3]:
                if pin[0] not in ("pin", "bus", "bundle"):
                    continue
                direction = pin[2].get("direction")
                if direction is None:
                    inner = [child[2].get("direction") for child in pin[3] if child[0] == "pin"]
                    direction = next((value for value in inner if value), None)
                if direction is None:
                    raise InputError(f"{path}: pin {cell.name}/{pin[1]} without a direction")
                name = re.sub(r"\[.*\]$", "", pin[1]) if pin[0] == "pin" and "[" in pin[1] else pin[1]
                cell.directions[name] = direction
                if "function" in pin[2]:
                    cell.functions[name] = pin[2]["function"]
                if "three_state" in pin[2]:
                    cell.three_state = True
                if pin[2].get("clock_gate_out_pin") == "true":
                    cell.gate_output = name
            cells[cell.name] = cell
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=\#])
""", re.X | re.S)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end


def verilog_tokens(text):
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"line {line}: unparsed text {text[position:position + 20]!r}")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append(Token(match.lastgroup, match.group(0), match.start(), match.end()))
    return tokens


def identifier(token):
    """Name of an identifier token; an escaped simple name is the plain name."""
    if token.kind == "escaped":
        body = token.text[1:]
        return body if SIMPLE_NAME.match(body) else token.text
    return token.text


def plain(name):
    """Name as the layout database and its log give it."""
    return name[1:] if name.startswith("\\") else name


def written(name):
    """Identifier as netlist text."""
    return name if not name.startswith("\\") else name + " "


class Instance:
    __slots__ = ("cell", "name", "pins", "refs", "start", "end")

    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.refs = {}
        self.start = start
        self.end = None


class Netlist:
    """One flat module: its nets, ports, instances and assigns."""

    def __init__(self, text):
        self.text = text
        self.top = None
        self.ports = []
        self.directions = {}
        self.vectors = {}
        self.nets = set()
        self.declarations = {}
        self.instances = {}
        self.assigns = []
        self.parse(verilog_tokens(text))

    # Parsing
    def parse(self, tokens):
        self.tokens = tokens
        self.at = 0
        if not tokens or tokens[0].text != "module":
            raise CheckError("no module at the start")
        self.next()
        self.top = identifier(self.expect_name())
        self.expect("(")
        while self.peek().text != ")":
            self.ports.append(identifier(self.expect_name()))
            if self.peek().text == ",":
                self.next()
        self.next()
        self.expect(";")
        while True:
            token = self.peek()
            if token.text == "endmodule":
                self.next()
                break
            if token.text in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token.text == "assign":
                self.assign()
            elif token.kind in ("name", "escaped"):
                self.instance()
            else:
                raise CheckError(f"{self.where(token)}: unparsed statement at {token.text!r}")
        if self.at != len(tokens):
            raise CheckError(f"{self.where(tokens[self.at])}: text after endmodule")
        for port in self.ports:
            if port not in self.directions:
                raise CheckError(f"port {port} without a direction")

    def where(self, token):
        return f"line {self.text.count(chr(10), 0, token.start) + 1}"

    def peek(self):
        if self.at >= len(self.tokens):
            raise CheckError("netlist ends inside a statement")
        return self.tokens[self.at]

    def next(self):
        token = self.peek()
        self.at += 1
        return token

    def expect(self, text):
        token = self.next()
        if token.text != text:
            raise CheckError(f"{self.where(token)}: {text!r} expected, found {token.text!r}")
        return token

    def expect_name(self):
        token = self.next()
        if token.kind not in ("name", "escaped"):
            raise CheckError(f"{self.where(token)}: name expected, found {token.text!r}")
        return token

    def range(self):
        self.expect("[")
        high = int(self.expect_number().text)
        self.expect(":")
        low = int(self.expect_number().text)
        self.expect("]")
        return high, low

    def expect_number(self):
        token = self.next()
        if token.kind != "number":
            raise CheckError(f"{self.where(token)}: number expected, found {token.text!r}")
        return token

    def declaration(self):
        first = self.next()
        kind = first.text
        if kind != "wire" and self.peek().text == "wire":
            self.next()
        bounds = self.range() if self.peek().text == "[" else None
        names = []
        while True:
            names.append(identifier(self.expect_name()))
            token = self.next()
            if token.text == ";":
                break
            if token.text != ",":
                raise CheckError(f"{self.where(token)}: ',' or ';' expected in a declaration")
        for name in names:
            if kind != "wire":
                if name in self.directions:
                    raise CheckError(f"port {name} declared twice")
                self.directions[name] = kind
            if bounds is not None:
                if name in self.vectors and self.vectors[name] != bounds:
                    raise CheckError(f"{name} declared with two ranges")
                self.vectors[name] = bounds
                step = -1 if bounds[0] >= bounds[1] else 1
                bits = [f"{name}[{index}]" for index in range(bounds[0], bounds[1] + step, step)]
            else:
                bits = [name]
            self.nets.update(bits)
            if kind == "wire" and bounds is None:
                self.declarations.setdefault(name, []).append((first.start, self.tokens[self.at - 1].end))

    def reference(self):
        """Bits of one connection: a net, a bit, a concatenation or a constant."""
        token = self.peek()
        if token.text == "{":
            self.next()
            bits = []
            while True:
                bits.extend(self.reference())
                token = self.next()
                if token.text == "}":
                    return bits
                if token.text != ",":
                    raise CheckError(f"{self.where(token)}: ',' or '}}' expected in a concatenation")
        if token.kind == "constant":
            self.next()
            value = re.sub(r"_", "", token.text.split("'")[1][1:])
            width = int(token.text.split("'")[0])
            if token.text.split("'")[1][0] not in "bB" or len(value) != width or set(value) - set("01"):
                raise CheckError(f"{self.where(token)}: constant {token.text} not read")
            return [(f"'{bit}", None) for bit in value]
        name_token = self.expect_name()
        name = identifier(name_token)
        if self.peek().text == "[":
            self.next()
            index = int(self.expect_number().text)
            if self.peek().text == ":":
                raise CheckError(f"{self.where(name_token)}: part select of {name} not read")
            self.expect("]")
            return [(f"{name}[{index}]", None)]
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [(f"{name}[{index}]", None) for index in range(high, low + step, step)]
        return [(name, name_token)]

    def check_bits(self, bits, token):
        for bit, _ in bits:
            if not bit.startswith("'") and bit not in self.nets:
                raise CheckError(f"{self.where(token)}: {bit} not declared")

    def assign(self):
        start = self.next()
        left = self.reference()
        self.expect("=")
        right = self.reference()
        self.expect(";")
        if len(left) != len(right):
            raise CheckError(f"{self.where(start)}: assign of unequal widths")
        self.check_bits(left + right, start)
        for (target, _), (source, _) in zip(left, right):
            if target.startswith("'"):
                raise CheckError(f"{self.where(start)}: assign to a constant")
            self.assigns.append((target, source))

    def instance(self):
        cell_token = self.next()
        if self.peek().text == "#":
            raise CheckError(f"{self.where(cell_token)}: instance parameters not read")
        name = identifier(self.expect_name())
        if name in self.instances:
            raise CheckError(f"{self.where(cell_token)}: instance {name} twice")
        instance = Instance(identifier(cell_token), name, cell_token.start)
        self.expect("(")
        while self.peek().text != ")":
            self.expect(".")
            pin = identifier(self.expect_name())
            if pin in instance.pins:
                raise CheckError(f"{self.where(cell_token)}: pin {name}/{pin} connected twice")
            self.expect("(")
            if self.peek().text == ")":
                bits = []
            else:
                bits = self.reference()
            self.expect(")")
            self.check_bits(bits, cell_token)
            instance.pins[pin] = [bit for bit, _ in bits]
            instance.refs[pin] = [token for _, token in bits]
            if self.peek().text == ",":
                self.next()
            elif self.peek().text != ")":
                raise CheckError(f"{self.where(cell_token)}: ',' or ')' expected after pin {pin}")
        self.next()
        instance.end = self.expect(";").end
        self.instances[name] = instance

    # Connectivity
    def connect(self, cells):
        """Driver and loads of every net; fails on a second driver."""
        self.drivers = {}
        self.loads = {}

        def drive(bit, driver):
            if bit.startswith("'"):
                raise CheckError(f"{driver} drives a constant")
            if bit in self.drivers:
                raise CheckError(f"net {bit} has two drivers: {self.drivers[bit]} and {driver}")
            self.drivers[bit] = driver

        for name, direction in self.directions.items():
            if direction == "inout":
                raise CheckError(f"inout port {name} not read")
            if direction == "input":
                for bit in self.port_bits(name):
                    drive(bit, ("port", name))
        for target, source in self.assigns:
            drive(target, ("assign", source))
            self.loads.setdefault(source, []).append(("assign", target))
        for instance in self.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                raise CheckError(f"cell {instance.cell} of {instance.name} not in the Liberty files")
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError(f"pin {instance.name}/{pin} not on cell {instance.cell}")
                if direction == "output":
                    for bit in bits:
                        drive(bit, ("cell", instance.name, pin))
                elif direction == "input":
                    for bit in bits:
                        self.loads.setdefault(bit, []).append(("cell", instance.name, pin))
                else:
                    raise CheckError(f"pin {instance.name}/{pin} of direction {direction} not read")

    def port_bits(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
def trace(netlist, cells, bit):
    """Root net of a bit through buffers, inverters and assigns, and the
    inverter parity."""
    parity = 0
    path = [bit]
    for _ in range(len(netlist.instances) + len(netlist.assigns) + 1):
        if bit.startswith("'"):
            return bit, parity, path
        driver = netlist.drivers.get(bit)
        if driver is None:
            raise CheckError(f"net {bit} has no driver")
        if driver[0] == "port":
            return bit, parity, path
        if driver[0] == "assign":
            bit = driver[1]
            path.append(bit)
            continue
        instance = netlist.instances[driver[1]]
        cell = cells[instance.cell]
        kind = cell.kind()
        if kind not in ("buffer", "inverter"):
            return bit, parity, path
        source = instance.pins.get(cell.pins("input")[0], [])
        if len(source) != 1:
            raise CheckError(f"input of {instance.name} ({instance.cell}) is open")
        if kind == "inverter":
            parity ^= 1
        bit = source[0]
        path.append(bit)
    raise CheckError(f"buffer loop behind {path[0]}")


def sinks(netlist, cells, bit):
    """Pins fed by a net through buffers and inverters, diodes aside."""
    found = []
    queue = [bit]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in netlist.loads.get(net, []):
            if load[0] == "assign":
                queue.append(load[1])
                continue
            instance = netlist.instances[load[1]]
            cell = cells[instance.cell]
            if cell.kind() in ("buffer", "inverter"):
                queue.extend(instance.pins.get(cell.pins("output")[0], []))
            elif cell.pins("output"):
                found.append(f"{instance.name}/{load[2]}")
    return found


# ----------------------------------------------------------------------------
# Layout log
# ----------------------------------------------------------------------------
def read_log(path):
    """Copies that the layout log records: copy -> (original, moved, loads),
    and the count line's figure, or None where the log has none."""
    copies = {}
    count = None
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    for line in lines:
        if not line.startswith("flow: ") or "clock gate" not in line or "split" not in line:
            continue
        match = SPLIT_LINE.match(line)
        if match:
            original, moved, loads, copy, _ = match.groups()
            # The layout database escapes the brackets of a generate block's
            # name ("g_bank\[2\]"), which the netlist writes plain
            original = LOG_ESCAPE.sub(r"\1", original)
            copy = LOG_ESCAPE.sub(r"\1", copy)
            if copy in copies:
                raise CheckError(f"{path}: copy {copy} recorded twice")
            copies[copy] = (original, int(moved), int(loads))
            continue
        match = COUNT_LINE.match(line)
        if match:
            if count is not None:
                raise CheckError(f"{path}: two count lines of split gates")
            count = int(match.group(1))
            continue
        raise CheckError(f"{path}: unparsed line about clock gates: {line}")
    if count is None and copies:
        raise CheckError(f"{path}: {len(copies)} split lines without the count line")
    if count is not None and count != len(copies):
        raise CheckError(f"{path}: count line says {count} gates split, {len(copies)} split lines")
    return copies, count


# ----------------------------------------------------------------------------
# Check and merge
# ----------------------------------------------------------------------------
def find_copies(netlist, cells):
    """Copy -> original for every gate named after another with the suffix."""
    copies = {}
    for name, instance in netlist.instances.items():
        if cells[instance.cell].kind() != "gate" or not name.endswith(COPY_SUFFIX):
            continue
        original = name[:-len(COPY_SUFFIX)]
        copies[name] = original
    return copies


def root_of(copies, name):
    seen = set()
    while name in copies:
        if name in seen:
            raise CheckError(f"copy loop at {name}")
        seen.add(name)
        name = copies[name]
    return name


def check_copies(netlist, cells, copies, recorded):
    """Rows of the report; raises on the first copy that fails."""
    rows = []
    for copy in sorted(copies):
        original_name = copies[copy]
        original = netlist.instances.get(original_name)
        if original is None:
            raise CheckError(f"copy {copy} has no original {original_name}")
        instance = netlist.instances[copy]
        if instance.cell != original.cell:
            raise CheckError(f"copy {copy} is {instance.cell}, its original {original.cell}")
        cell = cells[instance.cell]
        for pin in cell.pins("input") + [cell.gate_output]:
            for gate in (instance, original):
                if len(gate.pins.get(pin, [])) != 1:
                    raise CheckError(f"pin {gate.name}/{pin} is open")
        roots = []
        for pin in cell.pins("input"):
            copy_root, copy_parity, copy_path = trace(netlist, cells, instance.pins[pin][0])
            original_root, original_parity, original_path = trace(netlist, cells, original.pins[pin][0])
            if copy_root != original_root or copy_parity != original_parity:
                raise CheckError(
                    f"copy {copy} pin {pin} traces to {copy_root} (inverted {copy_parity}, "
                    f"{len(copy_path) - 1} stages), its original {original_name} to {original_root} "
                    f"(inverted {original_parity}, {len(original_path) - 1} stages)")
            roots.append(f"{pin}={copy_root}" + (" inverted" if copy_parity else ""))
        output = cell.gate_output
        for gate in (instance, original):
            net = gate.pins[output][0]
            if net.startswith("'") or net in netlist.directions or net.split("[")[0] in netlist.directions:
                raise CheckError(f"gated clock of {gate.name} is a port or a constant")
        copy_sinks = len(sinks(netlist, cells, instance.pins[output][0]))
        original_sinks = len(sinks(netlist, cells, original.pins[output][0]))
        if plain(copy) not in recorded:
            raise CheckError(f"copy {copy} is not in the layout log")
        logged_original, moved, loads = recorded[plain(copy)]
        if logged_original != plain(original_name):
            raise CheckError(f"layout log names {logged_original} as original of {copy}")
        if copy_sinks != moved or copy_sinks + original_sinks != loads:
            raise CheckError(f"copy {copy} feeds {copy_sinks} pins and {original_name} {original_sinks}; "
                             f"the layout log moved {moved} of {loads}")
        rows.append((plain(copy), plain(original_name), instance.cell, copy_sinks, original_sinks, " ".join(roots)))
    missing = sorted(set(recorded) - {plain(copy) for copy in copies})
    if missing:
        raise CheckError(f"the layout log records copies that the netlist lacks: {' '.join(missing)}")
    return rows


def merge(netlist, cells, copies):
    """Netlist text with the copies removed and their gated clocks joined."""
    edits = []
    renamed = {}
    for copy in copies:
        root = netlist.instances[root_of(copies, copy)]
        output = cells[root.cell].gate_output
        copy_net = netlist.instances[copy].pins[output][0]
        renamed[copy_net] = root.pins[output][0]
        spans = [(netlist.instances[copy].start, netlist.instances[copy].end)]
        spans += netlist.declarations.get(copy_net, [])
        for start, end in spans:
            while end < len(netlist.text) and netlist.text[end] in " \t":
                end += 1
            if netlist.text[end:end + 1] == "\n":
                end += 1
            while start > 0 and netlist.text[start - 1] in " \t":
                start -= 1
            edits.append((start, end, ""))
    for instance in netlist.instances.values():
        if instance.name in copies:
            continue
        for pin, bits in instance.pins.items():
            for bit, token in zip(bits, instance.refs[pin]):
                if bit in renamed:
                    if token is None:
                        raise CheckError(f"gated clock {bit} is a bit of a vector")
                    edits.append((token.start, token.end, written(renamed[bit])))
    for _, source in netlist.assigns:
        if source in renamed:
            raise CheckError(f"gated clock {source} feeds an assign")
    edits.sort()
    pieces = []
    position = 0
    for start, end, text in edits:
        if start < position:
            raise CheckError("overlapping edits")
        pieces.append(netlist.text[position:start])
        pieces.append(text)
        position = end
    pieces.append(netlist.text[position:])
    return "".join(pieces), renamed


def verify_merge(before, after, copies, renamed):
    """The written netlist read back: each pin on its net, copies gone."""
    for copy in copies:
        if copy in after.instances:
            raise CheckError(f"copy {copy} still in the written netlist")
    for name in renamed:
        if name in after.nets:
            raise CheckError(f"gated clock {name} still declared in the written netlist")
    if set(after.instances) != set(before.instances) - set(copies):
        raise CheckError("the written netlist lost or gained instances")
    for name, instance in after.instances.items():
        old = before.instances[name]
        expected = {pin: [renamed.get(bit, bit) for bit in bits] for pin, bits in old.pins.items()}
        if instance.cell != old.cell or instance.pins != expected:
            raise CheckError(f"instance {name} changed beyond the merge")
    if after.assigns != before.assigns or after.directions != before.directions:
        raise CheckError("ports or assigns changed in the written netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--log", required=True, help="log of the placement stage that splits gates")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file (repeatable)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="netlist with the copies merged")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        recorded, count = read_log(arguments.log)
        with open(arguments.netlist) as source:
            text = source.read()
    except (InputError, OSError) as error:
        print(f"gate_copies.py: could not run: {error}", file=sys.stderr)
        return 2
    except CheckError as error:
        print(f"gate_copies.py: FAIL: {error}", file=sys.stderr)
        return 1

    try:
        netlist = Netlist(text)
        if netlist.top != arguments.top:
            raise CheckError(f"module {netlist.top}, not {arguments.top}")
        netlist.connect(cells)
        copies = find_copies(netlist, cells)
        if count is not None and count > 0 and not copies:
            raise CheckError(f"the layout log records {count} copies and the netlist has none")
        rows = check_copies(netlist, cells, copies, recorded)
        merged, renamed = merge(netlist, cells, copies)
        after = Netlist(merged)
        after.connect(cells)
        verify_merge(netlist, after, copies, renamed)
    except CheckError as error:
        print(f"gate_copies.py: FAIL: {arguments.netlist}: {error}", file=sys.stderr)
        return 1

    gates = sum(1 for instance in netlist.instances.values() if cells[instance.cell].kind() == "gate")
    lines = [f"netlist {arguments.netlist}",
             f"layout log {arguments.log}: "
             + ("no gate split recorded" if count is None else f"{count} gates split"),
             f"clock gates {gates}, copies {len(copies)}, merged {len(copies)}",
             "",
             f"{'copy':64} {'cell':16} {'pins':>5} {'orig':>5}  inputs traced to"]
    for copy, original, cell, copy_sinks, original_sinks, roots in rows:
        lines.append(f"{copy:64} {cell:16} {copy_sinks:5d} {original_sinks:5d}  {roots}")
    lines.append("")
    lines.append(f"PASS: {len(copies)} copies compute their originals' functions and are merged into them")
    temporary = arguments.out + ".next"
    with open(temporary, "w") as target:
        target.write(merged)
    os.replace(temporary, arguments.out)
    with open(arguments.report, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(lines[2])
    print(lines[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
