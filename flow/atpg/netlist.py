#!/usr/bin/env python3
# ============================================================================
# netlist.py : gate-level netlist and Liberty to the fault model
# ============================================================================

import argparse
import re
import sys
from collections import namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from scan_shift import CheckError, read_liberty, read_netlist  # noqa: E402

PORT_ROLES = {"clk_dsp": "clock_dsp", "clk_fabric": "clock_fabric", "scan_en": "scan_en", "test_mode": "test_mode",
              "rst_dsp_n": "reset_dsp", "rst_fabric_n": "reset_fabric"}
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
FLOP_PINS = ("Q", "CLK", "D", "SCD", "SCE", "RESET_B")
CLOCK_GATE_PINS = ("GCLK", "CLK", "GATE", "SCE")
CLOCK_GATE_CELLS = ("sg13g2_slgcp_1",)
ANTENNA_CELLS = ("sg13g2_antennanp",)
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|tap)\w*$")
SRAM_CELL = re.compile(r"^RM_IHPSG13_\w+$")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+?)\s*;", re.M)
VERILOG_PIN = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*;", re.M)

Flop = namedtuple("Flop", "name chain position q clk d si se rb")
ClockGate = namedtuple("ClockGate", "name gclk clk gate sce")
Sram = namedtuple("Sram", "name outputs inputs")
Chain = namedtuple("Chain", "index length scan_in scan_out inversions")
Cell = namedtuple("Cell", "instance cell kind function inputs outputs")


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
# Expressions become trees: ("var", pin), ("const", value), ("not", tree),
# ("and" | "or" | "xor", [trees])
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != text.replace(" ", ""):
        raise CheckError(f"unparsed Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def binary(level):
        operators = [("+", "|"), ("*", "&"), ("^",)][level]
        operation = ["or", "and", "xor"][level]
        terms = [binary(level + 1) if level < 2 else unary()]
        while peek() in operators:
            take()
            terms.append(binary(level + 1) if level < 2 else unary())
        return terms[0] if len(terms) == 1 else (operation, terms)

    def unary():
        token = take()
        if token == "!":
            tree = ("not", unary())
        elif token == "(":
            tree = binary(0)
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            tree = ("var", token)
        else:
            raise CheckError(f"unparsed Liberty function {text!r}")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    tree = binary(0)
    if position != len(tokens):
        raise CheckError(f"unparsed Liberty function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def function_pins(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        function_pins(tree[1], found)
    elif tree[0] != "const":
        for term in tree[1]:
            function_pins(term, found)
    return found


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
class Model:
    def __init__(self):
        self.names = []
        self.inputs = []
        self.outputs = []
        self.gates = []
        self.flops = []
        self.clock_gates = []
        self.srams = []
        self.chains = []
        self.sites = []
        self.cells = []
        self.excluded = {}
        self.design = ""

    def signal(self, name):
        self.names.append(name)
        return len(self.names) - 1

    @property
    def signal_count(self):
        return len(self.names)

    def role_signals(self, role):
        return [signal for signal, _, port_role in self.inputs if port_role == role]

    # Gates in evaluation order; a loop stops with a signal on it
    def ordered_gates(self):
        driver = {gate[0]: index for index, gate in enumerate(self.gates)}
        state = [0] * len(self.gates)
        order = []
        for start in range(len(self.gates)):
            if state[start]:
                continue
            stack = [(start, 0)]
            state[start] = 1
            while stack:
                index, next_input = stack.pop()
                inputs = self.gates[index][2]
                while next_input < len(inputs):
                    source = driver.get(inputs[next_input])
                    next_input += 1
                    if source is None or state[source] == 2:
                        continue
                    if state[source] == 1:
                        raise CheckError(f"combinational loop through signal {self.gates[source][0]} "
                                         f"({self.names[self.gates[source][0]]})")
                    stack.append((index, next_input))
                    stack.append((source, 0))
                    state[source] = 1
                    break
                else:
                    state[index] = 2
                    order.append(self.gates[index])
        return order


def write_model(model, path):
    lines = ["# fault model, written by flow/atpg/netlist.py",
             "format spectrum_engine-model 1",
             f"design {model.design}" if model.design else "# design unnamed",
             f"signals {model.signal_count}"]
    lines += [f"input {signal} {port} {role}" for signal, port, role in model.inputs]
    lines += [f"output {signal} {port} {role}" for signal, port, role in model.outputs]
    lines += ["gate {} {} {}".format(out, op, " ".join(map(str, ins))).rstrip() for out, op, ins in model.gates]
    lines += [f"flop {f.name} {f.chain} {f.position} {f.q} {f.clk} {f.d} {f.si} {f.se} {f.rb}" for f in model.flops]
    lines += [f"clock_gate {g.name} {g.gclk} {g.clk} {g.gate} {g.sce}" for g in model.clock_gates]
    lines += ["sram {} outputs {} inputs {}".format(s.name, " ".join(map(str, s.outputs)), " ".join(map(str, s.inputs)))
              for s in model.srams]
    lines += [f"chain {c.index} {c.length} {c.scan_in} {c.scan_out} {c.inversions}" for c in model.chains]
    lines += [f"site {signal} {instance} {pin}" for signal, instance, pin in model.sites]
    Path(path).write_text("\n".join(lines) + "\n")


def read_model(path):
    model = Model()
    count = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            key = fields[0]
            if key == "format":
                if fields[1:] != ["spectrum_engine-model", "1"]:
                    raise ValueError
            elif key == "design":
                model.design = fields[1]
            elif key == "signals":
                count = int(fields[1])
                model.names = [str(index) for index in range(count)]
            elif key == "input":
                model.inputs.append((int(fields[1]), fields[2], fields[3]))
            elif key == "output":
                model.outputs.append((int(fields[1]), fields[2], fields[3]))
            elif key == "gate":
                model.gates.append((int(fields[1]), fields[2], tuple(int(field) for field in fields[3:])))
            elif key == "flop":
                model.flops.append(Flop(fields[1], *(int(field) for field in fields[2:10])))
            elif key == "clock_gate":
                model.clock_gates.append(ClockGate(fields[1], *(int(field) for field in fields[2:6])))
            elif key == "sram":
                split = fields.index("inputs")
                model.srams.append(Sram(fields[1], [int(field) for field in fields[3:split]],
                                        [int(field) for field in fields[split + 1:]]))
            elif key == "chain":
                model.chains.append(Chain(*(int(field) for field in fields[1:7])))
            elif key == "site":
                model.sites.append((int(fields[1]), fields[2], fields[3]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unparsed model line: {line}")
    if count is None:
        raise CheckError(f"{path}: no signal count")
    return model


# ----------------------------------------------------------------------------
# Chains file
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    places = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "chain" and len(fields) == 7:
                index = int(fields[1])
                chains[index] = (fields[2], fields[3], fields[4], int(fields[5]), int(fields[6]))
            elif fields[0] == "flop" and len(fields) == 5:
                places[fields[3]] = (int(fields[1]), int(fields[2]), int(fields[4]))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed chains line: {line}")
    for index, (_, _, _, length, _) in chains.items():
        positions = sorted(position for chain, position, _ in places.values() if chain == index)
        if positions != list(range(length)):
            raise CheckError(f"{path}: chain {index} has {len(positions)} flops at positions other than 0 to {length - 1}")
    return chains, places


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def read_ports(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = []
    for direction, high, low, names in PORT_DECLARATION.findall(text):
        if direction == "inout":
            raise CheckError(f"inout port {names} in {path}")
        for name in (part.strip() for part in names.split(",")):
            if high:
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            else:
                bits = [name]
            ports += [(direction, bit) for bit in bits]
    return ports


def read_macro_pins(folder, cell):
    path = Path(folder) / f"{cell}.v"
    if not path.is_file():
        raise CheckError(f"no Verilog model {path} for the SRAM {cell}")
    pins = []
    for direction, high, low, name in VERILOG_PIN.findall(path.read_text()):
        if direction == "inout":
            raise CheckError(f"inout pin {name} of {cell}")
        width = abs(int(high) - int(low)) + 1 if high else 0
        pins.append((name, direction, width))
    if not pins:
        raise CheckError(f"no pins read from {path}")
    return pins


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def count_physical_cells(def_path):
    counts = {}
    inside = False
    for line in Path(def_path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-" and PHYSICAL_CELL.match(fields[2]):
                counts[fields[2]] = counts.get(fields[2], 0) + 1
    if not inside:
        raise CheckError(f"no COMPONENTS section in {def_path}")
    return counts


# ----------------------------------------------------------------------------
# Model building
# ----------------------------------------------------------------------------
def classify(instance, cell, liberty, sram_folder):
    if cell == "assign":
        return "assign", [("A", "input", 0), ("X", "output", 0)]
    if SRAM_CELL.match(cell):
        return "sram", read_macro_pins(sram_folder, cell)
    if cell not in liberty:
        raise CheckError(f"unknown cell {cell} (instance {unescape(instance)})")
    pins = liberty[cell]
    listed = [(pin, direction, 0) for pin, (direction, _) in pins.items() if direction in ("input", "output")]
    if cell in ANTENNA_CELLS:
        return "antenna", listed
    if PHYSICAL_CELL.match(cell) or not pins:
        return "physical", listed
    if all(pin in pins for pin in FLOP_PINS) and set(pins) <= set(FLOP_PINS) | {"Q_N"}:
        return "flop", listed
    if cell in CLOCK_GATE_CELLS and all(pin in pins for pin in CLOCK_GATE_PINS):
        return "clock_gate", listed
    outputs = [pin for pin, direction, _ in listed if direction == "output"]
    if any(direction not in ("input", "output", "internal") for direction, _ in pins.values()) or \
            len(outputs) != 1 or not pins[outputs[0]][1]:
        raise CheckError(f"unsupported cell {cell} (instance {unescape(instance)})")
    tree = parse_function(pins[outputs[0]][1])
    if tree[0] == "const":
        return "tie", listed
    unknown = [pin for pin in function_pins(tree) if pins.get(pin, ("",))[0] != "input"]
    if unknown:
        raise CheckError(f"function of {cell} names {unknown[0]}, not an input pin")
    return "logic", listed


def pin_bits(instance, pins, listed, path):
    bits = []
    for pin, direction, width in listed:
        value = pins.get(pin)
        if width:
            nets = value if isinstance(value, list) else [None] * width
            if len(nets) != width:
                raise CheckError(f"{path}: pin {pin} of {unescape(instance)} has {len(nets)} bits, not {width}")
            bits += [(f"{pin}[{width - 1 - offset}]", direction, net) for offset, net in enumerate(nets)][::-1]
        else:
            if isinstance(value, list):
                raise CheckError(f"{path}: bus on pin {pin} of {unescape(instance)}")
            bits.append((pin, direction, value))
    return bits


class Decomposer:
    def __init__(self, model):
        self.model = model

    def emit(self, tree, signals, target=None, name=""):
        kind = tree[0]
        if kind == "var":
            if target is None:
                return signals[tree[1]]
            return self.gate(target, "BUF", [signals[tree[1]]], name)
        if kind == "const":
            return self.gate(target, f"CONST{tree[1]}", [], name)
        if kind == "not":
            inner = tree[1]
            if inner[0] in ("and", "or", "xor"):
                operation = {"and": "NAND", "or": "NOR", "xor": "XNOR"}[inner[0]]
                return self.gate(target, operation, self.terms(inner, signals, name), name)
            return self.gate(target, "NOT", [self.emit(inner, signals, name=name)], name)
        mux = self.multiplexer(tree)
        if mux:
            select, low, high = mux
            return self.gate(target, "MUX", [self.emit(select, signals, name=name), self.emit(low, signals, name=name),
                                             self.emit(high, signals, name=name)], name)
        return self.gate(target, kind.upper(), self.terms(tree, signals, name), name)

    def terms(self, tree, signals, name):
        flat = []
        for term in tree[1]:
            flat += term[1] if term[0] == tree[0] else [term]
        return [self.emit(term, signals, name=name) for term in flat]

    # (!S*A0)+(S*A1) in either order
    @staticmethod
    def multiplexer(tree):
        if tree[0] != "or" or len(tree[1]) != 2 or any(term[0] != "and" or len(term[1]) != 2 for term in tree[1]):
            return None
        first, second = tree[1]
        for select_index in (0, 1):
            for other_index in (0, 1):
                select = first[1][select_index]
                other = second[1][other_index]
                if select == ("not", other) and other[0] == "var":
                    return other, first[1][1 - select_index], second[1][1 - other_index]
                if other == ("not", select) and select[0] == "var":
                    return select, second[1][1 - other_index], first[1][1 - select_index]
        return None

    def gate(self, target, operation, inputs, name):
        if target is None:
            target = self.model.signal(f"{name}/internal")
        self.model.gates.append((target, operation, tuple(inputs)))
        return target


def build_model(netlist_path, liberty_path, sram_folder, chains_path, def_path=None):
    liberty = read_liberty(liberty_path)
    instances, _ = read_netlist(netlist_path, SCAN_IN)
    ports = read_ports(netlist_path)
    chains, places = read_chains(chains_path)
    model = Model()
    text = Path(netlist_path).read_text()
    design = re.search(r"^\s*module\s+(\w+)", text, re.M)
    model.design = design.group(1) if design else ""

    # Instances and their pin bits
    cells = []
    excluded = {}
    for instance, (cell, pins) in instances.items():
        kind, listed = classify(instance, cell, liberty, sram_folder)
        known = {pin for pin, _, _ in listed}
        for pin in pins:
            if pin not in known:
                raise CheckError(f"{netlist_path}: {cell} has no pin {pin} (instance {unescape(instance)})")
        if kind in ("antenna", "physical"):
            excluded[cell] = excluded.get(cell, 0) + 1
            continue
        cells.append((instance, cell, kind, pin_bits(instance, pins, listed, netlist_path)))
    if def_path:
        for cell, count in count_physical_cells(def_path).items():
            excluded[cell] = excluded.get(cell, 0) + count
    model.excluded = dict(sorted(excluded.items()))

    # Drivers and loads of every net
    drivers = {}
    loads = {}
    for direction, port in ports:
        if direction == "input":
            drivers.setdefault(port, []).append(("PORT", port))
        else:
            loads.setdefault(port, []).append(("PORT", port))
    for instance, cell, kind, bits in cells:
        for pin, direction, net in bits:
            if net is None:
                if direction == "input":
                    raise CheckError(f"input pin {pin} of {unescape(instance)} ({cell}) is unconnected")
                continue
            if direction == "output":
                drivers.setdefault(net, []).append((instance, pin))
            else:
                loads.setdefault(net, []).append((instance, pin))
    for net, found in drivers.items():
        if len(found) > 1:
            names = ", ".join(f"{unescape(instance)}/{pin}" for instance, pin in found[:3])
            raise CheckError(f"net {unescape(net)} has {len(found)} drivers ({names})")
    for net in loads:
        if net not in drivers:
            raise CheckError(f"net {unescape(net)} has no driver")

    # Stem signals
    stems = {}
    for direction, port in ports:
        if direction == "input":
            stems[port] = model.signal(port)
            base = port.split("[")[0]
            role = "scan_in" if base == SCAN_IN else PORT_ROLES.get(port, "data")
            model.inputs.append((stems[port], port, role))
    outputs_of = {}
    for instance, cell, kind, bits in cells:
        for pin, direction, net in bits:
            if direction != "output":
                continue
            signal = model.signal(unescape(net) if net else f"{unescape(instance)}/{pin}")
            outputs_of[(instance, pin)] = signal
            if net is not None:
                stems[net] = signal

    # Load pins: their own branch on a net with fan-out
    def load_signal(net, owner):
        if len(loads[net]) == 1:
            return stems[net]
        branch = model.signal(f"{unescape(net)}>{owner}")
        model.gates.append((branch, "BUF", (stems[net],)))
        return branch

    def add_site(signal, instance, pin):
        model.sites.append((signal, instance, pin))
        return len(model.sites) - 1

    for direction, port in ports:
        if direction == "input":
            add_site(stems[port], "PORT", port)
        else:
            signal = load_signal(port, port)
            add_site(signal, "PORT", port)
            model.outputs.append((signal, port, "scan_out" if port.split("[")[0] == SCAN_OUT else "data"))

    # Cells
    decomposer = Decomposer(model)
    flop_count = {}
    for instance, cell, kind, bits in cells:
        name = unescape(instance)
        signals = {}
        sites = {}
        for pin, direction, net in bits:
            if direction == "output":
                signals[pin] = outputs_of[(instance, pin)]
            else:
                signals[pin] = load_signal(net, f"{name}/{pin}")
            if kind != "assign":
                sites[pin] = add_site(signals[pin], name, pin)
        inputs = {pin: sites.get(pin) for pin, direction, _ in bits if direction == "input"}
        outputs = {pin: sites.get(pin) for pin, direction, _ in bits if direction == "output"}
        function = None
        if kind == "assign":
            model.gates.append((signals["X"], "BUF", (signals["A"],)))
        elif kind in ("logic", "tie"):
            output = next(iter(outputs))
            function = parse_function(liberty[cell][output][1])
            decomposer.emit(function, signals, target=signals[output], name=name)
        elif kind == "flop":
            if name not in places:
                raise CheckError(f"flop {name} lies on no chain of {chains_path}")
            chain, position, _ = places[name]
            flop_count[chain] = flop_count.get(chain, 0) + 1
            model.flops.append(Flop(name, chain, position, signals["Q"], signals["CLK"], signals["D"], signals["SCD"],
                                    signals["SCE"], signals["RESET_B"]))
            if "Q_N" in signals:
                model.gates.append((signals["Q_N"], "NOT", (signals["Q"],)))
        elif kind == "clock_gate":
            model.clock_gates.append(ClockGate(name, signals["GCLK"], signals["CLK"], signals["GATE"], signals["SCE"]))
        elif kind == "sram":
            model.srams.append(Sram(name, [signals[pin] for pin, direction, _ in bits if direction == "output"],
                                    [signals[pin] for pin, direction, _ in bits if direction == "input"]))
        if kind != "assign":
            model.cells.append(Cell(name, cell, kind, function, inputs, outputs))

    # Chains
    flop_names = {flop.name for flop in model.flops}
    for name in places:
        if name not in flop_names:
            raise CheckError(f"{chains_path} names {name}, not a scan flop of {netlist_path}")
    port_signal = {port: signal for signal, port, _ in model.inputs + model.outputs}
    for index in sorted(chains):
        scan_in, scan_out, clock, length, inversions = chains[index]
        if scan_in not in port_signal or scan_out not in port_signal:
            raise CheckError(f"chain {index}: port {scan_in} or {scan_out} not in {netlist_path}")
        if flop_count.get(index, 0) != length:
            raise CheckError(f"chain {index}: {flop_count.get(index, 0)} flops in the netlist, length {length}")
        model.chains.append(Chain(index, length, port_signal[scan_in], port_signal[scan_out], inversions))
    return model


# ----------------------------------------------------------------------------
# Test-mode check
# ----------------------------------------------------------------------------
def fold(operation, values):
    if operation == "BUF":
        return values[0]
    if operation == "NOT":
        return None if values[0] is None else 1 - values[0]
    if operation in ("CONST0", "CONST1"):
        return int(operation[-1])
    if operation == "MUX":
        select, low, high = values
        if select is None:
            return low if low == high else None
        return high if select else low
    if operation in ("AND", "NAND", "OR", "NOR"):
        control = 0 if operation in ("AND", "NAND") else 1
        if control in values:
            result = control
        elif None in values:
            return None
        else:
            result = 1 - control
        return result if operation in ("AND", "OR") else 1 - result
    if None in values:
        return None
    result = sum(values) % 2
    return result if operation == "XOR" else 1 - result


# Three-valued constants from ties and the given port values
def constants(model, fixed):
    values = [None] * model.signal_count
    for signal, value in fixed.items():
        values[signal] = value
    for out, operation, ins in model.ordered_gates():
        if out not in fixed:
            values[out] = fold(operation, [values[signal] for signal in ins])
    return values


# Every reset and clock pin of a flop must not depend on state in test mode
def check_test_mode(model):
    fixed = {signal: 1 for signal in model.role_signals("test_mode")}
    values = constants(model, fixed)
    driver = {out: (operation, ins) for out, operation, ins in model.gates}
    sources = {flop.q: f"flop {flop.name}" for flop in model.flops}
    sources.update({signal: f"SRAM {sram.name}" for sram in model.srams for signal in sram.outputs})
    gate_of = {gate.gclk: gate for gate in model.clock_gates}
    targets = [(flop.rb, flop.name, "RESET_B") for flop in model.flops if flop.rb >= 0]
    targets += [(flop.clk, flop.name, "CLK") for flop in model.flops]
    targets += [(gate.clk, gate.name, "CLK") for gate in model.clock_gates]
    clean = set()
    problems = []
    for start, owner, pin in targets:
        pending = [start]
        seen = set()
        while pending:
            signal = pending.pop()
            if signal in seen or signal in clean or values[signal] is not None:
                continue
            seen.add(signal)
            if signal in sources:
                problems.append(f"{pin} of {owner} depends on {sources[signal]} with test_mode at 1")
                break
            if signal in gate_of:
                pending.append(gate_of[signal].clk)
            elif signal in driver:
                operation, ins = driver[signal]
                if operation == "MUX" and values[ins[0]] is not None:
                    pending.append(ins[2] if values[ins[0]] else ins[1])
                else:
                    pending += list(ins)
        else:
            clean |= seen
    if problems:
        more = f" (and {len(problems) - 5} more)" if len(problems) > 5 else ""
        raise CheckError("; ".join(problems[:5]) + more)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the fault model of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sram-models", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--model", required=True)
    arguments = parser.parse_args()
    try:
        model = build_model(arguments.netlist, arguments.liberty, arguments.sram_models, arguments.chains,
                            arguments.def_path)
        check_test_mode(model)
    except CheckError as error:
        print(f"FAIL model: {error}")
        return 1
    write_model(model, arguments.model)
    print(f"model: {model.signal_count} signals, {len(model.gates)} gates, {len(model.flops)} flops, "
          f"{len(model.sites)} sites, written to {arguments.model}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
