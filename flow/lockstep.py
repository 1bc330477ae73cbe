#!/usr/bin/env python3
# ============================================================================
# lockstep.py : release 1.3 against release 1.1, cycle by cycle
# ============================================================================
# Steps of the lockstep check (specification section 14.6):
#
#   registers  elaborate a source tree with Yosys's SystemVerilog reader and
#              list every variable that an always_ff assigns, with its path
#              through the instance tree (generate blocks and array elements
#              included), the top's ports and the input pins of every kit
#              cell instance
#   prefix     copy a source tree with every module renamed by a prefix
#   wrapper    write the module spectrum_engine that runs both copies on the
#              same inputs, drives the ports from the release 1.3 copy and
#              compares the ports, the registers and the kit cell pins; with
#              a table of open-share limits, match the clock gates of release
#              1.3 that release 1.1 lacks to the table and trace their
#              enables at each rising edge of their clock
#   run        run every bench entry with the simulator command that the
#              make include gives, and judge each log; in the workload entry
#              also count each new clock gate's open share of the clock's
#              rising edges over the sign-off's power window and hold it to
#              its limit
#
# Every step stops with a message and a non-zero status where it cannot do
# its work: a tree that does not elaborate, an empty register list, a
# construct of the syntax tree that it does not know, a run that ends without
# the verdicts.

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
MODULE_DECLARATION = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
UNPACKED = re.compile(r"\$\[(-?\d+):(-?\d+)\]")
PACKED_WIDTH = re.compile(r"\[(-?\d+):(-?\d+)\]")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Source text
# ----------------------------------------------------------------------------
def tokens(text):
    """Yield (start, end) of every identifier outside comments, strings,
    literals and macro names. Escaped identifiers are left as they are."""
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if text.startswith("//", index):
            end = text.find("\n", index)
            index = length if end < 0 else end
        elif text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise CheckError("unterminated block comment")
            index = end + 2
        elif char == '"':
            index += 1
            while index < length and text[index] != '"':
                index += 2 if text[index] == "\\" else 1
            index += 1
        elif char == "\\":
            while index < length and not text[index].isspace():
                index += 1
        elif char == "'" or char.isdigit():
            # based and sized literals: 8'd0, 'h1f, 4'b10x1; the digits after
            # the base are not names
            match = re.compile(r"\d*\s*'[sS]?[bBoOdDhH]?\s*[0-9a-fA-FxXzZ_?]*|\d[\d_]*").match(text, index)
            index = match.end() if match and match.end() > index else index + 1
        elif char == "`":
            match = IDENTIFIER.match(text, index + 1)
            index = match.end() if match else index + 1
        elif char.isalpha() or char == "_":
            match = IDENTIFIER.match(text, index)
            yield match.start(), match.end()
            index = match.end()
        else:
            index += 1


def defined_modules(paths):
    names = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for name in MODULE_DECLARATION.findall(text):
            if name in names:
                raise CheckError(f"module {name} is defined in {names[name]} and {path}")
            names[name] = path
    return names


COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\])*\"", re.S)


def strip_comments(text):
    """Comments out, strings kept, in one pass, so that '//*' is a line
    comment."""
    return COMMENT.sub(lambda m: m.group(0) if m.group(0).startswith('"') else " ", text)


def rename_text(text, names, prefix):
    pieces = []
    last = 0
    for start, end in tokens(text):
        if text[start:end] in names:
            pieces.append(text[last:start])
            pieces.append(prefix + text[start:end])
            last = end
    pieces.append(text[last:])
    return "".join(pieces)


# ----------------------------------------------------------------------------
# Kit cells: empty modules with the kit model's ports
# ----------------------------------------------------------------------------
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\b([^;]*);")


def kit_stubs(models, used):
    """Blackbox modules, with the port declarations of the kit's models, for
    every kit module that the sources name."""
    stubs = {}
    for path in models:
        text = strip_comments(Path(path).read_text(errors="replace"))
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\(([^;]*)\)\s*;", text, re.M):
            name = match.group(1)
            if name not in used or name in stubs:
                continue
            declarations = []
            for line in text[match.end():].splitlines():
                if not line.strip():
                    continue
                port = PORT_DECLARATION.match(line)
                if not port:
                    break
                declarations.append(f"  {port.group(1)} {port.group(2).strip()};")
            if not declarations:
                raise CheckError(f"no port declarations after the header of {name} in {path}")
            ports = ", ".join(part.strip() for part in match.group(2).split(","))
            stubs[name] = "(* blackbox *)\nmodule {} ({});\n{}\nendmodule\n".format(name, ports, "\n".join(declarations))
    return stubs


# ----------------------------------------------------------------------------
# Elaborated tree
# ----------------------------------------------------------------------------
def elaborate(files, top, models, work):
    """The elaborated syntax tree of the sources, as the SystemVerilog
    reader of Yosys dumps it."""
    names = defined_modules(files)
    used = set()
    for path in files:
        text = Path(path).read_text()
        used.update(text[start:end] for start, end in tokens(text))
    stubs = kit_stubs(models, used - set(names))
    work.mkdir(parents=True, exist_ok=True)
    stub_file = work / "kit_cells.sv"
    stub_file.write_text("// generated by flow/lockstep.py: empty kit cells for elaboration\n" + "\n".join(stubs.values()))
    command = ["yosys", "-q", "-p",
               "read_slang --dump-ast --top {} {}".format(top, " ".join(shlex.quote(str(f)) for f in [stub_file, *files]))]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "elaborate.log").write_text(result.stdout[-20000:] + result.stderr)
    if result.returncode != 0:
        raise CheckError("the sources do not elaborate (see {}):\n{}".format(work / "elaborate.log", result.stderr[-2000:]))
    start = result.stdout.find("{")
    if start < 0:
        raise CheckError("the reader printed no syntax tree")
    tree, _ = json.JSONDecoder().raw_decode(result.stdout[start:])
    return tree, stubs


def symbol_address(reference):
    # "94812833132944 input_i_q"
    return int(reference.split()[0])


def lhs_symbols(expression, where):
    """Root symbols (addresses) that an assignment's left side writes."""
    kind = expression.get("kind")
    if kind == "NamedValue":
        return [symbol_address(expression["symbol"])]
    if kind in ("ElementSelect", "RangeSelect", "MemberAccess"):
        return lhs_symbols(expression["value"], where)
    if kind == "Concatenation":
        found = []
        for operand in expression["operands"]:
            found.extend(lhs_symbols(operand, where))
        return found
    if kind == "Conversion":
        return lhs_symbols(expression["operand"], where)
    raise CheckError(f"{where}: left side of kind {kind} is not known to the register list")


def assigned_symbols(node, where, found, subroutines, local=frozenset()):
    """Walk a procedural block: the symbols of every assignment's left side
    and of every increment or decrement, also inside the functions that it
    calls (their own arguments and variables aside)."""
    if isinstance(node, dict):
        kind = node.get("kind")
        if kind == "Assignment":
            found.extend(a for a in lhs_symbols(node["left"], where) if a not in local)
            assigned_symbols(node.get("right"), where, found, subroutines, local)
            return
        if kind == "UnaryOp" and node.get("op", "").endswith(("increment", "decrement")):
            found.extend(a for a in lhs_symbols(node["operand"], where) if a not in local)
            return
        if kind == "Call" and not str(node.get("subroutine", "$")).startswith("$"):
            address = symbol_address(node["subroutine"])
            routine = subroutines.get(address)
            if routine is None or routine.get("subroutineKind") != "Function":
                raise CheckError(f"{where}: an always_ff calls {node['subroutine'].split()[-1]}, "
                                 "which is not a function of its instance")
            own = frozenset(m["addr"] for m in routine.get("members", []) if "addr" in m)
            assigned_symbols(routine.get("body"), where, found, subroutines, own)
        for value in node.values():
            assigned_symbols(value, where, found, subroutines, local)
    elif isinstance(node, list):
        for value in node:
            assigned_symbols(value, where, found, subroutines, local)


SKIPPED_MEMBERS = {
    "Parameter", "TypeParameter", "Net", "Genvar", "ContinuousAssign", "TypeAlias", "NetType",
    "EnumValue", "TransparentMember", "ExplicitImport", "WildcardImport",
    "EmptyMember", "Modport", "ElabSystemTask", "PrimitiveInstance", "StatementBlock",
}


def named_types(tree):
    """Address of every enum type and type alias: its packed base type."""
    enums = {}
    aliases = {}

    def walk(node):
        if isinstance(node, dict):
            if node.get("kind") == "EnumType":
                enums[node["addr"]] = node["baseType"]
            elif node.get("kind") == "TypeAlias":
                aliases[node["addr"]] = symbol_address(node["target"])
            for value in node.values():
                walk(value)
        elif isinstance(node, list):
            for value in node:
                walk(value)

    walk(tree)
    resolved = dict(enums)
    for address, target in aliases.items():
        if target in enums:
            resolved[address] = enums[target]
    return resolved


# Ports of the project's clock gate wrapper that the open-cycle count reads
GATE_PORTS = ("clock", "enable", "scan_en", "gated_clock")


class Design:
    def __init__(self, tree, stubs, gate_module=None):
        self.stubs = stubs
        self.gate_module = gate_module
        self.gates = []            # instance paths of the gate module
        self.types = named_types(tree)
        self.registers = []        # (path, type)
        self.cell_pins = []        # (path, type)
        self.ports = []            # (name, direction, type)
        self.scopes = 0
        tops = [m for m in tree.get("members", []) if m.get("kind") == "Instance"]
        if len(tops) != 1:
            raise CheckError(f"expected one top instance, found {len(tops)}")
        top = tops[0]
        self.top = top["name"]
        for member in top["body"]["members"]:
            if member.get("kind") == "Port":
                self.ports.append((member["name"], member["direction"], member["type"]))
        self.instance(top["body"], "")

    def instance(self, body, path):
        self.scopes += 1
        symbols = {}
        blocks = []
        subroutines = {}
        self.scope(body["members"], path, symbols, blocks, subroutines)
        for where, block in blocks:
            found = []
            assigned_symbols(block.get("body"), where, found, subroutines)
            for address in found:
                if address not in symbols:
                    raise CheckError(f"{where}: an always_ff writes a variable that is not declared in its "
                                     "instance (a block variable or a hierarchical name)")
                name, kind, type_text = symbols[address]
                if kind not in ("Variable",):
                    raise CheckError(f"{where}: an always_ff writes {name}, a {kind}")
                self.registers.append((name, type_text))

    def scope(self, members, path, symbols, blocks, subroutines):
        for member in members:
            kind = member.get("kind")
            name = member.get("name", "")
            if kind == "Port":
                # the port's internal symbol is listed as a member of its own
                continue
            elif kind == "Variable":
                type_text = member["type"]
                reference = re.match(r"^(\d+) ", type_text)
                if reference:
                    if int(reference.group(1)) not in self.types:
                        raise CheckError(f"{path}{name}: type {type_text} is not known to the register list")
                    type_text = self.types[int(reference.group(1))]
                symbols[member["addr"]] = (path + name, kind, type_text)
            elif kind == "Subroutine":
                subroutines[member["addr"]] = member
            elif kind == "ProceduralBlock":
                if member.get("procedureKind") == "AlwaysFF":
                    blocks.append((path.rstrip(".") or "top", member))
                elif member.get("procedureKind") in ("AlwaysLatch", "Always"):
                    # state outside always_ff would be missed
                    raise CheckError(f"{path or 'top'}: a procedure of kind {member['procedureKind']} is not "
                                     "known to the register list")
            elif kind == "Instance":
                definition = member["body"].get("name")
                if definition == self.gate_module:
                    ports = {p["name"] for p in member["body"]["members"] if p.get("kind") == "Port"}
                    absent = [p for p in GATE_PORTS if p not in ports]
                    if absent:
                        raise CheckError(f"{path}{name}: the clock gate has no port {' '.join(absent)}")
                    self.gates.append(path + name)
                if definition in self.stubs:
                    for port in member["body"]["members"]:
                        if port.get("kind") == "Port" and port.get("direction") == "In":
                            self.cell_pins.append((path + name + "." + port["name"], port["type"]))
                else:
                    self.instance(member["body"], path + name + ".")
            elif kind == "GenerateBlock":
                if member.get("isUninstantiated"):
                    continue
                if not name:
                    raise CheckError(f"{path or 'top'}: unnamed generate block")
                self.scope(member.get("members", []), path + name + ".", symbols, blocks, subroutines)
            elif kind == "GenerateBlockArray":
                loop_variable = None
                for element in member.get("members", []):
                    if element.get("kind") == "Genvar":
                        loop_variable = element["name"]
                for element in member.get("members", []):
                    if element.get("kind") != "GenerateBlock":
                        continue
                    if element.get("isUninstantiated"):
                        continue
                    index = None
                    for item in element.get("members", []):
                        if item.get("kind") == "Parameter" and item.get("name") == loop_variable:
                            index = item.get("value")
                    if index is None:
                        raise CheckError(f"{path}{name}: index of a generate loop element not found")
                    self.scope(element.get("members", []), f"{path}{name}[{index}].", symbols, blocks, subroutines)
            elif kind == "InstanceArray":
                raise CheckError(f"{path}{name}: instance arrays are not known to the register list")
            elif kind == "UninstantiatedDef":
                raise CheckError(f"{path}{name}: module {member.get('definitionName')} is not defined")
            elif kind in SKIPPED_MEMBERS or kind is None or kind.endswith("Type"):
                continue
            else:
                raise CheckError(f"{path}{name}: member of kind {kind} is not known to the register list")


def unpacked_elements(path, type_text):
    """A variable as the paths of its scalar or packed elements: unpacked
    dimensions are listed element by element."""
    dimensions = [(int(a), int(b)) for a, b in UNPACKED.findall(type_text)]
    paths = [path]
    for left, right in dimensions:
        step = 1 if right >= left else -1
        paths = [f"{p}[{i}]" for p in paths for i in range(left, right + step, step)]
    return paths


def packed_bits(type_text):
    base = UNPACKED.split(type_text)[0] if "$" in type_text else type_text
    bits = 1
    for left, right in PACKED_WIDTH.findall(base):
        bits *= abs(int(left) - int(right)) + 1
    return bits


# ----------------------------------------------------------------------------
# Open shares of the new clock gates
# ----------------------------------------------------------------------------
def read_gate_limits(path):
    """The table of open-share limits: one gate a line, its instance path,
    its measure, the planned open share and the limit, both in percent of
    the gate clock's rising edges; '#' starts a comment."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"the table of open-share limits {path} does not exist")
    entries = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 4:
            raise CheckError(f"{path}:{number}: expected a gate's path, measure, planned share and limit")
        gate, measure, planned, limit = fields
        try:
            planned, limit = float(planned), float(limit)
        except ValueError:
            raise CheckError(f"{path}:{number}: the planned share and the limit must be numbers") from None
        if not 0 <= planned <= limit <= 100:
            raise CheckError(f"{path}:{number}: expected 0 <= planned share <= limit <= 100")
        if gate in entries:
            raise CheckError(f"{path}:{number}: {gate} is listed twice")
        entries[gate] = {"path": gate, "measure": measure, "planned": planned, "limit": limit}
    if not entries:
        raise CheckError(f"{path} lists no gate")
    return entries


def new_gates(reference, release, limits_path):
    """The clock gate instances of release 1.3 that release 1.1 lacks, each
    with its entry of the limit table; every new gate must have an entry and
    every entry must name a new gate."""
    for name, listing in (("release 1.1", reference), ("release 1.3", release)):
        if "gates" not in listing:
            raise CheckError(f"the register list of {name} has no clock gate list (--gate-module)")
    old = set(reference["gates"])
    added = [g for g in release["gates"] if g not in old]
    limits = read_gate_limits(limits_path)
    unlisted = [g for g in added if g not in limits]
    orphans = [g for g in limits if g not in added]
    problems = []
    if unlisted:
        problems.append("new clock gates without an entry in {}: {}".format(limits_path, " ".join(unlisted)))
    if orphans:
        problems.append("entries of {} that name no new clock gate of release 1.3: {}".format(
            limits_path, " ".join(orphans)))
    if problems:
        raise CheckError("; ".join(problems))
    return list(limits.values())


FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?[0-9.]+)\s*$")


def measure_open_shares(log, trace, listing, window):
    """Each new gate's share of the rising edges of its clock, inside the
    window between the two figures that the workload run prints, at which
    its latch held the enable (or the test enable) high. The gated clock's
    rising edges must agree with that count edge for edge."""
    figures = {}
    for line in log.read_text(errors="replace").splitlines():
        match = FIGURE_LINE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    absent = [name for name in window if name not in figures]
    if absent:
        raise CheckError(f"the workload run {log} prints no figure {' '.join(absent)}, so the window of the "
                         "open shares is not known")
    start, end = figures[window[0]], figures[window[1]]
    if end <= start:
        raise CheckError(f"the window from {window[0]} = {start:g} ns to {window[1]} = {end:g} ns is empty")
    gates = listing["gates"]
    if not trace.is_file():
        raise CheckError(f"the workload run wrote no gate trace {trace}")
    lines = trace.read_text().splitlines()
    header = "# gates " + " ".join(g["path"] for g in gates)
    if not lines or lines[0] != header:
        raise CheckError(f"the gate trace {trace} does not list the gates of the limit table in order")
    count = len(gates)
    edges = 0
    opened = [0] * count
    passed = [0] * count
    unknown = [0] * count
    disagree = [0] * count
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3 or len(fields[1]) != count or len(fields[2]) != count:
            raise CheckError(f"{trace}: line not understood: {line}")
        time_ns = float(fields[0])
        if time_ns < start or time_ns > end:
            continue
        edges += 1
        for index, (open_bit, passed_bit) in enumerate(zip(fields[1], fields[2])):
            if open_bit not in "01" or passed_bit not in "01":
                unknown[index] += 1
            opened[index] += open_bit == "1"
            passed[index] += passed_bit == "1"
            disagree[index] += open_bit != passed_bit
    if edges == 0:
        raise CheckError(f"no rising edge of {listing['clock']} in the window {start:g} to {end:g} ns")
    rows = []
    for index, gate in enumerate(gates):
        share = 100.0 * opened[index] / edges
        if unknown[index]:
            verdict = f"FAIL ({unknown[index]} edges unknown)"
        elif disagree[index]:
            verdict = f"FAIL (gated clock disagrees at {disagree[index]} edges)"
        elif opened[index] * 100 > gate["limit"] * edges:
            verdict = "FAIL (over the limit)"
        else:
            verdict = "PASS"
        rows.append({**gate, "open_edges": opened[index], "passed_edges": passed[index], "share": share,
                     "verdict": verdict})
    return {"from_ns": start, "to_ns": end, "edges": edges, "clock": listing["clock"], "rows": rows}


def report_open_shares(result, out):
    width = max(len(r["path"]) for r in result["rows"])
    print(f"lockstep: open shares of the new clock gates in the workload run, {result['edges']} rising edges of "
          f"{result['clock']} from {result['from_ns']:g} to {result['to_ns']:g} ns")
    print(f"  {'gate':<{width}}  measure  planned  measured  limit  verdict")
    for row in result["rows"]:
        print(f"  {row['path']:<{width}}  {row['measure']:<7}  {row['planned']:6.1f}%  {row['share']:7.1f}%  "
              f"{row['limit']:4.1f}%  {row['verdict']}")
    table = out / "open_shares.tsv"
    table.write_text("gate\tmeasure\tplanned_pct\tlimit_pct\topen_edges\tpassed_edges\twindow_edges\tshare_pct\tverdict\n"
                     + "".join(f"{r['path']}\t{r['measure']}\t{r['planned']:g}\t{r['limit']:g}\t{r['open_edges']}\t"
                               f"{r['passed_edges']}\t{result['edges']}\t{r['share']:.2f}\t{r['verdict']}\n"
                               for r in result["rows"]))
    failed = [r for r in result["rows"] if r["verdict"] != "PASS"]
    print(f"lockstep: open shares: {len(result['rows']) - len(failed)} of {len(result['rows'])} gates within "
          f"their limits; table in {table}")
    return not failed


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
def step_registers(arguments):
    files = [Path(f) for f in arguments.files]
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        raise CheckError("missing source files: " + " ".join(missing))
    tree, stubs = elaborate(files, arguments.top, arguments.model, Path(arguments.work))
    design = Design(tree, stubs, arguments.gate_module)
    registers = []
    seen = set()
    for path, type_text in design.registers:
        if path in seen:
            continue
        seen.add(path)
        for element in unpacked_elements(path, type_text):
            registers.append({"path": element, "bits": packed_bits(type_text)})
    pins = [{"path": p, "bits": packed_bits(t)} for p, t in design.cell_pins]
    ports = [{"name": n, "direction": d, "type": t} for n, d, t in design.ports]
    if not registers:
        raise CheckError("the register list is empty")
    if not any(p["direction"] == "Out" for p in ports):
        raise CheckError("the top has no output port")
    if arguments.gate_module and arguments.gate_module not in defined_modules(files):
        raise CheckError(f"the clock gate module {arguments.gate_module} is not defined in the sources")
    result = {"top": design.top, "variables": len(seen), "registers": registers,
              "cell_pins": pins, "ports": ports, "kit_cells": sorted(stubs), "gates": design.gates}
    Path(arguments.out).write_text(json.dumps(result, indent=1) + "\n")
    bits = sum(r["bits"] for r in registers)
    print(f"lockstep: {arguments.name}: {len(seen)} variables assigned in always_ff, {len(registers)} registers "
          f"({bits} bits) in {design.scopes} instances, {len(pins)} input pins of kit cells, {len(ports)} ports"
          + (f", {len(design.gates)} {arguments.gate_module} instances" if arguments.gate_module else ""))


def step_prefix(arguments):
    files = [Path(f) for f in arguments.files]
    names = defined_modules(files)
    if not names:
        raise CheckError("no module definitions in " + " ".join(arguments.files))
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for path in files:
        target = out / path.name
        if target in written:
            raise CheckError(f"two source files named {path.name}")
        target.write_text(f"// generated by flow/lockstep.py from {path}: modules renamed with {arguments.prefix}\n"
                          + rename_text(path.read_text(), set(names), arguments.prefix))
        written.append(target)
    Path(arguments.list).write_text("".join(f"{p}\n" for p in written))
    print(f"lockstep: {len(names)} modules of {len(files)} files renamed with {arguments.prefix} in {out}")


def port_declaration(port):
    direction = {"In": "input", "Out": "output", "InOut": "inout"}[port["direction"]]
    type_text = port["type"]
    match = re.fullmatch(r"(logic|bit|wire|reg)((?:\[-?\d+:-?\d+\])*)", type_text.replace(" ", ""))
    if not match:
        raise CheckError(f"port {port['name']} has the type {type_text}, which the wrapper does not write")
    packed = match.group(2)
    return f"{direction} logic {packed} {port['name']}".replace("  ", " "), f"logic {packed}".strip()


def step_wrapper(arguments):
    reference = json.loads(Path(arguments.registers).read_text())
    ports = reference["ports"]
    registers = reference["registers"]
    pins = reference["cell_pins"] if arguments.cell_pins else []
    if not registers:
        raise CheckError("the register list is empty")
    # Every compared signal of release 1.1 must exist under the same path in
    # release 1.3, and the ports must be the same
    release = json.loads(Path(arguments.release_registers).read_text())
    release_paths = {r["path"] for r in release["registers"]}
    release_pins = {p["path"] for p in release["cell_pins"]}
    missing = [r["path"] for r in registers if r["path"] not in release_paths]
    missing += [p["path"] for p in pins if p["path"] not in release_pins]
    if missing:
        raise CheckError("{} registers or kit cell pins of release 1.1 have no counterpart of the same path "
                         "in release 1.3: {}".format(len(missing), " ".join(missing[:20])))
    if release["ports"] != ports:
        raise CheckError("the ports of release 1.3 differ from those of release 1.1")
    added = sorted(release_paths - {r["path"] for r in registers})
    if added:
        print(f"lockstep: {len(added)} registers of release 1.3 have no release 1.1 counterpart and are not "
              f"compared: {' '.join(added[:10])}{' ...' if len(added) > 10 else ''}")
    gates = []
    if arguments.gate_limits:
        if not (arguments.gate_clock and arguments.gates_out):
            raise CheckError("--gate-limits needs --gate-clock and --gates-out")
        gates = new_gates(reference, release, arguments.gate_limits)
        Path(arguments.gates_out).write_text(json.dumps({"clock": arguments.gate_clock, "gates": gates}, indent=1) + "\n")
        print(f"lockstep: {len(gates)} clock gates of release 1.3 that release 1.1 lacks, each with an open-share "
              f"limit in {arguments.gate_limits}")
    top = reference["top"]
    old, new = arguments.reference_prefix, arguments.release_prefix
    lines = []
    put = lines.append
    put("// " + "=" * 76)
    put("// generated by flow/lockstep.py: release 1.3 and release 1.1 in lockstep")
    put("// " + "=" * 76)
    put("// The bench sees the ports of the release 1.3 copy. Both copies take the")
    put("// same inputs. On every edge of each clock the values that every compared")
    put("// signal held just before it (the sampled values) must be equal in the two")
    put("// copies as four-state values, bit for bit (!==). The first difference")
    put("// stops the run.")
    put("`timescale 1ns / 1ps")
    put("")
    header = ",\n".join("  " + port_declaration(p)[0] for p in ports)
    put(f"module {top} (\n{header}\n);")
    put("")
    outputs = [p for p in ports if p["direction"] == "Out"]
    for port in outputs:
        put(f"  {port_declaration(port)[1]} reference_{port['name']};")
    put("")

    def instance(module, name, reference_outputs):
        put(f"  {module} {name} (")
        connections = []
        for port in ports:
            signal = port["name"]
            if port["direction"] == "Out" and reference_outputs:
                signal = "reference_" + signal
            connections.append(f"    .{port['name']} ({signal})")
        put(",\n".join(connections))
        put("  );")
        put("")

    instance(old + top, "u_release_1_1", True)
    instance(new + top, "u_release_1_3", False)

    clocks = arguments.clock
    put("  // Rising edges of each clock so far")
    for clock in clocks:
        put(f"  longint unsigned {clock}_cycle = 0;")
        put(f"  always @(posedge {clock}) {clock}_cycle <= {clock}_cycle + 1;")
    put("  longint unsigned comparisons = 0;")
    put("  bit stopped = 1'b0;")
    put("")
    put("  task automatic mismatch(input string kind, input string name, input string value_1_1, input string value_1_3,")
    put("                         input string edge_name);")
    put("    stopped = 1'b1;")
    cycles = ", ".join(f"{c} cycle %0d" for c in clocks)
    cycle_values = ", ".join(f"{c}_cycle" for c in clocks)
    put(f"    $display(\"LOCKSTEP MISMATCH at %0.3f ns, before the %s ({cycles}): %s %s: release 1.1 %s, release 1.3 %s\",")
    put(f"             $realtime, edge_name, {cycle_values}, kind, name, value_1_1, value_1_3);")
    put("    $fatal(1, \"lockstep: release 1.3 differs from release 1.1\");")
    put("  endtask")
    put("")
    compared = [("port", p["name"], f"reference_{p['name']}", p["name"]) for p in outputs]
    compared += [("register", r["path"], f"u_release_1_1.{r['path']}", f"u_release_1_3.{r['path']}") for r in registers]
    compared += [("kit cell pin", p["path"], f"u_release_1_1.{p['path']}", f"u_release_1_3.{p['path']}") for p in pins]
    put("  // One task compares every signal; the first difference in list order is reported")
    put("  task automatic compare(input string edge_name);")
    put("    if (stopped) return;")
    put("    comparisons = comparisons + 1;")
    for kind, name, signal_1_1, signal_1_3 in compared:
        put(f"    if ($sampled({signal_1_3}) !== $sampled({signal_1_1}))")
        put(f"      mismatch(\"{kind}\", \"{name}\", $sformatf(\"'h%h\", $sampled({signal_1_1})), "
            f"$sformatf(\"'h%h\", $sampled({signal_1_3})), edge_name);")
    put("  endtask")
    put("")
    for clock in clocks:
        put(f"  always @(posedge {clock}) compare(\"rising edge of {clock}\");")
        put(f"  always @(negedge {clock}) compare(\"falling edge of {clock}\");")
    put("")
    if gates:
        clock = arguments.gate_clock
        count = len(gates)
        put(f"  // Open cycles of the {count} clock gates that only release 1.3 has. With")
        put("  // +lockstep_gate_trace=FILE, one line for each rising edge of " + clock + " is")
        put("  // written at the falling edge after it: the edge's time in ns, then for each")
        put("  // gate in the order of the header whether its latch held enable or scan_en")
        put("  // high at the edge (the values sampled just before it), then whether its")
        put("  // gated clock rose since the last falling edge.")
        put("  int gate_trace = 0;")
        put("  string gate_trace_file;")
        put("  realtime gate_edge_ns = 0.0;")
        put(f"  logic [0:{count - 1}] gate_open = '0;")
        put(f"  logic [0:{count - 1}] gate_passed = '0;")
        put("")
        put("  initial begin")
        put("    if ($value$plusargs(\"lockstep_gate_trace=%s\", gate_trace_file)) begin")
        put("      gate_trace = $fopen(gate_trace_file, \"w\");")
        put("      if (gate_trace == 0)")
        put("        $fatal(1, \"lockstep: cannot write %s\", gate_trace_file);")
        put(f"      $fdisplay(gate_trace, \"# gates {' '.join(g['path'] for g in gates)}\");")
        put("    end")
        put("  end")
        put("")
        put(f"  always @(posedge {clock}) begin")
        put("    gate_edge_ns = $realtime;")
        for index, gate in enumerate(gates):
            signal = f"u_release_1_3.{gate['path']}"
            put(f"    gate_open[{index}] = $sampled({signal}.enable | {signal}.scan_en);")
        put("  end")
        put("")
        for index, gate in enumerate(gates):
            put(f"  always @(posedge u_release_1_3.{gate['path']}.gated_clock) gate_passed[{index}] = 1'b1;")
        put("")
        put(f"  always @(negedge {clock}) begin")
        put("    if (gate_trace != 0)")
        put("      $fdisplay(gate_trace, \"%0.3f %b %b\", gate_edge_ns, gate_open, gate_passed);")
        put("    gate_passed = '0;")
        put("  end")
        put("")
    put("  final begin")
    put(f"    if (!stopped) $display(\"LOCKSTEP PASS: {len(outputs)} output ports, {len(registers)} registers, "
        f"{len(pins)} kit cell pins compared on %0d clock edges ({cycles})\", comparisons, {cycle_values});")
    if gates:
        put("    if (gate_trace != 0)")
        put("      $fclose(gate_trace);")
    put("  end")
    put("")
    put("endmodule")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"lockstep: wrapper compares {len(outputs)} output ports, {len(registers)} registers and "
          f"{len(pins)} kit cell pins on both edges of {' and '.join(clocks)}")


def step_run(arguments):
    design = json.loads(Path(arguments.design).read_text())
    entries = design["bench"]["plusargs"]
    if not entries:
        raise CheckError(f"{arguments.design} lists no bench entries")
    period = design["clocks"][0]["period_ns"]
    files = []
    for listing in arguments.file_list:
        files.extend(line.strip() for line in Path(listing).read_text().splitlines() if line.strip())
    files.extend(arguments.file)
    missing = [f for f in files if not Path(f).is_file()]
    if missing or not files:
        raise CheckError("missing design or bench files: " + (" ".join(missing) or "none given"))
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    listing = None
    workload = None
    if arguments.gates:
        if not arguments.window:
            raise CheckError("--gates needs --window")
        listing = json.loads(Path(arguments.gates).read_text())
        if not listing.get("gates"):
            raise CheckError(f"{arguments.gates} lists no clock gate")
        # the sign-off's power run: the entry named workload, else the first
        named = [n for n, e in enumerate(entries, 1) if "workload" in e]
        workload = named[0] if named else 1
    results = []
    total_start = time.monotonic()
    failed = 0
    shares_passed = None
    for number, entry in enumerate(entries, 1):
        plusargs = shlex.split(entry) + [f"+period_ns={period:g}"]
        zero = arguments.random_start in plusargs
        log = out / f"entry{number:02d}.log"
        trace = out / f"entry{number:02d}.gates"
        if number == workload:
            plusargs.append(f"+lockstep_gate_trace={trace}")
        command = shlex.split(arguments.command) + (shlex.split(arguments.zero_start) if zero else []) + files + plusargs
        (out / f"entry{number:02d}.cmd").write_text(shlex.join(command) + "\n")
        start = time.monotonic()
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        seconds = time.monotonic() - start
        text = log.read_text(errors="replace")
        lines = [line for line in text.splitlines() if line.strip()]
        mismatch = next((line for line in lines if line.startswith("LOCKSTEP MISMATCH")), None)
        passed_line = next((line for line in lines if line.startswith("LOCKSTEP PASS")), None)
        bench_pass = "BENCH PASS" in lines and "BENCH FAIL" not in lines
        if mismatch:
            verdict = "MISMATCH"
        elif status != 0:
            verdict = f"FAIL (exit status {status})"
        elif not bench_pass:
            verdict = "FAIL (no BENCH PASS)"
        elif not passed_line:
            verdict = "FAIL (no lockstep verdict)"
        else:
            verdict = "PASS"
        edges = re.search(r"on (\d+) clock edges", passed_line or "")
        results.append((number, entry, "zero" if zero else "unknown", verdict, seconds, edges.group(1) if edges else "-"))
        print(f"lockstep: entry {number:2d} {verdict:<8} {seconds:6.1f} s  start {'zero' if zero else 'unknown':<7}  "
              f"{entry}", flush=True)
        if mismatch:
            print("  " + mismatch)
        if number == workload:
            if verdict == "PASS":
                try:
                    shares_passed = report_open_shares(measure_open_shares(log, trace, listing, arguments.window), out)
                except CheckError as error:
                    print(f"lockstep: open shares not measured: {error}")
                    shares_passed = False
            else:
                print("lockstep: open shares not measured, since the workload entry failed")
                shares_passed = False
        if verdict != "PASS":
            failed += 1
            print(f"  see {log}")
            if arguments.stop_on_failure:
                break
    total = time.monotonic() - total_start
    summary = out / "summary.tsv"
    summary.write_text("entry\tplusargs\tstart\tverdict\tseconds\tedges\n" + "".join(
        f"{n}\t{e}\t{s}\t{v}\t{t:.1f}\t{c}\n" for n, e, s, v, t, c in results))
    passed = sum(1 for r in results if r[3] == "PASS")
    print(f"lockstep: {len(results)} of {len(entries)} entries run in {total:.1f} s; summary in {summary}")
    print(f"lockstep: {passed} passed, {len(entries) - passed} failed")
    if passed != len(entries):
        raise CheckError("release 1.3 does not run in lockstep with release 1.1 on every bench entry")
    if listing is not None and not shares_passed:
        raise CheckError("a new clock gate of release 1.3 is open in more cycles than its limit allows, "
                         "or its open share could not be measured")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    registers = steps.add_parser("registers")
    registers.add_argument("--top", required=True)
    registers.add_argument("--name", required=True)
    registers.add_argument("--model", action="append", default=[], help="kit model file, for the cells' ports")
    registers.add_argument("--work", required=True)
    registers.add_argument("--gate-module", help="module of the clock gates, whose instances are listed")
    registers.add_argument("--out", required=True)
    registers.add_argument("files", nargs="+")

    prefix = steps.add_parser("prefix")
    prefix.add_argument("--prefix", required=True)
    prefix.add_argument("--out", required=True)
    prefix.add_argument("--list", required=True)
    prefix.add_argument("files", nargs="+")

    wrapper = steps.add_parser("wrapper")
    wrapper.add_argument("--registers", required=True, help="register list of release 1.1")
    wrapper.add_argument("--release-registers", required=True, help="register list of release 1.3")
    wrapper.add_argument("--reference-prefix", required=True)
    wrapper.add_argument("--release-prefix", required=True)
    wrapper.add_argument("--clock", action="append", required=True)
    wrapper.add_argument("--cell-pins", action="store_true")
    wrapper.add_argument("--gate-limits", help="table of open-share limits of the new clock gates")
    wrapper.add_argument("--gate-clock", help="clock whose rising edges the open shares count")
    wrapper.add_argument("--gates-out", help="list of the new clock gates with their limits, for the run step")
    wrapper.add_argument("--out", required=True)

    run = steps.add_parser("run")
    run.add_argument("--design", required=True)
    run.add_argument("--command", required=True)
    run.add_argument("--random-start", required=True, help="plusarg of an entry that asks for a random start")
    run.add_argument("--zero-start", required=True, help="simulator options of a start from zero")
    run.add_argument("--file-list", action="append", default=[], help="file with one source file a line")
    run.add_argument("--file", action="append", default=[], help="source file")
    run.add_argument("--out", required=True)
    run.add_argument("--stop-on-failure", action="store_true")
    run.add_argument("--gates", help="list of the new clock gates with their limits (wrapper step)")
    run.add_argument("--window", nargs=2, metavar=("FROM", "TO"),
                     help="figures of the workload run that bound the window of the open shares, in ns")

    arguments = parser.parse_args()
    try:
        {"registers": step_registers, "prefix": step_prefix, "wrapper": step_wrapper, "run": step_run}[arguments.step](arguments)
    except CheckError as error:
        print(f"lockstep: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
