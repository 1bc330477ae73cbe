#!/usr/bin/env python3
# ============================================================================
# test_equiv.py : release 1.7, test logic off, against release 1.6
# ============================================================================
"""Builds and runs a sequential equivalence proof of two RTL trees of the
block, release 1.6 (--r16) and release 1.7 (--r17), with the inputs held
and constrained as the proof's settings (formal/test_equiv/settings.toml)
say.

Steps:
  1. Compare the trees file by file. Every top-level instance whose module,
     and every module below it, is the same text in both trees is a box: its
     module becomes a stub whose outputs the harness drives and whose inputs
     it reads. Both releases' boxes of one instance get the same outputs, and
     their inputs must be equal in every step (a compare point). Every
     changed or new file must lie outside the boxes.
  2. Each SRAM macro becomes a module of its name and ports that selects each
     input of a port by the port's BIST_EN, as the kit's simulation model
     does (clock included), and passes the selected inputs to a box NAME_core
     compared like the others. DLY is passed as it is and DOUT comes from the
     box. The ports are read from the kit's Verilog model.
  3. Copy both trees with every module renamed (r16_, r17_) and list every
     register outside the boxes. A release 1.6 register without a release 1.7
     register of the same path stops the script.
  4. Write a harness that runs both releases on the same inputs, with the
     domain clocks as gated copies of one clock, so that either domain, both
     or neither takes an edge in a step. It asserts that every release 1.6
     register equals its release 1.7 counterpart, every output and every box
     input is equal, every new register with a reset holds 0 (but those the
     settings leave free, with a reason) and the settings' lemmas hold. It
     assumes the settings' input constraints, both internal resets in the
     first step and equal power-up values of the registers without reset
     that both releases have.
  5. Write a SymbiYosys file with a prove task (k-induction) and a cover task
     (the settings' covers, reached from the reset under the same
     assumptions), run both and print a table of results.

Exit status 0 means that the proof and every cover passed, 1 that a task
failed, timed out or ended undecided, 2 that the proof could not be
prepared. With --expect-failure, 0 means that the prove task failed with a
counterexample from the reset, 1 anything else."""

import argparse
import concurrent.futures
import filecmp
import fnmatch
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_proof  # noqa: E402
from gate_proof import Unusable  # noqa: E402

TASKS = ("prove", "cover")
HARNESS = "test_equiv"


# ----------------------------------------------------------------------------
# Source text
# ----------------------------------------------------------------------------
def blank_comments(text):
    """The text with every comment replaced by spaces, so offsets stay."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group())
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.DOTALL)


def module_header(text, name):
    """The text of module name from 'module' to the ';' after its ports."""
    plain = blank_comments(text)
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b", plain)
    if match is None:
        raise Unusable(f"no module {name}")
    depth = 0
    seen_paren = False
    for index in range(match.end(), len(plain)):
        character = plain[index]
        if character == "(":
            depth += 1
            seen_paren = True
        elif character == ")":
            depth -= 1
        elif character == ";" and depth == 0 and seen_paren:
            return plain[match.start():index + 1]
    raise Unusable(f"{name}: no end of the module header")


def preprocess(text, defined, origin):
    """The text with the lines that the conditional directives leave out
    blanked, for the given defined names. Other directives stop the script,
    but for `timescale and `default_nettype, which are blanked."""
    result = []
    stack = []
    for number, line in enumerate(text.split("\n"), 1):
        words = line.split()
        active = all(taking for taking, _ in stack)
        if words and words[0] in ("`ifdef", "`ifndef"):
            if len(words) < 2:
                raise Unusable(f"{origin}:{number}: {words[0]} without a name")
            taking = (words[1] in defined) == (words[0] == "`ifdef")
            stack.append((taking, taking))
            result.append("")
        elif words and words[0] == "`else":
            if not stack:
                raise Unusable(f"{origin}:{number}: `else without `ifdef")
            _, taken = stack.pop()
            stack.append((not taken, True))
            result.append("")
        elif words and words[0] == "`endif":
            if not stack:
                raise Unusable(f"{origin}:{number}: `endif without `ifdef")
            stack.pop()
            result.append("")
        elif words and words[0].startswith("`") and active:
            if words[0] not in ("`timescale", "`default_nettype"):
                raise Unusable(f"{origin}:{number}: directive {words[0]} is not read by this script")
            result.append("")
        else:
            result.append(line if active else "")
    if stack:
        raise Unusable(f"{origin}: `ifdef without `endif")
    return "\n".join(result)


def preprocessed_copy(source, target, defined):
    os.makedirs(target, exist_ok=True)
    for name in sorted(os.listdir(source)):
        if name.endswith(".sv"):
            text = open(os.path.join(source, name)).read()
            with open(os.path.join(target, name), "w") as handle:
                handle.write(preprocess(text, defined, name))


def typedef_names(folder):
    names = set()
    for file_name in os.listdir(folder):
        if file_name.endswith(".sv"):
            text = blank_comments(open(os.path.join(folder, file_name)).read())
            names.update(re.findall(r"\btypedef\b[^;]*?\}\s*(\w+)\s*;", text, re.DOTALL))
    return names


def kind_of(port_kind):
    """A declaration type for a copy of a port: 'logic' and its dimensions."""
    kind = port_kind.replace("wire", "logic")
    return kind if kind.startswith("logic") else "logic " + kind


# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
def subtree_files(tree, name, seen=None):
    """The files of module name and of every module below it, found by the
    instances in the text, so that modules the parser does not read (such as
    generate loops to a parameter) can be boxes."""
    seen = set() if seen is None else seen
    path, _, _ = tree.sources[name]
    files = [os.path.basename(path)]
    seen.add(name)
    text = blank_comments(open(path).read())
    body = text[re.search(r"\bmodule\s+" + re.escape(name) + r"\b", text).start():]
    body = body[:body.index("endmodule")]
    for other in tree.sources:
        if other not in seen and re.search(r"^\s*" + re.escape(other) + r"\s*(?:#\s*\(|[A-Za-z_]\w*\s*\()", body,
                                           re.MULTILINE):
            for file_name in subtree_files(tree, other, seen):
                if file_name not in files:
                    files.append(file_name)
    return files


def boxes_of(tree16, tree17, top, folder16, folder17, keep):
    """Top-level instances of unchanged subtrees: [(instance, module)]."""
    top16 = tree16[top]
    top17 = tree17[top]
    instances16 = {instance: module for scope, instance, module in top16.instances if not scope}
    result = []
    for scope, instance, module in top17.instances:
        if scope or module not in tree17 or module in keep:
            continue
        if instances16.get(instance) != module or module not in tree16:
            continue
        files = set(subtree_files(tree17, module)) | set(subtree_files(tree16, module))
        if all(os.path.isfile(os.path.join(folder16, name)) and os.path.isfile(os.path.join(folder17, name))
               and filecmp.cmp(os.path.join(folder16, name), os.path.join(folder17, name), shallow=False)
               for name in files):
            result.append((instance, module))
    return result


def registers(tree, name, skip, scope_path=()):
    """Every register path below module name, as (path, reset), leaving out
    the subtrees of the modules in skip."""
    module = tree[name]
    result = []
    seen = set()
    port_names = {port.name for port in module.ports}
    for register in module.registers:
        scope = register.scope
        while (scope, register.name) not in module.declarations and scope:
            scope = scope[:-1]
        if (scope, register.name) in module.declarations:
            elements = module.declarations[(scope, register.name)]
        elif register.name in port_names:
            elements = None
        else:
            raise Unusable(f"{module.name}: register '{register.name}' is not declared")
        for prefix in gate_proof.expand(scope_path + scope):
            base = prefix + register.name
            for path in ([base] if elements is None else [f"{base}[{i}]" for i in range(elements)]):
                if path not in seen:
                    seen.add(path)
                    result.append((path, register.reset))
    for scope, instance, module_name in module.instances:
        if module_name in tree and module_name not in skip:
            for prefix in gate_proof.expand(scope_path + scope):
                for path, reset in registers(tree, module_name, skip):
                    result.append((prefix + instance + "." + path, reset))
    return result


def macro_instances(tree, name, macros, skip, scope_path=()):
    """Paths and macro names of every SRAM macro below module name."""
    result = []
    for scope, instance, module_name in tree[name].instances:
        for prefix in gate_proof.expand(scope_path + scope):
            if module_name in macros:
                result.append((prefix + instance, module_name))
            elif module_name in tree and module_name not in skip:
                result.extend((prefix + instance + "." + path, macro)
                              for path, macro in macro_instances(tree, module_name, macros, skip))
    return result


# ----------------------------------------------------------------------------
# Stubs
# ----------------------------------------------------------------------------
def stub_text(header, ports, origin):
    """A module with the header given whose inputs are copied to seen_NAME
    and whose outputs are driven from free_NAME, which the harness drives."""
    lines = [f"// Box of {origin}, written by flow/test_equiv.py; do not edit.", header, ""]
    for port in ports:
        if port.direction == "input":
            lines.append(f"  {kind_of(port.kind)} seen_{port.name};")
            lines.append(f"  assign seen_{port.name} = {port.name};")
        elif port.direction == "output":
            lines.append(f"  {kind_of(port.kind)} free_{port.name};")
            lines.append(f"  assign {port.name} = free_{port.name};")
        else:
            raise Unusable(f"{origin}: port {port.name} is neither input nor output")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class MacroPort:
    def __init__(self, direction, width, name):
        self.direction = direction
        self.width = width
        self.name = name
        self.kind = f"logic [{width - 1}:0]" if width > 1 else "logic"


def macro_ports(path, macro):
    text = blank_comments(open(path).read())
    header = re.search(r"\bmodule\s+" + re.escape(macro) + r"\s*\((.*?)\)\s*;", text, re.DOTALL)
    if header is None:
        raise Unusable(f"{path}: no module {macro}")
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    body = text[header.end():text.index("endmodule", header.end())]
    declared = {}
    for match in re.finditer(r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)\s*;", body):
        direction, high, low, name = match.groups()
        if low is not None and int(low) != 0:
            raise Unusable(f"{macro}.{name}: range does not end at 0")
        declared[name] = MacroPort(direction, int(high) + 1 if high is not None else 1, name)
    missing = [name for name in names if name not in declared]
    if missing:
        raise Unusable(f"{macro}: no declaration of {', '.join(missing)}")
    return [declared[name] for name in names]


SELECTED = ("CLK", "MEN", "WEN", "REN", "ADDR", "DIN", "BM")


def macro_text(macro, ports):
    """The selecting module of a macro and its core box."""
    by_name = {port.name: port for port in ports}
    letters = sorted({port.name.split("_")[0] for port in ports})
    core = []
    used = set()
    assigns = []
    for letter in letters:
        enable = f"{letter}_BIST_EN"
        if enable not in by_name:
            raise Unusable(f"{macro}: no {enable}")
        used.add(enable)
        for pin in SELECTED:
            functional = by_name.get(f"{letter}_{pin}")
            bist = by_name.get(f"{letter}_BIST_{pin}")
            if functional is None or bist is None or functional.width != bist.width:
                raise Unusable(f"{macro}: {letter}_{pin} and {letter}_BIST_{pin} do not pair")
            used.update((functional.name, bist.name))
            assigns.append(f"  assign selected_{functional.name} = {enable} ? {bist.name} : {functional.name};")
            core.append((MacroPort("input", functional.width, functional.name), f"selected_{functional.name}"))
        for pin, direction in (("DLY", "input"), ("DOUT", "output")):
            port = by_name.get(f"{letter}_{pin}")
            if port is None or port.direction != direction:
                raise Unusable(f"{macro}: no {direction} {letter}_{pin}")
            used.add(port.name)
            core.append((port, port.name))
    unused = [port.name for port in ports if port.name not in used]
    if unused:
        raise Unusable(f"{macro}: pins {', '.join(unused)} have no rule")

    lines = [f"// {macro} at its selected pins, written by flow/test_equiv.py; do not edit.",
             f"module {macro} ("]
    lines.append(",\n".join(f"  {port.direction} {port.kind} {port.name}" for port in ports))
    lines.append(");")
    lines.append("")
    for port, net in core:
        if net != port.name:
            lines.append(f"  {port.kind} {net};")
    lines.extend(assigns)
    lines.append("")
    lines.append(f"  {macro}_core u_core (")
    lines.append(",\n".join(f"    .{port.name} ({net})" for port, net in core))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    selecting = "\n".join(lines) + "\n"
    header = (f"module {macro}_core (\n"
              + ",\n".join(f"  {port.direction} {port.kind} {port.name}" for port, _ in core) + "\n);")
    return selecting, stub_text(header, [port for port, _ in core], f"the core of {macro}"), \
        [port for port, _ in core]


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------
def label(text):
    return re.sub(r"\W+", "_", text).strip("_")


def matches(path, patterns):
    return next((pattern for pattern in patterns if fnmatch.fnmatchcase(path, pattern)), None)


def harness_text(settings, top_ports, boxes, pairs, news, lemmas, covers):
    """boxes: [(path, ports)], pairs: [(path, reset)], news: [(path, reset)]"""
    proof = settings["proof"]
    clocks = proof["clocks"]
    constants = proof["constants"]
    free = settings.get("free", {})
    lines = []
    out = lines.append
    out("// " + "=" * 76)
    out(f"// {HARNESS}.sv : release 1.6 and release 1.7 side by side")
    out("// " + "=" * 76)
    out("// Written by flow/test_equiv.py from the two RTL trees and")
    out("// formal/test_equiv/settings.toml; do not edit.")
    out(f"module {HARNESS} (")
    inputs = ["  input  logic clock"]
    inputs += [f"  input  logic {tick}" for tick in clocks.values()]
    for port in top_ports:
        if port.direction == "input" and port.name not in clocks and port.name not in constants:
            inputs.append(f"  input  {kind_of(port.kind)} {port.name}")
    for path, ports in boxes:
        for port in ports:
            if port.direction == "output":
                inputs.append(f"  input  {kind_of(port.kind)} box_{label(path)}_{port.name}")
    out(",\n".join(inputs))
    out(");")
    out("")
    out("  // " + "-" * 74)
    out("  // Clocks and held inputs")
    out("  // " + "-" * 74)
    out("  // Each domain clock is a gated copy of one clock, so in each step")
    out("  // either domain, both or neither take an edge.")
    for name in list(clocks) + list(constants):
        out(f"  logic {name};")
    out("")
    for name, tick in clocks.items():
        out(f"  sg13g2_slgcp_1 u_{name} (.GCLK ({name}), .GATE ({tick}), .CLK (clock), .SCE (1'b0));")
    for name, value in constants.items():
        out(f"  assign {name} = {value};")
    out("")
    for port in top_ports:
        if port.direction == "output":
            out(f"  {kind_of(port.kind)} r16_{port.name};")
            out(f"  {kind_of(port.kind)} r17_{port.name};")
    out("")
    for release in ("r16", "r17"):
        out(f"  {release}_{proof['top']} u_{release} (")
        connections = []
        for port in top_ports:
            if port.direction == "output":
                connections.append(f"    .{port.name} ({release}_{port.name})")
            else:
                connections.append(f"    .{port.name} ({port.name})")
        out(",\n".join(connections))
        out("  );")
        out("")
    out("  // " + "-" * 74)
    out("  // Boxes: both releases get the same outputs")
    out("  // " + "-" * 74)
    for path, ports in boxes:
        for port in ports:
            if port.direction == "output":
                for release in ("r16", "r17"):
                    out(f"  assign u_{release}.{path}.free_{port.name} = box_{label(path)}_{port.name};")
    out("")
    out("  // " + "-" * 74)
    out("  // Start")
    out("  // " + "-" * 74)
    out("  logic started_q = 1'b0;")
    out("")
    out("  always_ff @(posedge clock)")
    out("    started_q <= 1'b1;")
    out("")
    out("  always_comb begin")
    for number, text in enumerate(proof.get("assume", []), 1):
        out(f"    input_{number} : assume ({text});")
    out("    if (!started_q) begin")
    for path in proof["initial_reset"]:
        box, port = path.rsplit(".", 1)
        out(f"      reset_{label(path)} : assume (!box_{label(box)}_{port});")
    for path, reset in pairs:
        if not reset:
            out(f"      init_{label(path)} : assume (u_r16.{path} == u_r17.{path});")
    out("    end")
    out("  end")
    out("")
    out("  // " + "-" * 74)
    out(f"  // Properties: {len(pairs)} register pairs, {len(news)} new registers, "
        f"{sum(1 for p in top_ports if p.direction == 'output')} outputs, {len(boxes)} boxes")
    out("  // " + "-" * 74)
    out("  always_comb begin")
    out("`ifndef TEST_EQUIV_COVER")
    for port in top_ports:
        if port.direction == "output":
            out(f"    out_{port.name} : assert (r16_{port.name} == r17_{port.name});")
    for path, ports in boxes:
        for port in ports:
            if port.direction == "input":
                out(f"    box_{label(path)}_{port.name} : assert "
                    f"(u_r16.{path}.seen_{port.name} == u_r17.{path}.seen_{port.name});")
    for path, _ in pairs:
        out(f"    reg_{label(path)} : assert (u_r16.{path} == u_r17.{path});")
    for path, reset in news:
        if matches(path, free) is None:
            out(f"    new_{label(path)} : assert (u_r17.{path} == '0);")
    for name, text in lemmas:
        out(f"    lemma_{name} : assert ({text});")
    out("`else")
    for name, text in covers:
        out(f"    cover_{name} : cover ({text});")
    out("`endif")
    out("  end")
    out("")
    out("endmodule")
    return "\n".join(lines) + "\n"


def sby_text(settings, files):
    proof = settings["proof"]
    defines = "".join(f"-D {name} " for name in proof.get("defines", []))
    lines = [
        "# " + "=" * 76,
        f"# {HARNESS}.sby : release 1.7, test logic off, against release 1.6",
        "# " + "=" * 76,
        "# Written by flow/test_equiv.py; do not edit.",
        "[tasks]",
        "prove",
        "cover",
        "",
        "[options]",
        "prove: mode prove",
        f"prove: depth {proof['depth']}",
        "cover: mode cover",
        f"cover: depth {proof['cover_depth']}",
        f"timeout {proof['timeout']}",
        "",
        "[engines]",
        f"smtbmc {proof['solver']}",
        "",
        "[script]",
        f"prove: read_slang {defines}--top {HARNESS} " + " ".join(os.path.basename(path) for path in files),
        f"cover: read_slang {defines}-D TEST_EQUIV_COVER --top {HARNESS} "
        + " ".join(os.path.basename(path) for path in files),
        f"prep -top {HARNESS}",
        "flatten",
        "select -assert-none t:$mem t:$mem_v2 t:$memrd t:$memrd_v2 t:$memwr t:$memwr_v2",
        "# Each clock gate cell is a latch transparent while the clock is low and",
        "# an AND with the clock. The first pass turns each register behind a gate",
        "# of the design into an enabled register on its domain clock, the second",
        "# one each register on a domain clock into an enabled register on the",
        "# harness clock, with the domain's step as a further enable.",
        "formalff -declockgate",
        "opt_expr -mux_undef",
        "opt_clean",
        "formalff -declockgate",
        "opt_expr -mux_undef",
        "opt_clean",
        "# No latch may remain, and every register is clocked by the harness's clock.",
        "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$sr t:$_DLATCH_* t:$_DLATCHSR_*",
        "select -set registers t:$*dff*",
        "select -assert-none @registers %x:+[CLK] @registers %d w:clock %d",
        "# The register list of the prove task's model, which the script checks",
        "# against the registers that the properties name",
        "prove: select -write ../model/registers.txt @registers",
        "",
        "[files]",
    ]
    lines.extend(files)
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def unnamed_registers(folder):
    """Registers of the prove task's model that the harness does not name,
    or None if the list is missing. A register split into its elements
    counts by the name of the whole."""
    path = os.path.join(folder, f"{HARNESS}_prove", "model", "registers.txt")
    if not os.path.exists(path):
        return None
    named = set(open(os.path.join(folder, f"{HARNESS}.named")).read().split())
    unnamed = []
    for line in open(path).read().split():
        name = line.split("/", 1)[-1]
        name = name[len("$driver$"):] if name.startswith("$driver$") else name
        if name not in named and re.sub(r"\[\d+\]$", "", name) not in named:
            unnamed.append(name)
    return unnamed


def run_task(folder, task, timeout):
    work = os.path.join(folder, f"{HARNESS}_{task}")
    shutil.rmtree(work, ignore_errors=True)
    log_path = os.path.join(folder, f"{task}.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sby", "-f", "-d", f"{HARNESS}_{task}", f"{HARNESS}.sby", task], cwd=folder,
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
    elif status == "PASS" and task == "prove" and "successful proof by k-induction" not in text:
        status = "UNKNOWN"
    note = ""
    if task == "prove" and status == "PASS":
        unnamed = unnamed_registers(folder)
        if unnamed is None or unnamed:
            return "ERROR", seconds, ("no register list" if unnamed is None else
                                      f"registers outside the properties: {', '.join(unnamed[:4])}")
    steps = [int(step) for step in re.findall(r"Trying induction in step (\d+)", text)]
    failed = sorted(set(re.findall(r"failed assertion \S+?\.(\S+) at", text)))
    unreached = re.findall(r"summary: +unreached cover statement \S+?\.(\S+)", text)
    if task == "cover":
        reached = len(re.findall(r"summary: +reached cover statement", text))
        note = f"{reached} covers reached"
        if unreached:
            note += f", unreached: {', '.join(unreached[:4])}{' ...' if len(unreached) > 4 else ''}"
    elif status == "PASS" and steps:
        note = f"induction length {steps[0] - steps[-1]}"
    elif failed:
        kind = "base case" if "counterexample trace [basecase]" in text else "induction"
        note = f"{kind} fails: {', '.join(failed[:4])}{' ...' if len(failed) > 4 else ''}"
    elif status in ("TIMEOUT", "ERROR"):
        errors = re.findall(r"(?:ERROR|error): (.*)", text)
        note = errors[0][:100] if errors else ""
    return status, seconds, note


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--r16", required=True, help="release 1.6 RTL folder")
    parser.add_argument("--r17", required=True, help="release 1.7 RTL folder")
    parser.add_argument("--settings", required=True, help="the proof's settings (TOML)")
    parser.add_argument("--cell", required=True, help="formal model of the clock gate cell")
    parser.add_argument("--sram-models", required=True, help="folder of the kit's Verilog models of the SRAMs")
    parser.add_argument("--out", required=True, help="run folder (emptied)")
    parser.add_argument("--tasks", nargs="*", default=list(TASKS), choices=TASKS)
    parser.add_argument("--prepare-only", action="store_true")
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass only when the prove task fails with a counterexample from the reset")
    parser.add_argument("--label", default="", help="first line of the summary, e.g. the patches' checksums")
    args = parser.parse_args()

    try:
        settings = tomllib.load(open(args.settings, "rb"))
        proof = settings["proof"]
        top = proof["top"]
        for path in (args.r16, args.r17, args.sram_models):
            if not os.path.isdir(path):
                raise Unusable(f"{path}: no such folder")
        if not os.path.isfile(args.cell):
            raise Unusable(f"{args.cell}: no such file")

        names = sorted(set(os.listdir(args.r16)) | set(os.listdir(args.r17)))
        changed = [name for name in names
                   if not (os.path.isfile(os.path.join(args.r16, name)) and os.path.isfile(os.path.join(args.r17, name))
                           and filecmp.cmp(os.path.join(args.r16, name), os.path.join(args.r17, name), shallow=False))]
        if not changed:
            raise Unusable("the two trees are the same")

        # The trees are read as synthesis reads them
        defined = set(proof.get("defines", []))
        shutil.rmtree(args.out, ignore_errors=True)
        read16 = os.path.join(args.out, "read", "r16")
        read17 = os.path.join(args.out, "read", "r17")
        preprocessed_copy(args.r16, read16, defined)
        preprocessed_copy(args.r17, read17, defined)
        gate_proof.Parser.DECLARATION = set(gate_proof.Parser.DECLARATION) | typedef_names(read16) \
            | typedef_names(read17)
        tree16 = gate_proof.Tree(read16)
        tree17 = gate_proof.Tree(read17)
        if top not in tree16 or top not in tree17:
            raise Unusable(f"{top}: not defined in both trees")
        ports16 = [(p.direction, p.kind, p.name) for p in tree16[top].ports]
        ports17 = [(p.direction, p.kind, p.name) for p in tree17[top].ports]
        if ports16 != ports17:
            raise Unusable(f"{top}: the ports differ between the releases")
        top_ports = tree17[top].ports
        for name in list(proof["clocks"]) + list(proof["constants"]):
            if name not in {port.name for port in top_ports if port.direction == "input"}:
                raise Unusable(f"{name}: not an input of {top}")

        boxes = boxes_of(tree16, tree17, top, args.r16, args.r17, set(settings.get("keep", [])))
        boxed = {module for _, module in boxes}
        box_files = {name for module in boxed for name in subtree_files(tree17, module)}
        inside = sorted(set(changed) & box_files)
        if inside:
            raise Unusable(f"changed files inside a box: {', '.join(inside)}")

        # registers
        pairs16 = registers(tree16, top, boxed)
        pairs17 = registers(tree17, top, boxed)
        paths17 = {path for path, _ in pairs17}
        lacking = [path for path, _ in pairs16 if path not in paths17]
        if lacking:
            raise Unusable(f"release 1.7 lacks the registers {', '.join(lacking[:5])}")
        reset17 = dict(pairs17)
        for path, reset in pairs16:
            if reset17[path] != reset:
                raise Unusable(f"{path}: has a reset in one release only")
        paths16 = {path for path, _ in pairs16}
        news = [(path, reset) for path, reset in pairs17 if path not in paths16]
        free = settings.get("free", {})
        for pattern in free:
            if not any(fnmatch.fnmatchcase(path, pattern) for path, _ in news):
                raise Unusable(f"free register pattern '{pattern}' matches no new register")
        for path, reset in news:
            if not reset and matches(path, free) is None:
                raise Unusable(f"{path}: a new register without reset needs a free entry and a lemma")

        # macros
        macro_names = proof["macros"]
        macros16 = macro_instances(tree16, top, set(macro_names), boxed)
        macros17 = macro_instances(tree17, top, set(macro_names), boxed)
        if sorted(macros16) != sorted(macros17):
            raise Unusable("the SRAM macro instances differ between the releases")

        # files
        gate_proof.prefixed_copy(args.r16, os.path.join(args.out, "r16"), "r16_")
        gate_proof.prefixed_copy(args.r17, os.path.join(args.out, "r17"), "r17_")
        box_list = []
        for release, tree, folder in (("r16", tree16, args.r16), ("r17", tree17, args.r17)):
            for instance, module in boxes:
                text = open(os.path.join(folder, os.path.basename(tree[module].path))).read()
                text = preprocess(text, defined, module)
                header = module_header(text, module).replace(f"module {module}", f"module {release}_{module}", 1)
                target = os.path.join(args.out, release, f"{release}_{os.path.basename(tree[module].path)}")
                with open(target, "w") as handle:
                    handle.write(stub_text(header, tree[module].ports, f"{module} of {release}"))
        for instance, module in boxes:
            box_list.append((instance, tree17[module].ports))
        macro_files = []
        for macro in macro_names:
            selecting, core, core_ports = macro_text(macro, macro_ports(
                os.path.join(args.sram_models, f"{macro}.v"), macro))
            for text, name in ((selecting, f"{macro}.sv"), (core, f"{macro}_core.sv")):
                with open(os.path.join(args.out, name), "w") as handle:
                    handle.write(text)
                macro_files.append(name)
            for path, name in macros17:
                if name == macro:
                    box_list.append((f"{path}.u_core", core_ports))
        shutil.copy(args.cell, os.path.join(args.out, os.path.basename(args.cell)))

        lemmas = list(settings.get("lemmas", {}).items())
        covers = list(settings.get("covers", {}).items())
        with open(os.path.join(args.out, f"{HARNESS}.sv"), "w") as handle:
            handle.write(harness_text(settings, top_ports, box_list, pairs16, news, lemmas, covers))
        with open(os.path.join(args.out, f"{HARNESS}.registers"), "w") as handle:
            handle.write("# register paths outside the boxes, written by flow/test_equiv.py\n")
            for path, reset in pairs16:
                handle.write(f"pair\t{path}\t{'reset' if reset else 'no reset'}\n")
            for path, reset in news:
                entry = matches(path, free)
                handle.write(f"new\t{path}\t{'reset' if reset else 'no reset'}\t"
                             f"{'free: ' + free[entry] if entry else 'holds 0'}\n")
        sources = [os.path.basename(args.cell)] + macro_files
        sources += [os.path.join("r16", name) for name in sorted(os.listdir(os.path.join(args.out, "r16")))]
        sources += [os.path.join("r17", name) for name in sorted(os.listdir(os.path.join(args.out, "r17")))]
        sources.append(f"{HARNESS}.sv")
        with open(os.path.join(args.out, f"{HARNESS}.sby"), "w") as handle:
            handle.write(sby_text(settings, sources))
        with open(os.path.join(args.out, f"{HARNESS}.named"), "w") as handle:
            names = [f"u_r16.{path}" for path, _ in pairs16] + [f"u_r17.{path}" for path, _ in pairs16]
            names += [f"u_r17.{path}" for path, _ in news] + ["started_q"]
            handle.write("\n".join(names) + "\n")

        print(f"changed files: {', '.join(changed)}")
        print(f"boxes: {', '.join(f'{i} ({m})' for i, m in boxes)}; SRAM cores: {len(macros17)}")
        print(f"register paths: {len(pairs16)} pairs ({sum(1 for _, r in pairs16 if not r)} without reset), "
              f"{len(news)} new ({sum(1 for p, _ in news if matches(p, free))} free); "
              f"{len(lemmas)} lemmas, {len(covers)} covers")
    except (Unusable, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"test_equiv: {error}", file=sys.stderr)
        return 2

    if args.prepare_only:
        return 0

    rows = []
    failed = 0
    refuted = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.tasks)) as pool:
        results = dict(zip(args.tasks, pool.map(lambda task: run_task(args.out, task, proof["timeout"]), args.tasks)))
    for task in args.tasks:
        depth = proof["depth"] if task == "prove" else proof["cover_depth"]
        status, seconds, note = results[task]
        if status != "PASS":
            failed += 1
        if task == "prove" and status == "FAIL" and note.startswith("base case"):
            refuted = True
        rows.append(f"{task:6s} {status:8s} {proof['solver']:6s} {depth:>5} {seconds:9.1f}  {note}")
    header = f"{'task':6s} {'status':8s} {'solver':6s} {'depth':>5} {'seconds':>9}  note"
    table = "\n".join(([args.label] if args.label else []) + [header] + rows)
    print(table)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(table + "\n")
    if args.expect_failure:
        if refuted:
            print("test_equiv: the proof fails on this input, as it must")
            return 0
        print("test_equiv: the proof did not fail with a counterexample from the reset on this input", file=sys.stderr)
        return 1
    if failed:
        print(f"test_equiv: {failed} of {len(args.tasks)} tasks did not pass", file=sys.stderr)
        return 1
    print(f"test_equiv: {len(args.tasks)} tasks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
