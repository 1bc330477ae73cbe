#!/usr/bin/env python3
# ============================================================================
# trial_chains.py : chains file traced from the netlist
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from scan_shift import CheckError, pass_cells, read_liberty, read_netlist, trace_chains  # noqa: E402

CLOCK_GATE_CELLS = ("sg13g2_slgcp_1",)


def write_chains(netlist, liberty, path, scan_in="scan_in", scan_out="scan_out"):
    cells = read_liberty(liberty)
    instances, chain_count = read_netlist(netlist, scan_in)
    chains, _, faults = trace_chains(instances, cells, chain_count, scan_in, scan_out)
    if faults:
        raise CheckError("; ".join(faults))
    passes = pass_cells(cells)
    passes["assign"] = ("A", "X", False)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if isinstance(net, str) and (pin == "GCLK" or (cell in passes and pin == passes[cell][1])):
                driver[net] = name

    # Back through buffers and inverters to a net named in stops
    def back(net, stops):
        inversions = 0
        while net not in stops:
            name = driver.get(net)
            if name is None:
                raise CheckError(f"net {net} reaches no chain element")
            cell, pins = instances[name]
            if cell in CLOCK_GATE_CELLS:
                net = pins["CLK"]
                continue
            source, _, inverts = passes[cell]
            inversions += inverts
            net = pins[source]
        return net, inversions

    clocks = ("clk_dsp", "clk_fabric")
    lines = ["# scan chains traced from the netlist, written by flow/atpg/trial_chains.py"]
    flops = []
    for index in range(chain_count):
        chain, total = chains[index]
        previous = f"{scan_in}[{index}]"
        reached = 0
        found = set()
        for position, name in enumerate(chain):
            pins = instances[name][1]
            _, steps = back(pins["SCD"], {previous})
            reached += steps
            flops.append(f"flop\t{index}\t{position}\t{name.lstrip(chr(92))}\t{reached % 2}")
            previous = pins["Q"]
            found.add(back(pins["CLK"], set(clocks))[0])
        if len(found) != 1:
            raise CheckError(f"chain {index} runs on {len(found)} clocks")
        lines.append(f"chain\t{index}\t{scan_in}[{index}]\t{scan_out}[{index}]\t{found.pop()}\t{len(chain)}\t{total % 2}")
    Path(path).write_text("\n".join(lines + flops) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist into a chains file.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", required=True)
    arguments = parser.parse_args()
    try:
        write_chains(arguments.netlist, arguments.liberty, arguments.chains)
    except CheckError as error:
        print(f"FAIL chains: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
