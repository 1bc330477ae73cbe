#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : hold a placed DEF to the floorplan targets
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from settings import lef_files, lef_macros, read_settings, tcl_dict  # noqa: E402

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
# Utilization counts every placed cell (scan flip-flops, the enable tree and
# repair buffers included) and the macros over the L-shaped core. The outline
# is sized from the synthesized cells with their scan twins at exactly 54%;
# placement adds a few points of buffers, so 3 points either way are allowed.
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.03
ECO_UTILIZATION_CHANGE = 0.001
ASPECT = 1.40
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45
SHARE_TOLERANCE = 0.005

# Orientation of each memory (DEF names: FS is MX, N is R0)
ORIENTATION = {
    "u_bank_a0": "FS", "u_bank_a1": "FS", "u_overlap": "FS", "u_acc_cross": "FS",
    "u_bank_b0": "N", "u_bank_b1": "N", "u_window": "N", "u_acc_auto": "N",
}

# Pin edges: west die edge, the notch's horizontal and vertical inner edges,
# and the inner corner (within CORNER_REACH of it on either inner edge)
WEST = [r"ahb_.*", r"irq", r"clk_fabric", r"rst_fabric_n", r"scan_.*", r"test_mode"]
NOTCH_HORIZONTAL = [r"iq_data\[([0-9]|[12][0-9]|3[01])\]", r"clk_dsp", r"rst_dsp_n"]
NOTCH_VERTICAL = [r"iq_data\[(3[2-9]|[45][0-9]|6[0-3])\]"]
INNER_CORNER = [r"iq_valid", r"iq_ready", r"clk_dsp"]
CORNER_REACH = 50.0

# AHB group on the west edge, in um of a 1,500 um tall outline
AHB_BAND = (560.0, 890.0, 1500.0)
AHB_BAND_TOLERANCE = 5.0

# Compact derivative (Spectrum Engine Specification, section 15): a
# rectangle at 70%, the stream and its clock and reset on the north edge,
# the host bus and the test ports on the west edge, the AHB group centred
# on the butterfly channel
COMPACT = {
    "utilization": 0.70,
    "aspect": 1.40,
    "die_area_max": 1920000.0,
    "orientation": {
        "u_acc_cross": "FS", "u_acc_auto": "FS", "u_bank_b0": "FS", "u_bank_b1": "FS",
        "u_bank_a0": "N", "u_bank_a1": "N", "u_window": "FS", "u_overlap": "FS",
    },
    "north": [r"iq_.*", r"clk_dsp", r"rst_dsp_n"],
    "west": WEST,
    "ahb_band": (370.0, 695.0, 1168.02),
}

# Scan chains by clock port
CHAINS = {index: "clk_dsp" for index in range(7)} | {7: "clk_fabric"}
RESET_PORTS = {"rst_dsp_n", "rst_fabric_n"}

# Layers
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
SUPPLY_PIN_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"

ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s+(.*?);", text, re.S).group(1).replace("(", " ")
               .replace(")", " ").split()]
        self.die = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
        self.rows = [(m[0], int(m[1]), int(m[2]), int(m[3]), int(m[4]))
                     for m in re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+"
                                         r"\s+STEP\s+(\d+)", text, re.M)]
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.routed = defaultdict(list)
        self.special = defaultdict(list)
        for name, body in self.sections(text):
            reader = getattr(self, "read_" + name.lower(), None)
            if reader:
                for statement in body:
                    reader(statement)

    @staticmethod
    def sections(text):
        for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END\s+\1",
                                 text, re.S | re.M):
            statements = [s.strip() for s in re.split(r";\s*$", match.group(2), flags=re.M) if s.strip()]
            yield match.group(1), statements

    def um(self, value):
        return value / self.units

    def read_components(self, statement):
        words = statement.split()
        status = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        self.components[words[1]] = {
            "master": words[2],
            "place": (int(status.group(2)), int(status.group(3)), status.group(4)) if status else None,
        }

    def read_pins(self, statement):
        name = statement.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", statement).group(1)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        shapes = []
        for port in re.split(r"\+\s+PORT", statement)[1:] or [statement]:
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            where = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not where:
                continue
            x, y, orient = int(where.group(1)), int(where.group(2)), where.group(3)
            for layer, *corners in layers:
                x0, y0, x1, y1 = map(int, corners)
                ax, ay = ORIENTS[orient](x0, y0)
                bx, by = ORIENTS[orient](x1, y1)
                shapes.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        self.pins[name] = {"net": net, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    def read_blockages(self, statement):
        box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
        kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in statement else "OTHER")
        self.blockages.append((kind, tuple(map(int, box.groups()))))

    def read_nets(self, statement):
        name = statement.split()[1]
        head = statement.split("+")[0]
        self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        self.read_wiring(name, statement, self.routed, True)

    def read_specialnets(self, statement):
        self.read_wiring(statement.split()[1], statement, self.special, False)

    # Regular wires run half their width past their end points; special wires
    # end at them, as the database writes them
    @staticmethod
    def read_wiring(name, statement, store, extended):
        for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", statement)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            width = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
            points, last = [], [0, 0]
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                points.append(tuple(last))
            for rect in re.findall(r"\+\s+RECT\s+\S*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                   part):
                store[name].append((layer, tuple(map(int, rect))))
            half = width // 2
            for start, end in zip(points, points[1:] or points):
                along_x = start[1] == end[1]
                grow_x = half if extended or not along_x else 0
                grow_y = half if extended or along_x else 0
                if start == end:
                    grow_x = grow_y = half
                store[name].append((layer, (min(start[0], end[0]) - grow_x, min(start[1], end[1]) - grow_y,
                                            max(start[0], end[0]) + grow_x, max(start[1], end[1]) + grow_y)))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Checker:
    def __init__(self, design, settings, outline, cells, start=None, targets="l", utilization_basis="sizing"):
        self.targets = targets
        self.utilization_basis = utilization_basis
        self.design = design
        self.settings = settings
        self.outline = outline
        self.cells = cells
        self.start = start
        self.utilization = None
        self.results = []
        x0, y0, x1, y1 = design.die
        self.width = design.um(x1 - x0)
        self.height = design.um(y1 - y0)
        self.notch = self.find_notch()

    def report(self, name, passed, detail):
        self.results.append((name, passed, detail))

    def find_notch(self):
        x0, y0, x1, y1 = self.design.die
        corner = [box for kind, box in self.design.blockages if kind == "PLACEMENT" and box[2:] == (x1, y1)]
        return max(corner, key=lambda box: (box[2] - box[0]) * (box[3] - box[1])) if corner else None

    def box_size(self, name):
        component = self.design.components[name]
        width, height = self.cells[component["master"]]["size"]
        x, y, orient = component["place"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        units = self.design.units
        return (x, y, x + round(width * units), y + round(height * units))

    # A level that keeps the outline of a smaller netlist is held to its own
    # netlist's utilization over that outline (outline.py) in place of the
    # target that sized it; returns the target and its digits
    def utilization_target(self, sizing_target):
        if self.utilization_basis == "netlist":
            return float(self.outline["utilization"]), 2
        return sizing_target, 0

    # Rectangle, area and utilization
    def check_rectangle(self):
        aspect = self.width / self.height
        area = self.width * self.height
        self.report("outline aspect", abs(aspect - COMPACT["aspect"]) <= SHARE_TOLERANCE,
                    f"{self.width:.2f} x {self.height:.2f} um, {aspect:.3f} "
                    f"(target {COMPACT['aspect']} +- {SHARE_TOLERANCE})")
        self.report("die area", area <= COMPACT["die_area_max"],
                    f"{area:.0f} um2 (at most {COMPACT['die_area_max']:.0f})")
        self.report("no notch", self.notch is None,
                    "no placement blockage at the northeast corner" if self.notch is None
                    else "a placement blockage reaches the northeast corner")
        margin_x = float(self.outline["core_x0"]) * self.design.units
        margin_y = float(self.outline["core_y0"]) * self.design.units
        x0, y0, x1, y1 = self.design.die
        core = (x1 - x0 - 2 * margin_x) * (y1 - y0 - 2 * margin_y)
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in
                   (self.box_size(n) for n, c in self.design.components.items()
                    if c["place"] and not self.cells[c["master"]]["master"].startswith(("sg13g2_fill", "sg13g2_decap"))))
        self.utilization = area / core
        target, basis = self.utilization_target(COMPACT["utilization"])
        if self.start is None:
            self.report("utilization", abs(self.utilization - target) <= UTILIZATION_TOLERANCE,
                        f"{100 * self.utilization:.2f}% of the core of {core / self.design.units ** 2:.0f} um2 "
                        f"(target {100 * target:.{basis}f} +- {100 * UTILIZATION_TOLERANCE:.0f})")

    # Outline, notch and utilization
    def check_outline(self):
        if self.targets == "compact":
            self.check_rectangle()
            return
        aspect = self.width / self.height
        self.report("outline aspect", abs(aspect - ASPECT) <= SHARE_TOLERANCE,
                    f"{self.width:.2f} x {self.height:.2f} um, {aspect:.3f} (target {ASPECT} +- {SHARE_TOLERANCE})")
        if self.notch is None:
            self.report("notch", False, "no placement blockage at the northeast corner")
            return
        notch_width = self.design.um(self.notch[2] - self.notch[0]) / self.width
        notch_height = self.design.um(self.notch[3] - self.notch[1]) / self.height
        self.report("notch size", abs(notch_width - NOTCH_WIDTH) <= SHARE_TOLERANCE
                    and abs(notch_height - NOTCH_HEIGHT) <= SHARE_TOLERANCE,
                    f"{notch_width:.3f} of the width, {notch_height:.3f} of the height "
                    f"(targets {NOTCH_WIDTH}, {NOTCH_HEIGHT})")
        layers = {kind for kind, box in self.design.blockages if box == self.notch and kind != "PLACEMENT"}
        # pin layers keep one spacing from the inner edges
        layers |= {kind for kind, box in self.design.blockages
                   if kind != "PLACEMENT" and box[2:] == self.notch[2:]
                   and 0 <= box[0] - self.notch[0] <= 500 and 0 <= box[1] - self.notch[1] <= 500}
        routing = {f"Metal{i}" for i in range(1, 6)} | {"TopMetal1", "TopMetal2"}
        self.report("notch routing blockage", routing <= layers,
                    "every metal layer" if routing <= layers else f"missing on {sorted(routing - layers)}")

        margin_x = float(self.outline["core_x0"]) * self.design.units
        margin_y = float(self.outline["core_y0"]) * self.design.units
        x0, y0, x1, y1 = self.design.die
        core = (x1 - x0 - 2 * margin_x) * (y1 - y0 - 2 * margin_y)
        core -= (self.notch[2] - self.notch[0]) * (self.notch[3] - self.notch[1])
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in
                   (self.box_size(n) for n, c in self.design.components.items()
                    if c["place"] and not self.cells[c["master"]]["master"].startswith(("sg13g2_fill", "sg13g2_decap"))))
        utilization = area / core
        self.utilization = utilization
        if self.start is None:
            target, basis = self.utilization_target(UTILIZATION)
            self.report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                        f"{100 * utilization:.2f}% of the L-shaped core of {core / self.design.units ** 2:.0f} um2 "
                        f"(target {100 * target:.{basis}f} +- {100 * UTILIZATION_TOLERANCE:.0f})")
            return

        # A final layout after an ECO: the placed target was judged on the
        # start's placement, and the ECO may change utilization only a little
        start = Checker(self.start, self.settings, self.outline, self.cells)
        start.check_outline()
        change = utilization - start.utilization
        self.report("utilization", abs(change) <= ECO_UTILIZATION_CHANGE,
                    f"{100 * utilization:.2f}% of the L-shaped core, {100 * change:+.3f} points from the start "
                    f"layout (at most {100 * ECO_UTILIZATION_CHANGE:.1f})")

    # Nothing in the notch
    def check_notch_empty(self):
        if self.notch is None:
            return
        cells = [n for n, c in self.design.components.items() if c["place"] and overlaps(self.box_size(n), self.notch)]
        self.report("no cell in the notch", not cells, f"{len(cells)} cells, such as {cells[:3]}" if cells else "none")
        rows = [r for r in self.rows_boxes() if overlaps(r, self.notch)]
        self.report("no row in the notch", not rows, f"{len(rows)} rows" if rows else "none")
        pins = [n for n, p in self.design.pins.items() if any(overlaps(b, self.notch) for _, b in p["shapes"])]
        self.report("no pin in the notch", not pins, f"{pins[:5]}" if pins else "none")
        wires = [n for store in (self.design.routed, self.design.special) for n, shapes in store.items()
                 if any(overlaps(b, self.notch) for _, b in shapes)]
        self.report("no wire in the notch", not wires, f"{wires[:5]}" if wires else "none")

    def rows_boxes(self):
        site_height = round(self.cells[self.settings["place_site"]]["size"][1] * self.design.units)
        for _, x, y, count, step in self.design.rows:
            yield (x, y, x + count * step, y + site_height)

    # Pins on the rectangle's edges
    def check_rectangle_pins(self):
        die = self.design.die
        misplaced = []
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            boxes = [b for _, b in pin["shapes"]]
            on_west = bool(boxes) and all(b[0] == die[0] for b in boxes)
            on_north = bool(boxes) and all(b[3] == die[3] for b in boxes)
            wanted = []
            if any(re.fullmatch(p, name) for p in COMPACT["west"]):
                wanted.append(on_west)
            if any(re.fullmatch(p, name) for p in COMPACT["north"]):
                wanted.append(on_north)
            if not wanted or not all(wanted):
                misplaced.append(name)
        self.report("pins on their edges", not misplaced,
                    f"{len(misplaced)} off their edge, such as {misplaced[:5]}" if misplaced
                    else f"{len(self.design.pins)} pins")
        low, high, reference = COMPACT["ahb_band"]
        scale = self.height / reference
        outside = [n for n, p in self.design.pins.items() if n.startswith("ahb_")
                   and not all(low * scale - AHB_BAND_TOLERANCE <= self.design.um(b[1]) and
                               self.design.um(b[3]) <= high * scale + AHB_BAND_TOLERANCE for _, b in p["shapes"])]
        self.report("AHB band", not outside, f"{len(outside)} outside, such as {outside[:3]}" if outside
                    else f"within {low * scale:.1f} to {high * scale:.1f} um")

    # Pins on their edges
    def check_pins(self):
        if self.targets == "compact":
            self.check_rectangle_pins()
            return
        if self.notch is None:
            return
        die = self.design.die
        nx, ny = self.notch[0], self.notch[1]
        reach = CORNER_REACH * self.design.units
        misplaced = []
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            boxes = [b for _, b in pin["shapes"]]
            if not boxes:
                misplaced.append(f"{name} (no shape)")
                continue
            on_west = all(b[0] == die[0] for b in boxes)
            on_horizontal = all(b[3] == ny and nx <= b[0] and b[2] <= die[2] for b in boxes)
            on_vertical = all(b[2] == nx and ny <= b[1] and b[3] <= die[3] for b in boxes)
            near_corner = all(max(b[0] - nx, b[1] - ny, nx - b[2], ny - b[3]) <= reach for b in boxes)
            wanted = []
            if any(re.fullmatch(p, name) for p in WEST):
                wanted.append(on_west)
            if any(re.fullmatch(p, name) for p in NOTCH_HORIZONTAL):
                wanted.append(on_horizontal)
            if any(re.fullmatch(p, name) for p in NOTCH_VERTICAL):
                wanted.append(on_vertical)
            if any(re.fullmatch(p, name) for p in INNER_CORNER):
                wanted.append((on_horizontal or on_vertical) and near_corner)
            if not wanted or not all(wanted):
                misplaced.append(name)
        self.report("pins on their edges", not misplaced,
                    f"{len(misplaced)} off their edge, such as {misplaced[:5]}" if misplaced
                    else f"{len(self.design.pins)} pins")

        low, high, reference = AHB_BAND
        scale = self.height / reference
        tolerance = AHB_BAND_TOLERANCE
        outside = [n for n, p in self.design.pins.items() if n.startswith("ahb_")
                   and not all(low * scale - tolerance <= self.design.um(b[1]) and
                               self.design.um(b[3]) <= high * scale + tolerance for _, b in p["shapes"])]
        self.report("AHB band", not outside, f"{len(outside)} outside, such as {outside[:3]}" if outside
                    else f"within {low * scale:.1f} to {high * scale:.1f} um")

    # Macros
    def check_macros(self):
        orientation = COMPACT["orientation"] if self.targets == "compact" else ORIENTATION
        for wrapper, orient in orientation.items():
            found = [n for n, c in self.design.components.items()
                     if self.cells[c["master"]]["class"] == "BLOCK"
                     and wrapper in re.split(r"[./]", n.replace("\\", "")) and n.endswith("u_macro")]
            if len(found) != 1:
                self.report(f"macro {wrapper}", False, f"{len(found)} instances found")
                continue
            place = self.design.components[found[0]]["place"]
            ok = place is not None and place[2] == orient
            self.report(f"macro {wrapper}", ok, f"{place[2] if place else 'unplaced'} (planned {orient})")

    # Layers of the settings and of the layout
    def check_layers(self):
        settings = self.settings
        low, high = settings["routing_layers_signal"].split("-")
        self.report("settings: signal layers", {low, high} <= SIGNAL_LAYERS
                    and settings["routing_layer_highest"] == "Metal5",
                    f"{settings['routing_layers_signal']}, highest {settings['routing_layer_highest']}")
        self.report("settings: supply layers", settings["supply_layer_highest"] == SUPPLY_PIN_LAYER
                    and FORBIDDEN_LAYER not in " ".join(settings[k] for k in settings if k.startswith("strap")),
                    f"highest {settings['supply_layer_highest']}")
        signal = {layer for shapes in self.design.routed.values() for layer, _ in shapes}
        self.report("signal wires on Metal1 to Metal5", signal <= SIGNAL_LAYERS,
                    f"layers {sorted(signal)}" if signal else "no signal wires yet")
        special = {layer for shapes in self.design.special.values() for layer, _ in shapes}
        metal = {layer for layer in special if not layer.startswith(("Via", "TopVia", "Cont"))}
        self.report("supply wires up to TopMetal1", metal <= SUPPLY_LAYERS, f"layers {sorted(metal)}")
        pins = defaultdict(set)
        for pin in self.design.pins.values():
            for layer, _ in pin["shapes"]:
                pins[pin["use"] in ("POWER", "GROUND")].add(layer)
        self.report("signal pins up to Metal5", pins[False] <= SIGNAL_LAYERS, f"layers {sorted(pins[False])}")
        self.report("supply pins on TopMetal1", pins[True] == {SUPPLY_PIN_LAYER}, f"layers {sorted(pins[True])}")
        used = signal | special | pins[False] | pins[True]
        self.report("nothing on TopMetal2", FORBIDDEN_LAYER not in used, "none" if FORBIDDEN_LAYER not in used
                    else "wires or pins on TopMetal2")

    # Scan chains
    def check_chains(self):
        design = self.design
        pins_of = defaultdict(list)
        for net, connections in design.nets.items():
            for instance, pin in connections:
                pins_of[net].append((instance, pin))
        net_of = {}
        for net, connections in pins_of.items():
            for connection in connections:
                net_of[connection] = net

        def direction(instance, pin):
            if instance == "PIN":
                return design.port_directions.get(pin, "")
            return self.cells[design.components[instance]["master"]]["pins"].get(pin, "")

        def driver(net):
            for instance, pin in pins_of.get(net, []):
                kind = direction(instance, pin)
                if (instance == "PIN" and kind == "INPUT") or (instance != "PIN" and kind == "OUTPUT"):
                    return instance, pin
            return None

        def master(instance):
            return design.components[instance]["master"]

        def pass_input(instance):
            pins = self.cells[master(instance)]["pins"]
            if "GCLK" in pins:
                return "CLK"
            inputs = [p for p, d in pins.items() if d == "INPUT"]
            return inputs[0] if len(inputs) == 1 else None

        flops = [n for n, c in design.components.items() if "SCD" in self.cells[c["master"]]["pins"]]
        plain = [n for n, c in design.components.items() if re.match(r"sg13g2_df", c["master"])]
        self.report("every flip-flop a scan flip-flop", flops and not plain,
                    f"{len(flops)} scan, {len(plain)} plain flip-flops")
        if not flops:
            return

        domain = {}
        for flop in flops:
            net = net_of.get((flop, "CLK"))
            for _ in range(64):
                source = driver(net) if net else None
                if source is None:
                    break
                if source[0] == "PIN":
                    domain[flop] = source[1]
                    break
                through = pass_input(source[0])
                if through is None:
                    break
                net = net_of.get((source[0], through))
        unclocked = [f for f in flops if f not in domain]
        self.report("every flip-flop traced to a clock port", not unclocked,
                    f"{len(unclocked)} not traced, such as {unclocked[:3]}" if unclocked else f"{len(flops)} traced")

        def capture(flop):
            nets, seen = [net_of.get((flop, "D"))], set()
            for _ in range(4):
                following = []
                for net in nets:
                    if net is None or net in seen:
                        continue
                    seen.add(net)
                    source = driver(net)
                    if source is None:
                        continue
                    if source[0] == "PIN":
                        if source[1] in RESET_PORTS:
                            return True
                        continue
                    if source[0] in domain:
                        if domain[source[0]] != domain.get(flop):
                            return True
                        continue
                    if self.cells[master(source[0])]["class"] != "CORE":
                        continue
                    following += [net_of.get((source[0], p)) for p, d in
                                  self.cells[master(source[0])]["pins"].items() if d == "INPUT"]
                nets = following
            return False

        def repeaters(net, inverted):
            """Nets behind a net through buffers and inverters, with their polarity."""
            for instance, pin in pins_of.get(net, []):
                if instance == "PIN" or direction(instance, pin) != "INPUT":
                    continue
                cell = master(instance)
                if "_buf_" in cell or "_inv_" in cell or "_dlygate" in cell:
                    for output, kind in self.cells[cell]["pins"].items():
                        if kind == "OUTPUT" and net_of.get((instance, output)):
                            yield net_of[(instance, output)], inverted ^ ("_inv_" in cell)

        def fanout(net):
            """Nets that carry a net's value on, through buffers and pairs of inverters."""
            reached, queue = {}, [(net, False)]
            while queue:
                current, inverted = queue.pop()
                if current is None or (current, inverted) in reached:
                    continue
                reached[(current, inverted)] = True
                queue += list(repeaters(current, inverted))
            return [n for n, inverted in reached if not inverted]

        def next_in_chain(net):
            """Scan data pins and scan outputs that a flop's output reaches."""
            found = []
            for current in fanout(net):
                for instance, pin in pins_of.get(current, []):
                    if instance == "PIN" and pin.startswith(f"{self.settings['scan_out_port']}["):
                        found.append(("PIN", pin))
                    elif instance != "PIN" and pin == "SCD":
                        found.append((instance, pin))
            return found

        chained = {}
        for index, clock in CHAINS.items():
            name = f"{self.settings['scan_in_port']}[{index}]"
            chain, problem = [], ""
            net = design.pins.get(name, {}).get("net")
            for _ in range(len(flops) + 1):
                following = next_in_chain(net) if net else []
                if len(following) != 1:
                    problem = f"{len(following)} successors after {chain[-1] if chain else name}"
                    break
                instance, pin = following[0]
                if instance == "PIN":
                    if pin != f"{self.settings['scan_out_port']}[{index}]":
                        problem = f"ends on {pin}"
                    break
                chain.append(instance)
                net = net_of.get((instance, "Q"))
            if not problem and not chain:
                problem = "no flip-flop"
            wrong = [f for f in chain if domain.get(f) != clock]
            if not problem and wrong:
                problem = f"{len(wrong)} flip-flops not on {clock}, such as {wrong[0]}"
            if not problem and capture(chain[-1]):
                problem = f"ends on {chain[-1]}, whose data comes from another domain or a reset port"
            for flop in chain:
                chained[flop] = chained.get(flop, 0) + 1
            self.report(f"chain {index} on {clock}", not problem, problem or f"{len(chain)} flip-flops")

        missing = [f for f in flops if chained.get(f) != 1]
        self.report("every scan flip-flop on one chain", not missing,
                    f"{len(missing)} on none or several, such as {missing[:3]}" if missing else f"{len(flops)}")

        enable = design.pins.get(self.settings["scan_enable_port"], {}).get("net")
        reached = set(fanout(enable))
        unenabled = [f for f in flops if net_of.get((f, "SCE")) not in reached]
        # antenna diodes of the routed layout are no loads
        loads = max((sum(1 for i, p in pins_of[n] if direction(i, p) == ("OUTPUT" if i == "PIN" else "INPUT")
                         and (i == "PIN" or "antenna" not in master(i)))
                     for n in reached if n in pins_of), default=0)
        self.report("scan enable reaches every flip-flop", not unenabled,
                    f"{len(unenabled)} missed" if unenabled else f"through {len(reached) - 1} buffered nets")
        self.report("scan enable buffered", loads <= 8 and len(reached) > 1, f"largest fanout {loads}")


def port_directions(path):
    text = Path(path).read_text()
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    return {m[0]: m[1] for m in re.findall(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\S+)",
                                              section.group(1), re.S)} if section else {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the flow's settings (config.tcl)")
    parser.add_argument("--outline", required=True, help="outline.json of the flow")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--stage", choices=("floorplan", "placed", "final"), default="placed",
                        help="floorplan: scan chains are not stitched yet and are left out; "
                             "final: a routed layout after an ECO, against --start-def")
    parser.add_argument("--start-def", help="final stage: the layout that the ECO started from")
    parser.add_argument("--targets", choices=("l", "compact"), default="l",
                        help="the L of releases 1.0 to 1.3, or the compact derivative's rectangle")
    parser.add_argument("--utilization", choices=("sizing", "netlist"), default="sizing",
                        help="sizing: the target that sized the outline; netlist: the netlist's own utilization "
                             "over a frozen outline, from outline.json")
    args = parser.parse_args()

    settings = read_settings(args.config)
    outline = json.loads(Path(args.outline).read_text())
    cells = lef_macros(lef_files(settings))
    for name, item in cells.items():
        item["master"] = name
    design = Def(args.def_file)
    design.port_directions = port_directions(args.def_file)
    start = None
    if args.stage == "final":
        if not args.start_def:
            parser.error("the final stage needs --start-def")
        start = Def(args.start_def)
        start.port_directions = port_directions(args.start_def)

    checker = Checker(design, settings, outline, cells, start, args.targets, args.utilization)
    unknown = sorted({c["master"] for c in design.components.values()} - set(cells))
    if unknown:
        checker.report("cells known", False, f"no LEF for {unknown[:5]}")
    else:
        checker.check_outline()
        checker.check_notch_empty()
        checker.check_pins()
        checker.check_macros()
        checker.check_layers()
        if args.stage in ("placed", "final"):
            checker.check_chains()

    width = max(len(name) for name, _, _ in checker.results)
    for name, passed, detail in checker.results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {detail}")
    failed = sum(1 for _, passed, _ in checker.results if not passed)
    if args.stage == "floorplan":
        print("scan chains left out: floorplan stage")
    print(f"check_floorplan: {len(checker.results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
