#!/usr/bin/env python3
# ============================================================================
# reference.py : slow three-valued capture simulator for the tests
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import CheckError, fold, read_model  # noqa: E402


class Simulator:
    def __init__(self, model):
        self.model = model
        self.driver = {out: ("gate", operation, ins) for out, operation, ins in model.gates}
        for index, gate in enumerate(model.clock_gates):
            self.driver[gate.gclk] = ("clock_gate", index, (gate.clk, gate.gate, gate.sce))
        self.order = []
        state = {}
        for start in sorted(self.driver):
            stack = [start]
            while stack:
                signal = stack[-1]
                if state.get(signal) == 2:
                    stack.pop()
                    continue
                state[signal] = 1
                pending = [source for source in self.driver[signal][2]
                           if source in self.driver and state.get(source) != 2]
                for source in pending:
                    if state.get(source) == 1:
                        raise CheckError(f"combinational loop through signal {source}")
                if pending:
                    stack.append(pending[0])
                else:
                    state[signal] = 2
                    self.order.append(signal)
                    stack.pop()
        self.roles = {port: role for _, port, role in model.inputs}
        self.data_inputs = [(signal, port) for signal, port, role in model.inputs if role == "data"]
        self.data_outputs = [(signal, port) for signal, port, role in model.outputs if role == "data"]
        self.scan_outputs = {port: signal for signal, port, role in model.outputs if role == "scan_out"}

    # One phase of the frame; latches come from the low phase
    def phase(self, sources, fault, latches):
        values = [None] * self.model.signal_count
        for signal, value in sources.items():
            values[signal] = value
        if fault and fault[0] not in self.driver:
            values[fault[0]] = fault[1]
        for signal in self.order:
            kind, operation, ins = self.driver[signal]
            if kind == "gate":
                values[signal] = fold(operation, [values[source] for source in ins])
            else:
                clock, gate, scan_enable = (values[source] for source in ins)
                latch = fold("MUX", [clock, fold("OR", [gate, scan_enable]), None if latches is None else
                                     latches[operation]])
                if latches is None:
                    self.latches[operation] = latch
                values[signal] = fold("AND", [clock, latch])
            if fault and signal == fault[0]:
                values[signal] = fault[1]
        return values

    def sources(self, state, inputs, clocks, scan_enable, resets, scan_in):
        sources = {}
        for signal, port, role in self.model.inputs:
            if role == "data":
                sources[signal] = inputs.get(port, 0)
            elif role in ("clock_dsp", "clock_fabric"):
                sources[signal] = int(role in clocks)
            elif role == "scan_en":
                sources[signal] = scan_enable
            elif role == "test_mode":
                sources[signal] = 1
            elif role in ("reset_dsp", "reset_fabric"):
                sources[signal] = 0 if role in resets else 1
            else:
                sources[signal] = scan_in.get(port, 0)
        for flop, value in zip(self.model.flops, state):
            sources[flop.q] = value
        for sram in self.model.srams:
            for signal in sram.outputs:
                sources[signal] = None
        return sources

    # Low phase, high phase and the next state of every flop
    def cycle(self, state, inputs, clocks, scan_enable=0, resets=(), scan_in=None, fault=None):
        self.latches = [None] * len(self.model.clock_gates)
        low = self.phase(self.sources(state, inputs, (), scan_enable, resets, scan_in or {}), fault, None)
        high = self.phase(self.sources(state, inputs, clocks, scan_enable, resets, scan_in or {}), fault,
                          self.latches)
        following = []
        for flop, value in zip(self.model.flops, state):
            reset = low[flop.rb] if flop.rb >= 0 else 1
            edge = fold("AND", [fold("NOT", [low[flop.clk]]), high[flop.clk]])
            taken = fold("MUX", [low[flop.se], low[flop.d], low[flop.si]])
            following.append(fold("AND", [reset, fold("MUX", [edge, value, taken])]))
        return low, following

    def capture(self, state, inputs, port, fault=None):
        role = self.roles[port]
        if role.startswith("reset"):
            low, following = self.cycle(state, inputs, (), resets=(role,), fault=fault)
            return [None] * len(self.data_outputs), following
        low, following = self.cycle(state, inputs, (role,), fault=fault)
        return [low[signal] for signal, _ in self.data_outputs], following

    # Chain test: a load and an unload of 0011 with both clocks
    def chain_test(self, length, fault=None):
        state = [None] * len(self.model.flops)
        strobes = []
        for cycle in range(2 * length):
            bit = (cycle % 4) // 2
            scan_in = {port: bit for _, port, role in self.model.inputs if role == "scan_in"}
            low, state = self.cycle(state, {}, ("clock_dsp", "clock_fabric"), scan_enable=1, scan_in=scan_in,
                                    fault=fault)
            strobes.append([low[signal] for signal in self.scan_outputs.values()])
        return strobes[length:]

    def flush_pattern(self, length):
        import generate
        state = [None] * len(self.model.flops)
        for cycle in range(length):
            bit = (cycle % 4) // 2
            scan_in = {port: bit for _, port, role in self.model.inputs if role == "scan_in"}
            _, state = self.cycle(state, {}, ("clock_dsp", "clock_fabric"), scan_enable=1, scan_in=scan_in)
        loads = generate.pattern_unloads(self.model, state)
        return generate.Pattern("flush", None, loads, "", "", list(loads))


# ----------------------------------------------------------------------------
# Fault simulation
# ----------------------------------------------------------------------------
def compare(good, faulty):
    found = "UD"
    for expected, value in zip(good, faulty):
        if expected is None:
            continue
        if value is None:
            found = "PT"
        elif value != expected:
            return "DT"
    return found


# Inputs through which one fault can change a gate's output
def sensitive(entry, values):
    kind, operation, ins = entry
    if kind != "gate":
        return [ins[0], ins[2]] if values[ins[2]] == 1 else list(ins)
    if operation == "MUX" and values[ins[0]] is not None:
        return [ins[0], ins[2] if values[ins[0]] else ins[1]]
    if operation in ("AND", "NAND", "OR", "NOR"):
        control = 0 if operation in ("AND", "NAND") else 1
        controlling = [source for source in ins if values[source] == control]
        if controlling:
            return controlling if len(controlling) == 1 else []
    return list(ins)


# Sites that act in shift: constants of the shift cycle and their cones
def shift_faults(simulator, faults):
    model = simulator.model
    fixed = {}
    for signal, port, role in model.inputs:
        if role in ("data",):
            fixed[signal] = 0
        elif role in ("scan_en", "test_mode", "reset_dsp", "reset_fabric"):
            fixed[signal] = 1
    values = [None] * model.signal_count
    for signal, value in fixed.items():
        values[signal] = value
    for signal in simulator.order:
        kind, operation, ins = simulator.driver[signal]
        if kind == "gate":
            values[signal] = fold(operation, [values[source] for source in ins])
    cone = set()
    pending = [flop.si for flop in model.flops] + [flop.se for flop in model.flops] + \
              [flop.clk for flop in model.flops] + [flop.rb for flop in model.flops if flop.rb >= 0] + \
              [gate.clk for gate in model.clock_gates] + [gate.sce for gate in model.clock_gates] + \
              list(simulator.scan_outputs.values())
    while pending:
        signal = pending.pop()
        if signal in cone:
            continue
        cone.add(signal)
        if signal in simulator.driver:
            pending += sensitive(simulator.driver[signal], values)
    return {fault for fault, (signal, value) in faults.items() if signal in cone and values[signal] != value}


def read_faults(path):
    faults = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "fault":
            faults[int(fields[1])] = (int(fields[2]), int(fields[3]))
    return faults


def expected(simulator, pattern, length):
    import generate
    model = simulator.model
    if pattern.kind == "flush":
        pattern.unloads = list(pattern.loads)
        return
    state = generate.pattern_state(model, pattern)
    inputs = {port: generate.value_of(bit) for (_, port), bit in zip(simulator.data_inputs, pattern.inputs)}
    outputs, following = simulator.capture(state, inputs, pattern.port)
    pattern.outputs = "".join(generate.bit_of(value) for value in outputs)
    pattern.unloads = generate.pattern_unloads(model, following)


def fault_simulate(simulator, patterns, faults, length, reverse=False):
    import generate
    model = simulator.model
    results = {fault: ("UD", "-") for fault in faults}
    shifting = shift_faults(simulator, faults)
    remaining = dict(faults)
    kept = []
    order = list(range(len(patterns)))
    for index in reversed(order) if reverse else order:
        pattern = patterns[index]
        gain = False
        if pattern.kind == "flush":
            good = simulator.chain_test(length)
            good = [bit for row in good for bit in row]
            for fault, site in list(remaining.items()):
                faulty = [bit for row in simulator.chain_test(length, site) for bit in row]
                status = compare(good, faulty)
                if status == "DT":
                    results[fault] = ("DC", index)
                    del remaining[fault]
                    gain = True
        else:
            state = generate.pattern_state(model, pattern)
            inputs = {port: generate.value_of(bit) for (_, port), bit in zip(simulator.data_inputs, pattern.inputs)}
            outputs, following = simulator.capture(state, inputs, pattern.port)
            for fault, site in list(remaining.items()):
                faulty_outputs, faulty_following = simulator.capture(state, inputs, pattern.port, site)
                status = compare(outputs + following, faulty_outputs + faulty_following)
                if status == "DT" and fault not in shifting:
                    results[fault] = ("DT", index)
                    del remaining[fault]
                    gain = True
                elif status == "PT" and results[fault][0] == "UD":
                    results[fault] = ("PT", "-")
        if gain or pattern.kind == "flush":
            kept.append(index)
    for fault in remaining:
        if fault in shifting:
            results[fault] = ("SA", "-")
    return results, sorted(kept)


# ----------------------------------------------------------------------------
# Engine commands for the tests
# ----------------------------------------------------------------------------
def write_results(path, results, renumber=None):
    lines = []
    for fault in sorted(results):
        status, pattern = results[fault]
        if renumber is not None and pattern != "-":
            pattern = renumber[pattern]
        proof = " unknown-start" if status == "DC" else ""
        lines.append(f"result {fault} {status} {pattern}{proof}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    import generate
    parser = argparse.ArgumentParser(description="Reference fault simulator with the engine's commands.")
    parser.add_argument("command", choices=("random", "simulate", "good"))
    parser.add_argument("--model", required=True)
    parser.add_argument("--faults")
    parser.add_argument("--patterns")
    parser.add_argument("--patterns-out")
    parser.add_argument("--results")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--blocks-without-gain", type=int, default=2)
    parser.add_argument("--max-patterns", type=int, default=64)
    parser.add_argument("--reverse-compact", action="store_true")
    arguments = parser.parse_args()

    model = read_model(arguments.model)
    simulator = Simulator(model)
    length = max(chain.length for chain in model.chains)
    if arguments.command == "good":
        header, patterns = generate.read_patterns(arguments.patterns)
        for pattern in patterns:
            expected(simulator, pattern, length)
        generate.write_patterns(arguments.patterns_out, model, patterns)
        return 0

    faults = read_faults(arguments.faults)
    if arguments.command == "random":
        generator = random.Random(arguments.seed)
        patterns = [simulator.flush_pattern(length)]
        results, _ = fault_simulate(simulator, patterns, faults, length)
        blocks = 0
        ports = [port for _, port, role in model.inputs if role in ("clock_dsp", "clock_fabric")]
        while blocks < arguments.blocks_without_gain and len(patterns) < arguments.max_patterns:
            block = []
            for _ in range(8):
                loads = ["".join(generator.choice("01") for _ in range(chain.length)) for chain in model.chains]
                inputs = "".join(generator.choice("01") for _ in simulator.data_inputs)
                block.append(generate.Pattern("capture", generator.choice(ports), loads, inputs))
            open_faults = {fault: faults[fault] for fault in faults if results[fault][0] in ("UD", "PT", "SA")}
            found, kept = fault_simulate(simulator, block, open_faults, length)
            gain = False
            for fault, (status, index) in found.items():
                if status == "DT":
                    results[fault] = (status, len(patterns) + kept.index(index))
                    gain = True
                elif results[fault][0] == "UD":
                    results[fault] = (status, "-")
            patterns += [block[index] for index in kept]
            blocks = 0 if gain else blocks + 1
        for pattern in patterns:
            expected(simulator, pattern, length)
        generate.write_patterns(arguments.patterns_out, model, patterns)
        write_results(arguments.results, results)
        return 0

    header, patterns = generate.read_patterns(arguments.patterns)
    results, kept = fault_simulate(simulator, patterns, faults, length, reverse=arguments.reverse_compact)
    renumber = {index: position for position, index in enumerate(kept)} if arguments.reverse_compact else None
    if arguments.patterns_out:
        chosen = [patterns[index] for index in kept] if arguments.reverse_compact else patterns
        for pattern in chosen:
            expected(simulator, pattern, length)
        generate.write_patterns(arguments.patterns_out, model, chosen)
    write_results(arguments.results, results, renumber)
    return 0


if __name__ == "__main__":
    sys.exit(main())
