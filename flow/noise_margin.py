#!/usr/bin/env python3
# ============================================================================
# noise_margin.py : DC noise margins of the standard cells' input pins
# ============================================================================
"""Writes the DC noise margins of every input pin of every standard cell in
the final layouts, for the crosstalk check, from the kit's cell netlists and
MOS models, simulated with ngspice.

Cells and pins. The cells are the masters in the COMPONENTS of the given
DEFs, less fillers, decaps, taps, antenna cells, cells without inputs and
the SRAM macros; the pins are each cell's INPUT pins in the cell LEF.

Corners. slow: models mos_ss, 1.08 V, 125 C; typical: mos_tt, 1.20 V, 25 C;
fast: mos_ff, 1.32 V, -40 C (the library corners of the layout's timing);
and the kit's skewed corners mos_sf and mos_fs at 1.08 V, 125 C, which no
timing corner covers: a slow NMOS against a fast PMOS moves the switching
point, and took up to 60 mV off the margins of the other three.

First stage. The transistors of a cell are grouped into channel-connected
stages (source and drain joined over every node but the supplies). The
first stage of a pin is every stage with a transistor gated by the pin;
its measured nodes are the nodes of that stage that gate a transistor of
the cell or are a cell output. A transmission gate joins the stages on its
two sides, so the node behind it is measured.

States. The other input pins are held at 0 V or Vdd in every combination.
Where the first stage lies on a feedback loop of the cell (a latch) or is
gated by a node of one, every loop node is also given each start value in
turn as a node set, so that both stored states of each latch are swept.

Sweep. For each corner, pin and state the pin is swept by DC from 0 V to
Vdd and back from Vdd to 0 V in 4 mV steps. The gain of each measured node
is its slope dV/dVin between adjacent points. On the rising sweep the low
unity-gain point VIL is the first input at which |gain| reaches 1 (by
linear interpolation of |gain|); on the falling sweep the high unity-gain
point VIH is the first, coming down from Vdd, at which it does. A driver's
output is at its rail at DC, so NML = VIL and NMH = Vdd - VIH. The rising
sweep of a latch starts from the state stored with the input low, the
falling one from that stored with it high, each from both start values, so
the sweep that a noise pulse on a held net would make is among them. A node
that never reaches unity gain in a state does not switch in it and does not
count; a node that swings by more than half of Vdd without reaching unity
gain is an error, and so is a pin without a unity-gain point at a corner.
Decks hold at most 16 states each.

Margin. Each pin's NML and NMH are the minimum over corners, states and
measured nodes, in volts; the table names the corner and the node and
state of each minimum. On a net held low the crosstalk check compares the
coupled peak with the smallest NML of its receivers, on a net held high
with the smallest NMH.

Pass gates. A pin that reaches the source or drain of a transistor has no
defined stage gain. Its margin is taken conservatively as the input level
at which a measured node of the stage behind it first moves by 10 % of Vdd
from its value at the rail (method move10); the table marks the method of
each row.

Exit status 0 writes the table; 2 means it could not be made (ngspice or a
kit file missing, an unknown cell or pin, a failed deck, a missing supply,
a curve without a unity-gain point), and no table is written."""

import argparse
import concurrent.futures
import itertools
import os
import re
import shutil
import subprocess
import sys
import tempfile

CORNERS = [
    # name, model corner, supply V, temperature C
    ("slow", "mos_ss", 1.08, 125.0),
    ("typical", "mos_tt", 1.20, 25.0),
    ("fast", "mos_ff", 1.32, -40.0),
    ("skew_sf", "mos_sf", 1.08, 125.0),
    ("skew_fs", "mos_fs", 1.08, 125.0),
]

STEP_V = 0.004
DECK_STATES = 16
SUPPLIES = ("VDD", "VSS")
EXCLUDED_CLASSES = ("SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP")
EXCLUDED_NAMES = re.compile(r"^sg13g2_(fill|decap|tap|antenna)")
MAX_LOOP_NODES = 6
DECK_TIMEOUT_S = 600


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lef(path):
    cells = {}
    cell = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {"class": "", "inputs": [], "outputs": []}
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[cell]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] == "INPUT":
                    cells[cell]["inputs"].append(pin)
                elif words[1] == "OUTPUT":
                    cells[cell]["outputs"].append(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    return cells


def read_def_masters(path):
    masters = set()
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    masters.add(words[2])
    raise Failure(f"{path}: no COMPONENTS section")


def read_netlist(path):
    cells = {}
    cell = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            key = words[0].lower()
            if key == ".subckt":
                cell = words[1]
                cells[cell] = {"ports": words[2:], "devices": []}
            elif key == ".ends":
                cell = None
            elif cell is None:
                continue
            elif key.startswith("x") and len(words) >= 6:
                drain, gate, source, bulk, model = words[1:6]
                cells[cell]["devices"].append((words[0], drain, gate, source, model))
            else:
                raise Failure(f"{path}:{number}: unparsed line in {cell}: {line.strip()}")
    return cells


# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
def stages_of(cell):
    """Channel-connected stages: each a set of nodes and the devices in it."""
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for _, drain, _, source, _ in cell["devices"]:
        ends = [n for n in (drain, source) if n not in SUPPLIES]
        for node in ends:
            find(node)
        if len(ends) == 2:
            parent[find(ends[0])] = find(ends[1])
    stages = {}
    for device in cell["devices"]:
        _, drain, _, source, _ = device
        ends = [n for n in (drain, source) if n not in SUPPLIES]
        if not ends:
            continue
        root = find(ends[0])
        stage = stages.setdefault(root, {"nodes": set(), "devices": []})
        stage["nodes"].update(ends)
        stage["devices"].append(device)
    return list(stages.values())


def loop_nodes(cell, stages, outputs):
    """Driven nodes of the stages that lie on a feedback loop of the cell."""
    gates = {device[2] for device in cell["devices"]}
    driven = [(s["nodes"] & (gates | set(outputs))) for s in stages]
    fanin = [{d[2] for d in s["devices"]} for s in stages]
    edges = {i: {j for j in range(len(stages)) if driven[i] & fanin[j]} for i in range(len(stages))}

    def reaches(start, goal):
        seen, todo = set(), [start]
        while todo:
            here = todo.pop()
            for there in edges[here]:
                if there == goal:
                    return True
                if there not in seen:
                    seen.add(there)
                    todo.append(there)
        return False

    on_loop = {i for i in range(len(stages)) if reaches(i, i)}
    return on_loop, driven, fanin


def plan_pin(name, cell, lef_cell, pin):
    ports = cell["ports"]
    outputs = lef_cell["outputs"]
    stages = stages_of(cell)
    on_loop, driven, fanin = loop_nodes(cell, stages, outputs)
    first = [i for i, s in enumerate(stages) if pin in fanin[i]]
    if not first:
        raise Failure(f"{name} {pin}: gates no transistor")
    pass_gate = any(pin in (d[1], d[3]) for d in cell["devices"])
    nodes = sorted(set().union(*(driven[i] for i in first)))
    if not nodes:
        raise Failure(f"{name} {pin}: its first stage drives no node")
    loops = set()
    for i in first:
        if i in on_loop:
            loops.add(i)
        for j in on_loop:
            if driven[j] & fanin[i]:
                loops.add(j)
    state_nodes = sorted(set().union(*(driven[j] for j in loops)) - set(outputs)) if loops else []
    if len(state_nodes) > MAX_LOOP_NODES:
        raise Failure(f"{name} {pin}: {len(state_nodes)} latch nodes, more than {MAX_LOOP_NODES} to enumerate")
    others = [p for p in lef_cell["inputs"] if p != pin]
    states = []
    for held in itertools.product((0, 1), repeat=len(others)):
        for stored in itertools.product((0, 1), repeat=len(state_nodes)):
            states.append((dict(zip(others, held)), dict(zip(state_nodes, stored))))
    return {"cell": name, "pin": pin, "ports": ports, "outputs": outputs, "nodes": nodes,
            "states": states, "method": "move10" if pass_gate else "unity_gain"}


# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
def node_name(plan, index, node):
    if node in plan["outputs"]:
        return f"o{index}_{node}".lower()
    return f"x{index}.{node}".lower()


def write_deck(path, plan, states, corner, netlist, models):
    corner_name, model, vdd, temp = corner
    lines = [f"* noise margin of {plan['cell']} {plan['pin']}, {corner_name} corner",
             f".lib {models}/cornerMOSlv.lib {model}",
             f".include {netlist}",
             f".temp {temp}",
             f"Vdd vdd 0 {vdd}",
             "Vss vss 0 0",
             "Vin sweep 0 0"]
    saves = ["v(vdd)"]
    for index, (held, stored) in enumerate(states):
        connections = []
        for port in plan["ports"]:
            if port == "VDD":
                connections.append("vdd")
            elif port == "VSS":
                connections.append("vss")
            elif port == plan["pin"]:
                connections.append("sweep")
            elif port in held:
                connections.append("vdd" if held[port] else "vss")
            else:
                connections.append(f"o{index}_{port}".lower())
        lines.append(f"x{index} {' '.join(connections)} {plan['cell']}")
        if stored:
            sets = " ".join(f"v({node_name(plan, index, n)})={vdd if v else 0}" for n, v in stored.items())
            lines.append(f".nodeset {sets}")
        saves += [f"v({node_name(plan, index, n)})" for n in plan["nodes"]]
    points = round(vdd / STEP_V)
    lines += [".control", "set filetype=ascii"]
    for start in range(0, len(saves), 16):
        lines.append("save " + " ".join(saves[start:start + 16]))
    lines += [f"dc Vin 0 {vdd} {STEP_V}", "write rise.raw",
              f"dc Vin {vdd} 0 -{STEP_V}", "write fall.raw",
              "quit", ".endc", ".end", ""]
    with open(path, "w") as deck:
        deck.write("\n".join(lines))
    return points + 1


def read_raw(path):
    names, rows = [], 0
    with open(path) as raw:
        lines = raw.read().splitlines()
    at = 0
    while at < len(lines) and not lines[at].startswith("Values:"):
        words = lines[at].split()
        if lines[at].startswith("No. Points:"):
            rows = int(words[2])
        elif len(words) == 3 and words[0] == str(len(names)):
            names.append(words[1])
        at += 1
    numbers = [float(line.split()[-1]) for line in lines[at + 1:] if line.strip()]
    width = len(names)
    if width < 2 or rows == 0 or len(numbers) != rows * width:
        raise Failure(f"{path}: {len(numbers)} values for {rows} points of {width} vectors")
    vectors = {name: numbers[column::width] for column, name in enumerate(names)}
    return numbers[0::width], vectors


# ----------------------------------------------------------------------------
# Curves
# ----------------------------------------------------------------------------
def unity_point(sweep, curve):
    """First input of the sweep at which |dV/dVin| reaches 1, or None."""
    previous = None
    for i in range(len(sweep) - 1):
        step = sweep[i + 1] - sweep[i]
        gain = abs((curve[i + 1] - curve[i]) / step)
        middle = (sweep[i] + sweep[i + 1]) / 2
        if gain >= 1.0:
            if previous is None:
                return sweep[i]
            low_middle, low_gain = previous
            return low_middle + (1.0 - low_gain) / (gain - low_gain) * (middle - low_middle)
        previous = (middle, gain)
    return None


def moved_point(sweep, curve, vdd):
    """First input of the sweep at which the node has moved by 10 % of Vdd."""
    for i in range(1, len(sweep)):
        if abs(curve[i] - curve[0]) >= 0.1 * vdd:
            before = abs(curve[i - 1] - curve[0])
            after = abs(curve[i] - curve[0])
            return sweep[i - 1] + (0.1 * vdd - before) / (after - before) * (sweep[i] - sweep[i - 1])
    return None


def state_label(held, stored):
    words = [f"{p}={v}" for p, v in held.items()] + [f"{n}:{v}" for n, v in stored.items()]
    return " ".join(words) if words else "-"


def run_job(job):
    plan, part, corner, work, netlist, models, spiceinit, ngspice = job
    corner_name, _, vdd, _ = corner
    states = plan["states"][part * DECK_STATES:(part + 1) * DECK_STATES]
    folder = os.path.join(work, f"{plan['cell']}.{plan['pin']}.{corner_name}.{part}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copy(spiceinit, os.path.join(folder, ".spiceinit"))
    points = write_deck(os.path.join(folder, "deck.cir"), plan, states, corner, netlist, models)
    # The simulator evaluates the models on two threads of its own unless
    # the thread limit is set; one each keeps the run at --threads
    env = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1", OMP_THREAD_LIMIT="1")
    where = f"{plan['cell']} {plan['pin']} {corner_name}"
    try:
        result = subprocess.run([ngspice, "-b", "deck.cir"], cwd=folder, env=env, capture_output=True,
                                text=True, timeout=DECK_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Failure(f"{where}: the simulator ran out of its {DECK_TIMEOUT_S} s")
    log = result.stdout + result.stderr
    with open(os.path.join(folder, "deck.log"), "w") as out:
        out.write(log)
    bad = [line for line in log.splitlines()
           if re.search(r"\berror\b|singular|not found|unknown|no such|could not|timestep too small",
                        line, re.IGNORECASE)]
    if result.returncode != 0 or bad:
        raise Failure(f"{where}: the deck failed (exit {result.returncode}): {'; '.join(bad[:3])} "
                      f"(see {folder}/deck.log)")
    found = {"rise": [], "fall": []}
    for direction in ("rise", "fall"):
        raw = os.path.join(folder, f"{direction}.raw")
        if not os.path.exists(raw):
            raise Failure(f"{where}: no {direction} sweep written (see {folder}/deck.log)")
        sweep, vectors = read_raw(raw)
        if len(sweep) != points or abs(max(sweep) - vdd) > 1e-9 or abs(min(sweep)) > 1e-9:
            raise Failure(f"{where}: the {direction} sweep has {len(sweep)} points, not {points} from 0 to {vdd} V")
        supply = vectors.get("v(vdd)")
        if supply is None or any(abs(v - vdd) > 1e-6 for v in supply):
            raise Failure(f"{where}: the supply is not held at {vdd} V in the {direction} sweep")
        for index, (held, stored) in enumerate(states):
            for node in plan["nodes"]:
                name = f"v({node_name(plan, index, node)})"
                curve = vectors.get(name)
                if curve is None:
                    raise Failure(f"{where}: {name} missing from the {direction} sweep")
                if plan["method"] == "move10":
                    point = moved_point(sweep, curve, vdd)
                else:
                    point = unity_point(sweep, curve)
                    if point is None and max(curve) - min(curve) > 0.5 * vdd:
                        raise Failure(f"{where}: {node} swings by {max(curve) - min(curve):.3f} V with "
                                      f"{state_label(held, stored)} but never reaches unity gain")
                if point is not None:
                    margin = point if direction == "rise" else vdd - point
                    found[direction].append((margin, node, state_label(held, stored)))
    return plan["cell"], plan["pin"], corner_name, found


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def write_table(path, rows, sources):
    header = [
        "# DC noise margins of the standard cells' input pins, for the crosstalk check",
        "# Generated by flow/noise_margin.py; regenerate with `make noise-margins` (flow/noise_margin.mk).",
        "# Do not edit by hand.",
        "# Corners: " + "; ".join(f"{c} ({m}, {v:.2f} V, {t:g} C)" for c, m, v, t in CORNERS),
        "# nml_v = VIL, nmh_v = Vdd - VIH at the unity-gain points of the pin's first stage, the minimum",
        "# over corners, held input states and stored latch states; *_at names a node and state that give",
        "# the minimum (PIN=0/1 held inputs, node:0/1 latch start values). Method: flow/noise_margin.py.",
        f"# Cells: {sources}",
    ]
    columns = ["cell", "pin", "nml_v", "nmh_v", "nml_corner", "nmh_corner", "method", "nml_at", "nmh_at"]
    directory = os.path.dirname(os.path.abspath(path))
    with tempfile.NamedTemporaryFile("w", dir=directory, delete=False, suffix=".tmp") as out:
        out.write("\n".join(header) + "\n")
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
        temporary = out.name
    os.replace(temporary, path)


def main():
    pdk_root = os.environ.get("PDK_ROOT", "")
    flow_home = os.environ.get("FLOW_HOME", "")
    kit = os.path.join(pdk_root, "ihp-sg13g2")
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0],
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="defs", action="append", default=[], help="final DEF of a level")
    parser.add_argument("--cells", nargs="+", default=[], help="these cells only, instead of the DEFs'")
    parser.add_argument("--macro", action="append", default=[], help="SRAM macro master to ignore")
    parser.add_argument("--lef", default=os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--netlist", default=os.path.join(kit, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"))
    parser.add_argument("--models", default=os.path.join(kit, "libs.tech/ngspice/models"))
    parser.add_argument("--spiceinit", default=os.path.join(kit, "libs.tech/ngspice/.spiceinit"))
    parser.add_argument("--work", required=True, help="folder for decks and logs")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    try:
        ngspice = shutil.which("ngspice")
        if ngspice is None:
            raise Failure("ngspice not found")
        if not pdk_root:
            raise Failure("PDK_ROOT is not set")
        for path in [args.lef, args.netlist, os.path.join(args.models, "cornerMOSlv.lib"), args.spiceinit] + args.defs:
            if not os.path.isfile(path):
                raise Failure(f"{path}: not found")
        if not args.defs and not args.cells:
            raise Failure("no DEF and no cells given")
        lef = read_lef(args.lef)
        netlist = read_netlist(args.netlist)

        masters = set()
        for path in args.defs:
            masters |= read_def_masters(path)
        unknown = sorted(m for m in masters if m not in lef and m not in args.macro)
        if unknown:
            raise Failure(f"masters in neither the cell LEF nor the macros: {' '.join(unknown)}")
        if args.cells:
            missing = [c for c in args.cells if c not in lef]
            if missing:
                raise Failure(f"cells not in the cell LEF: {' '.join(missing)}")
            chosen = list(dict.fromkeys(args.cells))
        else:
            chosen = sorted(m for m in masters if m in lef)
        cells, skipped = [], []
        for name in chosen:
            cell_class = lef[name]["class"].split()
            if any(c in EXCLUDED_CLASSES for c in cell_class) or EXCLUDED_NAMES.match(name):
                skipped.append(f"{name} ({lef[name]['class'] or 'name'})")
            elif not lef[name]["inputs"]:
                skipped.append(f"{name} (no input)")
            else:
                cells.append(name)
        print(f"noise_margin: {len(cells)} cells; not characterised: {', '.join(skipped) or 'none'}")

        plans = []
        for name in cells:
            if name not in netlist:
                raise Failure(f"{name}: not in the cell netlist {args.netlist}")
            ports = netlist[name]["ports"]
            for pin in lef[name]["inputs"] + lef[name]["outputs"] + list(SUPPLIES):
                if pin not in ports:
                    raise Failure(f"{name}: LEF pin {pin} is not a port of the netlist's subcircuit")
            for pin in lef[name]["inputs"]:
                plans.append(plan_pin(name, netlist[name], lef[name], pin))

        os.makedirs(args.work, exist_ok=True)
        work = os.path.abspath(args.work)
        jobs = [(p, part, c, work, os.path.abspath(args.netlist), os.path.abspath(args.models),
                 args.spiceinit, ngspice)
                for p in plans for part in range((len(p["states"]) - 1) // DECK_STATES + 1) for c in CORNERS]
        jobs.sort(key=lambda j: -min(len(j[0]["states"]), DECK_STATES) * len(j[0]["ports"]))
        found = {(p["cell"], p["pin"], c[0]): {"rise": [], "fall": []} for p in plans for c in CORNERS}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            futures = [pool.submit(run_job, job) for job in jobs]
            try:
                for future in concurrent.futures.as_completed(futures):
                    cell, pin, corner, points = future.result()
                    for direction in points:
                        found[(cell, pin, corner)][direction] += points[direction]
            except Failure:
                for future in futures:
                    future.cancel()
                raise
        results = {}
        for (cell, pin, corner), points in found.items():
            for direction in ("rise", "fall"):
                if not points[direction]:
                    side = "low" if direction == "rise" else "high"
                    raise Failure(f"{cell} {pin} {corner}: no state gives a {side} unity-gain point "
                                  f"on any first-stage node")
            results[(cell, pin, corner)] = (min(points["rise"]), min(points["fall"]))
    except Failure as failure:
        print(f"noise_margin: cannot make the table: {failure}", file=sys.stderr)
        return 2
    except (OSError, ValueError) as error:
        print(f"noise_margin: cannot make the table: {error}", file=sys.stderr)
        return 2

    rows = []
    order = {c[0]: n for n, c in enumerate(CORNERS)}
    for plan in plans:
        lows = [(results[(plan["cell"], plan["pin"], c[0])][0], order[c[0]], c[0]) for c in CORNERS]
        highs = [(results[(plan["cell"], plan["pin"], c[0])][1], order[c[0]], c[0]) for c in CORNERS]
        low, high = min(lows, key=lambda x: (x[0][0], x[1])), min(highs, key=lambda x: (x[0][0], x[1]))
        rows.append([plan["cell"], plan["pin"], f"{low[0][0]:.3f}", f"{high[0][0]:.3f}", low[2], high[2],
                     plan["method"], f"{low[0][1]} {low[0][2]}", f"{high[0][1]} {high[0][2]}"])
    sources = "the masters of " + (", ".join(args.defs) if args.defs else "the command line")
    if args.cells:
        sources = "given on the command line: " + " ".join(cells)
    write_table(args.out, rows, sources)
    with open(os.path.join(args.work, "corners.tsv"), "w") as detail:
        detail.write("cell\tpin\tcorner\tnml_v\tnmh_v\tnml_at\tnmh_at\n")
        for plan in plans:
            for corner in CORNERS:
                low, high = results[(plan["cell"], plan["pin"], corner[0])]
                detail.write(f"{plan['cell']}\t{plan['pin']}\t{corner[0]}\t{low[0]:.4f}\t{high[0]:.4f}\t"
                             f"{low[1]} {low[2]}\t{high[1]} {high[2]}\n")
    print(f"noise_margin: {len(rows)} pins of {len(cells)} cells at {len(CORNERS)} corners in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
