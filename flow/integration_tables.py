#!/usr/bin/env python3
# ============================================================================
# integration_tables.py : integration note tables from the final layout
# ============================================================================
"""Writes the generated tables of the integration notes: outline, pins,
supply straps, keep-outs and scan chains from the final DEF, and layer
densities from the JSON of layer_density.py. Each table replaces the text
between its two markers in the document:

    .. generated NAME: begin
    .. generated NAME: end

A missing marker, an unknown pin edge, a broken scan chain or a missing
density figure stops the script with exit status 1, and the document is
left unchanged. With --check the document is only compared (exit status 1
where it differs)."""

import argparse
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Def, port_directions  # noqa: E402
from settings import lef_files, lef_macros, read_settings, tcl_dict  # noqa: E402

GENERATOR = "flow/integration_tables.py"

# Cells that a scan chain may pass through between two flip-flops, and those
# of them that invert
REPEATER = re.compile(r"sg13g2_(buf|dlygate4sd[123]|inv)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")

# Edge of an SRAM that holds its pins, by DEF orientation (the pins lie on
# the south edge of the macro's own outline)
PIN_EDGE = {"N": "south", "FS": "north"}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Formatting
# ----------------------------------------------------------------------------
def num(value, digits=2):
    return f"{value:,.{digits}f}"


def point(x, y):
    return f"({num(x)}, {num(y)})"


def table(header, rows):
    """A simple reStructuredText table; the last column may hold spaces."""
    cells = [[str(c) for c in header]] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Layout facts
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, def_path, settings):
        self.design = Def(def_path)
        self.design.port_directions = port_directions(def_path)
        self.settings = settings
        self.cells = lef_macros(lef_files(settings))
        um = self.design.um
        x0, y0, x1, y1 = self.design.die
        self.die = (um(x0), um(y0), um(x1), um(y1))
        notch = [b for kind, b in self.design.blockages
                 if kind == "PLACEMENT" and b[2] == x1 and b[3] == y1 and b[0] > x0 and b[1] > y0]
        if len(notch) != 1:
            raise Failure(f"{len(notch)} placement blockages reach the die's northeast corner, one expected")
        self.notch_box = notch[0]
        self.notch = (um(notch[0][0]), um(notch[0][1]))
        rows = self.design.rows
        if not rows:
            raise Failure("no ROW in the DEF")
        self.site = um(rows[0][4])
        heights = sorted({r[2] for r in rows})
        self.row_height = um(min(b - a for a, b in zip(heights, heights[1:])))
        self.core = (um(min(r[1] for r in rows)), um(min(r[2] for r in rows)),
                     um(max(r[1] + r[3] * r[4] for r in rows)), um(max(r[2] for r in rows)) + self.row_height)
        self.rows = len(rows)

    def edge_of(self, box):
        """Outline edge that a pin shape touches, and the midpoint on it."""
        x0, y0, x1, y1 = box
        die_x0, die_y0, die_x1, die_y1 = self.die
        notch_x, notch_y = self.notch
        if x0 == die_x0:
            return "west", die_x0, (y0 + y1) / 2
        if x1 == die_x1:
            return "east", die_x1, (y0 + y1) / 2
        if y0 == die_y0:
            return "south", (x0 + x1) / 2, die_y0
        if y1 == die_y1:
            return "north", (x0 + x1) / 2, die_y1
        if y1 == notch_y and x0 >= notch_x:
            return "notch, lower edge", (x0 + x1) / 2, notch_y
        if x1 == notch_x and y0 >= notch_y:
            return "notch, west edge", notch_x, (y0 + y1) / 2
        raise Failure(f"pin shape {box} lies on no edge of the outline")

    def pins(self):
        """Signal pins: name, direction, edge, layer, midpoint on the edge, shape size."""
        found = []
        um = self.design.um
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if len(pin["shapes"]) != 1:
                raise Failure(f"pin {name} has {len(pin['shapes'])} shapes, one expected")
            layer, box = pin["shapes"][0]
            box = tuple(um(v) for v in box)
            edge, x, y = self.edge_of(box)
            found.append({"name": name, "direction": self.design.port_directions.get(name, "").lower(),
                          "edge": edge, "layer": layer, "x": x, "y": y,
                          "size": (box[2] - box[0], box[3] - box[1])})
        order = {"west": 0, "notch, lower edge": 1, "notch, west edge": 2, "south": 3, "east": 4, "north": 5}
        along = lambda p: p["x"] if p["edge"] in ("notch, lower edge", "south", "north") else p["y"]
        return sorted(found, key=lambda p: (order[p["edge"]], along(p))), along

    def straps(self, net):
        um = self.design.um
        pin = self.design.pins.get(net)
        if not pin:
            raise Failure(f"no supply pin {net}")
        return [(layer, tuple(um(v) for v in box)) for layer, box in pin["shapes"]]

    def macros(self):
        sizes = {name: item["size"] for name, item in self.cells.items() if item["size"]}
        found = []
        for wrapper, master in tcl_dict(self.settings["macro_masters"]).items():
            name = f"{wrapper}.{self.settings['macro_child']}"
            component = self.design.components.get(name)
            if not component or not component["place"]:
                raise Failure(f"macro {name} is not placed in the DEF")
            x, y, orientation = component["place"]
            if orientation not in PIN_EDGE:
                raise Failure(f"macro {name} has orientation {orientation}, which the table does not cover")
            found.append({"wrapper": wrapper, "master": master, "x": self.design.um(x), "y": self.design.um(y),
                          "size": sizes[master], "orientation": orientation})
        return sorted(found, key=lambda m: (m["y"], m["x"]))

    def chains(self):
        """Scan chains traced from each scan input through repeaters to each flip-flop's SCD."""
        design = self.design
        net_of, pins_of = {}, defaultdict(list)
        for net, connections in design.nets.items():
            for instance, pin in connections:
                net_of[(instance, pin)] = net
                pins_of[net].append((instance, pin))

        def master(instance):
            return design.components[instance]["master"]

        def direction(instance, pin):
            if instance == "PIN":
                return design.port_directions.get(pin, "")
            return self.cells[master(instance)]["pins"].get(pin, "")

        def driver(net):
            for instance, pin in pins_of.get(net, []):
                kind = direction(instance, pin)
                if (instance == "PIN" and kind == "INPUT") or (instance != "PIN" and kind == "OUTPUT"):
                    return instance, pin
            return None

        def clock_port(flop):
            net = net_of.get((flop, "CLK"))
            for _ in range(64):
                source = driver(net) if net else None
                if source is None:
                    return None
                if source[0] == "PIN":
                    return source[1]
                pins = self.cells[master(source[0])]["pins"]
                inputs = ["CLK"] if "GCLK" in pins else [p for p, d in pins.items() if d == "INPUT"]
                if len(inputs) != 1:
                    return None
                net = net_of.get((source[0], inputs[0]))
            return None

        def successors(net):
            """Scan data pins and scan outputs behind a net, through buffers, delay
            cells and inverters, each with its polarity."""
            found, queue, seen = [], [(net, False)], set()
            while queue:
                current, inverted = queue.pop()
                if current is None or (current, inverted) in seen:
                    continue
                seen.add((current, inverted))
                for instance, pin in pins_of.get(current, []):
                    if instance == "PIN":
                        if pin.startswith(f"{self.settings['scan_out_port']}["):
                            found.append(("PIN", pin, inverted))
                        continue
                    if direction(instance, pin) != "INPUT":
                        continue
                    if pin == "SCD":
                        found.append((instance, pin, inverted))
                    elif REPEATER.match(master(instance)):
                        flip = inverted ^ bool(INVERTER.match(master(instance)))
                        outputs = [p for p, d in self.cells[master(instance)]["pins"].items() if d == "OUTPUT"]
                        queue += [(net_of.get((instance, p)), flip) for p in outputs]
            return found

        chains = []
        scan_in, scan_out = self.settings["scan_in_port"], self.settings["scan_out_port"]
        for clock, indexes in tcl_dict(self.settings["scan_chains"]).items():
            for index in indexes.split():
                name = f"{scan_in}[{index}]"
                net = design.pins.get(name, {}).get("net")
                flops, inversions, end = [], 0, None
                for _ in range(len(design.components) + 1):
                    following = successors(net)
                    if len(following) != 1:
                        raise Failure(f"chain {index}: {len(following)} successors after "
                                      f"{flops[-1] if flops else name}")
                    instance, pin, inverted = following[0]
                    inversions += inverted
                    if instance == "PIN":
                        end = pin
                        break
                    if instance in flops:
                        raise Failure(f"chain {index} loops at {instance}")
                    flops.append(instance)
                    net = net_of.get((instance, "Q"))
                if end != f"{scan_out}[{index}]":
                    raise Failure(f"chain {index} ends on {end}")
                clocks = {clock_port(f) for f in flops}
                if clocks != {clock}:
                    raise Failure(f"chain {index} is clocked by {sorted(map(str, clocks))}, {clock} expected")
                chains.append({"index": int(index), "clock": clock, "in": name, "out": end,
                               "flops": len(flops), "inversions": inversions})
        scan_flops = sum(1 for c in design.components.values()
                         if "SCD" in self.cells.get(c["master"], {}).get("pins", {}))
        if sum(c["flops"] for c in chains) != scan_flops:
            raise Failure(f"the chains hold {sum(c['flops'] for c in chains)} of {scan_flops} scan flip-flops")
        return sorted(chains, key=lambda c: c["index"]), scan_flops


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def outline_table(layout, run):
    x0, y0, x1, y1 = layout.die
    nx, ny = layout.notch
    box_area = (x1 - x0) * (y1 - y0)
    notch_area = (x1 - nx) * (y1 - ny)
    cx0, cy0, cx1, cy1 = layout.core
    rows = [
        ("Box (die area of the DEF)", f"{num(x1 - x0)} x {num(y1 - y0)} um, {num(box_area / 1e6, 3)} mm2"),
        ("Notch, inner corner", f"{point(nx, ny)} um"),
        ("Notch, size to the box's northeast corner", f"{num(x1 - nx)} x {num(y1 - ny)} um"),
        ("L-shaped outline, area", f"{num((box_area - notch_area) / 1e6, 3)} mm2"),
        ("Core of the box (rows)", f"{point(cx0, cy0)} to {point(cx1, cy1)} um"),
        ("Rows", f"{layout.rows:,}, {num(layout.row_height)} um high, site {num(layout.site)} um"),
    ]
    text = (f"The outline below is read from the final DEF of run {run}, in um from the southwest corner "
            "of the box.\n\n")
    return text + table(("Item", "Value"), rows)


def pins_tables(layout, run):
    pins, along = layout.pins()
    groups = defaultdict(list)
    for pin in pins:
        groups[(pin["edge"], pin["layer"])].append(pin)
    summary = []
    for (edge, layer), members in groups.items():
        positions = [along(p) for p in members]
        gaps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
        sizes = sorted({(round(p["size"][0], 3), round(p["size"][1], 3)) for p in members})
        summary.append((edge, layer, len(members), num(positions[0]), num(positions[-1]),
                        num(gaps[0]) if gaps else "-",
                        ", ".join(f"{num(w)} x {num(h)}" for w, h in sizes)))
    text = (f"Every signal pin of the final DEF of run {run} is a single rectangle on the outline edge. The "
            "first table sums up the pins of each edge. A position is the pin's centre along its edge, and "
            "the least spacing is the smallest distance between neighbouring pin centres. A shape size is "
            "width (x) by height (y).\n\n")
    text += table(("Edge", "Layer", "Pins", "First (um)", "Last (um)", "Least spacing (um)", "Shape (um)"),
                  summary)
    text += ("\n\nThe table below gives every signal pin, in order along each edge (south to north on the "
             "vertical edges, west to east on the notch's lower edge). x and y are the midpoint of the pin's "
             f"edge on the outline, in um, from the final DEF of run {run}.\n\n")
    rows = [(f"``{p['name']}``", p["direction"], p["edge"], p["layer"], num(p["x"]), num(p["y"])) for p in pins]
    text += table(("Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)"), rows)
    return text


def supply_table(layout, run):
    notch_x = layout.notch[0]
    pitch = float(layout.settings["strap_tm1_pitch"])
    rows, pieces = [], []
    for net in (layout.settings["power_net"], layout.settings["ground_net"]):
        shapes = sorted(layout.straps(net), key=lambda s: s[1][0])
        if any(b[3] - b[1] < b[2] - b[0] for _, b in shapes):
            raise Failure(f"{net}: a supply pin shape does not run north to south")
        first = (shapes[0][1][0] + shapes[0][1][2]) / 2
        on_grid = lambda b: abs(((b[0] + b[2]) / 2 - first) / pitch - round(((b[0] + b[2]) / 2 - first) / pitch)) < 1e-4
        straps = [(layer, b) for layer, b in shapes if on_grid(b)]
        pieces += [(net, layer, b) for layer, b in shapes if not on_grid(b)]
        layers = sorted({s[0] for s in straps})
        widths = sorted({round(b[2] - b[0], 3) for _, b in straps})
        centres = [(b[0] + b[2]) / 2 for _, b in straps]
        gaps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        if gaps != [round(pitch, 3)]:
            raise Failure(f"{net}: strap spacings {gaps}, the pitch {pitch} expected")
        west = [b for _, b in straps if b[2] <= notch_x]
        under = [b for _, b in straps if b[0] >= notch_x]
        if len(west) + len(under) != len(straps):
            raise Failure(f"{net}: a strap crosses the notch's west edge")

        def span(boxes):
            if not boxes:
                return "none"
            return f"{len(boxes)}, y = {num(min(b[1] for b in boxes))} to {num(max(b[3] for b in boxes))}"
        rows.append((net, ", ".join(layers), len(straps), ", ".join(num(w) for w in widths), num(pitch),
                     num(centres[0]), num(centres[-1]), span(west), span(under)))
    text = (f"The supply pins below are the block's TopMetal1 straps, read from the final DEF of run {run}. "
            "Each strap runs north to south on a fixed pitch for each net, and x is a strap centre in um.\n\n")
    text += table(("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "First x", "Last x",
                   "West of the notch", "Under the notch"), rows)
    if pieces:
        text += ("\n\nThe pins also hold the shorter TopMetal1 shapes below, off the strap pitch, in the "
                 "gaps between neighbouring SRAMs.\n\n")
        text += table(("Net", "Layer", "Box (um)"),
                      [(net, layer, f"{point(b[0], b[1])} to {point(b[2], b[3])}") for net, layer, b in pieces])
    return text


def keepout_tables(layout, run):
    halo = float(layout.settings["macro_halo"])
    pin_halo = float(layout.settings["macro_pin_halo"])
    rows = []
    for macro in layout.macros():
        w, h = macro["size"]
        edge = PIN_EDGE[macro["orientation"]]
        south = pin_halo if edge == "south" else halo
        north = pin_halo if edge == "north" else halo
        rows.append((f"``{macro['wrapper']}``", macro["master"], point(macro["x"], macro["y"]),
                     f"{num(w)} x {num(h)}", macro["orientation"], edge,
                     f"{point(macro['x'] - halo, macro['y'] - south)} to "
                     f"{point(macro['x'] + w + halo, macro['y'] + h + north)}"))
    text = (f"The SRAM macros of the final DEF of run {run} are listed below with their placement keep-out. "
            f"The keep-out is {num(halo)} um wide on three sides and {num(pin_halo)} um on the pin edge, and no "
            "row runs under it. Corners are in um, and the orientation is DEF's (N is R0, FS is MX).\n\n")
    text += table(("Instance", "Macro", "Lower left", "Size (um)", "Orientation", "Pin edge",
                   "Keep-out (lower left to upper right)"), rows)
    um = layout.design.um
    blockages = defaultdict(list)
    for kind, box in layout.design.blockages:
        blockages[tuple(um(v) for v in box)].append(kind)
    rows = []
    for box, kinds in sorted(blockages.items(), key=lambda item: (item[0][1], item[0][0])):
        rows.append((f"{point(box[0], box[1])} to {point(box[2], box[3])}",
                     ", ".join(sorted(kinds, key=lambda k: (k != "PLACEMENT", k)))))
    text += (f"\n\nThe blockages of the final DEF of run {run} are listed below, each box in um with the "
             "layers that it blocks (PLACEMENT blocks the placement of cells).\n\n")
    text += table(("Box", "Blocked"), rows)
    return text


def scan_table(layout, run):
    chains, scan_flops = layout.chains()
    rows = [(c["index"], c["clock"], f"``{c['in']}``", f"``{c['out']}``", f"{c['flops']:,}", c["inversions"],
             "inverted" if c["inversions"] % 2 else "same") for c in chains]
    text = (f"The chains below are traced in the final DEF of run {run}, from each scan input through the "
            "scan data pin of every flip-flop to a scan output, across buffers, delay cells and inverters. "
            f"The chains hold {scan_flops:,} flip-flops, every scan flip-flop of the block once, and every "
            "flip-flop of a chain is clocked from the clock port named. An inverting link is one with an odd "
            "number of inverters between two flip-flops (or a port and a flip-flop), and the last column gives "
            "the polarity of the scan output against the bit shifted in.\n\n")
    return text + table(("Chain", "Clock", "Input", "Output", "Flip-flops", "Inverting links", "Output polarity"),
                        rows)


def density_tables(path, run):
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read the density figures {path}: {error}")
    pct = lambda v: f"{100 * v:.2f}%"
    notch_x, notch_y = data["notch_um"]
    size = max((r["window_um"] for r in data["rules"] if r["scope"] == "window"), default=0.0)
    off_notch = lambda w: w["x"] + size <= notch_x or w["y"] + size <= notch_y
    rows = []
    for name, entry in data["layers"].items():
        windows = [w["density"] for w in entry["windows"]]
        clear = [w["density"] for w in entry["windows"] if off_notch(w)]
        rows.append((name, pct(entry["box"]), pct(entry["outline"]),
                     pct(min(windows)) if windows else "-", pct(min(clear)) if clear else "-",
                     pct(max(windows)) if windows else "-"))
    count = max((len(e["windows"]) for e in data["layers"].values()), default=0)
    text = (f"The GDS holds {data['filler_shapes']:,} filler shapes (datatype 22) and {data['nofill_shapes']:,} "
            f"no-fill shapes (datatype 23) on any layer (run {run}). "
            f"The block's own density of each layer, as built, is listed below from run {run}. The box is "
            f"the whole {num(data['box_um'][0])} x {num(data['box_um'][1])} um rectangle, which the kit's "
            "density deck takes as the chip area of a layout without a boundary layer, and the L-shaped outline "
            f"leaves out the empty notch. The windows are the {count} windows of 800 x 800 um of the deck's grid "
            "(a step of 400 um from the southwest corner, and a last row and column that end on the box's "
            "edges). The windows clear of the notch are those that lie wholly over the L-shaped outline. A dash "
            "marks a layer without a window rule.\n\n")
    text += table(("Layer", "Box", "L-shaped outline", "Lowest window", "Lowest window clear of the notch",
                   "Highest window"), rows)
    rows = []
    for rule in data["rules"]:
        kind = "global" if rule["scope"] == "global" else f"{num(rule['window_um'], 0)} um window"
        bound = "at least" if rule["bound"] == "min" else "at most"
        outside, worst = "-", "-"
        if rule["scope"] == "window":
            windows = data["layers"][rule["layer"]]["windows"]
            below = rule["bound"] == "min"
            count = sum(1 for w in windows if (w["density"] < rule["limit"] if below else w["density"] > rule["limit"]))
            outside = f"{count} of {len(windows)}"
            worst = point(*rule["where"])
        rows.append((rule["rule"], rule["layer"], kind, f"{bound} {100 * rule['limit']:g}%", pct(rule["value"]),
                     worst, outside, "yes" if rule["met"] else "no"))
    text += (f"\n\nThe kit's density rules are listed below with the block's figure that each judges, from run "
             f"{run}: the box's density for a global rule, and the lowest or highest window for a window "
             "rule, with that window's lower left corner in um and the number of windows outside the limit. "
             "The last column says whether the block meets the rule without fill.\n\n")
    text += table(("Rule", "Layer", "Scope", "Kit's limit", "Block", "Worst window", "Windows outside",
                   "Met without fill"), rows)
    return text


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def wrap(body):
    """Wraps the paragraphs of a generated block at 78 columns, tables aside."""
    blocks = body.split("\n\n")
    return "\n\n".join(b if b.startswith("=") else textwrap.fill(b, 78, break_on_hyphens=False) for b in blocks)


def replace_region(text, name, body, source):
    begin = f".. generated {name}: begin"
    end = f".. generated {name}: end"
    pattern = re.compile(rf"^{re.escape(begin)}.*?^{re.escape(end)}$", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        raise Failure(f"the document needs one pair of markers '{begin}' and '{end}'")
    block = (f"{begin}\n.. Generated by {GENERATOR} from {source}.\n   Do not edit; rerun the script.\n\n"
             f"{wrap(body)}\n\n{end}")
    return pattern.sub(lambda _: block, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", required=True, help="the flow's settings (config.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--layout-run", required=True, help="run id of the final layout, such as r05")
    parser.add_argument("--density", required=True, help="JSON of layer_density.py")
    parser.add_argument("--density-run", required=True, help="run id of the density figures")
    parser.add_argument("--doc", required=True, help="document to update")
    parser.add_argument("--check", action="store_true", help="compare only; exit 1 where the document differs")
    args = parser.parse_args()

    try:
        settings = read_settings(args.config)
        layout = Layout(args.def_file, settings)
        source = f"the final DEF of run {args.layout_run}"
        text = original = Path(args.doc).read_text()
        text = replace_region(text, "outline", outline_table(layout, args.layout_run), source)
        text = replace_region(text, "pins", pins_tables(layout, args.layout_run), source)
        text = replace_region(text, "supply", supply_table(layout, args.layout_run), source)
        text = replace_region(text, "keep-outs", keepout_tables(layout, args.layout_run), source)
        text = replace_region(text, "scan", scan_table(layout, args.layout_run), source)
        text = replace_region(text, "density", density_tables(args.density, args.density_run),
                              f"the density figures of run {args.density_run}")
    except Failure as failure:
        print(f"integration_tables: {failure}", file=sys.stderr)
        return 1
    if args.check:
        if text != original:
            print(f"integration_tables: {args.doc} differs from the generated tables", file=sys.stderr)
            return 1
        print(f"integration_tables: {args.doc} is up to date")
        return 0
    Path(args.doc).write_text(text)
    print(f"integration_tables: {args.doc} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
