#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : workload power by kind, unit and SRAM
# ============================================================================
"""Reads the power figures of a sign-off run (report.json and
power/instances.tsv in its folder) and prints the workload power by kind, by
unit and for each SRAM against the floor that its accesses set. Exit status
0 prints, 2 means a figure or file is missing or a line can't be read."""

import argparse
import collections
import csv
import json
import os
import re
import sys

KINDS = ["clock", "sequential", "combinational", "macro", "leakage"]

# Accesses of one segment in steady state, from the segment schedule of the
# specification (section 5): the overlap buffer reads every sample of the
# segment once (each sample is read by two segments) and takes 256 new
# ones; the window table is read once for each sample; each FFT bank takes
# 256 reads and 256 writes in each of 4.5 passes on average, since the pair
# that the load writes alternates; each accumulator reads and writes each
# of its 512 rows once.
ACCESSES = {
    "u_overlap":   {"macro": "RM_IHPSG13_2P_512x32_c2_bm_bist", "reads": 512, "writes": 256},
    "u_window":    {"macro": "RM_IHPSG13_1P_512x16_c2_bm_bist", "reads": 512, "writes": 0},
    "u_bank_a0":   {"macro": "RM_IHPSG13_1P_256x48_c2_bm_bist", "reads": 1152, "writes": 1152},
    "u_bank_a1":   {"macro": "RM_IHPSG13_1P_256x48_c2_bm_bist", "reads": 1152, "writes": 1152},
    "u_bank_b0":   {"macro": "RM_IHPSG13_1P_256x48_c2_bm_bist", "reads": 1152, "writes": 1152},
    "u_bank_b1":   {"macro": "RM_IHPSG13_1P_256x48_c2_bm_bist", "reads": 1152, "writes": 1152},
    "u_acc_auto":  {"macro": "RM_IHPSG13_1P_512x64_c2_bm_bist", "reads": 512, "writes": 512},
    "u_acc_cross": {"macro": "RM_IHPSG13_1P_512x64_c2_bm_bist", "reads": 512, "writes": 512},
}

READ_WHEN = re.compile(r"^!?A_MEN\s*&\s*!A_WEN\s*&\s*A_REN$")


class Unreadable(Exception):
    pass


def clock_pin_energies(liberty_path):
    """Energy in pJ of a read and of a write on the A_CLK pin of the macro."""
    text = open(liberty_path).read()
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
    start = text.find("pin(A_CLK)")
    if cell is None or start < 0:
        raise Unreadable(f"{liberty_path}: no cell or no A_CLK pin")
    groups = re.findall(r'when\s*:\s*"([^"]*)";\s*rise_power\("scalar"\)\{\s*values\s*\(([-0-9.eE]+)\);',
                        text[start:start + 8000])
    energies = {}
    for when, value in groups:
        terms = [term.strip() for term in when.split("&")]
        if terms == ["A_MEN", "A_WEN", "!A_REN"]:
            energies["write"] = float(value)
        elif terms == ["A_MEN", "!A_WEN", "A_REN"]:
            energies["read"] = float(value)
    if set(energies) != {"read", "write"}:
        raise Unreadable(f"{liberty_path}: read or write energy of A_CLK not found")
    return cell.group(1), energies


def unit_of(instance, cell):
    if "." in instance:
        return instance.split(".")[0]
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap") or cell == "sg13g2_antennanp":
        return "(physical cells)"
    if instance.startswith(("clkbuf", "clkload", "clk_", "balance_", "eco_balance_")):
        return "(clock tree)"
    if instance.startswith("hold"):
        return "(hold buffers)"
    if instance.startswith("rebuffer") or instance.startswith("split") or instance.startswith("load_slew") \
            or instance.startswith("max_cap") or instance.startswith("wire"):
        return "(repair buffers)"
    if instance.startswith("input") or instance.startswith("output"):
        return "(port buffers)"
    return "(synthesized logic, flat)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run")
    parser.add_argument("--period-ns", type=float, required=True, help="clk_dsp period")
    parser.add_argument("--segment-cycles", type=float,
                        help="segment period, for a run without the bench's figure")
    args = parser.parse_args()

    report_path = os.path.join(args.run, "report.json")
    table_path = os.path.join(args.run, "power", "instances.tsv")
    try:
        figures = json.load(open(report_path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"power_breakdown: {report_path}: {error}", file=sys.stderr)
        return 2

    if "bench_segment_cycles" not in figures and args.segment_cycles:
        figures["bench_segment_cycles"] = args.segment_cycles
    needed = ["power_mw", "bench_segment_cycles"] + [f"{kind}_power_mw" for kind in KINDS]
    missing = [name for name in needed if name not in figures]
    if missing:
        print(f"power_breakdown: {report_path} lacks {', '.join(missing)}", file=sys.stderr)
        return 2
    total = figures["power_mw"]

    print("Power by kind")
    print(f"  {'kind':28s} {'mW':>8s} {'share':>7s}")
    for kind in KINDS[:-1]:
        value = figures[f"{kind}_power_mw"]
        print(f"  {kind:28s} {value:8.3f} {100 * value / total:6.1f}%")
    print(f"  {'total':28s} {total:8.3f}")
    print(f"  {'leakage, included':28s} {figures['leakage_power_mw']:8.3f}")

    units = collections.Counter()
    counts = collections.Counter()
    macros = {}
    try:
        with open(table_path) as table:
            reader = csv.DictReader(table, delimiter="\t")
            for line_number, row in enumerate(reader, start=2):
                try:
                    power = float(row["total_w"]) * 1e3
                    instance = row["instance"]
                    cell = row["cell"]
                except (KeyError, TypeError, ValueError):
                    print(f"power_breakdown: {table_path}:{line_number}: unreadable line", file=sys.stderr)
                    return 2
                unit = unit_of(instance, cell)
                units[unit] += power
                counts[unit] += 1
                if cell.startswith("RM_IHPSG13"):
                    macros[unit] = (cell, power)
    except OSError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 2

    summed = sum(units.values())
    if abs(summed - total) > 0.01 * total:
        print(f"power_breakdown: instances add up to {summed:.3f} mW, report says {total:.3f}", file=sys.stderr)
        return 2

    print()
    print("Power by unit (instance path)")
    print(f"  {'unit':28s} {'cells':>7s} {'mW':>8s} {'share':>7s}")
    for unit, value in units.most_common():
        print(f"  {unit:28s} {counts[unit]:7d} {value:8.3f} {100 * value / total:6.1f}%")

    segment_ns = figures["bench_segment_cycles"] * args.period_ns
    energies = {}
    for liberty in sorted(os.listdir(os.path.join(args.run, "power"))):
        if liberty.endswith(".lib") and liberty.startswith("macro"):
            try:
                name, pair = clock_pin_energies(os.path.join(args.run, "power", liberty))
            except Unreadable as error:
                print(f"power_breakdown: {error}", file=sys.stderr)
                return 2
            energies[name] = pair

    print()
    print(f"SRAMs against their access floor (segment of {figures['bench_segment_cycles']:.0f} cycles)")
    print(f"  {'instance':12s} {'reads':>6s} {'writes':>6s} {'read pJ':>8s} {'write pJ':>8s} {'floor mW':>9s} {'measured':>9s} {'ratio':>6s}")
    for instance, plan in ACCESSES.items():
        if instance not in macros or plan["macro"] not in energies:
            print(f"power_breakdown: no power or Liberty for {instance}", file=sys.stderr)
            return 2
        cell, measured = macros[instance]
        if cell != plan["macro"]:
            print(f"power_breakdown: {instance} is {cell}, expected {plan['macro']}", file=sys.stderr)
            return 2
        energy = energies[cell]
        floor_pj = plan["reads"] * energy["read"] + plan["writes"] * energy["write"]
        floor_mw = floor_pj / segment_ns
        print(f"  {instance:12s} {plan['reads']:6d} {plan['writes']:6d} {energy['read']:8.2f} {energy['write']:8.2f} "
              f"{floor_mw:9.3f} {measured:9.3f} {measured / floor_mw:6.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
