#!/usr/bin/env python3
# ============================================================================
# lockstep.py : release 1.3 against release 1.1, cycle by cycle
# ============================================================================
# Steps of the lockstep check (specification section 14.5):
#
#   registers  elaborate a source tree with Yosys's SystemVerilog reader and
#              list every variable that an always_ff assigns, with its path
#              through the instance tree (generate blocks and array elements
#              included), the top's ports and the input pins of every kit
#              cell instance
#   prefix     copy a source tree with every module renamed by a prefix
#   wrapper    write the module spectrum_engine that runs both copies on the
#              same inputs, drives the ports from the release 1.3 copy and
#              compares the ports, the registers and the kit cell pins
#   run        run every bench entry with the simulator command that the
#              make include gives, and judge each log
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


class Design:
    def __init__(self, tree, stubs):
        self.stubs = stubs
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
# Steps
# ----------------------------------------------------------------------------
def step_registers(arguments):
    files = [Path(f) for f in arguments.files]
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        raise CheckError("missing source files: " + " ".join(missing))
    tree, stubs = elaborate(files, arguments.top, arguments.model, Path(arguments.work))
    design = Design(tree, stubs)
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
    result = {"top": design.top, "variables": len(seen), "registers": registers,
              "cell_pins": pins, "ports": ports, "kit_cells": sorted(stubs)}
    Path(arguments.out).write_text(json.dumps(result, indent=1) + "\n")
    bits = sum(r["bits"] for r in registers)
    print(f"lockstep: {arguments.name}: {len(seen)} variables assigned in always_ff, {len(registers)} registers "
          f"({bits} bits) in {design.scopes} instances, {len(pins)} input pins of kit cells, {len(ports)} ports")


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
    put("  final begin")
    put(f"    if (!stopped) $display(\"LOCKSTEP PASS: {len(outputs)} output ports, {len(registers)} registers, "
        f"{len(pins)} kit cell pins compared on %0d clock edges ({cycles})\", comparisons, {cycle_values});")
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
    results = []
    total_start = time.monotonic()
    failed = 0
    for number, entry in enumerate(entries, 1):
        plusargs = shlex.split(entry) + [f"+period_ns={period:g}"]
        zero = arguments.random_start in plusargs
        log = out / f"entry{number:02d}.log"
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    registers = steps.add_parser("registers")
    registers.add_argument("--top", required=True)
    registers.add_argument("--name", required=True)
    registers.add_argument("--model", action="append", default=[], help="kit model file, for the cells' ports")
    registers.add_argument("--work", required=True)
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

    arguments = parser.parse_args()
    try:
        {"registers": step_registers, "prefix": step_prefix, "wrapper": step_wrapper, "run": step_run}[arguments.step](arguments)
    except CheckError as error:
        print(f"lockstep: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
