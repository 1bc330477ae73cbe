#!/usr/bin/env python3
# ============================================================================
# gate_proof.py : lockstep proofs of the clock-gated units against release 1.1
# ============================================================================
"""Builds and runs, for each unit named in the proof's settings
(formal/gate_proof/units.toml), a proof that the release 1.3 unit (release
1.1 with the low-power patch) and the release 1.1 unit, run side by side
from reset with the same inputs, hold equal values in every register of
release 1.1 and on every output in every reachable state.

Steps:
  1. Copy both RTL trees with every module that a tree defines renamed
     (r11_, r13_), so that both copies can be read into one design.
  2. List every variable that an always_ff block of the release 1.1 unit
     assigns, with its path (generate blocks, elements of unpacked arrays
     and submodule instances expanded). A list that can't be derived or an
     empty one stops the step, as does a register, a port or a top-level
     connection of the settings that release 1.3 lacks, and a changed file
     that no unit covers.
  3. Write for each unit a harness that instantiates both copies and holds
     the environment (the reset, SRAM read data that changes only after a
     read at the macro's pins, models of the neighbouring units), the
     register and output pairs as assertions, and the settings' congruence
     assumptions and contracts; and a SymbiYosys file
     with three tasks: prove (functional mode, scan_en = 0, k-induction),
     scan (scan_en = 1: every clock gate's latch input is high) and cover
     (each gate seen open and closed after the reset).
  4. Run the tasks, a timeout each, and print and write a table of results.

Exit status 0 means that every task of every unit passed, 1 that one failed,
timed out or ended undecided, 2 that the proofs could not be prepared."""

import argparse
import concurrent.futures
import filecmp
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib


# The scan task's property is combinational; its base case runs a few cycles
# past the reset, so that a gate that the reset holds open is still seen.
SCAN_DEPTH = 4
# The cover task reaches seven cycles after the reset and a few more.
COVER_DEPTH = 14
TASKS = ("prove", "scan", "cover")


class Unusable(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*|\\\S+)
  | (?P<operator><<<=|>>>=|<<=|>>=|<<<|>>>|===|!==|==\?|!=\?|<=|>=|==|!=|&&|\|\||\+\+|--|::|\*\*|<<|>>|->|\+:|-:|\S)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    result = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise Unusable(f"can't read the text at offset {position}")
        position = match.end()
        if match.lastgroup in ("space", "comment"):
            continue
        result.append(match.group())
    return result


# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------
class Port:
    def __init__(self, direction, kind, name):
        self.direction = direction
        self.kind = kind
        self.name = name


class Register:
    """A variable assigned in an always_ff block: its scope (the generate
    blocks around it, as (label, indices)) and whether the block has an
    asynchronous reset."""

    def __init__(self, scope, name, reset):
        self.scope = scope
        self.name = name
        self.reset = reset


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.registers = []          # Register
        self.declarations = {}       # (scope, name) -> unpacked element count or None
        self.instances = []          # (scope, instance name, module name)
        self.types = {}              # (scope, name) -> declared type text
        self.assignments = {}        # name -> [(right-hand side tokens, conditional or partial)]
        self.continuous = {}         # name -> right-hand side tokens of its assign
        self.connections = {}        # instance -> {port: connected tokens}


def matching(toks, index, opening, closing):
    """Index after the token that closes toks[index] == opening."""
    depth = 0
    while index < len(toks):
        if toks[index] == opening:
            depth += 1
        elif toks[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise Unusable(f"no closing '{closing}'")


def integer(text, what):
    if not re.fullmatch(r"\d+", text):
        raise Unusable(f"{what}: '{text}' is not an integer literal")
    return int(text)


class Parser:
    """A reader of the small subset of SystemVerilog that the units use:
    ANSI ports, declarations, always blocks, generate for loops, instances.
    Anything else at module level that it cannot place stops it."""

    SKIP_TO_SEMICOLON = {"localparam", "parameter", "typedef", "genvar", "import"}
    DECLARATION = {"logic", "reg", "wire", "bit", "int", "integer"}
    PROCEDURE = {"always_comb", "always_latch", "always", "initial", "final"}

    def __init__(self, module, known_modules):
        self.module = module
        self.known = known_modules

    # -- statements --------------------------------------------------------
    def statement(self, toks, index, targets, conditional=False):
        """Reads one procedural statement from toks[index], adds the names it
        assigns to targets and records each assignment with its right-hand
        side and whether an if, case or loop encloses it. Returns the index
        after the statement."""
        word = toks[index]
        if word == "begin":
            index += 1
            if toks[index] == ":":
                index += 2
            while toks[index] != "end":
                index = self.statement(toks, index, targets, conditional)
            index += 1
            if index < len(toks) and toks[index] == ":":
                index += 2
            return index
        if word in ("unique", "unique0", "priority"):
            return self.statement(toks, index + 1, targets, conditional)
        if word == "if":
            index = matching(toks, index + 1, "(", ")")
            index = self.statement(toks, index, targets, True)
            if toks[index] == "else":
                index = self.statement(toks, index + 1, targets, True)
            return index
        if word in ("case", "casez", "casex"):
            index = matching(toks, index + 1, "(", ")")
            while toks[index] != "endcase":
                if toks[index] == "default":
                    index += 1
                    if toks[index] == ":":
                        index += 1
                else:
                    depth = 0
                    while not (toks[index] == ":" and depth == 0):
                        if toks[index] in ("(", "[", "{"):
                            depth += 1
                        elif toks[index] in (")", "]", "}"):
                            depth -= 1
                        index += 1
                    index += 1
                index = self.statement(toks, index, targets, True)
            return index + 1
        if word in ("for", "while", "repeat"):
            index = matching(toks, index + 1, "(", ")")
            return self.statement(toks, index, targets, True)
        if word == ";":
            return index + 1
        # a simple statement up to its semicolon
        end = index
        depth = 0
        assign_at = None
        while True:
            token = toks[end]
            if token in ("(", "[", "{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1
            elif depth == 0 and token in ("<=", "=") and assign_at is None:
                assign_at = end
            elif depth == 0 and token == ";":
                break
            end += 1
        if word in ("assert", "assume", "cover") or word.startswith("$"):
            return end + 1
        if assign_at is None:
            if "++" in toks[index:end] or "--" in toks[index:end]:
                raise Unusable(f"{self.module.name}: increment statement '{' '.join(toks[index:end])}'")
            raise Unusable(f"{self.module.name}: can't read the statement '{' '.join(toks[index:end])}'")
        names = self.targets(toks[index:assign_at])
        targets.extend(names)
        for name in names:
            self.module.assignments.setdefault(name, []).append(
                (toks[assign_at + 1:end], conditional or toks[index] == "{" or toks[index + 1] == "["))
        return end + 1

    @staticmethod
    def targets(lhs):
        if not lhs:
            raise Unusable("an assignment without a target")
        if lhs[0] == "{":
            names = []
            depth = 0
            for token in lhs:
                if token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif depth == 0 and re.fullmatch(r"[A-Za-z_]\w*", token):
                    names.append(token)
            return names
        if not re.fullmatch(r"[A-Za-z_]\w*", lhs[0]):
            raise Unusable(f"can't read the target '{' '.join(lhs)}'")
        if "." in lhs:
            raise Unusable(f"hierarchical target '{' '.join(lhs)}'")
        return [lhs[0]]

    # -- module items --------------------------------------------------------
    def ports(self, toks, index):
        """Reads the ANSI port list that starts at toks[index] == '('."""
        end = matching(toks, index, "(", ")")
        body = toks[index + 1:end - 1]
        entries = []
        current = []
        depth = 0
        for token in body:
            if token in ("(", "[", "{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1
            if token == "," and depth == 0:
                entries.append(current)
                current = []
            else:
                current.append(token)
        if current:
            entries.append(current)
        direction = None
        kind = None
        for entry in entries:
            if entry[0] in ("input", "output", "inout"):
                direction = entry[0]
                kind_tokens = entry[1:-1]
                kind = " ".join(kind_tokens) if kind_tokens else "logic"
                kind = re.sub(r"\s*([\[\]:])\s*", r"\1", kind).replace("logic[", "logic [")
            if direction is None:
                raise Unusable(f"{self.module.name}: non-ANSI port list")
            name = entry[-1]
            self.module.ports.append(Port(direction, kind, name))
        return end

    def declaration(self, toks, index, scope):
        """Reads a variable declaration, returns the index after it."""
        end = index
        while toks[end] != ";":
            end += 1
        body = toks[index:end]
        depth = 0
        position = 1
        # skip the type: signing and packed dimensions
        while position < len(body) and (body[position] in ("signed", "unsigned") or body[position] == "["):
            if body[position] == "[":
                position = matching(body, position, "[", "]")
            else:
                position += 1
        kind = re.sub(r"\s*([\[\]:])\s*", r"\1", " ".join(body[:position])).replace("[", " [", 1)
        while position < len(body):
            name = body[position]
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise Unusable(f"{self.module.name}: can't read the declaration '{' '.join(body)}'")
            position += 1
            elements = None
            while position < len(body) and body[position] == "[":
                close = matching(body, position, "[", "]")
                inner = body[position + 1:close - 1]
                if len(inner) == 1:
                    count = integer(inner[0], f"{self.module.name}.{name}")
                elif len(inner) == 3 and inner[1] == ":":
                    count = abs(integer(inner[0], name) - integer(inner[2], name)) + 1
                else:
                    raise Unusable(f"{self.module.name}.{name}: unpacked size '{' '.join(inner)}'")
                if elements is not None:
                    raise Unusable(f"{self.module.name}.{name}: more than one unpacked dimension")
                elements = count
                position = close
            self.module.declarations[(scope, name)] = elements
            self.module.types[(scope, name)] = kind
            # skip an initializer
            depth = 0
            while position < len(body) and not (body[position] == "," and depth == 0):
                if body[position] in ("(", "[", "{"):
                    depth += 1
                elif body[position] in (")", "]", "}"):
                    depth -= 1
                position += 1
            position += 1
        return end + 1

    def instance(self, toks, index, scope):
        """Reads an instance with named connections; returns the index after it."""
        module_name = toks[index]
        index += 1
        if toks[index] == "#":
            index = matching(toks, index + 1, "(", ")")
        instance = toks[index]
        if toks[index + 1] != "(":
            raise Unusable(f"{self.module.name}: can't read the instance '{instance}'")
        close = matching(toks, index + 1, "(", ")")
        connections = {}
        position = index + 2
        while position < close - 1:
            if toks[position] == ",":
                position += 1
                continue
            if toks[position] != "." or toks[position + 2] != "(":
                raise Unusable(f"{self.module.name}: instance '{instance}' without named connections")
            end = matching(toks, position + 2, "(", ")")
            connections[toks[position + 1]] = toks[position + 3:end - 1]
            position = end
        if toks[close] != ";":
            raise Unusable(f"{self.module.name}: instance '{instance}' not closed by ';'")
        self.module.instances.append((scope, instance, module_name))
        if not scope:
            self.module.connections[instance] = connections
        return close + 1

    def items(self, toks, index, scope, stop):
        """Reads module items up to the token stop, returns the index of it."""
        while toks[index] != stop:
            word = toks[index]
            if word in self.DECLARATION:
                index = self.declaration(toks, index, scope)
            elif word == "assign":
                end = index
                while toks[end] != ";":
                    end += 1
                if toks[index + 2] == "=" and not scope:
                    self.module.continuous[toks[index + 1]] = toks[index + 3:end]
                index = end + 1
            elif word in self.SKIP_TO_SEMICOLON:
                while toks[index] != ";":
                    index += 1
                index += 1
            elif word in ("generate", "endgenerate"):
                index += 1
            elif word == "function" or word == "task":
                closing = "end" + word
                while toks[index] != closing:
                    index += 1
                index += 1
                if toks[index] == ":":
                    index += 2
            elif word == "always_ff":
                index += 1
                if toks[index] != "@":
                    raise Unusable(f"{self.module.name}: always_ff without an event control")
                close = matching(toks, index + 1, "(", ")")
                events = toks[index + 2:close - 1]
                edges = [t for t in events if t in ("posedge", "negedge")]
                reset = len(edges) > 1
                targets = []
                index = self.statement(toks, close, targets)
                if not targets:
                    raise Unusable(f"{self.module.name}: an always_ff block without a register")
                for name in targets:
                    self.module.registers.append(Register(scope, name, reset))
            elif word in self.PROCEDURE:
                index += 1
                if toks[index] == "@":
                    if toks[index + 1] == "(":
                        index = matching(toks, index + 1, "(", ")")
                    else:
                        index += 2
                index = self.statement(toks, index, [])
            elif word == "for":
                close = matching(toks, index + 1, "(", ")")
                header = toks[index + 2:close - 1]
                text = " ".join(header)
                loop = re.fullmatch(r"genvar (\w+) = (\d+) ; (\w+) < (\d+) ; (\w+) \+\+", text)
                if loop is None or loop.group(1) != loop.group(3) or loop.group(1) != loop.group(5):
                    raise Unusable(f"{self.module.name}: generate loop '{text}' is not of the form "
                                   "'genvar i = A; i < B; i++'")
                if toks[close] != "begin" or toks[close + 1] != ":":
                    raise Unusable(f"{self.module.name}: generate loop without a labelled block")
                label = toks[close + 2]
                indices = range(int(loop.group(2)), int(loop.group(4)))
                index = self.items(toks, close + 3, scope + ((label, tuple(indices)),), "end")
                index += 1
                if index < len(toks) and toks[index] == ":":
                    index += 2
            elif word in ("if", "case"):
                raise Unusable(f"{self.module.name}: generate '{word}' is not read by this script")
            elif word in self.known or (re.fullmatch(r"[A-Za-z_]\w*", word) and (
                    toks[index + 1] == "#" or (re.fullmatch(r"[A-Za-z_]\w*", toks[index + 1])
                                               and toks[index + 2] == "("))):
                # an instance of a module of the tree or of a kit cell
                index = self.instance(toks, index, scope)
            else:
                raise Unusable(f"{self.module.name}: can't read the module item at '{' '.join(toks[index:index + 6])}'")
        return index


class Tree:
    """The modules of one RTL folder, each read when it is first asked for."""

    def __init__(self, folder):
        self.folder = folder
        self.sources = {}            # module name -> (file path, tokens, index of 'module')
        self.parsed = {}
        for file_name in sorted(os.listdir(folder)):
            if not file_name.endswith(".sv"):
                continue
            path = os.path.join(folder, file_name)
            toks = tokens(open(path).read())
            for index, token in enumerate(toks):
                if token == "module":
                    self.sources[toks[index + 1]] = (path, toks, index)

    def __contains__(self, name):
        return name in self.sources

    def __getitem__(self, name):
        if name not in self.parsed:
            path, toks, index = self.sources[name]
            module = Module(name, path)
            parser = Parser(module, set(self.sources))
            index += 2
            if toks[index] == "#":
                index = matching(toks, index + 1, "(", ")")
            if toks[index] != "(":
                raise Unusable(f"{name}: no port list")
            index = parser.ports(toks, index)
            if toks[index] != ";":
                raise Unusable(f"{name}: no ';' after the port list")
            parser.items(toks, index + 1, (), "endmodule")
            self.parsed[name] = module
        return self.parsed[name]


def expand(scope):
    """Every path prefix of a scope, e.g. ['g_bank[0].', ..., 'g_bank[3].']."""
    prefixes = [""]
    for label, indices in scope:
        if indices is None:
            prefixes = [prefix + label + "." for prefix in prefixes]
        else:
            prefixes = [prefix + f"{label}[{i}]." for prefix in prefixes for i in indices]
    return prefixes


def register_paths(modules, name, path_scope=()):
    """Every register path of module name and its submodules, as
    (path, reset) pairs, in source order."""
    module = modules[name]
    result = []
    seen = set()
    port_names = {port.name for port in module.ports}
    for register in module.registers:
        # the variable is declared in the innermost scope that holds it
        scope = register.scope
        while (scope, register.name) not in module.declarations and scope:
            scope = scope[:-1]
        if (scope, register.name) not in module.declarations:
            if register.name not in port_names:
                raise Unusable(f"{module.name}: register '{register.name}' is not declared")
            elements = None
        else:
            elements = module.declarations[(scope, register.name)]
        for prefix in expand(path_scope + scope):
            base = prefix + register.name
            paths = [base] if elements is None else [f"{base}[{i}]" for i in range(elements)]
            for path in paths:
                if path not in seen:
                    seen.add(path)
                    result.append((path, register.reset))
    for scope, instance, module_name in module.instances:
        if module_name in modules:
            for prefix in expand(path_scope + scope):
                for path, reset in register_paths(modules, module_name):
                    result.append((prefix + instance + "." + path, reset))
    return result


def dependencies(modules, name):
    """The files of a module and of every module below it, bottom first."""
    files = []
    for _, _, module_name in modules[name].instances:
        if module_name in modules:
            for path in dependencies(modules, module_name):
                if path not in files:
                    files.append(path)
    if modules[name].path not in files:
        files.append(modules[name].path)
    return files


def gate_instances(modules, name, gate_module, path_scope=()):
    """Paths of every instance of the clock gate wrapper below a module."""
    result = []
    for scope, instance, module_name in modules[name].instances:
        for prefix in expand(path_scope + scope):
            if module_name == gate_module:
                result.append(prefix + instance)
            elif module_name in modules:
                result.extend(prefix + instance + "." + path
                              for path in gate_instances(modules, module_name, gate_module))
    return result


# ----------------------------------------------------------------------------
# Prefixed copies
# ----------------------------------------------------------------------------
def prefixed_copy(source, target, prefix):
    """Copies every .sv file of source to target with each module that the
    folder defines renamed to prefix + name, at its declaration and its
    instances. Returns the renamed names."""
    texts = {}
    for name in sorted(os.listdir(source)):
        if name.endswith(".sv"):
            texts[name] = open(os.path.join(source, name)).read()
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    if not names:
        raise Unusable(f"{source}: no module")
    alternatives = "|".join(sorted(names, key=len, reverse=True))
    declaration = re.compile(rf"^(\s*module\s+)({alternatives})\b", re.MULTILINE)
    instance = re.compile(rf"^(\s*)({alternatives})(\s*(?:#\s*\(|[A-Za-z_]\w*\s*\())", re.MULTILINE)
    ending = re.compile(rf"(\bendmodule\s*:\s*)({alternatives})\b")
    os.makedirs(target, exist_ok=True)
    for name, text in texts.items():
        text = declaration.sub(lambda m: m.group(1) + prefix + m.group(2), text)
        text = instance.sub(lambda m: m.group(1) + prefix + m.group(2) + m.group(3), text)
        text = ending.sub(lambda m: m.group(1) + prefix + m.group(2), text)
        with open(os.path.join(target, prefix + name), "w") as handle:
            handle.write(f"// Copy of {name} with its modules renamed {prefix}*, written by flow/gate_proof.py\n")
            handle.write(text)
    return names


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------
def label(text):
    return re.sub(r"\W+", "_", text).strip("_")


def congruence_sources(module, register, sources, reset_paths):
    """Checks that release 1.1 loads register in every cycle, without reset,
    with a function of the named source registers only (assign statements
    followed). Returns the identifiers that the function reads."""
    assignments = module.assignments.get(register, [])
    if len(assignments) != 1:
        raise Unusable(f"{module.name}.{register}: assigned {len(assignments)} times, not once")
    right, conditional = assignments[0]
    if conditional:
        raise Unusable(f"{module.name}.{register}: not loaded in every cycle as a whole")
    if reset_paths.get(register, True):
        raise Unusable(f"{module.name}.{register}: not a register without reset")
    seen = set()
    pending = list(right)
    leaves = set()
    while pending:
        token = pending.pop()
        if not re.fullmatch(r"[A-Za-z_]\w*", token) or token in seen:
            continue
        seen.add(token)
        if token in module.continuous:
            pending.extend(module.continuous[token])
        else:
            leaves.add(token)
    unknown = sorted(leaves - set(sources))
    if unknown:
        raise Unusable(f"{module.name}.{register}: its next state reads {', '.join(unknown)}, "
                       "which its congruence sources do not name")
    for source in sources:
        if source not in reset_paths:
            raise Unusable(f"{module.name}.{register}: source '{source}' is not a register of the unit")
    return sorted(leaves)


def check_wiring(top, statements, unit):
    """Checks statements 'A == B' on the release 1.3 top level, where each
    side is an instance port (u_x.port), a net or an expression; a net
    defined by an assign stands for its right-hand side."""
    def side(text):
        match = re.fullmatch(r"\s*(u_\w+)\.(\w+)\s*", text)
        if match:
            instance, port = match.groups()
            if instance not in top.connections:
                raise Unusable(f"{unit}: the top level has no instance {instance}")
            if port not in top.connections[instance]:
                raise Unusable(f"{unit}: {instance} has no connection .{port}")
            return top.connections[instance][port]
        return tokens(text)

    def forms(toks):
        result = {" ".join(toks)}
        if len(toks) == 1 and toks[0] in top.continuous:
            result.add(" ".join(top.continuous[toks[0]]))
        return result

    for statement in statements:
        if statement.count("==") != 1:
            raise Unusable(f"{unit}: wiring statement '{statement}' is not of the form A == B")
        left, right = statement.split("==")
        if not forms(side(left)) & forms(side(right)):
            raise Unusable(f"{unit}: the release 1.3 top level does not wire '{statement}'")


def register_kind(module, name):
    if ((), name) in module.types:
        return module.types[((), name)]
    for port in module.ports:
        if port.name == name:
            return port.kind
    raise Unusable(f"{module.name}.{name}: no declaration")


def harness(unit, settings, old, new, registers, gates, clock, reset):
    """The SystemVerilog text of the unit's harness."""
    top = f"gate_{unit}"
    old_ports = {port.name: port for port in old.ports}
    new_ports = {port.name: port for port in new.ports}
    free = settings.get("free", {})
    r13_inputs = dict(settings.get("r13_inputs", {}))
    r13_inputs.setdefault("scan_en", "scan_en")
    sram_read = settings.get("sram_read", [])
    renamed = settings.get("rename", {})
    driven = settings.get("drive", {})

    for name, port in old_ports.items():
        if name not in new_ports:
            raise Unusable(f"{unit}: release 1.3 has no port '{name}'")
        if new_ports[name].direction != port.direction or new_ports[name].kind != port.kind:
            raise Unusable(f"{unit}: port '{name}' is '{port.direction} {port.kind}' in release 1.1 "
                           f"but '{new_ports[name].direction} {new_ports[name].kind}' in release 1.3")
    for name in (clock, reset):
        if name not in old_ports or old_ports[name].direction != "input":
            raise Unusable(f"{unit}: no input '{name}'")
    for name in driven:
        if name not in old_ports or old_ports[name].direction != "input":
            raise Unusable(f"{unit}: '{name}' in drive is not an input of the unit")
    for name in r13_inputs:
        if name != "scan_en" and (name not in new_ports or name in old_ports):
            raise Unusable(f"{unit}: '{name}' in r13_inputs is not a new input of release 1.3")
    for entry in sram_read:
        port = re.match(r"\w+", entry["data"]).group()
        if port not in old_ports or old_ports[port].direction != "input":
            raise Unusable(f"{unit}: SRAM read data '{entry['data']}' is not an input of the unit")
        if entry["data"] != port and "kind" not in entry:
            raise Unusable(f"{unit}: SRAM read data '{entry['data']}' is a slice and needs a kind")
    extra_inputs = []
    for name, port in new_ports.items():
        if name in old_ports:
            continue
        if port.direction == "input":
            if name not in r13_inputs and name not in free:
                raise Unusable(f"{unit}: release 1.3 has the new input '{name}', which the proof's "
                               "settings neither drive (r13_inputs) nor leave free (free)")
            r13_inputs.setdefault(name, name)
            extra_inputs.append(name)
        elif port.direction != "output":
            raise Unusable(f"{unit}: new port '{name}' is neither input nor output")

    lines = []
    out = lines.append
    out("// " + "=" * 76)
    out(f"// {top}.sv : release 1.1 and release 1.3 {unit} side by side")
    out("// " + "=" * 76)
    out("// Written by flow/gate_proof.py from the two RTL trees and")
    out("// formal/gate_proof/units.toml; do not edit.")
    out(f"module {top} (")
    inputs = [f"  input  logic {clock}", f"  input  logic {reset}"]
    for name, port in old_ports.items():
        if port.direction == "input" and name not in (clock, reset, "scan_en") and name not in driven:
            inputs.append(f"  input  {port.kind} {name}")
    for name, kind in free.items():
        inputs.append(f"  input  {kind} {name}")
    out(",\n".join(inputs))
    out(");")
    out("")
    out("  // functional mode; the scan task opens every gate")
    out("  logic scan_en;")
    out("`ifdef GATE_PROOF_SCAN")
    out("  assign scan_en = 1'b1;")
    out("`else")
    out("  assign scan_en = 1'b0;")
    out("`endif")
    out("")
    for name, port in old_ports.items():
        if name in driven:
            out(f"  {port.kind} {name};")
    for name, port in old_ports.items():
        if port.direction == "output":
            out(f"  {port.kind} r11_{name};")
    for name, port in new_ports.items():
        if port.direction == "output":
            out(f"  {port.kind} r13_{name};")
    out("")
    out("  // " + "-" * 74)
    out("  // Environment")
    out("  // " + "-" * 74)
    out("  // The reset is asserted in the first cycle and free after it.")
    out("  logic started_q = 1'b0;")
    out("")
    out(f"  always_ff @(posedge {clock})")
    out("    started_q <= 1'b1;")
    out("")
    out("  always_comb")
    out("    if (!started_q)")
    out(f"      assume (!{reset});")
    for text in settings.get("assume", []):
        out("")
        out("  always_comb")
        out(f"    assume ({text});")
    if settings.get("harness"):
        out("")
        for text_line in settings["harness"].strip("\n").splitlines():
            out("  " + text_line if text_line.strip() else "")
    for name, text in driven.items():
        out("")
        out(f"  assign {name} = {text};")
    for entry in sram_read:
        data = entry["data"]
        kind = entry.get("kind", old_ports.get(data, Port("", "", "")).kind)
        enable = entry["read"]
        name = label(data)
        out("")
        out(f"  // {data} is an SRAM output: it changes only after an edge at which")
        out("  // the macro's chip enable and read enable were both high.")
        out(f"  logic {name}_read_q;")
        out(f"  {kind} {name}_last_q;")
        out("")
        out(f"  always_ff @(posedge {clock}) begin")
        out(f"    {name}_read_q <= {enable};")
        out(f"    {name}_last_q <= {data};")
        out("  end")
        out("")
        out("  always_comb")
        out(f"    if (started_q && !{name}_read_q)")
        out(f"      assume ({data} == {name}_last_q);")
    congruence = settings.get("congruence", [])
    if congruence:
        reset_paths = {path: flag for path, flag in registers}
        shadows = []
        axioms = []
        for entry in congruence:
            register = entry["register"]
            sources = congruence_sources(old, register, entry["sources"], reset_paths)
            for name in [register] + sources:
                if name not in shadows:
                    shadows.append(name)
            axioms.append((register, sources))
        out("")
        out("  // Each register below is loaded by release 1.1 in every cycle, without")
        out("  // reset, with a function of the named registers alone (checked by")
        out("  // flow/gate_proof.py on the RTL): when those held their values at the")
        out("  // last edge, so does it. This is true of any function; it is assumed")
        out("  // because the solvers do not find it through the multipliers' bits.")
        out("  logic second_q = 1'b0;")
        out("")
        out(f"  always_ff @(posedge {clock})")
        out("    second_q <= started_q;")
        for name in shadows:
            kind = register_kind(old, name)
            out("")
            out(f"  {kind} {name}_last_q;")
            out(f"  {kind} {name}_prev_q;")
            out("")
            out(f"  always_ff @(posedge {clock}) begin")
            out(f"    {name}_last_q <= u_r11.{name};")
            out(f"    {name}_prev_q <= {name}_last_q;")
            out("  end")
        for register, sources in axioms:
            condition = " && ".join(f"{name}_last_q == {name}_prev_q" for name in sources)
            out("")
            out("  always_comb")
            out(f"    if (second_q && {condition})")
            out(f"      congruence_{register} : assume (u_r11.{register} == {register}_last_q);")
    out("")
    out("  // " + "-" * 74)
    out("  // Both releases")
    out("  // " + "-" * 74)

    def connections(ports, prefix, extra):
        result = []
        for name, port in ports.items():
            if port.direction == "output":
                result.append(f"    .{name} ({prefix}{name})")
            elif name in extra:
                result.append(f"    .{name} ({extra[name]})")
            else:
                result.append(f"    .{name} ({name})")
        return ",\n".join(result)

    out(f"  r11_{unit} u_r11 (")
    out(connections(old_ports, "r11_", {}))
    out("  );")
    out("")
    out(f"  r13_{unit} u_r13 (")
    out(connections(new_ports, "r13_", {name: r13_inputs[name] for name in extra_inputs}))
    out("  );")
    out("")
    out("  // " + "-" * 74)
    out(f"  // Properties: {len(registers)} register paths, "
        f"{sum(1 for p in old_ports.values() if p.direction == 'output')} outputs")
    out("  // " + "-" * 74)
    out("  // Both releases start from the same power-up state: every register")
    out("  // without a reset holds the same value in both in the first cycle.")
    out("  // cycles since the reset was released, up to 7")
    out("  logic [2:0] released_q;")
    out("")
    out(f"  always_ff @(posedge {clock} or negedge {reset})")
    out(f"    if (!{reset})")
    out("      released_q <= 3'd0;")
    out("    else if (released_q != 3'd7)")
    out("      released_q <= released_q + 3'd1;")
    out("")
    out("  always_comb begin")
    out("`ifdef GATE_PROOF_SCAN")
    out("    // scan shift: every gate's latch input is high")
    for path in gates:
        out(f"    open_{label(path)} : assert (u_r13.{path}.enable || u_r13.{path}.scan_en);")
    out("    open_scan_en : assert (scan_en);")
    out("`else")
    out("    if (!started_q) begin")
    for path, reset_flag in registers:
        if not reset_flag:
            out(f"      init_{label(path)} : assume (u_r11.{path} == u_r13.{renamed.get(path, path)});")
    out("    end")
    for path, _ in registers:
        out(f"    reg_{label(path)} : assert (u_r11.{path} == u_r13.{renamed.get(path, path)});")
    for name, port in old_ports.items():
        if port.direction == "output":
            out(f"    out_{name} : assert (r11_{name} == r13_{name});")
    for number, text in enumerate(settings.get("contract", []), 1):
        out(f"    contract_{number} : assert ({text});")
    out("`endif")
    out("`ifdef GATE_PROOF_COVER")
    out("    // each gate both open and closed once the reset has been released")
    out("    // for seven cycles: the assumptions leave the gates work to do")
    for path in gates:
        out(f"    closed_{label(path)} : cover (released_q == 3'd7 && !u_r13.{path}.enable);")
        out(f"    opened_{label(path)} : cover (released_q == 3'd7 && u_r13.{path}.enable);")
    out("    released : cover (released_q == 3'd7);")
    out("`endif")
    out("  end")
    out("")
    out("endmodule")
    return "\n".join(lines) + "\n", top


def sby_file(unit, settings, top, files, defaults):
    solver = settings.get("solver", defaults["solver"])
    depth = settings.get("depth", defaults["depth"])
    timeout = settings.get("timeout", defaults["timeout"])
    names = [os.path.basename(path) for path in files]
    lines = [
        "# " + "=" * 76,
        f"# gate_{unit}.sby : release 1.3 {unit} against release 1.1",
        "# " + "=" * 76,
        "# Written by flow/gate_proof.py; do not edit.",
        "[tasks]",
        "prove",
        "scan",
        "cover",
        "",
        "[options]",
        "prove: mode prove",
        "scan: mode prove",
        "cover: mode cover",
        f"prove: depth {depth}",
        f"cover: depth {COVER_DEPTH}",
        f"scan: depth {SCAN_DEPTH}",
        f"timeout {timeout}",
        "",
        "[engines]",
        f"smtbmc {solver}",
        "",
        "[script]",
        f"prove: read_slang --top {top} " + " ".join(names),
        f"scan: read_slang -D GATE_PROOF_SCAN --top {top} " + " ".join(names),
        f"cover: read_slang -D GATE_PROOF_COVER --top {top} " + " ".join(names),
        f"prep -top {top}",
        "flatten",
        "# A table that the reader made a ROM becomes logic, so that induction",
        "# does not take its contents as free state.",
        "memory_map",
        "select -assert-none t:$mem t:$mem_v2 t:$memrd t:$memrd_v2 t:$memwr t:$memwr_v2 t:$meminit t:$meminit_v2",
        "# Each clock gate cell is a latch transparent while the clock is low",
        "# and an AND with the clock; every register behind it becomes a",
        "# register on the ungated clock with the latch's input as its enable.",
        "formalff -declockgate",
        "opt_expr -mux_undef",
        "opt_clean",
        "# No latch may remain, and every register is clocked by the harness's clock.",
        "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$sr t:$_DLATCH_* t:$_DLATCHSR_*",
        "select -set registers t:$*dff*",
        "select -assert-none @registers %x:+[CLK] @registers %d w:clock %d",
        "",
        "[files]",
    ]
    lines.extend(files)
    return "\n".join(lines) + "\n", depth, timeout, solver


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_sby(folder, unit, task, timeout):
    """Runs one task; returns (status, seconds, induction note)."""
    work = os.path.join(folder, f"gate_{unit}_{task}")
    shutil.rmtree(work, ignore_errors=True)
    log_path = os.path.join(folder, f"gate_{unit}_{task}.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sby", "-f", "-d", f"gate_{unit}_{task}", f"gate_{unit}.sby", task], cwd=folder,
                                   stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout + 120)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            code = None
    seconds = time.monotonic() - start
    text = open(log_path).read()
    status_path = os.path.join(work, "status")
    status = open(status_path).read().split()[0] if os.path.exists(status_path) else "ERROR"
    if code is None:
        status = "TIMEOUT"
    elif status == "PASS" and code != 0:
        status = "UNKNOWN"
    elif status == "PASS" and task != "cover" and "successful proof by k-induction" not in text:
        status = "UNKNOWN"
    steps = [int(step) for step in re.findall(r"Trying induction in step (\d+)", text)]
    failed = re.findall(r"failed assertion \S+?\.(\S+) at \S+(?: step (\d+))?", text)
    induction = re.findall(r"induction: .*Assert failed in \S+: (\S+)", text)
    note = ""
    unreached = re.findall(r"summary: +unreached cover statement \S+?\.(\S+)", text)
    if task == "cover":
        harness_text = open(os.path.join(folder, f"gate_{unit}.sv")).read()
        count = len(re.findall(r": cover \(", harness_text))
        note = f"all {count} covers reached" if status == "PASS" else f"{count} covers"
        if unreached:
            note += f", unreached: {', '.join(unreached[:3])}{' ...' if len(unreached) > 3 else ''}"
    elif status == "PASS" and steps:
        note = f"induction length {steps[0] - steps[-1]}"
    elif failed and "counterexample trace [basecase]" in text:
        names = sorted({name for name, _ in failed})
        note = (f"base case fails at step {failed[0][1] or 0}: "
                f"{', '.join(names[:3])}{' ...' if len(names) > 3 else ''}")
    elif induction or failed:
        names = sorted(set(induction) | {name for name, _ in failed})
        note = (f"base case holds, induction does not close: "
                f"{', '.join(names[:3])}{' ...' if len(names) > 3 else ''}")
    elif status in ("TIMEOUT", "ERROR"):
        errors = re.findall(r"(?:ERROR|error): (.*)", text)
        note = errors[0][:80] if errors else ""
    return status, seconds, note


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--r11", required=True, help="release 1.1 RTL folder")
    parser.add_argument("--r13", required=True, help="release 1.3 RTL folder")
    parser.add_argument("--settings", required=True, help="the proof's settings (TOML)")
    parser.add_argument("--cell", required=True, help="formal model of the clock gate cell")
    parser.add_argument("--out", required=True, help="run folder (emptied)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--units", nargs="*", help="only these units")
    parser.add_argument("--prepare-only", action="store_true")
    parser.add_argument("--label", default="", help="first line of the summary, e.g. the patch's checksum")
    args = parser.parse_args()

    try:
        settings = tomllib.load(open(args.settings, "rb"))
        defaults = settings["defaults"]
        units = settings["units"]
        if args.units:
            missing = [unit for unit in args.units if unit not in units]
            if missing:
                raise Unusable(f"no settings for {', '.join(missing)}")
        for path in (args.r11, args.r13):
            if not os.path.isdir(path):
                raise Unusable(f"{path}: no such folder")
        if not os.path.isfile(args.cell):
            raise Unusable(f"{args.cell}: no such file")

        # changed files, and whether a unit covers each
        changed = []
        names = sorted(set(os.listdir(args.r11)) | set(os.listdir(args.r13)))
        for name in names:
            one = os.path.join(args.r11, name)
            two = os.path.join(args.r13, name)
            if not (os.path.isfile(one) and os.path.isfile(two) and filecmp.cmp(one, two, shallow=False)):
                changed.append(name)
        covered = {f"{unit}.sv" for unit in units} | set(defaults.get("not_units", []))
        uncovered = [name for name in changed if name not in covered]
        if uncovered:
            raise Unusable("release 1.3 changes " + ", ".join(uncovered) + ", which no unit's proof covers")

        shutil.rmtree(args.out, ignore_errors=True)
        r11_dir = os.path.join(args.out, "r11")
        r13_dir = os.path.join(args.out, "r13")
        prefixed_copy(args.r11, r11_dir, "r11_")
        prefixed_copy(args.r13, r13_dir, "r13_")
        old_modules = Tree(args.r11)
        new_modules = Tree(args.r13)
        shutil.copy(args.cell, os.path.join(args.out, os.path.basename(args.cell)))

        plans = []
        print(f"changed files: {', '.join(changed) if changed else 'none'}")
        for unit, unit_settings in units.items():
            if args.units and unit not in args.units:
                continue
            if unit not in old_modules or unit not in new_modules:
                raise Unusable(f"{unit}: not defined in both trees")
            registers = register_paths(old_modules, unit)
            if not registers:
                raise Unusable(f"{unit}: no register found")
            new_registers = {path for path, _ in register_paths(new_modules, unit)}
            renamed = unit_settings.get("rename", {})
            lacking = [path for path, _ in registers if renamed.get(path, path) not in new_registers]
            if lacking:
                raise Unusable(f"{unit}: release 1.3 lacks the registers {', '.join(lacking)}")
            gates = gate_instances(new_modules, unit, defaults["gate_module"])
            wiring = unit_settings.get("wiring", [])
            check_wiring(new_modules[defaults["top"]], wiring, unit)
            text, top = harness(unit, unit_settings, old_modules[unit], new_modules[unit], registers, gates,
                                defaults["clock"], defaults["reset"])
            with open(os.path.join(args.out, f"{top}.sv"), "w") as handle:
                handle.write(text)
            files = [os.path.join("r11", "r11_" + os.path.basename(p)) for p in dependencies(old_modules, unit)]
            files += [os.path.join("r13", "r13_" + os.path.basename(p)) for p in dependencies(new_modules, unit)]
            files = [os.path.basename(args.cell)] + files + [f"{top}.sv"]
            sby, depth, timeout, solver = sby_file(unit, unit_settings, top, files, defaults)
            with open(os.path.join(args.out, f"gate_{unit}.sby"), "w") as handle:
                handle.write(sby)
            with open(os.path.join(args.out, f"gate_{unit}.registers"), "w") as handle:
                handle.write(f"# register paths of release 1.1 {unit}, written by flow/gate_proof.py\n")
                for path, reset_flag in registers:
                    handle.write(f"{path}\t{'reset' if reset_flag else 'no reset'}\n")
            resets = sum(1 for _, flag in registers if flag)
            outputs = sum(1 for p in old_modules[unit].ports if p.direction == "output")
            print(f"{unit}: {len(registers)} register paths ({resets} with reset), {outputs} outputs, "
                  f"{len(gates)} clock gates in release 1.3, {len(wiring)} top-level connections checked, "
                  f"{'changed' if f'{unit}.sv' in changed else 'unchanged'}; {solver}, depth {depth}")
            plans.append((unit, depth, timeout, solver))
    except (Unusable, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"gate_proof: {error}", file=sys.stderr)
        return 2

    if args.prepare_only:
        return 0

    jobs = [(unit, task, timeout) for unit, _, timeout, _ in plans for task in TASKS]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_sby, args.out, unit, task, timeout): (unit, task)
                   for unit, task, timeout in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    failed = 0
    rows = []
    for unit, depth, _, solver in plans:
        for task in TASKS:
            status, seconds, note = results[(unit, task)]
            if status != "PASS":
                failed += 1
            rows.append(f"{unit:22s} {task:6s} {status:8s} {solver:6s} "
                        f"{ {'prove': depth, 'scan': SCAN_DEPTH, 'cover': COVER_DEPTH}[task]:>5} {seconds:9.1f}  {note}")
    header = f"{'unit':22s} {'task':6s} {'status':8s} {'solver':6s} {'depth':>5} {'seconds':>9}  note"
    table = "\n".join(([args.label] if args.label else []) + [header] + rows)
    print(table)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(table + "\n")
    if failed:
        print(f"gate_proof: {failed} of {len(jobs)} tasks did not end in a proof", file=sys.stderr)
        return 1
    print(f"gate_proof: {len(jobs)} tasks proved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
