#!/usr/bin/env python3
# ============================================================================
# chains.py : scan chain description, written and read back
# ============================================================================

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import scan_shift  # noqa: E402
from scan_shift import CheckError  # noqa: E402

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w$]*)\s*;", re.M)
LOG_END = re.compile(r"^flow: chain (\d+) on \S+\s+\d+ flip-flops, ends on (\S+)", re.M)
CLOCK_GATE_PINS = ("CLK", "GATE", "GCLK")


@dataclass
class Chain:
    index: int
    scan_in: str
    scan_out: str
    clock: str
    inversions: int
    flops: list = field(default_factory=list)      # [(instance, inversions to its SCD)]

    @property
    def length(self):
        return len(self.flops)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Netlist ports: [(name, direction, bits in declaration order)]
# ----------------------------------------------------------------------------
def read_ports(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = []
    for direction, left, right, name in PORT_DECLARATION.findall(text):
        if direction == "inout":
            raise CheckError(f"inout port {name} in {path}")
        if left == "":
            bits = [name]
        else:
            left, right = int(left), int(right)
            step = -1 if left >= right else 1
            bits = [f"{name}[{bit}]" for bit in range(left, right + step, step)]
        ports.append((name, direction, bits))
    if not ports:
        raise CheckError(f"no port declarations in {path}")
    return ports


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
def driver_map(instances, cells):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell == "assign":
            drivers[pins["X"]] = (name, "X")
            continue
        for pin, net in pins.items():
            if isinstance(net, str) and cells.get(cell, {}).get(pin, ("",))[0] == "output":
                drivers[net] = (name, pin)
    return drivers


# Walks from a net towards its source through buffers, inverters and clock
# gates until a net in `stops` or an undriven net. Returns (net, inversions).
def walk_back(net, stops, instances, passes, drivers, through_gates=False):
    inversions = 0
    for _ in range(100000):
        if net in stops:
            return net, inversions
        if net not in drivers:
            return net, inversions
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell in passes and pin == passes[cell][1]:
            net = pins.get(passes[cell][0])
            inversions += passes[cell][2]
        elif through_gates and pin == "GCLK" and all(item in pins for item in CLOCK_GATE_PINS):
            net = pins["CLK"]
        else:
            raise CheckError(f"net {net} is driven by {unescape(name)} ({cell} pin {pin}), "
                             "not a buffer or inverter")
        if net is None:
            raise CheckError(f"{unescape(name)} ({cell}) has an unconnected input")
    raise CheckError(f"loop behind net {net}")


def trace(netlist, liberty, scan_in="scan_in", scan_out="scan_out"):
    cells = scan_shift.read_liberty(liberty)
    instances, chain_count = scan_shift.read_netlist(netlist, scan_in)
    traced, flop_count, faults = scan_shift.trace_chains(instances, cells, chain_count, scan_in, scan_out)
    if faults:
        raise CheckError("chain trace: " + "; ".join(faults[:6]))
    passes = scan_shift.pass_cells(cells)
    passes["assign"] = ("A", "X", False)
    drivers = driver_map(instances, cells)
    inputs = {bit for _, direction, bits in read_ports(netlist) if direction == "input" for bit in bits}

    chains = []
    for index in range(chain_count):
        flops, total = traced[index]
        chain = Chain(index, f"{scan_in}[{index}]", f"{scan_out}[{index}]", "", 0)

        # Scan path inversions
        previous = chain.scan_in
        inversions = 0
        for flop in flops:
            pins = instances[flop][1]
            source, steps = walk_back(pins["SCD"], {previous}, instances, passes, drivers)
            if source != previous:
                raise CheckError(f"chain {index}: SCD of {unescape(flop)} traces back to {source}, not {previous}")
            inversions += steps
            chain.flops.append((unescape(flop), inversions % 2))
            previous = pins["Q"]
        source, steps = walk_back(chain.scan_out, {previous}, instances, passes, drivers)
        if source != previous:
            raise CheckError(f"chain {index}: {chain.scan_out} traces back to {source}, not {previous}")
        chain.inversions = (inversions + steps) % 2
        if chain.inversions != total % 2:
            raise CheckError(f"chain {index}: {total} inversions in the forward trace, "
                             f"{inversions + steps} backwards")

        # Clock port
        clocks = set()
        for flop in flops:
            source, steps = walk_back(instances[flop][1]["CLK"], inputs, instances, passes, drivers,
                                      through_gates=True)
            if source not in inputs:
                raise CheckError(f"chain {index}: clock of {unescape(flop)} starts at {source}, not a port")
            if steps % 2:
                raise CheckError(f"chain {index}: clock of {unescape(flop)} is inverted from {source}")
            clocks.add(source)
        if len(clocks) != 1:
            raise CheckError(f"chain {index}: flip-flops on {len(clocks)} clocks ({', '.join(sorted(clocks))})")
        chain.clock = clocks.pop()
        chains.append(chain)
    return chains, flop_count


# ----------------------------------------------------------------------------
# Placement log
# ----------------------------------------------------------------------------
def compare_log(chains, log):
    lengths, clocks = scan_shift.chain_lengths_from_log(log, len(chains))
    ends = {int(chain): name.replace("\\", "") for chain, name in LOG_END.findall(Path(log).read_text())}
    faults = []
    for chain in chains:
        if chain.length != lengths[chain.index]:
            faults.append(f"chain {chain.index}: {chain.length} flip-flops traced, {lengths[chain.index]} in the log")
        if chain.clock != clocks[chain.index]:
            faults.append(f"chain {chain.index}: on {chain.clock}, the log says {clocks[chain.index]}")
        if chain.index not in ends:
            faults.append(f"chain {chain.index}: the log names no last flip-flop")
        elif chain.flops and chain.flops[-1][0] != ends[chain.index]:
            faults.append(f"chain {chain.index}: ends on {chain.flops[-1][0]}, the log says {ends[chain.index]}")
    return faults


# ----------------------------------------------------------------------------
# chains.tsv
# ----------------------------------------------------------------------------
def write_chains(chains, path, source):
    lines = ["# Scan chains, generated by flow/atpg/chains.py",
             f"# netlist {source}",
             "# chain  index  scan_in  scan_out  clock  length  inversions",
             "# flop   chain  position  instance  inversions"]
    for chain in chains:
        lines.append("\t".join(["chain", str(chain.index), chain.scan_in, chain.scan_out, chain.clock,
                                str(chain.length), str(chain.inversions)]))
        for position, (name, inversions) in enumerate(chain.flops):
            lines.append("\t".join(["flop", str(chain.index), str(position), name, str(inversions)]))
    Path(path).write_text("\n".join(lines) + "\n")


def read_chains(path):
    chains = {}
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path} line {number}"
        try:
            if fields[0] == "chain" and len(fields) == 7:
                index = int(fields[1])
                if index in chains:
                    raise CheckError(f"{where}: chain {index} twice")
                chains[index] = Chain(index, fields[2], fields[3], fields[4], int(fields[6]))
                lengths[index] = int(fields[5])
                if chains[index].inversions not in (0, 1):
                    raise CheckError(f"{where}: inversions must be 0 or 1")
            elif fields[0] == "flop" and len(fields) == 5:
                index, position, inversions = int(fields[1]), int(fields[2]), int(fields[4])
                if index not in chains:
                    raise CheckError(f"{where}: flop of undeclared chain {index}")
                if position != chains[index].length:
                    raise CheckError(f"{where}: position {position}, expected {chains[index].length}")
                if inversions not in (0, 1):
                    raise CheckError(f"{where}: inversions must be 0 or 1")
                chains[index].flops.append((fields[3], inversions))
            else:
                raise CheckError(f"{where}: unreadable line: {line[:80]}")
        except ValueError:
            raise CheckError(f"{where}: not a number in: {line[:80]}")
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise CheckError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    for index, chain in chains.items():
        if chain.length != lengths[index]:
            raise CheckError(f"{path}: chain {index} declares {lengths[index]} flip-flops and lists {chain.length}")
    return [chains[index] for index in range(len(chains))]


def compare(described, traced, limit=6):
    faults = []
    if len(described) != len(traced):
        faults.append(f"{len(described)} chains described, {len(traced)} traced")
    for have, want in zip(described, traced):
        label = f"chain {want.index}"
        for item in ("scan_in", "scan_out", "clock", "length", "inversions"):
            if getattr(have, item) != getattr(want, item):
                faults.append(f"{label}: {item} {getattr(have, item)} described, {getattr(want, item)} traced")
        shown = 0
        for position in range(max(have.length, want.length)):
            old = have.flops[position] if position < have.length else ("nothing", "-")
            new = want.flops[position] if position < want.length else ("nothing", "-")
            if old != new:
                if shown < limit:
                    faults.append(f"{label} position {position}: {old[0]} (inversions {old[1]}) described, "
                                  f"{new[0]} (inversions {new[1]}) traced")
                shown += 1
        if shown > limit:
            faults.append(f"{label}: {shown - limit} more positions differ")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the scan chains of a netlist to chains.tsv or check one.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty (pin directions and functions)")
    parser.add_argument("--log", help="placement log with the flow's chain lines")
    parser.add_argument("--out", help="chains.tsv to write")
    parser.add_argument("--check", help="chains.tsv to compare with the netlist's own connections")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    arguments = parser.parse_args(argv)
    if bool(arguments.out) == bool(arguments.check):
        parser.error("give exactly one of --out and --check")
    if arguments.out and not arguments.log:
        parser.error("--out needs --log")

    try:
        chains, flop_count = trace(arguments.netlist, arguments.liberty, arguments.scan_in, arguments.scan_out)
        faults = compare_log(chains, arguments.log) if arguments.log else []
        if arguments.check:
            faults += compare(read_chains(arguments.check), chains)
    except (CheckError, OSError) as error:
        print(f"FAIL chains: {error}")
        return 1

    print(f"{'chain':>5}  {'clock':<12}{'length':>7}{'inversions':>12}  last flip-flop")
    for chain in chains:
        last = chain.flops[-1][0] if chain.flops else "-"
        print(f"{chain.index:>5}  {chain.clock:<12}{chain.length:>7}{chain.inversions:>12}  {last}")
    for fault in faults:
        print(f"chains: {fault}")
    if faults:
        print(f"FAIL chains: {len(faults)} differences")
        return 1
    if arguments.out:
        write_chains(chains, arguments.out, arguments.netlist)
        print(f"PASS chains: {len(chains)} chains, {flop_count} flip-flops written to {arguments.out}")
    else:
        print(f"PASS chains: {arguments.check} equals the netlist's {len(chains)} chains and {flop_count} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
