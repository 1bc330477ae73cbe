#!/usr/bin/env python3
# ============================================================================
# views_sdc.py : self-contained hand-off constraints, and their equivalence
# ============================================================================
"""Writes the hand-off SDC of one mode and corner from the project's
constraints, and compares two timing sessions endpoint by endpoint.

generate: the mode file is expanded with the files that it sources, Tcl
variables become their values, and every port delay that counts from a
clock's mean arrival at the registers (the sign-off helper's at_mean_arrival)
becomes a plain number against its clock: the budget plus the clock's late
arrival (-max) or early arrival (-min) at the reference register, as
views_sdc.tcl measured them at that corner. Comments, and so the reasons of
the exceptions, are kept. Any line of another form stops the generator.

compare: the slack of every endpoint, setup and hold, from a session with the
project's constraints against one with the hand-off SDC. Exits 1 on any
endpoint that differs by more than the tolerance or is missing, and 2 on a
report that cannot be read."""

import argparse
import math
import re
import sys
from pathlib import Path

# SDC commands that pass through with their variables replaced
PLAIN_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_timing_derate", "set_driving_cell",
    "set_input_transition", "set_load", "set_max_fanout", "set_max_transition",
    "set_max_capacitance", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_clock_groups",
}
PORT_DELAY_COMMANDS = {"set_input_delay", "set_output_delay"}
OBJECT_QUERIES = ("[get_ports ", "[get_clocks ", "[get_pins ", "[get_cells ", "[get_nets ",
                  "[all_inputs]", "[all_outputs]", "[all_clocks]", "[current_design]")
TREE_CONDITION = "if {[info exists ::clock_tree_built] && $::clock_tree_built} {"
DEFAULT_CONDITION = re.compile(r"^if \{!\[info exists (\w+)\]\} \{$")
NUMBER = re.compile(r"^-?(\d+(\.\d*)?|\.\d+)([eE][-+]?\d+)?$")


class SdcError(Exception):
    """A line that the generator cannot expand."""


def words(line):
    """Tcl words of one command line: spaces split outside braces, brackets and quotes."""
    found, current, depth, quoted = [], "", 0, False
    for char in line:
        if char == '"' and depth == 0:
            quoted = not quoted
        elif char in "{[" and not quoted:
            depth += 1
        elif char in "}]" and not quoted:
            depth -= 1
        if char.isspace() and depth == 0 and not quoted:
            if current:
                found.append(current)
            current = ""
            continue
        current += char
    if depth != 0 or quoted:
        raise SdcError(f"unbalanced braces, brackets or quotes: {line}")
    if current:
        found.append(current)
    return found


def logical_lines(path):
    """Lines of a file with backslash continuations joined, as (number, text)."""
    lines, pending, start = [], "", 0
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        if not pending:
            start = number
        if raw.rstrip().endswith("\\") and not raw.lstrip().startswith("#"):
            pending += raw.rstrip()[:-1] + " "
            continue
        lines.append((start, pending + raw))
        pending = ""
    if pending:
        raise SdcError(f"{path}: file ends in a continued line")
    return lines


class Expander:
    """Expands a mode file and the files that it sources into plain SDC."""

    def __init__(self, references, corner):
        self.references = references      # clock -> (pin, early, late)
        self.corner = corner
        self.values = {}                  # Tcl variable -> text of its value
        self.edges = {}                   # Tcl variable -> clock of at_mean_arrival
        self.helper = False
        self.sources = []
        self.out = []

    # ------------------------------------------------------------------
    # Files and lines
    # ------------------------------------------------------------------
    def expand_file(self, path):
        self.sources.append(path)
        lines = logical_lines(path)
        index = self.skip_banner(lines)
        while index < len(lines):
            number, text = lines[index]
            where = f"{path}:{number}"
            stripped = text.strip()
            try:
                if stripped == TREE_CONDITION:
                    index = self.tree_block(path, lines, index + 1)
                    continue
                default = DEFAULT_CONDITION.match(stripped)
                if default:
                    index = self.default_block(path, lines, index + 1, default.group(1))
                    continue
                self.line(path, stripped)
            except SdcError as error:
                raise SdcError(f"{where}: {error}") from None
            index += 1

    @staticmethod
    def skip_banner(lines):
        """Index after the ruled banner and the note right under it."""
        rulers = [i for i, (_, text) in enumerate(lines[:4]) if text.startswith("# ====")]
        if len(rulers) < 2:
            return 0
        # The file's own note under the banner speaks of the file, not the mode
        index = rulers[1] + 1
        while index < len(lines) and lines[index][1].startswith("#"):
            index += 1
        while index < len(lines) and not lines[index][1].strip():
            index += 1
        return index

    def tree_block(self, path, lines, index):
        """Body of the clock-tree condition: the views are of the routed layout."""
        while index < len(lines):
            number, text = lines[index]
            if text.strip() == "}":
                return index + 1
            try:
                self.line(path, text.strip())
            except SdcError as error:
                raise SdcError(f"{path}:{number}: {error}") from None
            index += 1
        raise SdcError(f"{path}: clock-tree condition without its closing brace")

    def default_block(self, path, lines, index, name):
        """Body of a default value: run only where the mode file set none."""
        while index < len(lines):
            number, text = lines[index]
            if text.strip() == "}":
                return index + 1
            if name not in self.values and name not in self.edges:
                try:
                    self.line(path, text.strip())
                except SdcError as error:
                    raise SdcError(f"{path}:{number}: {error}") from None
            index += 1
        raise SdcError(f"{path}: default of {name} without its closing brace")

    def emit(self, text):
        if not text and (not self.out or not self.out[-1]):
            return
        self.out.append(text)

    def line(self, path, text):
        if not text:
            self.emit("")
            return
        if text.startswith("#"):
            self.emit(text)
            return
        parts = words(text)
        command = parts[0]
        if command == "source":
            self.source(path, parts)
        elif command == "set":
            self.assign(parts)
        elif command in PORT_DELAY_COMMANDS:
            self.port_delay(parts)
        elif command in PLAIN_COMMANDS:
            self.emit(" ".join(self.substitute(part) for part in parts))
        else:
            raise SdcError(f"no rule for command '{command}'")

    # ------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------
    def source(self, path, parts):
        if len(parts) != 2:
            raise SdcError("source takes one file")
        target = parts[1]
        local = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+(?: \S+)*)\]", target)
        if local:
            self.expand_file(path.parent.joinpath(*local.group(1).split()))
        elif target.endswith("/sdc.tcl") and target.startswith("/"):
            # The helper of the port budgets, which this expansion replaces
            self.helper = True
        else:
            raise SdcError(f"cannot expand source {target}")

    def assign(self, parts):
        if len(parts) != 3:
            raise SdcError("set takes a name and a value")
        name, value = parts[1], parts[2]
        edge = re.fullmatch(r"\[at_mean_arrival (\S+)\]", value)
        if edge:
            if not self.helper:
                raise SdcError("at_mean_arrival before its helper is sourced")
            clock = edge.group(1)
            if clock not in self.references:
                raise SdcError(f"no measured reference for clock {clock}")
            self.edges[name] = clock
            return
        value = self.substitute(value)
        if NUMBER.match(value) or value.startswith(OBJECT_QUERIES):
            self.values[name] = value
            return
        raise SdcError(f"cannot expand the value of {name}: {value}")

    def substitute(self, part):
        if part.startswith("$"):
            name = part[1:]
            if name not in self.values:
                raise SdcError(f"unknown variable {part}")
            return self.values[name]
        if "$" in part:
            raise SdcError(f"variable inside a word: {part}")
        return part

    def port_delay(self, parts):
        command, rest = parts[0], parts[1:]
        clock = None
        sides = []
        value = None
        objects = []
        kept = []
        index = 0
        while index < len(rest):
            part = rest[index]
            if part.startswith("{*}$"):
                name = part[4:]
                if name not in self.edges:
                    raise SdcError(f"{part} is not an at_mean_arrival result")
                clock = self.edges[name]
            elif part in ("-max", "-min"):
                sides.append(part[1:])
            elif part in ("-add_delay", "-rise", "-fall"):
                kept.append(part)
            elif part.startswith("-"):
                raise SdcError(f"option {part} of {command} has no rule")
            elif value is None:
                value = self.substitute(part)
            else:
                objects.append(self.substitute(part))
            index += 1
        if value is None or not NUMBER.match(value) or len(objects) != 1:
            raise SdcError(f"{command} needs one number and one object list")
        if clock is None:
            raise SdcError(f"{command} without an at_mean_arrival clock")
        pin, early, late = self.references[clock]
        budget = float(value)
        for side in sides or ["max", "min"]:
            arrival = late if side == "max" else early
            label = "late" if side == "max" else "early"
            if command == "set_input_delay":
                delay = budget + arrival
                self.emit(f"# {value} ns after {clock} at its registers: + {arrival:.6f} ns, the {label} arrival")
            else:
                delay = budget - arrival
                self.emit(f"# {value} ns before {clock} at its registers: - {arrival:.6f} ns, the {label} arrival")
            self.emit(" ".join([command, "-clock", clock, f"-{side}", f"{delay:.6f}"] + kept + objects))

    # ------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------
    def text(self, out_name, mode, root):
        sources = ", ".join(str(path.relative_to(root)) if path.is_relative_to(root) else str(path)
                            for path in self.sources)
        head = [
            "# " + "=" * 76,
            f"# {out_name} : {mode} mode constraints at {self.corner}",
            "# " + "=" * 76,
            "# Generated by flow/views_sdc.py from " + sources + "; do not edit.",
            "# Plain SDC: it sources no file. Port delays are numbers against their",
            "# clocks: each budget counts from the clock's arrival at the registers,",
            "# which at this corner is the arrival at the register nearest the mean:",
        ]
        for clock in sorted(self.references):
            pin, early, late = self.references[clock]
            head.append(f"#   {clock}: {pin}, {early:.6f} ns early, {late:.6f} ns late")
        head += [
            "# Times in ns, capacitances in pF. The clock trees are built, so clocks",
            "# are propagated.",
            "",
            "set_units -time ns -capacitance pF",
            "",
        ]
        body = self.out
        while body and not body[-1]:
            body.pop()
        return "\n".join(head + body) + "\n"


def read_references(path):
    references = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise SdcError(f"{path}: cannot read '{line}'")
        clock, pin, early, late = fields
        references[clock] = (pin, float(early), float(late))
    if not references:
        raise SdcError(f"{path}: no clock reference")
    return references


# ----------------------------------------------------------------------------
# Endpoint comparison
# ----------------------------------------------------------------------------
ENDPOINT = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
HEADER = re.compile(r"^(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|\[WARNING STA-1010\] .*)$")


def read_endpoints(path):
    slacks = {}
    group = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or HEADER.match(text):
            continue
        match = GROUP.match(text)
        if match:
            group = match.group(2)
            continue
        match = ENDPOINT.match(text)
        if not match or group is None:
            raise SdcError(f"{path}:{number}: cannot read '{text}'")
        slacks[(group, match.group(1))] = float(match.group(5))
    if not slacks:
        raise SdcError(f"{path}: no endpoint")
    return slacks


def compare(reference, candidate, tolerance, label):
    failures = []
    for side in ("max", "min"):
        ref = read_endpoints(f"{reference}.{side}.rpt")
        new = read_endpoints(f"{candidate}.{side}.rpt")
        missing = sorted(set(ref) - set(new))
        extra = sorted(set(new) - set(ref))
        worst = 0.0
        for key in set(ref) & set(new):
            worst = max(worst, abs(ref[key] - new[key]))
            if abs(ref[key] - new[key]) > tolerance:
                failures.append(f"{side} {key[0]} {key[1]}: {ref[key]:.6f} against {new[key]:.6f} ns")
        for key in missing:
            failures.append(f"{side} {key[0]} {key[1]}: timed with the project's constraints only")
        for key in extra:
            failures.append(f"{side} {key[0]} {key[1]}: timed with the hand-off SDC only")
        worst_ref = min(ref.values())
        worst_new = min(new.values()) if new else math.nan
        name = "setup" if side == "max" else "hold"
        print(f"views_sdc: {label} {name}: {len(ref)} endpoints, worst {worst_ref:.6f} against "
              f"{worst_new:.6f} ns, largest difference {worst * 1000:.4f} ps")
    for failure in failures[:20]:
        print("  " + failure)
    if failures:
        print(f"views_sdc: FAIL, {label}: {len(failures)} endpoints differ by more than "
              f"{tolerance * 1000:.3f} ps or are timed on one side only")
        return 1
    print(f"views_sdc: pass, {label}: every endpoint within {tolerance * 1000:.3f} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate", help="write the hand-off SDC of one mode and corner")
    make.add_argument("--sdc", required=True, help="the project's mode file")
    make.add_argument("--mode", required=True)
    make.add_argument("--corner", required=True)
    make.add_argument("--clocks", required=True, help="clock references from views_sdc.tcl")
    make.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="endpoint slacks of two sessions")
    check.add_argument("--reference", required=True, help="prefix of the session with the project's SDC")
    check.add_argument("--candidate", required=True, help="prefix of the session with the hand-off SDC")
    check.add_argument("--tolerance-ps", type=float, default=0.01)
    check.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        if args.command == "generate":
            expander = Expander(read_references(args.clocks), args.corner)
            expander.expand_file(Path(args.sdc).resolve())
            if not expander.helper or not expander.edges:
                raise SdcError(f"{args.sdc}: no port budget against a clock's mean arrival")
            out = Path(args.out)
            out.write_text(expander.text(out.name, args.mode, Path.cwd().resolve()))
            print(f"views_sdc: wrote {out}")
            return 0
        return compare(args.reference, args.candidate, args.tolerance_ps / 1000.0, args.label)
    except (SdcError, OSError) as error:
        print(f"views_sdc: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
