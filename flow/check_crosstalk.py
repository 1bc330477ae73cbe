#!/usr/bin/env python3
# ============================================================================
# check_crosstalk.py : coupling bounds on setup, hold and glitches
# ============================================================================
"""Extracts a final layout with its coupling capacitances kept and bounds
the effect of that coupling on timing and on quiet nets.

Setup: slow corner, maximum RC (all capacitance x1.12), every coupling
capacitance counted twice. Hold: fast corner, minimum RC (x0.88), coupling
counted zero times. Both in every mode, with the constraints' uncertainties
and derates and propagated clocks. A bound fails where its worst slack is
negative.

Glitches: on every net of the clock networks, the domain resets from their
synchronizers to the reset pins, the scan_en and test_mode trees and the
data inputs of the synchronizers' first stages, the peak coupled noise with
the driver holding the net, summed over all aggressors switching at once at
their fastest, against the smallest noise margin of the net's receivers.

The open timer's read_spef counted each coupling capacitance once for
every -coupling_reduction_factor other than zero (0.5, 1.5, 2 and 4 gave
the same load on the layout of release 1.0). The check therefore writes the
setup parasitics with every coupling capacitance doubled and the hold
parasitics with none, each read with the default factor, and compares one
net's wire load in the timer with the file's capacitance for factors 0, 1
and 2 and for the rewritten file; any other difference stops the check.

Glitch method, all of it on the side of a larger bound:
* Wire capacitance at maximum RC (x1.12), receiver pins from the
  fast-corner Liberty; Ctotal is ground, coupling and pin capacitance.
* Holding resistance: from the slow-corner Liberty, the weakest drive, the
  steepest slope of output transition against load at the smallest input
  transition, over all arcs of the output, divided by ln((1 - low)/(1 -
  high)) of the library's slew thresholds (ln 4 for 20 to 80%), which is
  the resistance of an RC step with that transition. The falling
  transition gives the pull-down that holds a net low, the rising one the
  pull-up. The net's total wire resistance is added. An input port is
  driven by the constraints' driving cell.
* Aggressor ramp: the fastest slew at its driver in the fast-corner
  sessions (minimum RC, no coupling), over both modes, taken as the whole
  ramp although it measures only 20 to 80% of it. A tie cell does not
  switch; a driver without a timed slew gets the smallest entry of its
  Liberty transition tables.
* Every aggressor switches at once and in the same direction, without
  timing windows. A net held low is compared with the receivers' low-side
  margin, one held high with the high-side margin.
* Macro inputs: the kit gives no transistor model of the SRAMs' input
  stages, so a macro pin that the margin file does not list takes the
  smallest low and high margins of the file's standard-cell rows (option
  --macro-margin).

Exit status 0 passes, 1 fails, 2 means the check could not run."""

import argparse
import collections
import concurrent.futures
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time

NUMBER = r"-?[0-9.]+(e[-+]?[0-9]+)?"
MAX_RC = 1.12
MIN_RC = 0.88
SETUP_COUPLING = 2.0
HOLD_COUPLING = 0.0
CLASSES = ("clock", "reset", "test", "sync")
CLASS_TITLES = {"clock": "clock tree nets", "reset": "domain resets", "test": "scan_en and test_mode trees",
                "sync": "synchronizer first-stage inputs"}
SIGNOFF_CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Parasitics:
    """Ground and coupling capacitance, resistance and connections of every
    net of a SPEF, in the file's units"""

    def __init__(self, path):
        self.path = path
        self.names = {}
        self.c_unit = None
        self.nets = {}
        self.pin_net = {}
        self.read()

    def read(self):
        section = None
        net = None
        with open(self.path) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    words = line.split()
                    scale = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
                    if scale is None:
                        raise CannotRun(f"{self.path}: capacitance unit {words[2]}")
                    self.c_unit = float(words[1]) * scale
                elif line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif line.startswith("*D_NET"):
                    words = line.split()
                    net = {"name": self.resolve(words[1]), "ground": 0.0, "coupling": [], "res": 0.0,
                           "drivers": [], "loads": [], "total": float(words[2])}
                    self.nets[net["name"]] = net
                    section = None
                elif line.startswith("*CONN"):
                    section = "conn"
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    section = None
                    net = None
                elif section == "names":
                    words = line.split()
                    if len(words) == 2:
                        self.names[words[0]] = unescape(words[1])
                elif section == "conn":
                    words = line.split()
                    if len(words) < 3:
                        continue
                    node = self.node(words[1])
                    master = words[words.index("*D") + 1] if "*D" in words else None
                    if words[0] == "*P":
                        entry = ("port", node, None)
                        driving = words[2] == "I"
                    else:
                        instance, _, pin = node.rpartition(":")
                        entry = (f"{instance}/{pin}", master, pin)
                        driving = words[2] == "O"
                    (net["drivers"] if driving else net["loads"]).append(entry)
                    self.pin_net[node] = net["name"]
                elif section == "cap":
                    words = line.split()
                    if len(words) == 3:
                        net["ground"] += float(words[2])
                    elif len(words) == 4:
                        net["coupling"].append((self.node(words[1]), self.node(words[2]), float(words[3])))
                elif section == "res":
                    words = line.split()
                    if len(words) == 4:
                        net["res"] += float(words[3])
        if self.c_unit is None or not self.nets:
            raise CannotRun(f"{self.path}: no capacitance unit or no nets")

    def resolve(self, word):
        return self.names.get(word, unescape(word)) if word.startswith("*") else unescape(word)

    def node(self, word):
        head, colon, tail = word.partition(":")
        return self.resolve(head) + (colon + tail if colon else "")

    def owner(self, node):
        """Net of a node: an internal node names its net, a pin is found in the connections"""
        if node in self.pin_net:
            return self.pin_net[node]
        head = node.partition(":")[0]
        if head in self.nets:
            return head
        return None

    def aggressors(self, name):
        """Coupling capacitance to each other net, in the file's units"""
        found = collections.Counter()
        for first, second, value in self.nets[name]["coupling"]:
            other = self.owner(second)
            if other == name:
                other = self.owner(first)
            if other is None:
                raise CannotRun(f"{self.path}: coupling node {second} of {name} belongs to no net")
            found[other] += value
        return found


def rewrite_spef(spef, target, c_unit, coupling_factor, scaled):
    """Copies a SPEF with every capacitance in units of C_UNIT pF and every
    coupling capacitance times the factor; a coupling capacitance of a net
    in 'scaled' is also multiplied by that net's factor"""
    with open(spef.path) as handle, open(target, "w") as out:
        section = None
        net = None
        for line in handle:
            if line.startswith("*C_UNIT"):
                out.write(f"*C_UNIT {c_unit:g} PF\n")
                continue
            if line.startswith("*D_NET"):
                net = spef.resolve(line.split()[1])
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "cap":
                words = line.split()
                if len(words) == 4:
                    factor = coupling_factor
                    if scaled:
                        other = spef.owner(spef.node(words[2]))
                        if other == net:
                            other = spef.owner(spef.node(words[1]))
                        factor *= scaled.get(net, scaled.get(other, 1.0))
                    out.write(f"{words[0]} {words[1]} {words[2]} {float(words[3]) * factor:.6g}\n")
                    continue
            out.write(line)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\w+\[\d+:\d+\]|[{}();:,]|[^\s{}();:,"\\]+')


def liberty_groups(path):
    """Nested groups of a Liberty file as (kind, arguments, attributes, children)"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return attributes, children
            name = token
            position += 1
            if tokens[position] == ":":
                # One value; some kit files leave out the semicolon
                attributes[name] = value(tokens[position + 1])
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner, grandchildren = group()
                    children.append((name, arguments, inner, grandchildren))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, arguments)
            else:
                position += 1
        return attributes, children

    attributes, children = group()
    if not children or children[0][0] != "library":
        raise CannotRun(f"{path}: no library group")
    return children[0]


def numbers(argument):
    return [float(item) for item in re.split(r"[,\s]+", " ".join(argument).strip()) if item]


class Library:
    """Input pin capacitance and holding resistance of output pins"""

    def __init__(self, paths):
        self.pin_cap = {}
        self.holding = {}
        self.fastest = {}
        self.driving = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        _, _, attributes, children = liberty_groups(path)
        low = float(attributes.get("slew_lower_threshold_pct_rise", "20")) / 100
        high = float(attributes.get("slew_upper_threshold_pct_rise", "80")) / 100
        spread = math.log((1 - low) / (1 - high))
        templates = {}
        for kind, arguments, inner, _ in children:
            if kind == "lu_table_template":
                templates[arguments[0]] = inner
        for kind, arguments, inner, grandchildren in children:
            if kind != "cell":
                continue
            cell = arguments[0]
            for pin_kind, pin_arguments, pin_attributes, pin_children in self.pins(grandchildren):
                for pin in pin_arguments:
                    direction = pin_attributes.get("direction")
                    if direction == "input":
                        if "capacitance" in pin_attributes:
                            self.pin_cap[(cell, pin)] = float(pin_attributes["capacitance"])
                    elif direction == "output":
                        self.driving.add(cell)
                        self.output(cell, pin, pin_children, templates, spread)

    @staticmethod
    def pins(children):
        """Pins, those of a bus with the bus's attributes beneath their own"""
        for child in children:
            if child[0] == "pin":
                yield child
            elif child[0] == "bus" or child[0] == "bundle":
                for item in child[3]:
                    if item[0] == "pin":
                        yield item[0], item[1], dict(child[2], **item[2]), item[3]

    def output(self, cell, pin, children, templates, spread):
        slopes = {"rise": [], "fall": []}
        fastest = {"rise": [], "fall": []}
        for kind, _, timing, tables in children:
            if kind != "timing" or timing.get("timing_type", "combinational") in (
                    "three_state_enable", "three_state_disable", "min_pulse_width", "minimum_period"):
                continue
            for table_kind, table_arguments, table, _ in tables:
                side = {"rise_transition": "rise", "fall_transition": "fall"}.get(table_kind)
                if side is None:
                    continue
                template = templates.get(table_arguments[0] if table_arguments else "", {})
                variables = [template.get("variable_1"), template.get("variable_2")]
                index_1 = numbers(table.get("index_1", template.get("index_1", [])))
                index_2 = numbers(table.get("index_2", template.get("index_2", [])))
                values = numbers(table.get("values", []))
                if "total_output_net_capacitance" not in variables or not values:
                    continue
                if variables[0] == "total_output_net_capacitance":
                    loads, slews = index_1, index_2
                    row = [values[i * len(slews)] for i in range(len(loads))]
                else:
                    loads, slews = index_2, index_1
                    row = values[:len(loads)]
                if len(loads) < 2 or len(row) != len(loads):
                    continue
                slope = max((row[i + 1] - row[i]) / (loads[i + 1] - loads[i]) for i in range(len(loads) - 1))
                slopes[side].append(slope / spread)
                fastest[side].append(min(values))
        if slopes["rise"] or slopes["fall"]:
            self.holding[(cell, pin)] = {side: max(items) if items else None for side, items in slopes.items()}
            self.fastest[(cell, pin)] = {side: min(items) if items else None for side, items in fastest.items()}


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------
def run_session(timer, folder, name, environment, timeout):
    log = os.path.join(folder, f"{name}.log")
    start = time.time()
    env = dict(os.environ, **environment)
    with open(log, "w") as handle:
        try:
            status = subprocess.call(shlex.split(timer) + ["flow/crosstalk_timing.tcl"], stdout=handle,
                                     stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{name}: timed out after {timeout} s, see {log}")
    lines = open(log).read().splitlines()
    if status != 0 or "CROSSTALK_DONE" not in lines:
        raise CannotRun(f"{name}: session failed with status {status}, see {log}")
    return lines, time.time() - start


def parse_session(name, lines):
    result = {"probe": {}, "victims": collections.defaultdict(dict), "slews": {}, "unannotated": [],
              "clocks": {}, "paths": [], "sync": [], "reset_sources": {}, "libraries": [], "reset_outside": []}
    for line in lines:
        words = line.split()
        if not words:
            continue
        tag = words[0]
        try:
            if tag == "PROBE":
                result["probe"][words[1]] = None if words[2] == "-" else float(words[2])
            elif tag == "WORST_SLACK":
                result["worst"] = math.inf if words[1] == "INF" else float(words[1])
            elif tag == "TNS":
                result["tns"] = float(words[1])
            elif tag == "WORST_PATH":
                result["paths"].append((words[1], words[2], float(words[3])))
            elif tag == "CLOCK":
                result["clocks"][words[1]] = words[2] == "1"
            elif tag == "UNANNOTATED":
                result["unannotated"].append((words[1], words[2] if len(words) > 2 else ""))
            elif tag == "VICTIM":
                result["victims"][words[1]].setdefault(words[2], words[3])
            elif tag == "UNLOADED_CLOCK_NET":
                result.setdefault("unloaded", set()).add(words[1])
            elif tag == "SYNC_STAGE":
                result["sync"].append(words[2])
            elif tag == "SYNC_WITHOUT_D":
                raise CannotRun(f"{name}: synchronizer stage {words[1]} has no D pin")
            elif tag == "RESET_PINS":
                result["reset_pins"] = int(words[1])
            elif tag == "RESET_OUTSIDE":
                result["reset_outside"].append((words[1], words[2]))
            elif tag == "RESET_SYNCHRONIZER":
                result["reset_sources"][words[1]] = int(words[2])
            elif tag == "SLEW":
                values = [float(item) if re.fullmatch(NUMBER, item) else None for item in words[2:4]]
                result["slews"][words[1]] = values
            elif tag == "LIBERTY":
                result["libraries"].append(words[2])
        except (IndexError, ValueError):
            raise CannotRun(f"{name}: unparsed line '{line}'")
    return result


# ----------------------------------------------------------------------------
# Glitch bounds
# ----------------------------------------------------------------------------
def read_pending(path, level):
    """This check's rows of one level, by item: the figure that starts the reason, its unit and the row's place"""
    rows = {}
    if not path or not os.path.exists(path):
        return rows
    prefix = f"{level}.crosstalk."
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(maxsplit=1)
            if not words or words[0].startswith("#") or not words[0].startswith(prefix):
                continue
            figure = re.match(r"(-?\d+\.\d+) (ns|V)\b", words[1] if len(words) > 1 else "")
            if not figure:
                raise CannotRun(f"{path}:{number}: the reason of {words[0]} does not start with its figure in ns or V")
            rows[words[0][len(prefix):]] = (float(figure.group(1)), figure.group(2), f"{path}:{number}")
    return rows


def read_margins(path):
    margins = {}
    with open(path) as handle:
        header = None
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if header is None:
                header = words
                if header[:4] != ["cell", "pin", "nml_v", "nmh_v"]:
                    raise CannotRun(f"{path}:{number}: header is not cell, pin, nml_v, nmh_v")
                continue
            try:
                margins[(words[0], words[1])] = (float(words[2]), float(words[3]))
            except (IndexError, ValueError):
                raise CannotRun(f"{path}:{number}: unparsed row '{line.strip()}'")
    if not margins:
        raise CannotRun(f"{path}: no margins")
    return margins


def glitch(vdd, resistance, total, aggressors):
    """Peak noise with the driver holding the net: each aggressor a ramp of
    time tr through its coupling capacitance into the net's RC"""
    tau = resistance * total
    peak = 0.0
    for coupling, ramp in aggressors:
        if ramp <= 0 or tau <= 0:
            peak += vdd * coupling / total
        else:
            peak += vdd * coupling / total * (tau / ramp) * (1 - math.exp(-ramp / tau))
    return peak


def driving_cell(sdc_paths):
    """The constraints' driving cell of the inputs, read from the mode file and the files it sources"""
    seen = set()
    queue = list(sdc_paths)
    while queue:
        path = queue.pop()
        if path in seen or not os.path.isfile(path):
            continue
        seen.add(path)
        text = open(path).read()
        match = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)", text)
        if match:
            return match.group(1), match.group(2)
        for source in re.findall(r"source\s+\[file join \[file dirname \[info script\]\] (\S+(?: \S+)*)\]", text):
            queue.append(os.path.join(os.path.dirname(path), *source.split()))
    raise CannotRun("no set_driving_cell in the constraints, so the ports' holding resistance is unknown")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="timer command line that runs a Tcl file")
    parser.add_argument("--def", dest="definition", required=True, help="final DEF of the level")
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--signoff", help="the level's sign-off folder, for its report.json; left out where a "
                                           "layout stage runs the check before any sign-off")
    parser.add_argument("--keep-parasitics", action="store_true",
                        help="keep the setup and hold parasitics in OUT/work for a repair stage")
    parser.add_argument("--level", required=True, help="sign-off configuration name")
    parser.add_argument("--sdc", action="append", required=True, help="constraints of one mode")
    parser.add_argument("--margins", required=True, help="TSV of receiver noise margins: cell, pin, nml_v, nmh_v")
    parser.add_argument("--macro-margin", default="cells",
                        help="margin of a macro input that the margin file lacks: 'cells' for the smallest "
                             "of the file's standard-cell rows, 'none' to require a row, or volts")
    parser.add_argument("--vdd", type=float, default=1.32, help="supply of the fast corner in volts")
    parser.add_argument("--synchronizer", action="append", required=True,
                        help="regular expression of the first-stage flip-flops of the synchronizers")
    parser.add_argument("--reset-synchronizer", action="append", required=True,
                        help="instance name of a reset synchronizer")
    parser.add_argument("--couple", action="append", default=[], metavar="NET=FACTOR",
                        help="multiply one net's coupling capacitances, to see the check fail")
    parser.add_argument("--pending", help="pending list, whose LEVEL.crosstalk.ITEM rows hold known misses")
    parser.add_argument("--out", required=True, help="folder of the report, tables, scripts and logs")
    parser.add_argument("--jobs", type=int, default=4, help="timing sessions at a time")
    parser.add_argument("--timeout", type=int, default=900, help="time limit of each session in seconds")
    args = parser.parse_args()

    started = time.time()
    try:
        outcome = run(args)
    except (CannotRun, OSError) as error:
        print(f"check_crosstalk: {error}", file=sys.stderr)
        return 2
    print(f"check_crosstalk: {time.time() - started:.0f} s")
    return outcome


def run(args):
    for path in (args.definition, args.rules, args.margins, *args.sdc):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CannotRun(f"{path}: missing or empty")
    report_json = os.path.join(args.signoff, "report.json") if args.signoff else None
    if report_json and not os.path.isfile(report_json):
        raise CannotRun(f"{report_json}: missing")
    figures = json.load(open(report_json)).get("figures", {}) if report_json else {}
    scaled_nets = {}
    for item in args.couple:
        net, _, factor = item.rpartition("=")
        try:
            scaled_nets[net] = float(factor)
        except ValueError:
            raise CannotRun(f"--couple {item}: not NET=FACTOR")
    margins = read_margins(args.margins)
    pending = read_pending(args.pending, args.level)
    port_cell = driving_cell(args.sdc)
    os.makedirs(args.out, exist_ok=True)
    work = os.path.join(args.out, "work")
    os.makedirs(work, exist_ok=True)
    times = {}

    # Extraction
    nominal = os.path.join(work, "nominal.spef")
    start = time.time()
    log = os.path.join(work, "extract.log")
    env = dict(os.environ, CROSSTALK_DEF=os.path.abspath(args.definition), CROSSTALK_RULES=args.rules,
               CROSSTALK_SPEF=nominal)
    if os.path.exists(nominal):
        os.remove(nominal)
    with open(log, "w") as handle:
        try:
            status = subprocess.call(shlex.split(args.timer) + ["flow/crosstalk_extract.tcl"], stdout=handle,
                                     stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"extraction timed out, see {log}")
    extract_lines = open(log).read().splitlines()
    if status != 0 or "CROSSTALK_EXTRACT_DONE" not in extract_lines or not os.path.isfile(nominal):
        raise CannotRun(f"extraction failed with status {status}, see {log}")
    cuts = {}
    for line in extract_lines:
        if line.startswith("LAYER_RESISTANCE "):
            _, layer, _, kit = line.split()
            cuts[layer] = float(kit)
    times["extraction"] = time.time() - start

    start = time.time()
    spef = Parasitics(nominal)
    for net in scaled_nets:
        if net not in spef.nets:
            raise CannotRun(f"--couple: net {net} is not in the extraction")
    setup_spef = os.path.join(work, "setup.spef")
    hold_spef = os.path.join(work, "hold.spef")
    max_spef = os.path.join(work, "max.spef")
    rewrite_spef(spef, setup_spef, MAX_RC, SETUP_COUPLING, scaled_nets)
    rewrite_spef(spef, hold_spef, MIN_RC, HOLD_COUPLING, scaled_nets)
    rewrite_spef(spef, max_spef, MAX_RC, 1.0, scaled_nets)
    times["spef"] = time.time() - start

    # Coupling of every net, with the factors of the scaled nets
    aggressors = {}
    for name, net in spef.nets.items():
        found = spef.aggressors(name)
        for other in list(found):
            factor = scaled_nets.get(name, scaled_nets.get(other, 1.0))
            found[other] *= factor
        aggressors[name] = found
    probe_net = next(iter(scaled_nets), None)
    if probe_net is None:
        probe_net = max(spef.nets, key=lambda name: sum(aggressors[name].values()))

    # Sessions
    base = {"CROSSTALK_DEF": os.path.abspath(args.definition), "CROSSTALK_PROBE": probe_net,
            "CROSSTALK_SYNC": ";".join(args.synchronizer), "CROSSTALK_RESET": " ".join(args.reset_synchronizer),
            "CROSSTALK_NETS": "0"}
    sessions = {}
    modes = {os.path.splitext(os.path.basename(sdc))[0]: os.path.abspath(sdc) for sdc in args.sdc}
    for mode, sdc in modes.items():
        sessions[f"setup_{mode}"] = dict(base, CROSSTALK_CORNER="slow", CROSSTALK_SDC=sdc,
                                         CROSSTALK_SPEF=setup_spef, CROSSTALK_CHECK="setup",
                                         CROSSTALK_PATHS=os.path.join(args.out, f"setup_{mode}.paths.rpt"))
        sessions[f"hold_{mode}"] = dict(base, CROSSTALK_CORNER="fast", CROSSTALK_SDC=sdc,
                                        CROSSTALK_SPEF=hold_spef, CROSSTALK_CHECK="hold", CROSSTALK_NETS="1",
                                        CROSSTALK_PATHS=os.path.join(args.out, f"hold_{mode}.paths.rpt"))
    first_mode = next(iter(modes))
    sessions["probe"] = dict(base, CROSSTALK_CORNER="slow", CROSSTALK_SDC=modes[first_mode], CROSSTALK_SPEF=max_spef,
                             CROSSTALK_REWRITTEN_SPEF=setup_spef, CROSSTALK_CHECK="probe",
                             CROSSTALK_PATHS=os.devnull)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {name: pool.submit(run_session, args.timer, work, name, env, args.timeout)
                   for name, env in sessions.items()}
        for name, future in futures.items():
            lines, seconds = future.result()
            results[name] = parse_session(name, lines)
            times[name] = seconds

    # The rewritten files are large and can be written again from nominal.spef
    for path in (max_spef,) if args.keep_parasitics else (setup_spef, hold_spef, max_spef):
        os.remove(path)

    # The timer's load of the probe net against the file's capacitance
    net = spef.nets[probe_net]
    ground = net["ground"] * spef.c_unit
    coupling = sum(aggressors[probe_net].values()) * spef.c_unit
    expected = {"option0": MAX_RC * ground, "option1": MAX_RC * (ground + coupling),
                "option2": MAX_RC * (ground + 2 * coupling), "rewrite": MAX_RC * (ground + SETUP_COUPLING * coupling)}
    for name in sessions:
        if name.startswith("setup"):
            expected_session = MAX_RC * (ground + SETUP_COUPLING * coupling)
        elif name.startswith("hold"):
            expected_session = MIN_RC * (ground + HOLD_COUPLING * coupling)
        else:
            continue
        results["probe"]["probe"][name] = results[name]["probe"].get("session")
        expected[name] = expected_session
    probe_rows = []
    for key, value in expected.items():
        measured = results["probe"]["probe"].get(key)
        probe_rows.append((key, measured, value))
    with open(os.path.join(args.out, "probe.tsv"), "w") as handle:
        handle.write("reading\ttimer_wire_pf\texpected_pf\n")
        for key, measured, value in probe_rows:
            handle.write(f"{key}\t{measured if measured is not None else '-'}\t{value:.7f}\n")
    for key, measured, value in probe_rows:
        if key == "option2":
            continue
        if measured is None or abs(measured - value) > max(2e-7, 0.002 * value):
            raise CannotRun(f"probe net {probe_net}: the timer's wire load {measured} pF in '{key}' differs from "
                            f"the {value:.7f} pF of the parasitics file")

    # Timing bounds
    bound_rows = []
    for name, result in results.items():
        if name == "probe":
            continue
        kind, mode = name.split("_", 1)
        if "worst" not in result:
            raise CannotRun(f"{name}: no worst slack")
        for clock, propagated in result["clocks"].items():
            if not propagated:
                raise CannotRun(f"{name}: clock {clock} is ideal")
        if not result["clocks"]:
            raise CannotRun(f"{name}: no clocks")
        figure = f"{kind}_slack_{mode}_{SIGNOFF_CORNERS[kind]}_ns"
        signoff_value = figures.get(figure)
        if report_json and not isinstance(signoff_value, (int, float)):
            raise CannotRun(f"{report_json}: no figure {figure}")
        path = min(result["paths"], key=lambda item: item[2]) if result["paths"] else ("-", "-", None)
        bound_rows.append((kind, mode, result["worst"], result.get("tns"), signoff_value, figure, path))

    # Victims
    victims = {}
    for name, result in results.items():
        for kind, nets in result.get("victims", {}).items():
            for net_name, origin in nets.items():
                victims.setdefault(net_name, (kind, origin))
    counts = collections.Counter(kind for kind, _ in victims.values())
    unloaded = sorted(set().union(*(result.get("unloaded", set()) for result in results.values())))
    if unloaded:
        print(f"check_crosstalk: {len(unloaded)} clock nets drive no pin and are no victims: {', '.join(unloaded[:5])}")
    for kind in CLASSES:
        if not counts[kind]:
            raise CannotRun(f"no {CLASS_TITLES[kind]} found")
    sync_stages = sorted(set(results[f"hold_{first_mode}"]["sync"]))
    for pattern in args.synchronizer:
        if not any(re.search(pattern, name) for name in sync_stages):
            raise CannotRun(f"no flip-flop matches the synchronizer pattern {pattern}")
    for prefix, found in results[f"hold_{first_mode}"]["reset_sources"].items():
        if not found:
            raise CannotRun(f"reset synchronizer {prefix} has no outputs")
    if not results[f"hold_{first_mode}"].get("reset_pins"):
        raise CannotRun("no RESET_B or SET_B pins in the netlist")
    outside = results[f"hold_{first_mode}"]["reset_outside"]
    if outside:
        raise CannotRun(f"{len(outside)} reset pins on nets that no reset synchronizer reaches, such as "
                        f"{outside[0][0]} on {outside[0][1]}")
    unannotated = {}
    for name, result in results.items():
        for pin, net_name in result["unannotated"]:
            unannotated[net_name] = pin
    for net_name in victims:
        if net_name in unannotated or net_name not in spef.nets:
            raise CannotRun(f"victim net {net_name} has no parasitics in the extraction")

    slews = {}
    for name, result in results.items():
        for pin, values in result["slews"].items():
            best = slews.setdefault(pin, [None, None])
            for side in (0, 1):
                if values[side] is not None and values[side] > 0:
                    best[side] = values[side] if best[side] is None else min(best[side], values[side])

    slow_libraries = results[f"setup_{first_mode}"]["libraries"]
    fast_libraries = results[f"hold_{first_mode}"]["libraries"]
    if not slow_libraries or not fast_libraries:
        raise CannotRun("the sessions did not name their libraries")
    slow = Library(slow_libraries)
    fast = Library(fast_libraries)

    # Macro inputs, which no transistor model describes
    cell_rows = [value for key, value in margins.items() if key[0].startswith("sg13g2_")]
    macro_masters = {os.path.basename(path).split("_fast_")[0] for path in fast_libraries[1:]}
    if args.macro_margin == "cells":
        if not cell_rows:
            raise CannotRun("no standard-cell rows in the margin file for the macro inputs")
        macro_margin = (min(row[0] for row in cell_rows), min(row[1] for row in cell_rows))
    elif args.macro_margin == "none":
        macro_margin = None
    else:
        macro_margin = (float(args.macro_margin), float(args.macro_margin))

    def margin_of(cell, pin):
        if (cell, pin) in margins:
            return margins[(cell, pin)], "file"
        if cell in macro_masters and macro_margin is not None:
            return macro_margin, "macro"
        return None, None

    def holding(cell, pin):
        if cell == "port":
            cell, pin = port_cell
        value = slow.holding.get((cell, pin))
        if value is None or value["rise"] is None or value["fall"] is None:
            raise CannotRun(f"no holding resistance for {cell}/{pin} in the slow libraries")
        return value

    def fastest_ramp(net_name, side):
        """Fastest transition of an aggressor at the fast corner, None where it cannot switch"""
        net = spef.nets.get(net_name)
        if net is None or not net["drivers"]:
            return min(value[side] for value in fast.fastest.values() if value[side]), "library minimum"
        ramps = []
        for pin, master, lib_pin in net["drivers"]:
            if master and master.startswith("sg13g2_tie"):
                return None, "tie"
            timer_pin = master if pin == "port" else pin
            value = slews.get(timer_pin, [None, None])[0 if side == "rise" else 1]
            if value is not None:
                ramps.append((value, "timer"))
            else:
                key = port_cell if pin == "port" else (master, lib_pin)
                table = fast.fastest.get(key, {}).get(side)
                if table is None:
                    raise CannotRun(f"no fast-corner transition for driver {pin} of aggressor {net_name}")
                ramps.append((table, "library minimum"))
        return min(ramps)

    receivers_seen = {}
    missing = set()
    glitch_rows = []
    rhold_shown = {}
    for net_name, (kind, origin) in sorted(victims.items()):
        net = spef.nets[net_name]
        if len(net["drivers"]) != 1:
            raise CannotRun(f"victim net {net_name} has {len(net['drivers'])} drivers")
        pin, master, lib_pin = net["drivers"][0]
        driver = ("port", net_name) if pin == "port" else (master, lib_pin)
        resistance = holding(*driver)
        rhold_shown.setdefault(port_cell if pin == "port" else driver, resistance)
        pin_cap = 0.0
        net_margin = [math.inf, math.inf]
        worst_receiver = None
        for load, load_master, load_pin in net["loads"]:
            key = ("port", net_name) if load == "port" else (load_master, load_pin)
            if load != "port":
                pin_cap += fast.pin_cap.get(key, 0.0)
                if key not in fast.pin_cap:
                    raise CannotRun(f"no fast-corner capacitance of {key[0]}/{key[1]}")
                # An antenna diode loads the net but receives nothing
                if load_master not in fast.driving:
                    continue
            receivers_seen.setdefault(key, set()).add(kind)
            margin, _ = margin_of(*key)
            if margin is None:
                missing.add(key)
                continue
            if min(margin) < min(net_margin):
                worst_receiver = f"{key[0]}/{key[1]}"
            net_margin = [min(net_margin[0], margin[0]), min(net_margin[1], margin[1])]
        if worst_receiver is None and not any(key in missing for key in receivers_seen):
            raise CannotRun(f"victim net {net_name} has no receiver with a noise margin")
        ground = net["ground"] * spef.c_unit * MAX_RC
        coupled = {other: value * spef.c_unit * MAX_RC for other, value in aggressors[net_name].items()}
        coupling = sum(coupled.values())
        total = ground + coupling + pin_cap
        wire_res = net["res"]
        bound_1 = args.vdd * coupling / total if total > 0 else 0.0
        peaks = {}
        details = []
        for side, held in (("low", "fall"), ("high", "rise")):
            entries = []
            for other, value in coupled.items():
                if value <= 0:
                    continue
                ramp, source = fastest_ramp(other, "rise" if side == "low" else "fall")
                if ramp is None:
                    continue
                entries.append((value, ramp))
                if side == "low":
                    details.append((value, other, ramp, source))
            ohms = resistance[held] * 1000 + wire_res
            # kilo-ohm times pF is ns, as the ramps
            peaks[side] = glitch(args.vdd, ohms / 1000, total, entries)
        bound_2 = max(peaks.values())
        ok = peaks["low"] <= net_margin[0] and peaks["high"] <= net_margin[1]
        details.sort(reverse=True)
        glitch_rows.append({"net": net_name, "class": kind, "origin": origin, "driver": f"{driver[0]}/{driver[1]}",
                            "ground": ground, "coupling": coupling, "pins": pin_cap, "total": total,
                            "r_fall": resistance["fall"] * 1000 + wire_res, "r_rise": resistance["rise"] * 1000 + wire_res,
                            "bound_1": bound_1, "low": peaks["low"], "high": peaks["high"], "bound_2": bound_2,
                            "nml": net_margin[0], "nmh": net_margin[1], "receiver": worst_receiver,
                            "pass": ok, "aggressors": details[:5]})
    if missing:
        names = ", ".join(f"{cell}/{pin}" for cell, pin in sorted(missing))
        write_receivers(args.out, receivers_seen, margin_of)
        raise CannotRun(f"no noise margin in {args.margins} for {len(missing)} receiving pins: {names}")

    # Coupling share of every net
    share_rows = []
    for net_name, net in spef.nets.items():
        coupled = {other: value * spef.c_unit * MAX_RC for other, value in aggressors[net_name].items()}
        coupling = sum(coupled.values())
        if coupling <= 0:
            continue
        pins = sum(fast.pin_cap.get((master, lib_pin), 0.0) for load, master, lib_pin in net["loads"] if load != "port")
        total = net["ground"] * spef.c_unit * MAX_RC + coupling + pins
        top = sorted(((value, other) for other, value in coupled.items()), reverse=True)[:3]
        share_rows.append((coupling / total, net_name, total, coupling, top))
    share_rows.sort(reverse=True)

    return report(args, bound_rows, glitch_rows, share_rows[:20], receivers_seen, margin_of, rhold_shown, times,
                  probe_net, probe_rows, cuts, counts, sync_stages, macro_margin, port_cell, unannotated, pending)


def write_receivers(folder, receivers, margin_of):
    with open(os.path.join(folder, "receivers.tsv"), "w") as handle:
        handle.write("cell\tpin\tclasses\tnml_v\tnmh_v\tsource\n")
        for key in sorted(receivers):
            margin, source = margin_of(*key)
            low, high = (f"{margin[0]:.3f}", f"{margin[1]:.3f}") if margin else ("-", "-")
            handle.write(f"{key[0]}\t{key[1]}\t{','.join(sorted(receivers[key]))}\t{low}\t{high}\t{source or 'missing'}\n")


def report(args, bound_rows, glitch_rows, share_rows, receivers, margin_of, rhold_shown, times, probe_net,
           probe_rows, cuts, counts, sync_stages, macro_margin, port_cell, unannotated, pending):
    out = args.out
    lines = []
    failures = []
    items = {}
    say = lines.append
    say(f"Crosstalk check of {args.level}: {args.definition}")
    say(f"extraction: kit rules, cut resistances of the technology LEF "
        f"({', '.join(f'{layer} {value:g}' for layer, value in cuts.items() if not layer.startswith(('Metal', 'TopMetal')))} ohm)")
    if args.couple:
        say(f"coupling scaled for this run: {', '.join(args.couple)}")
    say("")
    say("Timing bounds (worst slack, ns)")
    say(f"  {'bound':<6} {'mode':<6} {'corner':<16} {'slack':>9} {'tns':>10} {'sign-off':>9}  worst path")
    with open(os.path.join(out, "bounds.tsv"), "w") as handle:
        handle.write("bound\tmode\tcorner\trc\tcoupling_factor\tworst_slack_ns\ttns_ns\tsignoff_ns\tsignoff_figure\t"
                     "startpoint\tendpoint\n")
        for kind, mode, worst, tns, signoff, figure, path in sorted(bound_rows):
            corner = SIGNOFF_CORNERS[kind]
            rc, factor = (MAX_RC, SETUP_COUPLING) if kind == "setup" else (MIN_RC, HOLD_COUPLING)
            signoff_text = f"{signoff:.4f}" if isinstance(signoff, (int, float)) else "-"
            say(f"  {kind:<6} {mode:<6} {corner:<16} {worst:>9.4f} {tns if tns is not None else 0:>10.4f} "
                f"{signoff_text:>9}  {path[0]} -> {path[1]}")
            handle.write(f"{kind}\t{mode}\t{corner}\t{rc}\t{factor:g}\t{worst:.4f}\t{tns}\t{signoff_text}\t{figure}\t"
                         f"{path[0]}\t{path[1]}\n")
            items[f"{kind}_{mode}"] = (worst < 0, round(worst, 4), "ns",
                                       f"{kind} bound in {mode}: worst slack {worst:.4f} ns, {path[0]} -> {path[1]}")
    say(f"  setup: slow corner, capacitance x{MAX_RC}, coupling x{SETUP_COUPLING:g}; "
        f"hold: fast corner, capacitance x{MIN_RC}, coupling x{HOLD_COUPLING:g}")
    say(f"  probe net {probe_net}, timer's wire load against the file (pF):")
    for key, measured, value in probe_rows:
        say(f"    {key:<12} {measured if measured is not None else '-':>10}  expected {value:.7f}")
    say("")

    with open(os.path.join(out, "glitch.tsv"), "w") as handle:
        handle.write("net\tclass\tsource\tdriver\tground_pf\tcoupling_pf\tpins_pf\ttotal_pf\tr_hold_low_ohm\t"
                     "r_hold_high_ohm\tbound_1_v\tbound_2_low_v\tbound_2_high_v\tnml_v\tnmh_v\ttightest_receiver\t"
                     "result\taggressors\n")
        for row in sorted(glitch_rows, key=lambda item: -item["bound_2"]):
            aggressors = "; ".join(f"{name} {value * 1000:.2f}fF {ramp * 1000:.0f}ps" for value, name, ramp, _ in
                                   row["aggressors"])
            handle.write(f"{row['net']}\t{row['class']}\t{row['origin']}\t{row['driver']}\t{row['ground']:.6f}\t"
                         f"{row['coupling']:.6f}\t{row['pins']:.6f}\t{row['total']:.6f}\t{row['r_fall']:.0f}\t"
                         f"{row['r_rise']:.0f}\t{row['bound_1']:.4f}\t{row['low']:.4f}\t{row['high']:.4f}\t"
                         f"{row['nml']:.3f}\t{row['nmh']:.3f}\t{row['receiver']}\t"
                         f"{'pass' if row['pass'] else 'FAIL'}\t{aggressors}\n")
    say(f"Glitch bounds at {args.vdd} V, driver holding (V); margins from {args.margins}")
    for kind in CLASSES:
        rows = [row for row in glitch_rows if row["class"] == kind]
        worst_1 = max(rows, key=lambda item: item["bound_1"])
        worst_2 = max(rows, key=lambda item: item["bound_2"])
        worst_slack = min(rows, key=lambda item: min(item["nml"] - item["low"], item["nmh"] - item["high"]))
        say(f"  {CLASS_TITLES[kind]}: {len(rows)} nets")
        say(f"    highest bound 1  {worst_1['bound_1']:.4f}  {worst_1['net']}")
        say(f"    highest bound 2  {worst_2['bound_2']:.4f}  {worst_2['net']} (bound 1 {worst_2['bound_1']:.4f}, "
            f"margin {min(worst_2['nml'], worst_2['nmh']):.3f})")
        say(f"    least margin     {min(worst_slack['nml'] - worst_slack['low'], worst_slack['nmh'] - worst_slack['high']):.4f}"
            f"  {worst_slack['net']}")
    for kind in CLASSES:
        rows = [row for row in glitch_rows if row["class"] == kind]
        excess = max(max(row["low"] - row["nml"], row["high"] - row["nmh"]) for row in rows)
        failed = [row["net"] for row in rows if not row["pass"]]
        items[f"glitch_{kind}"] = (bool(failed), round(excess, 4), "V",
                                   f"glitch on {CLASS_TITLES[kind]}: {len(failed)} nets over their margin, "
                                   f"worst by {excess:.4f} V")
    glitch_failures = []
    for row in glitch_rows:
        if not row["pass"]:
            first = row["aggressors"][0] if row["aggressors"] else (0, "-", 0, "")
            glitch_failures.append(f"glitch on {row['class']} net {row['net']}: bound 2 {row['low']:.4f} V low, "
                            f"{row['high']:.4f} V high against margins {row['nml']:.3f} / {row['nmh']:.3f} V "
                            f"({row['receiver']}); largest aggressor {first[1]} {first[0] * 1000:.2f} fF")
    say(f"  synchronizer first stages: {len(sync_stages)}; ports driven as by {port_cell[0]}/{port_cell[1]}")
    if macro_margin:
        say(f"  macro inputs without a row: {macro_margin[0]:.3f} V low, {macro_margin[1]:.3f} V high "
            f"(--macro-margin {args.macro_margin})")
    say("  holding resistance (slow corner; steepest transition-to-load slope / ln 4), ohm:")
    for key in sorted(rhold_shown)[:8]:
        value = rhold_shown[key]
        say(f"    {key[0]}/{key[1]}: low {value['fall'] * 1000:.0f}, high {value['rise'] * 1000:.0f}")
    say("")

    with open(os.path.join(out, "coupling_share.tsv"), "w") as handle:
        handle.write("net\ttotal_pf\tcoupling_pf\tshare\taggressors\n")
        say("Largest coupling shares (total and coupling in fF, maximum RC)")
        for share, name, total, coupling, top in share_rows:
            aggressors = "; ".join(f"{other} {value * 1000:.2f}" for value, other in top)
            handle.write(f"{name}\t{total:.6f}\t{coupling:.6f}\t{share:.4f}\t{aggressors}\n")
            say(f"  {share:6.3f} {total * 1000:8.2f} {coupling * 1000:8.2f}  {name}  [{aggressors}]")
    say("")
    write_receivers(out, receivers, margin_of)
    say(f"receiving cell pins: {len(receivers)} ({os.path.join(out, 'receivers.tsv')})")
    say("run times: " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in times.items()))
    # A miss passes as open where the pending list holds it at no better figure
    say("")
    for key, (failed, figure, unit, text) in items.items():
        row = pending.pop(key, None)
        name = f"{args.level}.crosstalk.{key}"
        worse = (figure < row[0]) if row and unit == "ns" else (figure > row[0]) if row else True
        if not failed:
            if row:
                failures.append(f"{name}: passes, remove the pending row ({row[2]})")
            continue
        if row and not worse:
            say(f"OPEN  {name}: {text}, pending at {row[0]} {row[1]} ({row[2]})")
            continue
        failures.append(f"{name}: {text}" + (f", worse than its pending figure of {row[0]} {row[1]} ({row[2]})" if row else ""))
        if key.startswith("glitch_"):
            failures.extend(item for item in glitch_failures if item.startswith(f"glitch on {key[7:]} net"))
    for key, (_, _, where) in sorted(pending.items()):
        failures.append(f"{args.level}.crosstalk.{key}: pending row for an item that the check lacks ({where})")
    if failures:
        for item in failures:
            say(f"FAIL  {item}")
        say(f"check_crosstalk: FAIL, {len(failures)} items")
    else:
        say("check_crosstalk: pass")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
