#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : trace and shift-simulate the stitched scan chains
# ============================================================================

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

# The cell models come from Liberty through Yosys, which leaves out the
# clock gate (a state table). This model follows that table: the enable
# latch is open while CLK is low.
CLOCK_GATE_MODEL = """\
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input  GATE;
  input  SCE;
  input  CLK;
  output GCLK;
  reg    enable_latched;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

SRAM_BEHAVIOURS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CHAIN_LINE = re.compile(r"^flow: chain (\d+) on (\S+)\s+(\d+) flip-flops", re.M)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s(){}]*)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty: pin directions and functions
# ----------------------------------------------------------------------------
def read_liberty(path):
    cells = {}
    text = Path(path).read_text()
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = chunk.split(")", 1)[0].strip().strip('"')
        pins = {}
        for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", chunk):
            body = chunk[match.end():]
            following = re.search(r"\bpin\s*\(", body)
            body = body[: following.start()] if following else body
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
            pins.setdefault(match.group(1), (direction.group(1) if direction else "",
                                             function.group(1).replace(" ", "") if function else ""))
        cells[name] = pins
    if not cells:
        raise CheckError(f"no cells read from {path}")
    return cells


# Buffers and inverters: {cell: (input, output, inverts)}
def pass_cells(cells):
    found = {}
    for name, pins in cells.items():
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        source = inputs[0]
        output, function = outputs[0]
        if function in (source, f"({source})"):
            found[name] = (source, output, False)
        elif function in (f"!{source}", f"!({source})", f"{source}'", f"({source})'"):
            found[name] = (source, output, True)
    return found


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    if text.startswith("\\") and SIMPLE_NAME.match(text[1:]):
        return text[1:]
    return text


def read_netlist(path, scan_in_port):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    instances = {}
    chain_count = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "wire", "output", "inout", "`timescale"):
            continue
        if keyword == "input":
            width = re.match(rf"^input\s*\[(\d+):(\d+)\]\s*{scan_in_port}$", statement)
            if width:
                chain_count = abs(int(width.group(1)) - int(width.group(2))) + 1
            continue
        assign = ASSIGN.match(statement)
        if assign:
            name = f"assign {len(instances)}"
            instances[name] = ("assign", {"A": net_name(assign.group(2)), "X": net_name(assign.group(1))})
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise CheckError(f"unparsed statement in {path}: {statement[:120]}")
        pins = {}
        for pin, value in PIN.findall(instance.group(3)):
            if value.startswith("{"):
                pins[pin] = [net_name(part) for part in value[1:-1].split(",") if part.strip()]
            elif value:
                pins[pin] = net_name(value)
        instances[net_name(instance.group(2))] = (instance.group(1), pins)
    if chain_count is None:
        raise CheckError(f"no bus input {scan_in_port} in {path}")
    return instances, chain_count


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
# Follows each chain from scan_in[i] through the flip-flops' SCD pins, across
# buffers and inverters, to scan_out[i]. Returns {chain: (flops, inversions)}
# and a list of faults.
def trace_chains(instances, cells, chain_count, scan_in_port, scan_out_port):
    passes = pass_cells(cells)
    passes["assign"] = ("A", "X", False)
    flops = {name for name, (cell, _) in instances.items()
             if "SCD" in cells.get(cell, {}) and "SCE" in cells.get(cell, {})}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if isinstance(net, str):
                loads.setdefault(net, []).append((name, pin))
    port_end = re.compile(rf"^{scan_out_port}\[(\d+)\]$")

    # Scan pins and scan outputs reached from a net: [(kind, name, inversions)]
    def reach(start):
        found = []
        pending = [(start, 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            end = port_end.match(net)
            if end:
                found.append(("port", int(end.group(1)), inversions))
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if name in flops and pin == "SCD":
                    found.append(("flop", name, inversions))
                elif cell in passes and pin == passes[cell][0] and passes[cell][1] in pins:
                    pending.append((pins[passes[cell][1]], inversions + passes[cell][2]))
        return found

    chains = {}
    faults = []
    owner = {}
    for index in range(chain_count):
        chain = []
        inversions = 0
        net = f"{scan_in_port}[{index}]"
        where = f"{scan_in_port}[{index}]"
        while True:
            found = reach(net)
            if len(found) != 1:
                names = ", ".join(str(item[1]) for item in found[:4]) or "nothing"
                faults.append(f"chain {index}: {where} reaches {len(found)} scan inputs ({names}) "
                              f"after {len(chain)} flip-flops")
                break
            kind, name, steps = found[0]
            inversions += steps
            if kind == "port":
                if name != index:
                    faults.append(f"chain {index}: ends on {scan_out_port}[{name}] after {len(chain)} flip-flops")
                break
            if name in owner:
                faults.append(f"chain {index}: {name} already in chain {owner[name]} (loop or merge)")
                break
            owner[name] = index
            chain.append(name)
            net = instances[name][1].get("Q")
            where = name
            if net is None:
                faults.append(f"chain {index}: {name} has no Q net")
                break
        chains[index] = (chain, inversions)
    missing = len(flops) - len(owner)
    if missing:
        faults.append(f"{missing} of {len(flops)} scan flip-flops lie on no chain")
    return chains, len(flops), faults


def chain_lengths_from_log(path, chain_count):
    text = Path(path).read_text()
    lengths = {}
    clocks = {}
    for chain, clock, length in CHAIN_LINE.findall(text):
        if int(chain) in lengths:
            raise CheckError(f"chain {chain} reported twice in {path}")
        lengths[int(chain)] = int(length)
        clocks[int(chain)] = clock
    if sorted(lengths) != list(range(chain_count)):
        raise CheckError(f"{path} reports chains {sorted(lengths)}, the netlist has {chain_count}")
    return lengths, clocks


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def run(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (see {log})")
    if status != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed with exit status {status} (see {log}):\n" + "\n".join(tail))
    return time.monotonic() - start


def simulate(arguments, lengths):
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    cells = build / "cells.v"
    gate = build / "clock_gate.v"
    gate.write_text(CLOCK_GATE_MODEL)
    seconds = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {arguments.liberty}; "
                   f"write_verilog -noattr {cells}"], build / "cells.log", 300)
    print(f"scan shift: cell models from Liberty in {seconds:.1f} s")

    sram_dir = Path(arguments.sram_models)
    sources = [cells, gate] + [sram_dir / name for name in SRAM_BEHAVIOURS]
    sources += [sram_dir / f"{macro}.v" for macro in arguments.macro]
    sources += [Path(arguments.netlist).resolve(), Path(arguments.bench).resolve()]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing source {source}")
    binary = "scan_shift_sim"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Mdir", str(build / "obj"),
               "-o", binary] + [str(source) for source in sources]
    seconds = run(command, build / "build.log", arguments.timeout)
    print(f"scan shift: simulator built in {seconds:.1f} s")

    # Flip-flops start from random values, which the first shift cycles flush
    command = [str(build / "obj" / binary), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}",
               f"+seed={arguments.seed}"] + [f"+chain_length_{chain}={length}" for chain, length in lengths.items()]
    log = build / "sim.log"
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation timed out after {arguments.timeout} s")
    log.write_text(result.stdout + result.stderr)
    print(result.stdout, end="")
    passed = result.returncode == 0 and re.search(r"^PASS scan shift", result.stdout, re.M) is not None
    print(f"scan shift: simulation {'passed' if passed else 'failed'} in {time.monotonic() - start:.1f} s "
          f"(exit status {result.returncode}, log {log})")
    return passed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True, help="placement log with the flow's chain lines")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty for the cell models")
    parser.add_argument("--sram-models", required=True, help="folder of the SRAM macros' Verilog models")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        instances, chain_count = read_netlist(arguments.netlist, arguments.scan_in)
        lengths, clocks = chain_lengths_from_log(arguments.log, chain_count)
        chains, flop_count, faults = trace_chains(instances, cells, chain_count, arguments.scan_in,
                                                  arguments.scan_out)
        print(f"scan shift: {arguments.netlist}, {flop_count} scan flip-flops, {chain_count} chains")
        print(f"{'chain':>5}  {'clock':<12}{'placement':>10}{'traced':>8}{'inversions':>12}")
        for chain in range(chain_count):
            traced, inversions = chains[chain]
            print(f"{chain:>5}  {clocks[chain]:<12}{lengths[chain]:>10}{len(traced):>8}{inversions:>12}")
            if len(traced) != lengths[chain]:
                faults.append(f"chain {chain}: traced {len(traced)} flip-flops, placement stitched {lengths[chain]}")
            if inversions % 2:
                faults.append(f"chain {chain}: inverts the shifted data")
        for fault in faults:
            print(f"scan shift: {fault}")
        passed = simulate(arguments, lengths)
    except CheckError as error:
        print(f"FAIL scan shift: {error}")
        return 1

    if faults or not passed:
        print(f"FAIL scan shift: {len(faults)} faults in the trace, simulation {'passed' if passed else 'failed'}")
        return 1
    print(f"PASS scan shift: {chain_count} chains traced and shifted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
