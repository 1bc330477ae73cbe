#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional netlist patch for the layout ECO
# ============================================================================
"""Compute the functional patch of a routed netlist towards a new netlist.

Both netlists are simulated bit-parallel on random vectors with shared leaf
values: input ports, the registers' logical values and the macros' outputs.
Each register's logical next state (clock-gate enable included), its clock
and its reset are compared by register name. The fan-in cones of changed and
new registers are copied from the new netlist gate by gate, except where a
net of the routed netlist (or its complement) carries the same value vector.
The patch is written as layout edit commands; it is applied to a copy of the
routed netlist here, and that copy is simulated again on other vectors and
compared with the new netlist, register by register.
"""

import argparse
import itertools
import random
import re
import sys
from pathlib import Path

SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s(){}]*)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
SUFFIX = re.compile(r"\$_[A-Z]+_([PN]+)([01])?([PN]?)_$")


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}      # pin -> input / output
        self.function = {}       # output pin -> expression
        self.next_state = None   # flip-flops
        self.clear = None
        self.preset = None
        self.clock_gate = False
        self.bus = set()         # bus pins (macros)

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]


def liberty_groups(text):
    """Yields (depth, kind, name, body start, body end) of every group."""
    stack = []
    for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}", text):
        if match.group(0) == "}":
            if stack:
                kind, name, start = stack.pop()
                yield len(stack), kind, name, start, match.start()
        else:
            stack.append((match.group(1), match.group(2).strip().strip('"'), match.end()))


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        text = re.sub(r"\\\n", " ", text)
        groups = list(liberty_groups(text))
        for depth, kind, name, start, end in groups:
            if kind != "cell" or depth != 1:
                continue
            cell = Cell(name)
            body = text[start:end]
            cell.clock_gate = "clock_gating_integrated_cell" in body
            for inner_depth, inner_kind, inner_name, inner_start, inner_end in liberty_groups(body):
                inner = body[inner_start:inner_end]
                if inner_depth == 0 and inner_kind in ("pin", "bus"):
                    direction = re.search(r"^\s*direction\s*:\s*\"?(\w+)", inner, re.M)
                    function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", inner, re.M)
                    if direction:
                        cell.direction[inner_name] = direction.group(1)
                    if function:
                        cell.function[inner_name] = function.group(1)
                    if inner_kind == "bus":
                        cell.bus.add(inner_name)
                elif inner_depth == 0 and inner_kind == "ff":
                    for attribute in ("next_state", "clear", "preset"):
                        value = re.search(rf"^\s*{attribute}\s*:\s*\"([^\"]*)\"", inner, re.M)
                        if value:
                            setattr(cell, attribute, value.group(1))
            cells[name] = cell
    if not cells:
        raise PatchError("no cells read from the Liberty files")
    return cells


# Boolean expressions of Liberty, compiled to Python on integers with mask M
def compile_expression(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise PatchError(f"unbalanced expression {text}")
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            if token not in pins:
                raise PatchError(f"expression {text} names {token}, no pin")
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    code = disjunction()
    if position[0] != len(tokens):
        raise PatchError(f"unparsed expression {text}")
    return eval(f"lambda v, M: {code}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def net_name(text):
    """Name as the layout database keeps it: brackets of an escaped
    identifier escaped, a bus bit plain."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return text


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}       # bit name -> direction
        self.insts = {}       # name -> [master, {pin bit: net}]
        self.read(path)
        self.index()

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", "", text)
        text = re.sub(r"\bendmodule\b", ";", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("module", "`timescale"):
                continue
            declaration = DECLARATION.match(statement)
            if declaration and keyword in ("input", "output", "inout", "wire"):
                if keyword == "wire":
                    if declaration.group(2) is not None:
                        raise PatchError(f"vector wire in {path}: {statement[:80]}")
                    continue
                names = [net_name(name) for name in declaration.group(4).split(",")]
                for name in names:
                    if declaration.group(2) is None:
                        self.ports[name] = keyword
                    else:
                        high, low = int(declaration.group(2)), int(declaration.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
                continue
            if keyword == "assign":
                raise PatchError(f"assign statement in {path}: {statement[:80]}")
            instance = INSTANCE.match(statement)
            if not instance:
                raise PatchError(f"unparsed statement in {path}: {statement[:120]}")
            master = instance.group(1)
            if master not in self.cells:
                raise PatchError(f"{path}: cell {master} not in the Liberty files")
            pins = {}
            for pin, value in PIN.findall(instance.group(3)):
                if value.startswith("{"):
                    parts = [net_name(part) for part in re.findall(r"\\\S+|[^\s,]+", value[1:-1])]
                    for position, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - position}]"] = part
                elif value:
                    pins[pin] = net_name(value)
            self.insts[net_name(instance.group(2))] = [master, pins]

    def pin_direction(self, master, pin):
        base = pin.split("[", 1)[0]
        direction = self.cells[master].direction.get(base)
        if direction is None:
            raise PatchError(f"{self.path}: {master} has no pin {base}")
        return direction

    def index(self):
        self.driver = {}   # net -> (inst, pin) or ("port", name)
        self.loads = {}    # net -> [(inst, pin)] or ("port", name)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.pin_direction(master, pin) == "output":
                    if net in self.driver:
                        raise PatchError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_flop(self, inst):
        return self.cells[self.insts[inst][0]].next_state is not None

    def flops(self):
        return [name for name in self.insts if self.is_flop(name)]


def register_key(inst):
    return inst.split("$_", 1)[0]


def stored_inverted(netlist, inst):
    """A reset-only flop whose register resets to 1 holds the complement."""
    cell = netlist.cells[netlist.insts[inst][0]]
    match = SUFFIX.search(inst)
    if not match or match.group(2) is None:
        return False
    return match.group(2) == "1" and cell.clear is not None and cell.preset is None


def read_register_record(path):
    polarity = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) >= 5 and fields[1] == "kept":
                polarity[fields[0]] = fields[4] == "inverted"
    return polarity


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
class Simulation:
    """Values of every net for shared leaves; flop outputs from the logical
    register values and each netlist's own stored polarity."""

    def __init__(self, netlist, leaves, mask, inverted):
        self.netlist = netlist
        self.leaves = leaves
        self.mask = mask
        self.inverted = inverted
        self.values = {}
        self.compiled = {}
        self.run()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.netlist.cells[master]
            self.compiled[key] = compile_expression(cell.function[pin], cell.direction)
        return self.compiled[key]

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(self.mask.bit_length())
        return self.leaves[key]

    def run(self):
        netlist = self.netlist
        for net, source in netlist.driver.items():
            if source[0] == "port":
                self.values[net] = self.leaf(("port", net))
        for inst, (master, pins) in netlist.insts.items():
            cell = netlist.cells[master]
            if cell.next_state is not None:
                stored = self.leaf(("register", register_key(inst)))
                if self.inverted(inst):
                    stored ^= self.mask
                for pin, net in pins.items():
                    if netlist.pin_direction(master, pin) == "output":
                        function = cell.function.get(pin, "")
                        self.values[net] = stored ^ (self.mask if "IQN" in function else 0)
            elif cell.clock_gate:
                for pin in cell.outputs():
                    if pin in pins:
                        self.values[pins[pin]] = 0
            elif not cell.function and cell.outputs():
                for pin, net in pins.items():
                    if netlist.pin_direction(master, pin) == "output":
                        self.values[net] = self.leaf(("macro", inst, pin))
        for net in list(netlist.driver):
            self.evaluate(net)

    def evaluate(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            inst, pin = source
            master, pins = self.netlist.insts[inst]
            cell = self.netlist.cells[master]
            inputs = {name: pins.get(name) for name in cell.inputs()}
            missing = [input_net for input_net in inputs.values()
                       if input_net is not None and input_net not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise PatchError(f"combinational loop near {current}")
                stack.extend(missing)
                continue
            values = {name: (self.values[input_net] if input_net is not None else 0)
                      for name, input_net in inputs.items()}
            self.values[current] = self.function(master, pin)(values, self.mask)
            stack.pop()
        return self.values[net]


def trace_back(netlist, sim, net, through_gates):
    """Follows buffers and inverters (and clock gates) back from a net:
    returns (source, inversions, enable) with source ('port', NAME),
    ('register', KEY), ('const', VALUE) or ('net', NET)."""
    inversions = 0
    enable = sim.mask
    for _ in range(256):
        source = netlist.driver.get(net)
        if source is None:
            return ("none", net), inversions, enable
        if source[0] == "port":
            return ("port", source[1]), inversions, enable
        inst, pin = source
        master, pins = netlist.insts[inst]
        cell = netlist.cells[master]
        if cell.next_state is not None:
            parity = 1 if sim.inverted(inst) else 0
            return ("register", register_key(inst)), inversions ^ parity, enable
        if cell.clock_gate and through_gates:
            gate = 0
            for input_pin in cell.inputs():
                if input_pin != "CLK" and input_pin in pins:
                    gate |= sim.evaluate(pins[input_pin])
            enable &= gate
            net = pins["CLK"]
            continue
        function = cell.function.get(pin, "").replace(" ", "")
        inputs = cell.inputs()
        if function in ("0", "1"):
            return ("const", int(function)), inversions, enable
        if len(inputs) == 1 and function in (inputs[0], f"({inputs[0]})"):
            net = pins[inputs[0]]
            continue
        if len(inputs) == 1 and function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            inversions ^= 1
            net = pins[inputs[0]]
            continue
        return ("value", sim.evaluate(net)), inversions, enable
    raise PatchError(f"trace from {net} does not end")


class Register:
    def __init__(self, netlist, sim, inst):
        master, pins = netlist.insts[inst]
        cell = netlist.cells[master]
        self.inst = inst
        self.key = register_key(inst)
        self.master = master
        self.inverted = sim.inverted(inst)
        mask = sim.mask
        values = {pin: (sim.evaluate(pins[pin]) if pin in pins else 0) for pin in cell.inputs()}
        stored_next = compile_expression(cell.next_state, cell.direction)(values, mask)
        current = sim.leaf(("register", self.key))
        self.clock, self.clock_inversions, self.enable = trace_back(netlist, sim, pins["CLK"], True)
        self.data = stored_next ^ (mask if self.inverted else 0)
        self.next = (self.enable & self.data) | (~self.enable & mask & current)
        self.reset = ("const", 1), 0
        reset_value = 0 if cell.clear is not None else 1
        for attribute in ("clear", "preset"):
            expression = getattr(cell, attribute)
            if expression is None:
                continue
            pin = re.findall(r"[A-Za-z_]\w*", expression)[0]
            source, inversions, _ = trace_back(netlist, sim, pins[pin], False)
            active_low = "'" in expression or "!" in expression
            if source[0] == "const" and source[1] ^ inversions == (1 if active_low else 0):
                continue
            self.reset = source, inversions ^ (1 if active_low else 0)
        self.reset_value = None if self.reset[0][0] == "const" else reset_value ^ (1 if self.inverted else 0)
        self.data_net = pins.get("D")
        self.q_net = next((net for pin, net in pins.items()
                           if netlist.pin_direction(master, pin) == "output"), None)

    def same(self, other):
        return (self.next == other.next and self.clock == other.clock
                and self.clock_inversions == other.clock_inversions
                and self.reset == other.reset and self.reset_value == other.reset_value)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def make_inverted(netlist, record, override):
    cache = dict(override)

    def inverted(inst):
        if inst not in cache:
            by_name = stored_inverted(netlist, inst)
            key = register_key(inst)
            if key in record and record[key] != by_name:
                raise PatchError(f"{inst}: polarity by name and by register record differ")
            cache[inst] = by_name
        return cache[inst]
    return inverted


def simulate(netlist, record, width, leaves, constants, override=None):
    mask = (1 << width) - 1
    for port, value in constants.items():
        leaves[("port", port)] = mask if value else 0
    sim = Simulation(netlist, leaves, mask, make_inverted(netlist, record, override or {}))
    registers = {}
    for inst in netlist.flops():
        register = Register(netlist, sim, inst)
        if register.key in registers:
            raise PatchError(f"{netlist.path}: register {register.key} twice")
        registers[register.key] = register
    return sim, registers


def compare(base, new, base_sim, new_sim, base_regs, new_regs, dropped):
    changed = sorted(key for key in base_regs.keys() & new_regs.keys()
                     if not base_regs[key].same(new_regs[key]))
    added = sorted(new_regs.keys() - base_regs.keys())
    removed = sorted(base_regs.keys() - new_regs.keys())
    others = []
    for port, direction in new.ports.items():
        if direction == "output" and port in base.ports and not port.startswith(tuple(dropped)):
            if base_sim.evaluate(port) != new_sim.evaluate(port):
                others.append(f"output {port}")
    for inst, (master, pins) in new.insts.items():
        cell = new.cells[master]
        if cell.function or cell.next_state is not None or cell.clock_gate or inst not in base.insts:
            continue
        for pin, net in pins.items():
            if new.pin_direction(master, pin) == "input":
                base_net = base.insts[inst][1].get(pin)
                if base_net is None or base_sim.evaluate(base_net) != new_sim.evaluate(net):
                    others.append(f"macro input {inst}/{pin}")
    return changed, added, removed, others


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
class Patch:
    """Edits of the routed netlist, kept as commands and applied to a copy."""

    def __init__(self, base, base_sim, new, new_sim, prefix, margin, scan_map):
        self.base = base
        self.base_sim = base_sim
        self.new = new
        self.new_sim = new_sim
        self.prefix = prefix
        self.margin = margin
        self.scan_map = scan_map
        self.mask = base_sim.mask
        self.commands = []
        self.count = 0
        self.table = {}
        self.realized = {}
        self.copied = {}
        self.inverters = {}
        self.stats = {"reused": 0, "reused_inverted": 0, "copied": 0, "ties": 0, "inverters": 0,
                      "kept": 0, "rewired_pins": 0}
        self.changeable = set()
        self.current = {}
        self.claimed = {}
        self.symmetries = {}
        self.candidate_nets = {}
        self.build_table()

    def fresh(self, kind):
        while True:
            self.count += 1
            name = f"{self.prefix}{kind}_{self.count}"
            if name not in self.base.insts and name not in self.base.driver and name not in self.base.loads:
                return name

    def usable(self, value):
        ones = bin(value).count("1")
        return self.margin <= ones <= self.mask.bit_length() - self.margin

    def rank(self, net):
        source = self.base.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return 3
        master = self.base.insts[source[0]][0]
        cell = self.base.cells[master]
        if cell.clock_gate or not (cell.function or cell.next_state):
            return None
        if net.startswith("clknet") or source[0].startswith(("clkbuf", "clkload")) or master.startswith("sg13g2_tie"):
            return None
        if "dlygate" in master:
            return 2
        inputs = cell.inputs()
        if len(inputs) == 1 and cell.next_state is None:
            return 1
        return 0

    def build_table(self):
        for net, value in self.base_sim.values.items():
            if not self.usable(value):
                continue
            rank = self.rank(net)
            if rank is None:
                continue
            if value not in self.table or rank < self.table[value][0]:
                self.table[value] = (rank, net)

    def prefer(self, value, net):
        self.table[value] = (-1, net)

    def created(self, value, net):
        if self.usable(value) and (value not in self.table or self.table[value][0] > -1):
            self.table[value] = (-2, net)

    # Old cones that may change: nets whose every load lies in the data
    # cone of a changed register
    def find_changeable(self, registers):
        base = self.base
        data_pins = {(register.inst, "D") for register in registers}

        def real_loads(net):
            return [load for load in base.loads.get(net, [])
                    if load[0] == "port" or base.cells[base.insts[load[0]][0]].direction]

        def gate_output(inst):
            master, pins = base.insts[inst]
            cell = base.cells[master]
            if not cell.function or cell.next_state is not None or cell.clock_gate:
                return None
            outputs = [pins[pin] for pin in cell.outputs() if pin in pins]
            return outputs[0] if len(outputs) == 1 else None

        frontier = {base.insts[register.inst][1]["D"] for register in registers}
        changed = True
        while changed:
            changed = False
            for net in sorted(frontier - self.changeable):
                source = base.driver.get(net)
                if source is None or source[0] == "port" or gate_output(source[0]) != net:
                    continue
                loads = real_loads(net)
                if not loads or any(load[0] == "port" for load in loads):
                    continue
                if all(load in data_pins or gate_output(load[0]) in self.changeable for load in loads
                       if base.cells[base.insts[load[0]][0]].function or load in data_pins):
                    if all(load in data_pins or gate_output(load[0]) is not None for load in loads):
                        self.changeable.add(net)
                        changed = True
                        master, pins = base.insts[source[0]]
                        for pin in base.cells[master].inputs():
                            if pin in pins:
                                frontier.add(pins[pin])

    def old_value(self, net):
        return self.current.get(net, self.base_sim.values.get(net))

    def symmetric(self, master):
        """Input permutations that keep the cell's function."""
        if master not in self.symmetries:
            cell = self.base.cells[master]
            inputs = cell.inputs()
            output = cell.outputs()[0]
            function = compile_expression(cell.function[output], cell.direction)
            size = 1 << len(inputs)
            full = (1 << size) - 1
            patterns = {pin: sum(1 << row for row in range(size) if row >> index & 1)
                        for index, pin in enumerate(inputs)}
            reference = function(patterns, full)
            found = []
            if len(inputs) <= 6:
                for order in itertools.permutations(inputs):
                    mapping = dict(zip(inputs, order))
                    if function({pin: patterns[mapping[pin]] for pin in inputs}, full) == reference:
                        found.append(mapping)
            self.symmetries[master] = found or [{pin: pin for pin in inputs}]
        return self.symmetries[master]

    def same_function(self, new_master, old_master):
        new_cell, old_cell = self.new.cells[new_master], self.base.cells[old_master]
        return (new_cell.function == old_cell.function and new_cell.inputs() == old_cell.inputs()
                and len(new_cell.outputs()) == 1)

    def match(self, new_net, old_net):
        """Makes an old net carry a new net's value by keeping its driver
        and rewiring only the inputs that differ; False where it cannot."""
        value = self.new_sim.evaluate(new_net)
        if self.old_value(old_net) == value:
            if old_net in self.changeable and old_net not in self.claimed:
                self.claimed[old_net] = value
            return True
        if old_net not in self.changeable or old_net in self.claimed:
            return False
        source = self.new.driver.get(new_net)
        while source is not None and source[0] != "port":
            master, pins = self.new.insts[source[0]]
            cell = self.new.cells[master]
            inputs = cell.inputs()
            if (cell.next_state is None and not cell.clock_gate and len(inputs) == 1
                    and cell.function.get(source[1], "").strip("()") == inputs[0]):
                source = self.new.driver.get(pins[inputs[0]])
                continue
            break
        if source is None or source[0] == "port":
            return False
        new_master, new_pins = self.new.insts[source[0]]
        new_cell = self.new.cells[new_master]
        if not new_cell.function or new_cell.next_state is not None or new_cell.clock_gate:
            return False
        old_inst, _ = self.base.driver[old_net]
        old_master, old_pins = self.base.insts[old_inst]
        if not self.same_function(new_master, old_master):
            return False
        self.claimed[old_net] = value
        previous = self.old_value(old_net)
        if self.table.get(previous, (0, None))[1] == old_net:
            del self.table[previous]
        best, best_score = None, -1
        for mapping in self.symmetric(old_master):
            score = sum(1 for pin in new_cell.inputs()
                        if pin in new_pins and mapping[pin] in old_pins
                        and self.old_value(old_pins[mapping[pin]]) == self.new_sim.evaluate(new_pins[pin]))
            if score > best_score:
                best, best_score = mapping, score
        for pin in new_cell.inputs():
            if pin not in new_pins:
                continue
            old_pin = best[pin]
            old_input = old_pins.get(old_pin)
            if old_input is not None and self.match(new_pins[pin], old_input):
                continue
            self.connect(old_inst, old_pin, self.realize(new_pins[pin]))
            self.stats["rewired_pins"] += 1
        self.current[old_net] = value
        self.created(value, old_net)
        self.stats["kept"] += 1
        return True

    # Rewiring of an old cone: one leaf value (and its complement) of the
    # register's own data cone is replaced by another value
    def own_cone(self, register_inst, data_net, depth=4):
        base = self.base
        gates, internal, frontier = [], {data_net}, [data_net]
        for _ in range(depth):
            following = []
            for net in frontier:
                source = base.driver.get(net)
                if source is None or source[0] == "port" or net in self.claimed or net not in self.changeable:
                    internal.discard(net)
                    continue
                inst = source[0]
                master, pins = base.insts[inst]
                cell = base.cells[master]
                if not cell.function or cell.next_state is not None or cell.clock_gate:
                    internal.discard(net)
                    continue
                gates.append(inst)
                for pin in cell.inputs():
                    if pin in pins:
                        following.append(pins[pin])
            for net in following:
                loads = [load for load in base.loads.get(net, [])
                         if load[0] != "port" and base.cells[base.insts[load[0]][0]].direction]
                if loads and all(load[0] in gates for load in loads):
                    internal.add(net)
            frontier = [net for net in following if net in internal]
        gates = [inst for inst in gates if base.insts[inst][1].get(base.cells[base.insts[inst][0]].outputs()[0])
                 in internal]
        return gates, internal

    def cone_value(self, gates, internal, data_net, override):
        base = self.base
        values = {}

        def value(net):
            if net in override:
                return override[net]
            if net in internal and net not in values:
                inst = base.driver[net][0]
                master, pins = base.insts[inst]
                cell = base.cells[master]
                output = cell.outputs()[0]
                inputs = {pin: value(pins[pin]) if pin in pins else 0 for pin in cell.inputs()}
                values[net] = self.base_sim.function(master, output)(inputs, self.mask)
            return values[net] if net in internal else self.old_value(net)
        return value(data_net)

    def substitute(self, register_inst, data_net, target, candidates):
        """Rewires the leaves of one value class of a register's own old
        cone to a candidate value; False where no candidate fits."""
        base = self.base
        if data_net not in self.changeable or data_net in self.claimed:
            return False
        gates, internal = self.own_cone(register_inst, data_net)
        if data_net not in internal or not gates:
            return False
        leaves = {}
        for inst in gates:
            master, pins = base.insts[inst]
            for pin in base.cells[master].inputs():
                if pin in pins and pins[pin] not in internal:
                    leaves.setdefault(pins[pin], []).append((inst, pin))
        best = None
        classes = {self.old_value(net) for net in leaves}
        for value in classes:
            if not self.usable(value):
                continue
            for new_value, cost in candidates:
                override = {}
                for net in leaves:
                    if self.old_value(net) == value:
                        override[net] = new_value
                    elif self.old_value(net) == value ^ self.mask:
                        override[net] = new_value ^ self.mask
                if self.cone_value(gates, internal, data_net, override) != target:
                    continue
                complement = any(self.old_value(net) == value ^ self.mask for net in leaves)
                total = cost + (complement and (new_value ^ self.mask) not in self.table)
                if best is None or total < best[0]:
                    best = (total, value, new_value, override)
        if best is None:
            return False
        _, value, new_value, override = best
        updated = {net: self.cone_value(gates, internal, net, override) for net in internal}
        for net, pins in leaves.items():
            if net not in override:
                continue
            source = self.realize_value(override[net])
            for inst, pin in pins:
                self.connect(inst, pin, source)
                self.stats["rewired_pins"] += 1
        for net, value_now in updated.items():
            old = self.old_value(net)
            if self.table.get(old, (0, None))[1] == net:
                del self.table[old]
            self.current[net] = value_now
            self.claimed[net] = value_now
            self.created(value_now, net)
        self.stats["kept"] += len(gates)
        return True

    def realize_value(self, value):
        found = self.lookup(value)
        if found is not None:
            return found
        for net in self.candidate_nets.get(value, []):
            return self.realize(net)
        complement = self.candidate_nets.get(value ^ self.mask, [])
        if complement:
            self.realize(complement[0])
            found = self.lookup(value)
            if found is not None:
                return found
        raise PatchError("no net for a substituted value")

    # Commands
    def emit(self, *words):
        self.commands.append(words)

    def claim(self, net):
        if net in self.changeable and net not in self.claimed:
            self.claimed[net] = self.old_value(net)

    def lookup(self, value):
        if self.usable(value):
            if value in self.table:
                self.stats["reused"] += 1
                self.claim(self.table[value][1])
                return self.table[value][1]
            complement = value ^ self.mask
            if complement in self.table:
                source = self.table[complement][1]
                self.claim(source)
                if source not in self.inverters:
                    inst, net = self.fresh("inv"), self.fresh("net")
                    self.emit("net", net)
                    self.emit("inst", inst, "sg13g2_inv_1")
                    self.emit("connect", inst, "A", source)
                    self.emit("connect", inst, "Y", net)
                    self.inverters[source] = net
                    self.created(value, net)
                    self.stats["inverters"] += 1
                self.stats["reused_inverted"] += 1
                return self.inverters[source]
        return None

    def realize(self, net):
        """Net of the patched layout with the value of a new netlist's net;
        ('const', V) for a constant, tied at each load."""
        if net in self.realized:
            return self.realized[net]
        value = self.new_sim.evaluate(net)
        if value in (0, self.mask):
            result = ("const", 1 if value else 0)
        else:
            result = self.lookup(value)
            if result is None:
                result = self.copy(net)
        self.realized[net] = result
        return result

    def copy(self, net):
        source = self.new.driver.get(net)
        if source is None or source[0] == "port":
            raise PatchError(f"net {net} of the new netlist has no match and no gate to copy")
        inst, pin = source
        master, pins = self.new.insts[inst]
        cell = self.new.cells[master]
        if not cell.function or cell.next_state is not None or cell.clock_gate:
            raise PatchError(f"net {net}: driven by {master} {inst}, which matches no net of the layout")
        inputs = cell.inputs()
        if len(inputs) == 1 and cell.function.get(pin, "").strip("()") == inputs[0]:
            return self.realize(pins[inputs[0]])
        if inst not in self.copied:
            name = self.fresh("cell")
            self.copied[inst] = (name, {})
            self.emit("inst", name, master)
            self.stats["copied"] += 1
            for input_pin in cell.inputs():
                if input_pin in pins:
                    self.connect(name, input_pin, self.realize(pins[input_pin]))
        name, outputs = self.copied[inst]
        if pin not in outputs:
            output = self.fresh("net")
            self.emit("net", output)
            self.emit("connect", name, pin, output)
            outputs[pin] = output
            self.created(self.new_sim.evaluate(net), output)
        return outputs[pin]

    def connect(self, inst, pin, target):
        if isinstance(target, tuple):
            tie, net = self.fresh("tie"), self.fresh("net")
            master, output = ("sg13g2_tiehi", "L_HI") if target[1] else ("sg13g2_tielo", "L_LO")
            self.emit("net", net)
            self.emit("inst", tie, master)
            self.emit("connect", tie, output, net)
            self.stats["ties"] += 1
            target = net
        self.emit("connect", inst, pin, target)


def plan(patch, base_regs, new_regs, changed, added, omitted=()):
    """Commands for changed and new registers: outputs first, so that every
    cone can take the registers' new values, then the data inputs."""
    base, new, mask = patch.base, patch.new, patch.mask
    patch.find_changeable([base_regs[key] for key in changed])
    flips = []
    pending = []
    for key in changed:
        old, now = base_regs[key], new_regs[key]
        if old.clock != now.clock or old.clock_inversions != now.clock_inversions:
            raise PatchError(f"{key}: clock changes from {old.clock} to {now.clock}; not supported")
        if old.reset[0] != now.reset[0] or old.reset[1] != now.reset[1]:
            raise PatchError(f"{key}: reset source changes; not supported")
        if old.inverted != now.inverted:
            if base.cells[old.master].clear is None or base.cells[old.master].preset is not None:
                raise PatchError(f"{key}: polarity change on a cell without a lone clear")
            net = patch.fresh("net")
            inverter = patch.fresh("inv")
            patch.emit("flip", old.inst, net, inverter)
            stored = patch.new_sim.leaf(("register", key)) ^ (mask if now.inverted else 0)
            patch.prefer(stored, net)
            flips.append(key)
    for key in added:
        now = new_regs[key]
        master = patch.scan_map.get(now.master, now.master)
        net = now.q_net if now.q_net not in base.driver and now.q_net not in base.loads else patch.fresh("net")
        stored = patch.new_sim.leaf(("register", key)) ^ (mask if now.inverted else 0)
        patch.emit("net", net)
        peers = sorted(register.inst for register in base_regs.values()
                       if register.clock == now.clock and register.clock_inversions == now.clock_inversions
                       and register.reset == now.reset and register.reset_value is not None
                       and register.reset_value ^ (1 if register.inverted else 0)
                       == now.reset_value ^ (1 if now.inverted else 0)
                       and register.enable == mask)
        if not peers:
            raise PatchError(f"{key}: no register of the layout shares its clock and reset")
        patch.emit("flop", now.inst, master, net, now.clock[1], *peers)
        patch.prefer(stored, net)
    for key in list(changed) + list(added):
        if key in omitted:
            continue
        old, now = base_regs.get(key), new_regs[key]
        inst = old.inst if old else now.inst
        enable_old = old.enable if old else mask
        data_net = now.data_net
        if now.enable != enable_old:
            raise PatchError(f"{key}: clock enable differs between the netlists; not supported")
        if data_net is None:
            raise PatchError(f"{key}: no D pin in the new netlist")
        old_data = base.insts[inst][1].get("D") if old else None
        if old_data is not None and patch.match(data_net, old_data):
            continue
        if old is not None and key not in flips:
            pending.append((key, inst, data_net, old_data))
            continue
        patch.connect(inst, "D", patch.realize(data_net))

    # Registers whose old cone differs in shape: one value of the cone
    # rewired where that serves, else the new cone copied
    for key, inst, data_net, old_data in pending:
        target = patch.new_sim.evaluate(data_net)
        if old_data is not None and patch.substitute(inst, old_data, target, candidates(patch, data_net)):
            continue
        patch.connect(inst, "D", patch.realize(data_net))
    return flips


def candidates(patch, data_net, depth=6):
    """Values for a rewired cone: nets of the new data cone, free where the
    layout has them, and nets that the patch made or rewired."""
    new = patch.new
    found = {}
    frontier = [data_net]
    for _ in range(depth):
        following = []
        for net in frontier:
            value = patch.new_sim.evaluate(net)
            if patch.usable(value):
                patch.candidate_nets.setdefault(value, []).append(net)
                cost = 0 if value in patch.table else 1
                found[value] = min(found.get(value, cost), cost)
            source = new.driver.get(net)
            if source is None or source[0] == "port":
                continue
            master, pins = new.insts[source[0]]
            cell = new.cells[master]
            if not cell.function or cell.next_state is not None or cell.clock_gate:
                continue
            following.extend(pins[pin] for pin in cell.inputs() if pin in pins)
        frontier = following
    for value, (rank, net) in patch.table.items():
        if rank < 0:
            found[value] = 0
    return sorted(found.items(), key=lambda item: item[1])


# ----------------------------------------------------------------------------
# Patched copy of the routed netlist
# ----------------------------------------------------------------------------
def apply_patch(base, commands, cells):
    insts = {name: [master, dict(pins)] for name, (master, pins) in base.insts.items()}
    for command in commands:
        kind = command[0]
        if kind == "net":
            continue
        if kind == "inst":
            insts[command[1]] = [command[2], {}]
        elif kind == "connect":
            insts[command[1]][1][command[2]] = command[3]
        elif kind == "flip":
            _, flop, net, inverter = command
            old = insts[flop][1]["Q"]
            insts[flop][1]["Q"] = net
            insts[inverter] = ["sg13g2_inv_1", {"A": net, "Y": old}]
        elif kind == "flop":
            _, name, master, net, clock, peer = command[:6]
            peer_pins = insts[peer][1]
            insts[name] = [master, {"Q": net, "CLK": peer_pins["CLK"], "RESET_B": peer_pins["RESET_B"],
                                    "SCE": peer_pins.get("SCE", ""), "SCD": peer_pins.get("SCD", "")}]
        else:
            raise PatchError(f"unknown command {kind}")
    patched = Netlist.__new__(Netlist)
    patched.path = f"{base.path} (patched)"
    patched.cells = cells
    patched.ports = dict(base.ports)
    patched.insts = {name: (master, {pin: net for pin, net in pins.items() if net})
                     for name, (master, pins) in insts.items()}
    patched.index()
    return patched


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) else text


def write_tcl(path, commands, header):
    lines = [f"# {line}" if line else "#" for line in header]
    for command in commands:
        lines.append("eco_" + command[0] + " " + " ".join(tcl_word(word) for word in command[1:]))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--base-record", help="register record of the layout's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--new-record", help="register record of the new synthesis")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--drop", action="append", default=[], help="output ports not compared (prefix)")
    parser.add_argument("--scan-map", action="append", default=[], help="PLAIN=SCAN flip-flop cell")
    parser.add_argument("--vectors", type=int, default=8192)
    parser.add_argument("--margin", type=int, default=32, help="fewest ones or zeros of a net that is reused")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--omit", action="append", default=[],
                        help="changed register whose data input is left as it is (a test of the check)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        constants = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.constant}
        scan_map = dict(item.split("=") for item in arguments.scan_map)
        base = Netlist(arguments.base, cells)
        new = Netlist(arguments.new, cells)
        base_record = read_register_record(arguments.base_record)
        new_record = read_register_record(arguments.new_record)

        # Comparison on shared leaves
        random.seed(arguments.seed)
        leaves = {}
        base_sim, base_regs = simulate(base, base_record, arguments.vectors, leaves, constants)
        new_sim, new_regs = simulate(new, new_record, arguments.vectors, leaves, constants)
        changed, added, removed, others = compare(base, new, base_sim, new_sim, base_regs, new_regs,
                                                  arguments.drop)
        if others:
            raise PatchError("outputs or macro inputs change, which the patch does not cover: "
                             + ", ".join(others[:10]))
        if removed:
            raise PatchError("registers removed, which the patch does not cover: " + ", ".join(removed[:10]))

        # Patch
        patch = Patch(base, base_sim, new, new_sim, arguments.prefix, arguments.margin, scan_map)
        flips = plan(patch, base_regs, new_regs, changed, added, arguments.omit)

        # Check of the patched copy on other vectors
        # (the flipped registers keep the layout's instance names)
        random.seed(arguments.seed + 1000)
        leaves = {}
        patched = apply_patch(base, patch.commands, cells)
        override = {base_regs[key].inst: new_regs[key].inverted for key in flips}
        check_sim, check_regs = simulate(patched, base_record, arguments.vectors, leaves, constants, override)
        verify_sim, verify_regs = simulate(new, new_record, arguments.vectors, leaves, constants)
        left, still_added, still_removed, still_others = compare(patched, new, check_sim, verify_sim,
                                                                 check_regs, verify_regs, arguments.drop)
        if left or still_added or still_removed or still_others:
            raise PatchError("the patched copy still differs: "
                             + ", ".join((left + still_added + still_removed + still_others)[:10]))
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    header = [
        "eco patch: generated by flow/eco_patch.py, do not edit",
        f"layout netlist {arguments.base}",
        f"new netlist    {arguments.new}",
        f"{len(changed)} changed, {len(added)} new, {len(removed)} removed registers",
    ]
    write_tcl(arguments.tcl, patch.commands, header)
    cells_new = sum(1 for command in patch.commands if command[0] in ("inst", "flop", "flip"))
    with open(arguments.report, "w") as report:
        report.write("Functional patch of the routed netlist (flow/eco_patch.py)\n")
        report.write(f"Layout netlist: {arguments.base}\nNew netlist:    {arguments.new}\n")
        report.write(f"Random vectors: {arguments.vectors} for the comparison, {arguments.vectors} others"
                     " for the check of the patched copy\n\n")
        report.write(f"{'register':<48} {'status':<10} detail\n")
        for key in changed:
            old, now = base_regs[key], new_regs[key]
            details = []
            if old.next != now.next:
                details.append("next state")
            if old.reset_value != now.reset_value:
                details.append(f"reset value {old.reset_value} -> {now.reset_value}")
            if old.inverted != now.inverted:
                details.append("stored inverted" if now.inverted else "stored true")
            report.write(f"{key:<48} {'changed':<10} {', '.join(details)}\n")
        for key in added:
            report.write(f"{key:<48} {'new':<10} {new_regs[key].inst}\n")
        for key in removed:
            report.write(f"{key:<48} {'removed':<10}\n")
        report.write("\nCone nets\n")
        for item in ("kept", "rewired_pins", "reused", "reused_inverted", "copied", "inverters", "ties"):
            report.write(f"  {item:<18} {patch.stats[item]}\n")
        report.write(f"  {'cells created':<18} {cells_new}\n")
        report.write("\nCheck of the patched copy on other vectors: every register, output and macro input"
                     " equals the new netlist's\n")
    print(f"eco_patch: {len(changed)} changed, {len(added)} new, {len(removed)} removed registers; "
          f"{cells_new} cells; {patch.stats['reused']} nets reused, {patch.stats['copied']} gates copied; "
          "patched copy checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
