#!/usr/bin/env python3
# ============================================================================
# generate.py : stuck-at pattern generation and coverage report
# ============================================================================

import argparse
import json
import multiprocessing
import random
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import CheckError, build_model, check_test_mode, constants, write_model  # noqa: E402
from faults import FaultList  # noqa: E402
import sat  # noqa: E402

CLASSES = ("DT", "DC", "TI", "TM", "RE", "SO", "SC", "AB", "UD")
# Coverage counts DT and DC as detected and leaves TI, TM and RE out of the
# testable faults. A fault that acts in shift is DC only where the fault
# simulator shows that the chain test detects it from every start state,
# by one of the proofs below; without one it is AB and counts as undetected.
DETECTED = ("DT", "DC")
UNTESTABLE = ("TI", "TM", "RE")
CHAIN_PROOFS = {"unknown-start": "simulated from an unknown start",
                "both-values": "simulated from both values of one flop",
                "unload": "by the argument from the unload"}
CLOCK_PORTS = {"clock_dsp": "clk_dsp", "clock_fabric": "clk_fabric"}
RESET_PORTS = {"reset_dsp": "rst_dsp_n", "reset_fabric": "rst_fabric_n"}
TRIES = ("clock_dsp", "clock_fabric", "reset_dsp", "reset_fabric")


# ----------------------------------------------------------------------------
# Pattern file
# ----------------------------------------------------------------------------
class Pattern:
    def __init__(self, kind, port, loads, inputs, outputs=None, unloads=None):
        self.kind = kind
        self.port = port
        self.loads = loads
        self.inputs = inputs
        self.outputs = outputs
        self.unloads = unloads


def value_of(bit):
    return {"0": 0, "1": 1}.get(bit)


def bit_of(value):
    return "X" if value is None else str(value)


def pattern_state(model, pattern):
    return [value_of(pattern.loads[flop.chain][flop.position]) for flop in model.flops]


def pattern_unloads(model, state):
    rows = [["X"] * chain.length for chain in model.chains]
    index = {chain.index: row for chain, row in zip(model.chains, rows)}
    for flop, value in zip(model.flops, state):
        index[flop.chain][flop.position] = bit_of(value)
    return ["".join(row) for row in rows]


def read_patterns(path):
    header = {}
    patterns = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        key = fields[0]
        try:
            if key == "format":
                if fields[1:] != ["spectrum_engine-patterns", "1"]:
                    raise ValueError
            elif key in ("design", "length"):
                header[key] = fields[1]
            elif key in ("inputs", "outputs"):
                header[key] = fields[1:]
            elif key == "pattern":
                if current is not None or int(fields[1]) != len(patterns):
                    raise ValueError
                current = Pattern(fields[2], fields[3] if len(fields) > 3 else None, [], "", "", [])
            elif key == "load":
                current.loads.append(fields[2] if len(fields) > 2 else "")
            elif key == "unload":
                current.unloads.append(fields[2] if len(fields) > 2 else "")
            elif key == "in":
                current.inputs = fields[1] if len(fields) > 1 else ""
            elif key == "out":
                current.outputs = fields[1] if len(fields) > 1 else ""
            elif key == "end":
                patterns.append(current)
                current = None
            else:
                raise ValueError
        except (ValueError, IndexError, AttributeError):
            raise CheckError(f"{path}:{number}: unparsed pattern line: {line}")
    if current is not None:
        raise CheckError(f"{path}: last pattern has no end")
    return header, patterns


def write_patterns(path, model, patterns, comments=()):
    inputs = [port for _, port, role in model.inputs if role == "data"]
    outputs = [port for _, port, role in model.outputs if role == "data"]
    lines = [f"# {comment}" for comment in comments]
    lines += ["format spectrum_engine-patterns 1", f"design {model.design}",
              f"length {max(chain.length for chain in model.chains)}",
              "inputs " + " ".join(inputs), "outputs " + " ".join(outputs)]
    for number, pattern in enumerate(patterns):
        lines.append(f"pattern {number} {pattern.kind}" + (f" {pattern.port}" if pattern.port else ""))
        lines += [f"load {chain.index} {bits}" for chain, bits in zip(model.chains, pattern.loads)]
        if pattern.kind != "flush":
            lines.append(f"in {pattern.inputs}")
            lines.append(f"out {pattern.outputs or 'X' * len(outputs)}")
        unloads = pattern.unloads or ["X" * chain.length for chain in model.chains]
        lines += [f"unload {chain.index} {bits}" for chain, bits in zip(model.chains, unloads)]
        lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")


# {fault: (status, pattern, chain test proof or None)}; a DC result must
# name its proof
def read_results(path, expected):
    results = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] != "result" or len(fields) not in (4, 5) or fields[2] not in ("DT", "DC", "PT", "SA", "UD"):
            raise CheckError(f"{path}:{number}: unparsed result line: {line}")
        if (fields[2] == "DC") != (len(fields) == 5) or (len(fields) == 5 and fields[4] not in CHAIN_PROOFS):
            raise CheckError(f"{path}:{number}: a chain test detection without a proof, or a proof without one: "
                             f"{line}")
        results[int(fields[1])] = (fields[2], fields[3], fields[4] if len(fields) == 5 else None)
    missing = [fault for fault in expected if fault not in results]
    if missing:
        raise CheckError(f"{path}: no result for {len(missing)} faults (first {missing[0]})")
    return results


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
class Engine:
    def __init__(self, command, log):
        self.command = shlex.split(command)
        self.log = log
        self.seconds = 0.0

    def run(self, arguments):
        command = self.command + arguments
        start = time.monotonic()
        with open(self.log, "a") as stream:
            stream.write("$ " + " ".join(command) + "\n")
            stream.flush()
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
        self.seconds += time.monotonic() - start
        if status != 0:
            tail = "\n".join(Path(self.log).read_text().splitlines()[-10:])
            raise CheckError(f"fault simulator failed with exit status {status} (see {self.log}):\n{tail}")


def write_fault_subset(path, faults, chosen):
    lines = [f"fault {fault} {faults.signal_of(fault)} {faults.value_of(fault)}" for fault in chosen]
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Structural classes
# ----------------------------------------------------------------------------
def fanout_map(model):
    fanout = {}
    for out, _, ins in model.gates:
        for source in ins:
            fanout.setdefault(source, []).append(out)
    for gate in model.clock_gates:
        for source in (gate.clk, gate.gate, gate.sce):
            fanout.setdefault(source, []).append(gate.gclk)
    return fanout


# Signals with a path to a flop pin or an output port, not through an SRAM
def observable_signals(model):
    driver = {out: ins for out, _, ins in model.gates}
    for gate in model.clock_gates:
        driver[gate.gclk] = (gate.clk, gate.gate, gate.sce)
    pending = [signal for signal, _, _ in model.outputs]
    for flop in model.flops:
        pending += [signal for signal in (flop.clk, flop.d, flop.si, flop.se, flop.rb) if signal >= 0]
    found = set()
    while pending:
        signal = pending.pop()
        if signal not in found:
            found.add(signal)
            pending += list(driver.get(signal, ()))
    return found


PIN_GROUPS = (("data", ("DIN",)), ("address", ("ADDR",)), ("control", ("CLK", "MEN", "WEN", "REN")))


def pin_group(pin):
    name = pin.split("[")[0]
    if "BIST" in name or name.endswith("_BM") or name.endswith("_DLY"):
        return "test and mask"
    for group, endings in PIN_GROUPS:
        if name.split("_")[-1] in endings:
            return group
    return "test and mask"


def sram_inputs(model):
    names = {sram.name for sram in model.srams}
    inputs = {signal for sram in model.srams for signal in sram.inputs}
    found = {}
    for signal, instance, pin in model.sites:
        if instance in names and signal in inputs:
            found.setdefault(signal, []).append((instance, pin_group(pin)))
    return found


# SRAM input pins in the fan-out of a signal: [(SRAM, pin group)]
def sram_reached(inputs, fanout, signal):
    seen = {signal}
    pending = [signal]
    reached = []
    while pending:
        current = pending.pop(0)
        for item in inputs.get(current, ()):
            if item not in reached:
                reached.append(item)
        for target in fanout.get(current, ()):
            if target not in seen:
                seen.add(target)
                pending.append(target)
    return reached


def structural_classes(model, faults):
    test_mode = {signal: 1 for signal in model.role_signals("test_mode")}
    always = constants(model, test_mode)
    capture = constants(model, {**test_mode, **{signal: 0 for signal in model.role_signals("scan_en")}})
    observable = observable_signals(model)
    fanout = fanout_map(model)
    inputs = sram_inputs(model)
    tied, capture_tied, unobservable = set(), set(), {}
    for fault in faults.representatives:
        signal, value = faults.signal_of(fault), faults.value_of(fault)
        if always[signal] == value:
            tied.add(fault)
        elif capture[signal] == value:
            capture_tied.add(fault)
        elif signal not in observable:
            reached = sram_reached(inputs, fanout, signal)
            if reached:
                groups = [group for group in ("data", "address", "control", "test and mask")
                          if any(item[1] == group for item in reached)]
                names = [name for index, (name, _) in enumerate(reached) if name not in
                         [earlier for earlier, _ in reached[:index]]]
                unobservable[fault] = (names, groups[0])
    return tied, capture_tied, unobservable


# ----------------------------------------------------------------------------
# Test cube search (worker processes share the frame)
# ----------------------------------------------------------------------------
FRAME = None


def search(job):
    fault, site, stuck, budget = job
    aborted = False
    for role in TRIES:
        status, cube, _ = FRAME.solve(site, stuck, role, budget)
        if status == "SAT":
            return fault, "SAT", role, cube
        aborted |= status == "ABORT"
    if aborted:
        return fault, "AB", None, None
    for role in TRIES:
        status, _, used = FRAME.solve(site, stuck, role, budget, srams_free=True)
        if status == "SAT":
            return fault, "SC", role, sorted(set(used))
        aborted |= status == "ABORT"
    for role in TRIES:
        status, _, _ = FRAME.solve(site, stuck, role, budget, test_mode_free=True)
        if status == "SAT":
            return fault, "TM", role, None
        aborted |= status == "ABORT"

    # A site between an SRAM output and a read bypass that test_mode closes
    for role in TRIES:
        status, _, _ = FRAME.solve(site, stuck, role, budget, srams_free=True, test_mode_free=True)
        if status == "SAT":
            return fault, "TM", role, "SRAM"
        aborted |= status == "ABORT"
    return fault, "AB" if aborted else "RE", None, None


class Compactor:
    def __init__(self, limit):
        self.limit = limit
        self.open = []

    def add(self, role, cube):
        for pattern_role, merged in self.open:
            if pattern_role == role and all(merged.get(key, value) == value for key, value in cube.items()):
                merged.update(cube)
                return
        self.open.append((role, dict(cube)))

    def full(self):
        return len(self.open) >= self.limit

    def take(self):
        taken, self.open = self.open, []
        return taken


def fill(model, role, cube, generator):
    loads = [[generator.choice("01") for _ in range(chain.length)] for chain in model.chains]
    row = {chain.index: bits for chain, bits in zip(model.chains, loads)}
    data = [signal for signal, _, port_role in model.inputs if port_role == "data"]
    inputs = [generator.choice("01") for _ in data]
    position = {signal: index for index, signal in enumerate(data)}
    for (kind, item), value in sorted(cube.items()):
        if kind == "state":
            flop = model.flops[item]
            row[flop.chain][flop.position] = str(value)
        else:
            inputs[position[item]] = str(value)
    if role in CLOCK_PORTS:
        return Pattern("capture", CLOCK_PORTS[role], ["".join(bits) for bits in loads], "".join(inputs))
    return Pattern("reset", RESET_PORTS[role], ["".join(bits) for bits in loads], "".join(inputs))


# ----------------------------------------------------------------------------
# Units for the report
# ----------------------------------------------------------------------------
def unit_of(name):
    head = name.split(".")[0]
    return head if "." in name and head.startswith("u_") else None


def site_units(model, fanout):
    owner = {}
    for flop in model.flops:
        for signal in (flop.clk, flop.d, flop.si, flop.se, flop.rb):
            if signal >= 0:
                owner.setdefault(signal, unit_of(flop.name))
    for sram in model.srams:
        for signal in sram.inputs:
            owner.setdefault(signal, unit_of(sram.name))
    cache = {}

    def nearest(signal):
        if signal in cache:
            return cache[signal]
        seen = {signal}
        pending = [signal]
        found = None
        while pending and found is None:
            following = []
            for current in pending:
                if owner.get(current):
                    found = owner[current]
                    break
                for target in fanout.get(current, ()):
                    if target not in seen:
                        seen.add(target)
                        following.append(target)
            pending = following
        cache[signal] = found or "top"
        return cache[signal]

    units = []
    for signal, instance, _ in model.sites:
        if instance == "PORT":
            units.append("ports")
        else:
            units.append(unit_of(instance) or nearest(signal))
    return units


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Generate stuck-at patterns for a netlist and report coverage.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sram-models", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--engine", required=True, help="fault simulator command")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--conflicts", type=int, default=200000)
    parser.add_argument("--batch", type=int, default=64)
    parser.add_argument("--blocks-without-gain", type=int, default=8)
    parser.add_argument("--max-random-patterns", type=int, default=4000)
    parser.add_argument("--solver", default="cd19")
    arguments = parser.parse_args()
    try:
        return generate(arguments)
    except CheckError as error:
        print(f"FAIL pattern generation: {error}")
        return 1


def generate(arguments):
    global FRAME
    started = time.monotonic()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / "engine.log"
    log.write_text("")
    engine = Engine(arguments.engine, log)
    timing = {}

    # Model and fault list
    model = build_model(arguments.netlist, arguments.liberty, arguments.sram_models, arguments.chains,
                        arguments.def_path)
    check_test_mode(model)
    write_model(model, out / "model.txt")
    faults = FaultList(model)
    faults.write(out / "faults.txt")
    timing["model"] = time.monotonic() - started
    print(f"generate: {len(model.sites)} sites, {faults.count} faults, {len(faults.representatives)} collapsed")

    # Random patterns
    mark = time.monotonic()
    engine.run(["random", "--model", str(out / "model.txt"), "--faults", str(out / "faults.txt"),
                "--seed", str(arguments.seed), "--threads", str(arguments.threads),
                "--patterns-out", str(out / "random_patterns.txt"), "--results", str(out / "random_results.txt"),
                "--blocks-without-gain", str(arguments.blocks_without_gain),
                "--max-patterns", str(arguments.max_random_patterns)])
    status = read_results(out / "random_results.txt", faults.representatives)
    _, random_patterns = read_patterns(out / "random_patterns.txt")
    if not random_patterns or random_patterns[0].kind != "flush":
        raise CheckError(f"{out / 'random_patterns.txt'} does not start with the chain test")
    timing["random"] = time.monotonic() - mark
    print(f"generate: {len(random_patterns)} random patterns, "
          f"{sum(status[fault][0] in DETECTED for fault in faults.representatives)} faults detected")

    # Structural classes
    tied, capture_tied, unobservable = structural_classes(model, faults)
    verdict = {}
    for fault in faults.representatives:
        engine_status = status[fault][0]
        if engine_status in DETECTED:
            continue
        if engine_status == "SA":
            verdict[fault] = ("AB", "acts in shift")
        elif fault in tied or fault in capture_tied:
            verdict[fault] = ("TI", "")
        elif fault in unobservable:
            names, group = unobservable[fault]
            verdict[fault] = ("SO", f"{' '.join(names)} {group}")
    targets = [fault for fault in faults.representatives if status[fault][0] in ("UD", "PT") and fault not in verdict]
    print(f"generate: {len(targets)} faults for the solver")

    # Deterministic patterns
    mark = time.monotonic()
    FRAME = sat.Frame(model, arguments.solver)
    generator = random.Random(arguments.seed)
    compactor = Compactor(arguments.batch)
    generated = []
    remaining = list(targets)
    detected = set()
    solved = {}
    for role in TRIES:
        for test_mode_free in (False, True):
            FRAME.constants(role, test_mode_free)
    chunk = max(1, arguments.batch) * max(1, arguments.threads)
    context = multiprocessing.get_context("fork")
    pool = context.Pool(arguments.threads) if arguments.threads > 1 else None

    def flush_batch():
        taken = compactor.take()
        if not taken:
            return
        batch = [fill(model, role, cube, generator) for role, cube in taken]
        path = out / "batch.txt"
        write_patterns(path, model, random_patterns[:1] + batch)
        open_faults = [fault for fault in targets if fault not in detected]
        write_fault_subset(out / "batch_faults.txt", faults, open_faults)
        engine.run(["simulate", "--model", str(out / "model.txt"), "--faults", str(out / "batch_faults.txt"),
                    "--patterns", str(path), "--threads", str(arguments.threads),
                    "--results", str(out / "batch_results.txt")])
        found = read_results(out / "batch_results.txt", open_faults)
        detected.update(fault for fault, (state, *_) in found.items() if state == "DT")
        generated.extend(batch)

    position = 0
    while position < len(remaining):
        jobs = []
        while position < len(remaining) and len(jobs) < chunk:
            fault = remaining[position]
            position += 1
            if fault not in detected:
                jobs.append((fault, faults.signal_of(fault), faults.value_of(fault), arguments.conflicts))
        answers = pool.map(search, jobs, chunksize=1) if pool else [search(job) for job in jobs]
        for fault, result, role, detail in answers:
            solved[fault] = (result, role, detail)
            if result == "SAT":
                compactor.add(role, detail)
                if compactor.full():
                    flush_batch()
        flush_batch()
        print(f"generate: solver at {position} of {len(remaining)}, {len(generated)} patterns, "
              f"{len(detected)} detected, {time.monotonic() - mark:.0f} s", flush=True)
    if pool:
        pool.close()
        pool.join()
    timing["solver"] = time.monotonic() - mark
    lines = ["# solver outcome per targeted fault: SAT (a cube for the try), SC, TM, RE or AB"]
    for fault in sorted(solved):
        result, role, detail = solved[fault]
        extra = " ".join(model_srams(model, detail)) if result == "SC" else ""
        lines.append(f"fault\t{fault}\t{result}\t{role or '-'}\t{extra or '-'}")
    (out / "solver.tsv").write_text("\n".join(lines) + "\n")

    # Compaction and expected values
    mark = time.monotonic()
    all_patterns = random_patterns + generated
    write_patterns(out / "all_patterns.txt", model, all_patterns)
    current = out / "all_patterns.txt"
    counts = [len(all_patterns)]
    for round_number in range(1, 6):
        following = out / f"compact_{round_number}.txt"
        engine.run(["simulate", "--model", str(out / "model.txt"), "--faults", str(out / "faults.txt"),
                    "--patterns", str(current), "--threads", str(arguments.threads),
                    "--results", str(out / "compact_results.txt"), "--patterns-out", str(following),
                    "--reverse-compact"])
        counts.append(len(read_patterns(following)[1]))
        current = following
        if counts[-1] >= counts[-2]:
            break
    engine.run(["good", "--model", str(out / "model.txt"), "--patterns", str(current),
                "--patterns-out", str(out / "good_patterns.txt")])
    write_patterns(out / "patterns.txt", model, read_patterns(out / "good_patterns.txt")[1],
                   [f"stuck-at patterns of {model.design}, seed {arguments.seed}, written by flow/atpg/generate.py "
                    "with expected values from the fault simulator"])
    engine.run(["simulate", "--model", str(out / "model.txt"), "--faults", str(out / "faults.txt"),
                "--patterns", str(out / "patterns.txt"), "--threads", str(arguments.threads),
                "--results", str(out / "final_results.txt")])
    final = read_results(out / "final_results.txt", faults.representatives)
    _, final_patterns = read_patterns(out / "patterns.txt")
    timing["compaction"] = time.monotonic() - mark

    # Classes
    classes = {}
    mismatches = []
    for fault in faults.representatives:
        engine_status, pattern, proof = final[fault]
        if engine_status in DETECTED:
            classes[fault] = (engine_status, pattern, proof or "")
        elif engine_status == "SA":
            classes[fault] = ("AB", "-", "acts in shift")
        elif fault in verdict:
            classes[fault] = (verdict[fault][0], "-", verdict[fault][1])
        elif fault in solved:
            result, role, detail = solved[fault]
            if result == "SAT":
                mismatches.append(fault)
                classes[fault] = ("UD", "-", "solver pattern not confirmed")
            elif result == "SC":
                classes[fault] = ("SC", "-", " ".join(model_srams(model, detail)))
            elif result == "TM":
                classes[fault] = ("TM", "-", "behind an SRAM" if detail == "SRAM" else "")
            else:
                classes[fault] = (result, "-", "solver limit" if result == "AB" else "")
        else:
            classes[fault] = ("UD", "-", "")
    timing["total"] = time.monotonic() - started
    report(arguments, model, faults, classes, final_patterns, counts, mismatches, timing, engine, out)
    return 0


def model_srams(model, signals):
    owner = {signal: sram.name for sram in model.srams for signal in sram.outputs}
    names = []
    for signal in signals or ():
        if owner.get(signal) and owner[signal] not in names:
            names.append(owner[signal])
    return names


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def coverage(counts):
    total = sum(counts.values())
    detected = sum(counts.get(name, 0) for name in DETECTED)
    testable = total - sum(counts.get(name, 0) for name in UNTESTABLE)
    return (100.0 * detected / total if total else 0.0), (100.0 * detected / testable if testable else 0.0)


def report(arguments, model, faults, classes, patterns, counts, mismatches, timing, engine, out):
    excluded = ", ".join(f"{cell} {count}" for cell, count in model.excluded.items()) or "none"
    collapsed = {name: 0 for name in CLASSES}
    uncollapsed = {name: 0 for name in CLASSES}
    for fault in faults.representatives:
        collapsed[classes[fault][0]] += 1
    lines = [f"# stuck-at faults of {model.design}, written by flow/atpg/generate.py",
             f"# faults {faults.count} uncollapsed, {len(faults.representatives)} collapsed",
             f"# excluded cells (no fault sites): {excluded}"]
    for fault in range(1, faults.count + 1):
        representative = faults.representative[fault]
        name, pattern, _ = classes[representative]
        uncollapsed[name] += 1
        _, instance, pin = faults.sites[faults.site_of(fault)]
        lines.append(f"fault\t{fault}\t{instance}\t{pin}\t{faults.value_of(fault)}\t{representative}\t{name}\t{pattern}")
    (out / "faults.tsv").write_text("\n".join(lines) + "\n")

    fanout = fanout_map(model)
    units = site_units(model, fanout)
    by_unit = {}
    srams = {}
    reasons = {"acts in shift": 0, "solver limit": 0}
    blocked_behind_sram = 0
    proofs = {proof: {"uncollapsed": 0, "collapsed": 0} for proof in CHAIN_PROOFS}
    for fault in faults.representatives:
        if classes[fault][0] == "DC":
            proofs[classes[fault][2]]["collapsed"] += 1
    groups = {}
    for fault in range(1, faults.count + 1):
        name, _, detail = classes[faults.representative[fault]]
        if name == "DC":
            proofs[detail]["uncollapsed"] += 1
        if name in DETECTED:
            continue
        unit = units[faults.site_of(fault)]
        by_unit.setdefault(unit, {}).setdefault(name, 0)
        by_unit[unit][name] += 1
        if name == "AB":
            reasons[detail] += 1
        if name == "TM" and detail == "behind an SRAM":
            blocked_behind_sram += 1
        if name in ("SO", "SC"):
            sram = (detail.split() or ["unknown"])[0]
            srams.setdefault(sram, {"SO": 0, "SC": 0})[name] += 1
        if name == "SO":
            group = next((item for item in ("test and mask", "data", "address", "control") if detail.endswith(item)),
                         "unknown")
            groups[group] = groups.get(group, 0) + 1

    fault_coverage, test_coverage = coverage(uncollapsed)
    collapsed_fault, collapsed_test = coverage(collapsed)
    kinds = {}
    for pattern in patterns:
        key = pattern.kind if pattern.kind == "flush" else f"{pattern.kind} {pattern.port}"
        kinds[key] = kinds.get(key, 0) + 1
    summary = {
        "design": model.design, "seed": arguments.seed, "threads": arguments.threads,
        "conflict_limit": arguments.conflicts,
        "cells": len(model.cells), "excluded_cells": model.excluded, "sites": len(model.sites),
        "faults": {"uncollapsed": faults.count, "collapsed": len(faults.representatives)},
        "classes": {"uncollapsed": uncollapsed, "collapsed": collapsed},
        "coverage": {"fault_uncollapsed": round(fault_coverage, 3), "test_uncollapsed": round(test_coverage, 3),
                     "fault_collapsed": round(collapsed_fault, 3), "test_collapsed": round(collapsed_test, 3)},
        "patterns": len(patterns), "pattern_kinds": kinds, "compaction": counts,
        "unconfirmed_solver_patterns": len(mismatches),
        "undetected_by_unit": {unit: by_unit[unit] for unit in sorted(by_unit)},
        "behind_sram": {sram: srams[sram] for sram in sorted(srams)},
        "unobservable_by_sram_pins": {group: groups[group] for group in sorted(groups)},
        "aborted_by_reason": reasons,
        "chain_test_proofs": proofs,
        "test_mode_blocked_behind_sram": blocked_behind_sram,
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")

    text = [f"Stuck-at coverage of {model.design}", "",
            f"Cells {len(model.cells)}, fault sites {len(model.sites)}, excluded cells: {excluded}.",
            f"Faults {faults.count} uncollapsed, {len(faults.representatives)} collapsed.",
            f"Patterns {len(patterns)} (" + ", ".join(f"{key} {value}" for key, value in sorted(kinds.items())) +
            "), compaction " + " -> ".join(map(str, counts)) + ".",
            f"Seed {arguments.seed}, threads {arguments.threads}, conflict limit {arguments.conflicts}.", "",
            f"{'class':<8}{'uncollapsed':>13}{'collapsed':>11}"]
    text += [f"{name:<8}{uncollapsed[name]:>13}{collapsed[name]:>11}" for name in CLASSES]
    text += ["", f"{'coverage':<16}{'uncollapsed':>13}{'collapsed':>11}",
             f"{'fault':<16}{fault_coverage:>12.2f}%{collapsed_fault:>10.2f}%",
             f"{'test':<16}{test_coverage:>12.2f}%{collapsed_test:>10.2f}%", "",
             "Undetected faults by unit (uncollapsed):",
             f"{'unit':<28}" + "".join(f"{name:>8}" for name in CLASSES[2:])]
    for unit in sorted(by_unit):
        text.append(f"{unit:<28}" + "".join(f"{by_unit[unit].get(name, 0):>8}" for name in CLASSES[2:]))
    if srams:
        text += ["", "Faults behind SRAMs (uncollapsed):", f"{'SRAM':<28}{'SO':>8}{'SC':>8}"]
        text += [f"{sram:<28}{srams[sram]['SO']:>8}{srams[sram]['SC']:>8}" for sram in sorted(srams)]
    if groups:
        text += ["", "SO faults by the SRAM pins they reach first (data, address, control, test and mask):"]
        text += [f"{group:<28}{groups[group]:>8}" for group in ("data", "address", "control", "test and mask",
                                                                 "unknown") if group in groups]
    text += ["", f"TM faults behind an SRAM {blocked_behind_sram} (uncollapsed): between an SRAM output and a read "
                 "bypass that test_mode closes, testable only with both test_mode and the SRAM outputs free."]
    text += ["", "DC faults by the proof that the chain test detects them from every start state:",
             f"{'proof':<44}{'uncollapsed':>13}{'collapsed':>11}"]
    text += [f"{CHAIN_PROOFS[proof]:<44}{proofs[proof]['uncollapsed']:>13}{proofs[proof]['collapsed']:>11}"
             for proof in CHAIN_PROOFS]
    text += ["", f"AB faults acting in shift {reasons['acts in shift']}, at the solver limit "
                 f"{reasons['solver limit']} (uncollapsed). An AB fault counts as undetected: the chain test "
                 "is not shown to detect it from every start state, or the solver stopped."]
    if mismatches:
        text += ["", f"{len(mismatches)} solver patterns were not confirmed by the fault simulator."]
    (out / "coverage.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    print("generate: seconds " + ", ".join(f"{key} {value:.1f}" for key, value in timing.items()) +
          f", fault simulator {engine.seconds:.1f}")


if __name__ == "__main__":
    sys.exit(main())
