#!/usr/bin/env python3
# ============================================================================
# faults.py : stuck-at fault list and equivalence collapsing
# ============================================================================

import itertools
from pathlib import Path

from netlist import evaluate, function_pins


class FaultList:
    def __init__(self, model):
        self.model = model
        self.sites = [(signal, instance, pin) for signal, instance, pin in model.sites]
        self.count = 2 * len(self.sites)
        self.parent = list(range(self.count + 1))
        self.collapse()
        self.representative = [0] + [self.find(fault) for fault in range(1, self.count + 1)]
        self.representatives = sorted(set(self.representative[1:]))

    # Fault ids from 1: site s stuck at v is 2 s + v + 1
    @staticmethod
    def fault_id(site, value):
        return 2 * site + value + 1

    def site_of(self, fault):
        return (fault - 1) // 2

    def value_of(self, fault):
        return (fault - 1) % 2

    def signal_of(self, fault):
        return self.sites[self.site_of(fault)][0]

    def find(self, fault):
        root = fault
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[fault] != root:
            self.parent[fault], fault = root, self.parent[fault]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def collapse(self):
        # same signal: a fan-out-free net's driver and load, a port and its pin
        first_site = {}
        for site, (signal, _, _) in enumerate(self.sites):
            if signal in first_site:
                for value in (0, 1):
                    self.union(self.fault_id(first_site[signal], value), self.fault_id(site, value))
            else:
                first_site[signal] = site

        # input stuck at v forcing the output to a constant
        tables = {}
        for cell in self.model.cells:
            if cell.kind != "logic":
                continue
            if cell.cell not in tables:
                tables[cell.cell] = dominance(cell.function)
            output_site = next(iter(cell.outputs.values()))
            for pin, value, result in tables[cell.cell]:
                self.union(self.fault_id(cell.inputs[pin], value), self.fault_id(output_site, result))

    def write(self, path):
        lines = [f"# collapsed stuck-at faults ({len(self.representatives)} of {self.count}), "
                 "written by flow/atpg/faults.py"]
        lines += [f"fault {fault} {self.signal_of(fault)} {self.value_of(fault)}" for fault in self.representatives]
        Path(path).write_text("\n".join(lines) + "\n")


# (pin, v, w) where the pin at v holds the function at w
def dominance(tree):
    pins = function_pins(tree)
    found = []
    for pin in pins:
        others = [other for other in pins if other != pin]
        for value in (0, 1):
            results = {evaluate(tree, dict(zip(others, combination), **{pin: value}))
                       for combination in itertools.product((0, 1), repeat=len(others))}
            if len(results) == 1:
                found.append((pin, value, results.pop()))
    return found
