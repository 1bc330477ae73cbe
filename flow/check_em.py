#!/usr/bin/env python3
# ============================================================================
# check_em.py : average current density of every wire and via of a layout
# ============================================================================
"""Electromigration check of a final layout at its highest average current:
fast corner (1.32 V, fast Liberty of the cells and SRAMs), the sign-off's
extraction at maximum RC, the sign-off workload's switching activity and the
functional mode's clocks. The limits are the technology LEF's average DC
current densities (DCCURRENTDENSITY AVERAGE), read at run time.

Items checked:
  grid segment      each wire piece of the VDD and VSS grid in the grid
                    solution, fed at the points of the power table
  grid via array    each via array of the grid, the solution's current
  macro connection  the Metal4 supply pins of each SRAM and the Via4 arrays
                    on them, the larger of the solution's current and the
                    SRAM's whole current spread evenly over the cuts of each
                    of its supply pins
  signal and clock  each wire segment and via of every routed net, with the
  wires and vias    capacitance downstream of it times the supply times the
                    transition rate

Cut layers are read two ways: the LEF figure per cut, as the SG13G2 Process
Specification (section 2.15, Maximum Current Densities) gives it, or per
square micron of cut, as the LEF/DEF Language Reference defines it. The
option --cut-reading picks the one that passes or fails; both are reported.
Exit status 0 passes, 1 fails, 2 means the check could not run."""

import argparse
import bisect
import collections
import heapq
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
import traceback

SUPPLY_NETS = ("VDD", "VSS")
MACRO_SUPPLY_PINS = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
KINDS = ("grid segment", "grid via array", "macro connection", "signal wire", "signal via", "clock wire",
         "clock via")
WORST_ROWS = 1000


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def lef_tokens(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def statements(tokens, start, end_name):
    """Statements of a block up to END end_name, and the index after it"""
    found = []
    current = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token.upper() == "END" and index + 1 < len(tokens) and tokens[index + 1] == end_name and not current:
            return found, index + 2
        if token == ";":
            found.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    raise CannotRun(f"block {end_name} has no END")


def read_tech_lef(path):
    tokens = lef_tokens(path)
    layers = {}
    order = []
    vias = {}
    index = 0
    while index < len(tokens):
        word = tokens[index].upper()
        if word == "LAYER":
            name = tokens[index + 1]
            body, index = statements(tokens, index + 2, name)
            layer = {"name": name, "type": None, "width": None, "cpersq": None, "edge": None, "jdc": None,
                     "jdc_text": None}
            for words in body:
                key = words[0].upper()
                if key == "TYPE":
                    layer["type"] = words[1].upper()
                elif key == "WIDTH" and len(words) == 2:
                    layer["width"] = float(words[1])
                elif key == "CAPACITANCE" and words[1].upper() == "CPERSQDIST":
                    layer["cpersq"] = float(words[2])
                elif key == "EDGECAPACITANCE":
                    layer["edge"] = float(words[1])
                elif key == "DCCURRENTDENSITY":
                    layer["jdc_text"] = " ".join(words)
                    if len(words) == 3 and words[1].upper() == "AVERAGE":
                        layer["jdc"] = float(words[2])
                    else:
                        raise CannotRun(f"{path}: layer {name}: unparsed current density '{' '.join(words)}'")
            layers[name] = layer
            order.append(name)
        elif word == "VIA":
            name = tokens[index + 1]
            body, index = statements(tokens, index + 2, name)
            via = {"name": name, "rects": collections.defaultdict(list)}
            layer = None
            for words in body:
                key = words[0].upper()
                if key == "DEFAULT":
                    words = words[1:]
                    key = words[0].upper() if words else ""
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    values = [float(value) for value in words[-4:]]
                    via["rects"][layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                                max(values[0], values[2]), max(values[1], values[3])))
            vias[name] = via
        elif word in ("VIARULE", "SITE", "MACRO", "PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE"):
            name = tokens[index + 1] if word not in ("PROPERTYDEFINITIONS", "UNITS") else word
            start = index + (2 if word not in ("PROPERTYDEFINITIONS", "UNITS") else 1)
            end = start
            while not (tokens[end].upper() == "END" and tokens[end + 1] == name):
                end += 1
            index = end + 2
        elif word == "END" and index + 1 < len(tokens) and tokens[index + 1].upper() == "LIBRARY":
            break
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
    metals = [name for name in order if layers[name]["type"] == "ROUTING"]
    cuts = [name for name in order if layers[name]["type"] == "CUT"]
    return layers, order, metals, cuts, vias


def read_macro_lef(path, macros):
    tokens = lef_tokens(path)
    index = 0
    while index < len(tokens):
        if tokens[index].upper() == "PROPERTYDEFINITIONS":
            while not (tokens[index].upper() == "END" and tokens[index + 1].upper() == "PROPERTYDEFINITIONS"):
                index += 1
            index += 2
            continue
        if tokens[index].upper() != "MACRO":
            index += 1
            continue
        name = tokens[index + 1]
        index += 2
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
        while not (tokens[index].upper() == "END" and tokens[index + 1] == name):
            word = tokens[index].upper()
            if word == "SIZE":
                macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                index += 5
            elif word == "ORIGIN":
                macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
                index += 4
            elif word == "PIN":
                pin = tokens[index + 1]
                index += 2
                shapes = []
                layer = None
                while not (tokens[index].upper() == "END" and tokens[index + 1] == pin):
                    word = tokens[index].upper()
                    if word == "LAYER":
                        layer = tokens[index + 1]
                        index += 2
                    elif word == "RECT":
                        end = tokens.index(";", index)
                        values = [float(value) for value in tokens[end - 4:end]]
                        shapes.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3])))
                        index = end + 1
                    elif word == "POLYGON":
                        end = tokens.index(";", index)
                        values = [float(value) for value in tokens[index + 1:end] if value.upper() != "MASK"]
                        xs, ys = values[0::2], values[1::2]
                        shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                        index = end + 1
                    else:
                        index += 1
                macro["pins"][pin] = shapes
                index += 2
            elif word == "OBS":
                while tokens[index].upper() != "END":
                    index += 1
                index += 1
            else:
                index += 1
        if macro["size"] is None:
            raise CannotRun(f"{path}: macro {name} has no SIZE")
        macros[name] = macro
        index += 2


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def transform(orient, width, height):
    """Placed coordinates of a point of a cell of this size, from its lower left corner"""
    return {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }[orient]


class Design:
    def __init__(self):
        self.dbu = None
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.ndr = {}
        self.special_wires = []
        self.special_vias = []
        self.nets = []


def def_sections(path):
    """(section, text) of each section of a DEF that this check reads"""
    wanted = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
    found = {}
    header = []
    with open(path) as handle:
        section = None
        lines = []
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words and words[0] in wanted:
                    section = words[0]
                    lines = []
                else:
                    header.append(stripped)
            elif stripped.startswith("END " + section):
                found[section] = "".join(lines)
                section = None
            else:
                lines.append(line)
    return header, found


def def_via(words, dbu):
    """A DEF via definition, from its words after the name, in um"""
    via = {"rects": collections.defaultdict(list)}
    index = 0
    generated = {}
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1]
            index += 2
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            generated[key] = values
        else:
            index += 1
    if "VIARULE" in generated:
        bottom, cut, top = generated["LAYERS"]
        cut_x, cut_y = (int(value) / dbu for value in generated["CUTSIZE"])
        space_x, space_y = (int(value) / dbu for value in generated["CUTSPACING"])
        rows, cols = (int(value) for value in generated.get("ROWCOL", ["1", "1"]))
        enc = [int(value) / dbu for value in generated["ENCLOSURE"]]
        origin = [int(value) / dbu for value in generated.get("ORIGIN", ["0", "0"])]
        offset = [int(value) / dbu for value in generated.get("OFFSET", ["0", "0", "0", "0"])]
        if "PATTERN" in generated:
            raise CannotRun(f"via with a cut pattern, which this check does not read: {' '.join(words)}")
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        x0, y0 = origin[0] - width / 2, origin[1] - height / 2
        for row in range(rows):
            for col in range(cols):
                cx = x0 + col * (cut_x + space_x)
                cy = y0 + row * (cut_y + space_y)
                via["rects"][cut].append((cx, cy, cx + cut_x, cy + cut_y))
        via["rects"][bottom].append((x0 - enc[0] + offset[0], y0 - enc[1] + offset[1],
                                     x0 + width + enc[0] + offset[0], y0 + height + enc[1] + offset[1]))
        via["rects"][top].append((x0 - enc[2] + offset[2], y0 - enc[3] + offset[3],
                                  x0 + width + enc[2] + offset[2], y0 + height + enc[3] + offset[3]))
    elif "RECT" in generated or "POLYGON" in generated:
        raise CannotRun(f"via of fixed shapes, which this check does not read: {' '.join(words)}")
    return via


def via_shape(via, cut_layers, metals):
    """Bottom, cut and top layers, cut count and cut size (um) of a via"""
    cuts = [layer for layer in via["rects"] if layer in cut_layers]
    if len(cuts) != 1:
        raise CannotRun(f"via {via.get('name')} has {len(cuts)} cut layers")
    cut = cuts[0]
    position = cut_layers.index(cut)
    bottom, top = metals[position], metals[position + 1]
    rects = via["rects"][cut]
    sizes = {(round(x1 - x0, 4), round(y1 - y0, 4)) for x0, y0, x1, y1 in rects}
    if len(sizes) != 1:
        raise CannotRun(f"via {via.get('name')} has cuts of {len(sizes)} sizes")
    size = sizes.pop()

    def union(layer):
        found = via["rects"].get(layer) or rects
        return (min(r[0] for r in found), min(r[1] for r in found), max(r[2] for r in found),
                max(r[3] for r in found))

    return {"bottom": bottom, "cut": cut, "top": top, "cuts": len(rects), "cut_size": size,
            "bottom_box": union(bottom), "top_box": union(top),
            "cut_box": (min(r[0] for r in rects), min(r[1] for r in rects),
                        max(r[2] for r in rects), max(r[3] for r in rects))}


def route_elements(words, start, dbu, special):
    """Paths of a ROUTED statement: lists of (layer, width or None, points, vias, shape)"""
    paths = []
    index = start
    path = None
    last = None

    def begin(layer_index):
        nonlocal path, last
        path = {"layer": words[layer_index], "width": None, "points": [], "vias": [], "shape": None,
                "patches": []}
        paths.append(path)
        last = None
        return layer_index + 1

    index = begin(index)
    while index < len(words):
        word = words[index]
        if word == "NEW":
            index = begin(index + 1)
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            path["points"].append(last)
            index = close + 1
        elif word == "+":
            key = words[index + 1]
            if key == "SHAPE":
                path["shape"] = words[index + 2]
                index += 3
            elif key == "MASK":
                index += 3
            elif key == "STYLE":
                index += 3
            else:
                return paths, index
        elif word == "RECT":
            close = words.index(")", index)
            values = [int(value) for value in words[index + 2:close]]
            path["patches"].append((last, values))
            index = close + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            last = (int(values[0]), int(values[1]))
            index = close + 1
        elif word in ("TAPER",):
            index += 1
        elif word == "TAPERRULE":
            index += 2
        elif word == "MASK":
            index += 2
        elif word == "DO":
            raise CannotRun("a via array with DO, which this check does not read")
        elif special and path["width"] is None and not path["points"] and re.fullmatch(r"\d+", word):
            path["width"] = int(word)
            index += 1
        elif re.fullmatch(r"[A-Za-z_][\w\[\]$.]*", word):
            if last is None:
                raise CannotRun(f"via {word} without a point")
            path["vias"].append((word, last))
            index += 1
        else:
            raise CannotRun(f"unparsed route word '{word}'")
    return paths, index


def read_def(path):
    header, sections = def_sections(path)
    design = Design()
    for line in header:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            design.dbu = int(match.group(1))
    if not design.dbu:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if section not in sections:
            raise CannotRun(f"{path}: no {section} section")
    dbu = design.dbu

    for statement in sections.get("VIAS", "").split(";"):
        words = statement.split()
        if not words:
            continue
        via = def_via(words[2:], dbu)
        via["name"] = words[1]
        design.vias[words[1]] = via

    for statement in sections.get("NONDEFAULTRULES", "").split(";"):
        words = statement.split()
        if not words:
            continue
        rule = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                rule[words[index + 1]] = int(words[index + 3]) / dbu
        design.ndr[words[1]] = rule

    for statement in sections["COMPONENTS"].split(";"):
        words = statement.split()
        if not words:
            continue
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            design.components[words[1].replace("\\", "")] = (words[2], int(words[at + 2]) / dbu,
                                                              int(words[at + 3]) / dbu, words[at + 5])
        else:
            design.components[words[1].replace("\\", "")] = (words[2], None, None, None)

    for statement in sections["PINS"].split(";"):
        words = statement.split()
        if not words:
            continue
        name = words[1].replace("\\", "")
        shapes = []
        layer = None
        box = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                box = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
                shapes.append([layer, box])
            elif word in ("PLACED", "FIXED"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for shape in shapes:
                    if shape[1] is None:
                        continue
                    x0, y0, x1, y1 = shape[1]
                    turn = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
                            "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0),
                            "FW": (0, 1, 1, 0)}[orient]
                    corners = [(turn[0] * px + turn[1] * py, turn[2] * px + turn[3] * py)
                               for px, py in ((x0, y0), (x1, y1))]
                    shape[1] = None
                    shape.append(((min(c[0] for c in corners) + x) / dbu, (min(c[1] for c in corners) + y) / dbu,
                                  (max(c[0] for c in corners) + x) / dbu, (max(c[1] for c in corners) + y) / dbu))
        placed = [(shape[0], *shape[2]) for shape in shapes if len(shape) == 3]
        design.pins.setdefault(name, []).extend(placed)

    for statement in sections["SPECIALNETS"].split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        net = words[1]
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                paths, index = route_elements(words, index + 2, dbu, True)
                for item in paths:
                    points = item["points"]
                    for (x0, y0), (x1, y1) in zip(points, points[1:]):
                        design.special_wires.append((net, item["layer"], (item["width"] or 0) / dbu, x0 / dbu,
                                                     y0 / dbu, x1 / dbu, y1 / dbu, item["shape"]))
                    for name, (x, y) in item["vias"]:
                        design.special_vias.append((net, name, x / dbu, y / dbu))
            elif words[index] == "+" and words[index + 1] in ("RECT", "POLYGON"):
                raise CannotRun(f"{path}: special net {net}: {words[index + 1]} shapes are not read")
            else:
                index += 1

    for statement in sections["NETS"].split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        net = {"name": words[1].replace("\\", ""), "conns": [], "paths": [], "ndr": None, "use": None}
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            net["conns"].append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
            index = close + 1
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    paths, index = route_elements(words, index + 2, dbu, False)
                    net["paths"].extend(paths)
                    continue
                if key == "NONDEFAULTRULE":
                    net["ndr"] = words[index + 2]
                elif key == "USE":
                    net["use"] = words[index + 2]
                index += 2
            else:
                index += 1
        design.nets.append(net)
    return design


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
def read_spef_totals(path):
    """Total capacitance of each net in F, the unit's scale included"""
    names = {}
    totals = {}
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                totals[name.replace("\\", "")] = float(words[2])
            elif line.startswith("*") and names is not None and re.match(r"\*\d+ ", line):
                key, value = line.split(maxsplit=1)
                names[key] = value.strip()
    if unit is None:
        raise CannotRun(f"{path}: no *C_UNIT")
    return {name: value * unit for name, value in totals.items()}, unit


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------
class Items:
    """Worst items by kind and layer, counts, and the rows of the worst list"""

    def __init__(self, reading):
        self.reading = reading
        self.worst = {}
        self.counts = collections.Counter()
        self.fails = {"per-cut": [], "per-area": []}
        self.fail_counts = {"per-cut": collections.Counter(), "per-area": collections.Counter()}
        self.heap = []
        self.serial = 0

    def add(self, kind, layer, net, where, size, current_ma, limits):
        """limits: {'metal': mA} for a wire, {'per-cut': mA, 'per-area': mA} for a via"""
        self.counts[kind] += 1
        ratios = {key: current_ma / value for key, value in limits.items()}
        if "metal" in ratios:
            judged = {"per-cut": ratios["metal"], "per-area": ratios["metal"]}
        else:
            judged = ratios
        row = (kind, layer, net, where, size, current_ma, limits, ratios)
        key = (kind, layer)
        ratio = judged[self.reading]
        if key not in self.worst or ratio > self.worst[key][0]:
            self.worst[key] = (ratio, row)
        for reading in ("per-cut", "per-area"):
            if judged[reading] > 1.0:
                self.fail_counts[reading][key] += 1
                if len(self.fails[reading]) < 20000:
                    self.fails[reading].append((judged[reading], row))
        top = max(judged.values())
        self.serial += 1
        if len(self.heap) < WORST_ROWS:
            heapq.heappush(self.heap, (top, self.serial, row))
        elif top > self.heap[0][0]:
            heapq.heapreplace(self.heap, (top, self.serial, row))


def box_index(boxes, step=20.0):
    index = collections.defaultdict(list)
    for number, box in enumerate(boxes):
        x0, y0, x1, y1 = box[:4]
        for bx in range(int(math.floor(x0 / step)), int(math.floor(x1 / step)) + 1):
            for by in range(int(math.floor(y0 / step)), int(math.floor(y1 / step)) + 1):
                index[(bx, by)].append(number)
    return index, step


def boxes_at(index, boxes, x, y, slack=0.002):
    table, step = index
    found = []
    for number in table.get((int(math.floor(x / step)), int(math.floor(y / step))), ()):
        x0, y0, x1, y1 = boxes[number][:4]
        if x0 - slack <= x <= x1 + slack and y0 - slack <= y <= y1 + slack:
            found.append(number)
    return found


def read_currents(path):
    rows = []
    with open(path) as handle:
        head = handle.readline().strip().split(",")
        if len(head) != 7 or head[-1] != "Current":
            raise CannotRun(f"{path}: unparsed header '{','.join(head)}'")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            if len(fields) != 7:
                raise CannotRun(f"{path}:{number}: unparsed line '{line.strip()}'")
            try:
                rows.append((fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]),
                             float(fields[5]), float(fields[6])))
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not rows:
        raise CannotRun(f"{path}: no current")
    return rows


def grid_items(items, design, layers, metals, cut_layers, vias_by_name, macros, powers, supply, currents_by_net,
               notes):
    """Wire pieces and via arrays of the supply nets, the SRAM connections among them"""
    # Wire shapes by layer: the grid's own, and the SRAMs' supply pins
    shapes = collections.defaultdict(list)
    for net, layer, width, x0, y0, x1, y1, shape in design.special_wires:
        if net not in SUPPLY_NETS:
            continue
        half = width / 2
        shapes[layer].append((min(x0, x1) - (half if y0 == y1 else half), min(y0, y1) - half,
                              max(x0, x1) + half, max(y0, y1) + half, net, "grid", None))
    macro_pin_boxes = []
    for inst, (master, x, y, orient) in design.components.items():
        if master not in macros or not any(pin in macros[master]["pins"] for pin in MACRO_SUPPLY_PINS):
            continue
        width, height = macros[master]["size"]
        place = transform(orient, width, height)
        ox, oy = macros[master]["origin"]
        for pin, net in MACRO_SUPPLY_PINS.items():
            for layer, px0, py0, px1, py1 in macros[master]["pins"].get(pin, []):
                (ax, ay), (bx, by) = place(px0 + ox, py0 + oy), place(px1 + ox, py1 + oy)
                box = (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y, net, "macro",
                       (inst, pin))
                shapes[layer].append(box)
                macro_pin_boxes.append((layer, box))
    for net, name, x, y in design.special_vias:
        if net in SUPPLY_NETS and name in vias_by_name:
            shape = vias_by_name[name]
            for layer, (bx0, by0, bx1, by1) in ((shape["bottom"], shape["bottom_box"]),
                                                (shape["top"], shape["top_box"])):
                shapes[layer].append((x + bx0, y + by0, x + bx1, y + by1, net, "grid", None))
    indexes = {layer: box_index(boxes) for layer, boxes in shapes.items()}

    # Via arrays of the grid, by cut layer, with the SRAM pin each sits on
    arrays = []
    for net, name, x, y in design.special_vias:
        if net not in SUPPLY_NETS:
            continue
        if name not in vias_by_name:
            raise CannotRun(f"grid via {name} is defined neither in the DEF nor in the LEF")
        shape = vias_by_name[name]
        cx0, cy0, cx1, cy1 = shape["cut_box"]
        box = (x + cx0, y + cy0, x + cx1, y + cy1)
        owner = None
        if shape["bottom"] in indexes:
            for number in boxes_at(indexes[shape["bottom"]], shapes[shape["bottom"]], x, y, 0.0):
                if shapes[shape["bottom"]][number][5] == "macro":
                    owner = shapes[shape["bottom"]][number][6]
        arrays.append({"net": net, "name": name, "x": x, "y": y, "box": box, "shape": shape, "owner": owner,
                       "current": 0.0, "pieces": 0})
    arrays_by_cut = collections.defaultdict(list)
    for array in arrays:
        arrays_by_cut[array["shape"]["cut"]].append(array)
    array_boxes = {cut: [a["box"] for a in group] for cut, group in arrays_by_cut.items()}
    array_indexes = {cut: box_index(array_boxes[cut], 10.0) for cut in arrays_by_cut}

    # Supply pins of the placed cells, which a solver may model inside the cells
    cell_boxes = []
    cell_masters = []
    for inst, (master, x, y, orient) in design.components.items():
        if master in macros and x is not None and not any(pin in macros[master]["pins"] for pin in MACRO_SUPPLY_PINS):
            width, height = macros[master]["size"]
            if orient in ("N", "S", "FN", "FS"):
                cell_boxes.append((x, y, x + width, y + height))
            else:
                cell_boxes.append((x, y, x + height, y + width))
            cell_masters.append((master, x, y, orient))
    cell_index = box_index(cell_boxes, 10.0)

    def cell_supply_piece(net, layer, *ends):
        for px, py in ends:
            inside = False
            for number in boxes_at(cell_index, cell_boxes, px, py):
                master, x, y, orient = cell_masters[number]
                place = transform(orient, *macros[master]["size"])
                for pin, shapes_of_pin in macros[master]["pins"].items():
                    if pin != net:
                        continue
                    for shape_layer, sx0, sy0, sx1, sy1 in shapes_of_pin:
                        if shape_layer != layer:
                            continue
                        (ax, ay), (bx, by) = place(sx0, sy0), place(sx1, sy1)
                        if min(ax, bx) + x - 0.002 <= px <= max(ax, bx) + x + 0.002 and \
                                min(ay, by) + y - 0.002 <= py <= max(ay, by) + y + 0.002:
                            inside = True
            if not inside:
                return False
        return True

    unmatched = collections.Counter()
    unmatched_examples = []
    inside_cells = collections.Counter()
    inside_cells_worst = 0.0
    for net in SUPPLY_NETS:
        for layer0, x0, y0, layer1, x1, y1, amps in currents_by_net[net]:
            current_ma = abs(amps) * 1e3
            if layer0 != layer1:
                low, high = sorted((layer0, layer1), key=metals.index)
                if metals.index(high) != metals.index(low) + 1:
                    raise CannotRun(f"{net}: solution piece from {layer0} to {layer1}")
                cut = cut_layers[metals.index(low)]
                group = arrays_by_cut.get(cut, [])
                found = None
                # A solver may place the two ends of a via apart, each on one axis of the array
                for x, y in ((x1, y1), (x0, y0), (x0, y1), (x1, y0)):
                    hits = [group[n] for n in boxes_at(array_indexes[cut], array_boxes[cut], x, y, 0.25)
                            if group[n]["net"] == net] if group else []
                    if hits:
                        found = min(hits, key=lambda a: abs(a["x"] - x) + abs(a["y"] - y))
                        break
                if found is None:
                    unmatched[f"{net} {cut}"] += 1
                    if len(unmatched_examples) < 3:
                        unmatched_examples.append(f"{layer0}-{layer1} ({x0},{y0})-({x1},{y1})")
                    continue
                found["current"] += current_ma
                found["pieces"] += 1
                continue
            boxes = shapes.get(layer0, [])
            if not boxes:
                unmatched[f"{net} {layer0}"] += 1
                continue
            horizontal = abs(y0 - y1) < 1e-6
            vertical = abs(x0 - x1) < 1e-6
            # The widest shape that holds the whole piece, else the narrower of the widest at each end
            per_end = []
            whole = None
            owner = None
            candidates = [set(), set()]
            for end, (x, y) in enumerate(((x0, y0), (x1, y1))):
                for number in boxes_at(indexes[layer0], boxes, x, y):
                    if boxes[number][4] == net:
                        candidates[end].add(number)
            for end in range(2):
                best = None
                for number in candidates[end]:
                    bx0, by0, bx1, by1, box_net, kind, pin = boxes[number]
                    if horizontal and not vertical:
                        across = by1 - by0
                    elif vertical and not horizontal:
                        across = bx1 - bx0
                    else:
                        across = min(bx1 - bx0, by1 - by0)
                    if kind == "macro":
                        owner = pin
                    if best is None or across > best:
                        best = across
                    if number in candidates[1 - end] and (whole is None or across > whole):
                        whole = across
                per_end.append(best)
            if None in per_end:
                if cell_supply_piece(net, layer0, (x0, y0), (x1, y1)):
                    inside_cells[layer0] += 1
                    inside_cells_worst = max(inside_cells_worst, current_ma)
                    continue
                unmatched[f"{net} {layer0}"] += 1
                if len(unmatched_examples) < 3:
                    unmatched_examples.append(f"{layer0} ({x0},{y0})-({x1},{y1})")
                continue
            width = whole if whole is not None else min(per_end)
            where = f"({x0:.3f},{y0:.3f})-({x1:.3f},{y1:.3f})"
            limit = layers[layer0]["jdc"] * width
            if owner:
                items.add("macro connection", layer0, f"{net} {owner[0]}/{owner[1]}", where, f"{width:.3f} um",
                          current_ma, {"metal": limit})
            else:
                items.add("grid segment", layer0, net, where, f"{width:.3f} um", current_ma, {"metal": limit})
    if unmatched:
        raise CannotRun("grid solution pieces on no shape of the layout: " +
                        ", ".join(f"{key} {count}" for key, count in sorted(unmatched.items())) +
                        "; such as " + ", ".join(unmatched_examples))
    notes["inside_cells"] = (sum(inside_cells.values()), inside_cells_worst)

    # SRAM current spread over the cuts of each supply pin, the same current on each pin of a rail
    cuts_by_pin = collections.Counter()
    for array in arrays:
        if array["owner"]:
            cuts_by_pin[array["owner"]] += array["shape"]["cuts"]
    macro_amps = {inst: watts / supply for inst, (master, watts) in powers.items()}
    for inst in {owner[0] for owner in cuts_by_pin}:
        if inst not in macro_amps:
            raise CannotRun(f"SRAM {inst} has no power in the power analysis")
    for inst, master in ((i, m) for i, (m, _) in powers.items()):
        for pin in MACRO_SUPPLY_PINS:
            if pin in macros[master]["pins"] and cuts_by_pin[(inst, pin)] == 0:
                raise CannotRun(f"SRAM {inst} pin {pin} has no via array to the grid")
    silent = sum(1 for array in arrays if array["pieces"] == 0)
    if silent:
        examples = [f"{a['net']} {a['name']} ({a['x']:.3f},{a['y']:.3f})" for a in arrays if a["pieces"] == 0][:5]
        raise CannotRun(f"{silent} grid via arrays carry no current in the grid solution, such as " +
                        "; ".join(examples))
    for array in arrays:
        shape = array["shape"]
        cut = shape["cut"]
        jdc = layers[cut]["jdc"]
        area = shape["cut_size"][0] * shape["cut_size"][1]
        limits = {"per-cut": jdc * shape["cuts"], "per-area": jdc * area * shape["cuts"]}
        where = f"({array['x']:.3f},{array['y']:.3f})"
        size = f"{shape['cuts']} cuts {shape['cut_size'][0]:.2f}x{shape['cut_size'][1]:.2f}"
        if array["owner"]:
            inst, pin = array["owner"]
            share = 1e3 * macro_amps[inst] * shape["cuts"] / cuts_by_pin[array["owner"]]
            current = max(array["current"], share)
            items.add("macro connection", cut, f"{array['net']} {inst}/{pin}", where, size, current, limits)
        else:
            items.add("grid via array", cut, array["net"], where, size, array["current"], limits)
    notes["grid_arrays"] = len(arrays)
    notes["macro_arrays"] = sum(1 for array in arrays if array["owner"])
    notes["macro_cuts"] = dict(cuts_by_pin)


def signal_items(items, design, layers, metals, cut_layers, vias_by_name, macros, pin_caps, port_loads, nets_info,
                 workload, wire_totals, supply, bound_rate, notes):
    """Every wire segment and via of every routed net, with the current that its downstream load draws"""
    dbu = design.dbu
    cell_pins = {}
    fallback_nets = []
    bound_nets = 0
    lef_total = 0.0
    spef_total = 0.0
    routed = 0
    looped = []
    floating = []
    for net in design.nets:
        name = net["name"]
        if name in SUPPLY_NETS or not net["paths"]:
            if net["paths"] == [] and len(net["conns"]) > 1 and name not in SUPPLY_NETS:
                notes.setdefault("unrouted", []).append(name)
            continue
        routed += 1
        info = nets_info.get(name)
        if info is None:
            raise CannotRun(f"net {name} is routed in the layout but unknown to the power analysis")
        driver, rate, origin, periods = info
        if driver is None:
            raise CannotRun(f"net {name} has {rate} drivers")
        clock = bool(periods)
        # The table names a pin as INSTANCE.PIN
        key = driver[::-1].replace("/", ".", 1)[::-1]
        if clock:
            rate = 2.0 / (min(periods) * 1e-9)
        elif key in workload:
            rate = workload[key]
        else:
            rate = bound_rate
            bound_nets += 1
        kind_wire, kind_via = ("clock wire", "clock via") if clock else ("signal wire", "signal via")
        rule = design.ndr.get(net["ndr"], {}) if net["ndr"] else {}

        # Nodes and edges of the routing, segments split where another piece meets them
        nodes = {}

        def node(key):
            number = nodes.get(key)
            if number is None:
                number = nodes[key] = len(nodes)
            return number

        segments = []
        via_edges = []
        points = collections.defaultdict(set)
        for path in net["paths"]:
            layer = path["layer"]
            width = rule.get(layer, layers[layer]["width"]) if layer in layers else None
            if width is None:
                raise CannotRun(f"net {name}: wire on layer {layer} without a width")
            current_layer = layer
            last = None
            for point in path["points"]:
                if last is not None and last != point:
                    if last[0] != point[0] and last[1] != point[1]:
                        raise CannotRun(f"net {name}: diagonal wire on {current_layer}")
                    segments.append((current_layer, width, last, point))
                points[current_layer].add(point)
                last = point
            for via_name, at in path["vias"]:
                shape = vias_by_name.get(via_name)
                if shape is None:
                    raise CannotRun(f"net {name}: via {via_name} is not defined")
                via_edges.append((shape, at))
                points[shape["bottom"]].add(at)
                points[shape["top"]].add(at)
            for at, _ in path["patches"]:
                if at is not None:
                    points[layer].add(at)

        # Pin shapes, placed
        pin_boxes = []
        for inst, pin in net["conns"]:
            if inst == "PIN":
                boxes = [(layer, round(x0 * dbu), round(y0 * dbu), round(x1 * dbu), round(y1 * dbu))
                         for layer, x0, y0, x1, y1 in design.pins.get(pin, [])]
                cap = port_loads.get(pin, 0.0)
            else:
                component = design.components.get(inst)
                if component is None:
                    raise CannotRun(f"net {name}: component {inst} is not placed")
                master, x, y, orient = component
                key = (inst, pin)
                if key not in cell_pins:
                    macro = macros.get(master)
                    if macro is None or pin not in macro["pins"] or x is None:
                        cell_pins[key] = []
                    else:
                        place = transform(orient, *macro["size"])
                        found = []
                        for layer, px0, py0, px1, py1 in macro["pins"][pin]:
                            ox, oy = macro["origin"]
                            (ax, ay), (bx, by) = place(px0 + ox, py0 + oy), place(px1 + ox, py1 + oy)
                            found.append((layer, round((min(ax, bx) + x) * dbu), round((min(ay, by) + y) * dbu),
                                          round((max(ax, bx) + x) * dbu), round((max(ay, by) + y) * dbu)))
                        cell_pins[key] = found
                boxes = cell_pins[key]
                cap = pin_caps.get((master, pin), 0.0)
            pin_boxes.append((inst, pin, boxes, cap))

        # Crossings of pin shapes by wires become points too
        for inst, pin, boxes, cap in pin_boxes:
            for layer, bx0, by0, bx1, by1 in boxes:
                for seg_layer, width, a, b in segments:
                    if seg_layer != layer:
                        continue
                    if a[1] == b[1] and by0 <= a[1] <= by1:
                        low, high = max(min(a[0], b[0]), bx0), min(max(a[0], b[0]), bx1)
                        if low <= high:
                            points[layer].add((low, a[1]))
                    elif a[0] == b[0] and bx0 <= a[0] <= bx1:
                        low, high = max(min(a[1], b[1]), by0), min(max(a[1], b[1]), by1)
                        if low <= high:
                            points[layer].add((a[0], low))

        edges = []
        by_row = collections.defaultdict(list)
        by_column = collections.defaultdict(list)
        for layer, found in points.items():
            for x, y in found:
                by_row[(layer, y)].append(x)
                by_column[(layer, x)].append(y)
        for table in (by_row, by_column):
            for values in table.values():
                values.sort()
        wire_lef = 0.0
        for layer, width, a, b in segments:
            if a[1] == b[1]:
                values = by_row[(layer, a[1])]
                low, high = sorted((a[0], b[0]))
                cuts = values[bisect.bisect_left(values, low):bisect.bisect_right(values, high)]
                pieces = [((x, a[1]), (x2, a[1])) for x, x2 in zip(cuts, cuts[1:])]
            else:
                values = by_column[(layer, a[0])]
                low, high = sorted((a[1], b[1]))
                cuts = values[bisect.bisect_left(values, low):bisect.bisect_right(values, high)]
                pieces = [((a[0], y), (a[0], y2)) for y, y2 in zip(cuts, cuts[1:])]
            data = layers[layer]
            for p, q in pieces:
                length = (abs(p[0] - q[0]) + abs(p[1] - q[1])) / dbu
                cap = ((data["cpersq"] or 0.0) * width * length + 2 * (data["edge"] or 0.0) * length) * 1e-12
                wire_lef += cap
                edges.append((node((layer, p)), node((layer, q)), cap, "wire", layer, width, p, q))
        for shape, at in via_edges:
            edges.append((node((shape["bottom"], at)), node((shape["top"], at)), 0.0, "via", shape["cut"], shape,
                          at, at))

        # Pins join the nodes inside their shapes
        by_layer = collections.defaultdict(list)
        for (layer, point), number in nodes.items():
            by_layer[layer].append((point, number))
        pin_nodes = []
        driver_node = None
        for inst, pin, boxes, cap in pin_boxes:
            number = len(nodes) + len(pin_nodes)
            joined = []
            for layer, bx0, by0, bx1, by1 in boxes:
                for (x, y), other in by_layer.get(layer, ()):
                    if bx0 <= x <= bx1 and by0 <= y <= by1:
                        joined.append(other)
            pin_nodes.append((number, inst, pin, cap, joined))
            full = pin if inst == "PIN" else f"{inst}/{pin}"
            if full == driver:
                driver_node = number

        # Wire capacitance scaled to the extracted total of the net
        extracted = wire_totals.get(name)
        if extracted is None:
            raise CannotRun(f"net {name} is routed but has no total in the extraction")
        else:
            scale = extracted / wire_lef if wire_lef > 0 else 1.0
            lef_total += wire_lef
            spef_total += extracted
        pin_total = sum(cap for _, _, _, cap, _ in pin_nodes)
        net_total = wire_lef * scale + pin_total

        total_nodes = len(nodes) + len(pin_nodes)
        adjacency = [[] for _ in range(total_nodes)]
        for number, edge in enumerate(edges):
            adjacency[edge[0]].append((edge[1], number))
            adjacency[edge[1]].append((edge[0], number))
        for number, inst, pin, cap, joined in pin_nodes:
            for other in joined:
                adjacency[number].append((other, -1))
                adjacency[other].append((number, -1))
        node_cap = [0.0] * total_nodes
        for number, inst, pin, cap, joined in pin_nodes:
            node_cap[number] += cap

        parent_edge = [None] * total_nodes
        seen = [False] * total_nodes
        order = []
        tree_edges = set()
        if driver_node is not None:
            seen[driver_node] = True
            queue = collections.deque([driver_node])
            while queue:
                current = queue.popleft()
                order.append(current)
                for other, number in adjacency[current]:
                    if not seen[other]:
                        seen[other] = True
                        parent_edge[other] = (current, number)
                        if number >= 0:
                            tree_edges.add(number)
                        queue.append(other)
        reached = driver_node is not None and all(seen[number] for number, *_ in pin_nodes)
        if reached and len(tree_edges) < len(edges):
            if all(seen[edge[0]] for edge in edges):
                looped.append(name)
            else:
                floating.append(name)
        downstream = [0.0] * total_nodes
        edge_cap = {}
        if reached:
            for current in reversed(order):
                downstream[current] += node_cap[current]
                if parent_edge[current] is not None:
                    up, number = parent_edge[current]
                    # A piece carries the charge of all beyond it and, as a bound, its own
                    through = downstream[current] + (edges[number][2] * scale if number >= 0 else 0.0)
                    if number >= 0:
                        edge_cap[number] = through
                    downstream[up] += through
        else:
            fallback_nets.append(name)

        for number, edge in enumerate(edges):
            cap = edge_cap.get(number, net_total) if reached else net_total
            current_ma = cap * supply * rate * 1e3
            if edge[3] == "wire":
                layer, width, p, q = edge[4], edge[5], edge[6], edge[7]
                where = f"({p[0] / dbu:.3f},{p[1] / dbu:.3f})-({q[0] / dbu:.3f},{q[1] / dbu:.3f})"
                items.add(kind_wire, layer, name, where, f"{width:.3f} um", current_ma,
                          {"metal": layers[layer]["jdc"] * width})
            else:
                cut, shape, at = edge[4], edge[5], edge[6]
                jdc = layers[cut]["jdc"]
                area = shape["cut_size"][0] * shape["cut_size"][1]
                items.add(kind_via, cut, name, f"({at[0] / dbu:.3f},{at[1] / dbu:.3f})",
                          f"{shape['cuts']} cuts {shape['cut_size'][0]:.2f}x{shape['cut_size'][1]:.2f}", current_ma,
                          {"per-cut": jdc * shape["cuts"], "per-area": jdc * area * shape["cuts"]})
    notes["routed_nets"] = routed
    notes["looped_nets"] = looped
    notes["floating_nets"] = floating
    notes["fallback_nets"] = fallback_nets
    notes["bound_nets"] = bound_nets
    notes["wire_scale"] = spef_total / lef_total if lef_total else None


# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
def run_session(command, args, out, sources, timeout):
    header = [
        f"set em(def) {{{os.path.abspath(args.definition)}}}",
        f"set em(sdc) {{{args.sdc}}}",
        f"set em(spef) {{{os.path.abspath(args.spef)}}}",
        f"set em(activity) {{{os.path.abspath(args.activity)}}}",
        f"set em(supply) {args.supply}",
        f"set em(out) {{{os.path.abspath(out)}}}",
        f"set em(supply_nets) {{{' '.join(SUPPLY_NETS)}}}",
    ]
    for net, path in sources.items():
        header.append(f"set em(sources,{net}) {{{os.path.abspath(path)}}}")
    header.append("source flow/em_session.tcl")
    script = os.path.join(out, "session.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(header) + "\n")
    log = os.path.join(out, "session.log")
    for name in ("power.txt", "nets.tsv", "pins.tsv", "ports.tsv", *(f"{net}.current.csv" for net in SUPPLY_NETS)):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    with open(log, "w") as handle:
        try:
            status = subprocess.call(shlex.split(command) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"power session timed out after {timeout} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    if status != 0 or "EM_SESSION_DONE" not in text:
        tail = "\n".join(line for line in text.splitlines()[-5:])
        raise CannotRun(f"power session failed with status {status}, see {log}:\n{tail}")
    return text


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head != columns:
            raise CannotRun(f"{path}: unexpected columns {head}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise CannotRun(f"{path}:{number}: unparsed line '{line.strip()}'")
            rows.append(fields)
    return rows


def read_activity(path):
    """Transition rate per second of each pin and port of the workload's table, by name with / for a pin"""
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.strip())
            if not match:
                raise CannotRun(f"{path}:{number}: unparsed activity line '{line.strip()}'")
            name = match.group(1).replace("\\", "")
            try:
                rates[name] = float(match.group(2))
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed rate '{match.group(2)}'")
    if not rates:
        raise CannotRun(f"{path}: no activity")
    return rates


def signoff_power(report):
    with open(report) as handle:
        data = json.load(handle)
    value = data.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        raise CannotRun(f"{report}: no figures.power_mw")
    return float(value)


def feed_points(toml_path, design):
    """Voltage source lines of each supply net: the table's points, each the width of the strap under it"""
    with open(toml_path, "rb") as handle:
        table = tomllib.load(handle)
    sources = table.get("power", {}).get("sources", {})
    found = {}
    for net in SUPPLY_NETS:
        points = sources.get(net)
        if not points:
            raise CannotRun(f"{toml_path}: no sources of {net}")
        lines = []
        for entry in points:
            if len(entry) != 3:
                raise CannotRun(f"{toml_path}: unparsed source {entry}")
            layer, x, y = entry
            width = None
            for wire_net, wire_layer, wire_width, x0, y0, x1, y1, shape in design.special_wires:
                if wire_net != net or wire_layer != layer:
                    continue
                half = wire_width / 2
                if min(x0, x1) - half <= x <= max(x0, x1) + half and min(y0, y1) - half <= y <= max(y0, y1) + half:
                    width = max(width or 0.0, wire_width)
            if width is None:
                raise CannotRun(f"{toml_path}: source {net} {layer} ({x}, {y}) is on no strap of the net")
            lines.append((x, y, width))
        found[net] = lines
    return found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def format_row(row):
    kind, layer, net, where, size, current_ma, limits, ratios = row
    if "metal" in limits:
        return (f"{kind:<17} {layer:<10} {ratios['metal']:8.4f} {'':8} {current_ma:10.5f} {limits['metal']:10.5f} "
                f"{'':10} {size:<22} {where}  {net}")
    return (f"{kind:<17} {layer:<10} {ratios['per-cut']:8.4f} {ratios['per-area']:8.4f} {current_ma:10.5f} "
            f"{limits['per-cut']:10.5f} {limits['per-area']:10.5f} {size:<22} {where}  {net}")


def write_report(args, out, items, notes, power, elapsed):
    lines = []
    lines.append(f"Electromigration check of {args.level}: {args.definition}")
    lines.append(f"Corner: fast, {args.supply:.2f} V, {notes['libraries']}; parasitics "
                 f"{args.spef} (C unit {notes['c_unit'] * 1e12:.2f} pF, maximum RC)")
    lines.append(f"Activity: {args.activity}; the power analysis took {notes['pins_annotated']} pins from it "
                 f"({notes['pins_default']} at the timer's default), the signal nets' rates are read from the file; "
                 f"clocks of {args.sdc}: "
                 + ", ".join(f"{name} {period:.2f} ns" for name, period in sorted(notes["clocks"].items())))
    lines.append(f"Grid fed at {notes['sources']['VDD']} VDD and {notes['sources']['VSS']} VSS points of "
                 f"{args.power_toml}; power session in '{notes['tool']}'")
    lines.append(f"Limits: technology LEF {args.tech_lef}, DCCURRENTDENSITY AVERAGE: "
                 + ", ".join(f"{name} {value:g}" for name, value in notes["limits"]))
    lines.append(f"Cut reading that decides: {args.cut_reading} (per-cut: the figure in mA per cut; per-area: "
                 f"the figure in mA per um2 of cut). Metals: the figure in mA per um times the drawn width")
    lines.append("")
    lines.append(f"Power at the fast corner: {power['total_mw']:.3f} mW, sign-off workload power "
                 f"{power['signoff_mw']:.3f} mW (typical corner), ratio {power['total_mw'] / power['signoff_mw']:.3f}")
    for inst, (master, watts) in sorted(power["macros"].items()):
        lines.append(f"    SRAM {inst:<22} {master:<34} {watts * 1e3:7.3f} mW {watts / args.supply * 1e3:7.3f} mA")
    lines.append("")
    lines.append(f"Signal nets: {notes['routed_nets']} routed; wire capacitance of the LEF, scaled per net to "
                 f"the extracted total (ratio {notes['wire_scale']:.3f} over the design)")
    lines.append(f"    {len(notes['fallback_nets'])} with the whole net's capacitance on every segment (no tree from "
                 f"the driver to every pin)")
    lines.append(f"    {notes['bound_nets']} at the bound of one transition a cycle of {args.bound_clock} (no workload "
                 f"rate at the driver)")
    lines.append(f"    {len(notes['looped_nets'])} with a loop and {len(notes['floating_nets'])} with a piece that the "
                 f"driver does not reach; such pieces carry the whole net's capacitance")
    if notes["fallback_nets"]:
        lines.append("    whole-net capacitance: " + ", ".join(notes["fallback_nets"][:20]) +
                     (" ..." if len(notes["fallback_nets"]) > 20 else ""))
    for key, label in (("looped_nets", "loop"), ("floating_nets", "piece not reached")):
        if notes[key]:
            lines.append(f"    {label}: " + ", ".join(notes[key][:10]) + (" ..." if len(notes[key]) > 10 else ""))
    if notes.get("unrouted"):
        lines.append(f"    {len(notes['unrouted'])} nets with pins but no routing: " + ", ".join(notes["unrouted"][:10]))
    lines.append(f"Grid solution pieces inside the cells' own supply pins, not grid items: {notes['inside_cells'][0]} "
                 f"(largest current {notes['inside_cells'][1]:.5f} mA)")
    lines.append(f"SRAM connections: {notes['macro_arrays']} Via4 arrays on the SRAM supply pins; each array's "
                 f"current is the larger of the grid solution's and the SRAM's whole current spread evenly over "
                 f"the cuts of that pin")
    lines.append("")
    lines.append("Items checked:")
    for kind in KINDS:
        lines.append(f"    {kind:<17} {items.counts[kind]:9d}")
    lines.append("")
    lines.append("Worst ratio to the limit by kind and layer (current and limits in mA):")
    lines.append(f"{'kind':<17} {'layer':<10} {'ratio':>8} {'per-area':>8} {'current':>10} {'limit':>10} "
                 f"{'area lim':>10} {'width/cuts':<22} location  net")
    ordered = sorted(items.worst.items(), key=lambda entry: (KINDS.index(entry[0][0]), entry[0][1]))
    for (kind, layer), (ratio, row) in ordered:
        lines.append(format_row(row))
    lines.append("")
    failed = 0
    for reading in ("per-cut", "per-area"):
        total = sum(items.fail_counts[reading].values())
        marker = "deciding" if reading == args.cut_reading else "for information"
        lines.append(f"Items over the limit with the {reading} reading ({marker}): {total}")
        for (kind, layer), count in sorted(items.fail_counts[reading].items()):
            lines.append(f"    {kind:<17} {layer:<10} {count:8d}")
        for ratio, row in sorted(items.fails[reading], key=lambda entry: -entry[0])[:10]:
            lines.append("    " + format_row(row))
        if reading == args.cut_reading:
            failed = total
    lines.append("")
    if args.altered:
        lines.extend(altered_lines(args.altered, items))
    lines.append(f"Run time {elapsed:.0f} s")
    verdict = "FAIL" if failed else "pass"
    lines.append(f"check_em: {verdict}, {failed} items over the limit ({args.cut_reading} reading)")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(out, "worst.tsv"), "w") as handle:
        handle.write("kind\tlayer\tnet\tlocation_um\twidth_or_cuts\tcurrent_ma\tlimit_ma\tratio\t"
                     "limit_per_area_ma\tratio_per_area\n")
        rows = [row for _, _, row in sorted(items.heap, key=lambda entry: -entry[0])]
        chosen = [row for _, row in items.worst.values()]
        rows = sorted({id(row): row for row in chosen + rows}.values(),
                      key=lambda row: -max(row[7].values()))
        for row in rows:
            kind, layer, net, where, size, current_ma, limits, ratios = row
            if "metal" in limits:
                values = [f"{limits['metal']:.6g}", f"{ratios['metal']:.5f}", "", ""]
            else:
                values = [f"{limits['per-cut']:.6g}", f"{ratios['per-cut']:.5f}", f"{limits['per-area']:.6g}",
                          f"{ratios['per-area']:.5f}"]
            handle.write("\t".join([kind, layer, net, where, size, f"{current_ma:.6g}", *values]) + "\n")
    sys.stdout.write(text)
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
def write_bad_input(args):
    """A copy of the DEF with the TopMetal1 strap of the worst grid piece narrowed and the Via1 array of the
    worst grid via array cut to one cut, and the list of the two altered items"""
    worst = {}
    with open(args.worst) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            key = (fields[0], fields[1])
            if key not in worst:
                worst[key] = fields
    strap_row = worst.get(("grid segment", "TopMetal1"))
    via_row = worst.get(("grid via array", "Via1"))
    if strap_row is None or via_row is None:
        raise CannotRun(f"{args.worst}: no TopMetal1 grid segment or no Via1 grid via array")
    numbers = [float(value) for value in re.findall(r"-?[0-9.]+", strap_row[3])]
    strap_point = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
    via_point = tuple(float(value) for value in re.findall(r"-?[0-9.]+", via_row[3]))

    with open(args.definition) as handle:
        lines = handle.readlines()
    dbu = None
    net = None
    strap = None
    array = None
    for number, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        if line.startswith("SPECIALNETS"):
            net = ""
        elif line.startswith("END SPECIALNETS"):
            break
        if net is None:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
        match = re.search(r"(?:ROUTED|NEW) TopMetal1 (\d+) \+ SHAPE \S+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
        if match and net == strap_row[2] and strap is None:
            width = int(match.group(1))
            x0, y0 = int(match.group(2)), int(match.group(3))
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
            half = width / 2
            x, y = strap_point[0] * dbu, strap_point[1] * dbu
            if min(x0, x1) - half <= x <= max(x0, x1) + half and min(y0, y1) - half <= y <= max(y0, y1) + half:
                strap = (number, width, (x0, y0, x1, y1))
        match = re.search(r"NEW Metal1 0 \+ SHAPE \S+ \( (\d+) (\d+) \) (via1_\S+?)\s*;?\s*$", line)
        if match and net == via_row[2] and array is None:
            if (int(match.group(1)), int(match.group(2))) == (round(via_point[0] * dbu), round(via_point[1] * dbu)):
                array = (number, match.group(3))
    if strap is None or array is None:
        raise CannotRun(f"{args.definition}: the strap at {strap_point} or the via array at {via_point} is not found")
    number, width, (x0, y0, x1, y1) = strap
    narrow = max(1, round(width * args.narrow))
    lines[number] = lines[number].replace(f"TopMetal1 {width} ", f"TopMetal1 {narrow} ", 1)
    via_number, via_name = array
    single = "em_bad_input_one_cut"
    lines[via_number] = lines[via_number].replace(via_name, single)
    for index, line in enumerate(lines):
        if line.startswith("VIAS "):
            count = int(line.split()[1])
            lines[index] = f"VIAS {count + 1} ;\n"
            definition = next(entry for entry in lines[index:] if entry.strip().startswith(f"- {via_name} "))
            one = re.sub(r"ROWCOL \d+ \d+", "ROWCOL 1 1", definition).replace(f"- {via_name} ", f"- {single} ")
            lines.insert(index + 1, one)
            break
    os.makedirs(os.path.dirname(os.path.abspath(args.write_bad)), exist_ok=True)
    with open(args.write_bad, "w") as handle:
        handle.writelines(lines)
    altered = os.path.join(os.path.dirname(os.path.abspath(args.write_bad)), "altered.tsv")
    with open(altered, "w") as handle:
        handle.write(f"grid segment\tTopMetal1\t{strap_row[2]}\t{min(x0, x1) / dbu}\t{min(y0, y1) / dbu}\t"
                     f"{max(x0, x1) / dbu}\t{max(y0, y1) / dbu}\tstrap narrowed from {width / dbu:.3f} um to "
                     f"{narrow / dbu:.3f} um\n")
        handle.write(f"grid via array\tVia1\t{via_row[2]}\t{via_point[0]}\t{via_point[1]}\t{via_point[0]}\t"
                     f"{via_point[1]}\tvia array {via_name} cut to one cut\n")
    print(f"check_em: wrote {args.write_bad} and {altered}")
    print(f"    {strap_row[2]} TopMetal1 strap ({x0 / dbu:.3f},{y0 / dbu:.3f})-({x1 / dbu:.3f},{y1 / dbu:.3f}) "
          f"narrowed from {width / dbu:.3f} um to {narrow / dbu:.3f} um")
    print(f"    {via_row[2]} Via1 array {via_name} at ({via_point[0]:.3f},{via_point[1]:.3f}) cut to one cut")


def altered_lines(path, items):
    """For each altered item of a bad input, the items over the limit inside it under each reading"""
    lines = []
    with open(path) as handle:
        for line in handle:
            kind, layer, net, x0, y0, x1, y1, what = line.rstrip("\n").split("\t")
            box = [float(value) for value in (x0, y0, x1, y1)]
            counts = {}
            for reading in ("per-cut", "per-area"):
                found = 0
                for ratio, row in items.fails[reading]:
                    if row[0] != kind or row[1] != layer or row[2] != net:
                        continue
                    numbers = [float(value) for value in re.findall(r"-?[0-9.]+", row[3])]
                    xs, ys = numbers[0::2], numbers[1::2]
                    if all(box[0] - 0.01 <= x <= box[2] + 0.01 for x in xs) and \
                            all(box[1] - 0.01 <= y <= box[3] + 0.01 for y in ys):
                        found += 1
                counts[reading] = found
            lines.append(f"ALTERED {kind} {layer} {net} ({x0},{y0})-({x1},{y1}) {what}: "
                         f"{counts['per-cut']} items over the limit per-cut, {counts['per-area']} per-area")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--timer", help="command line that runs a Tcl file in the OpenROAD command set")
    parser.add_argument("--tool", default="", help="name of that tool, for the report")
    parser.add_argument("--def", dest="definition", required=True, help="final DEF of the level")
    parser.add_argument("--level", default="", help="sign-off configuration name")
    parser.add_argument("--signoff", help="the level's sign-off folder (report.json, parasitics/, activity/)")
    parser.add_argument("--spef", help="extraction at maximum RC; default SIGNOFF/parasitics/slow_1p08V_125C.spef")
    parser.add_argument("--activity", help="workload activity; default SIGNOFF/activity/activity.tcl")
    parser.add_argument("--power-toml", help="feed points of the supply nets")
    parser.add_argument("--sdc", help="constraints of the functional mode")
    parser.add_argument("--tech-lef", help="technology LEF")
    parser.add_argument("--lef", action="append", default=[], help="cell and SRAM LEF")
    parser.add_argument("--supply", type=float, default=1.32, help="supply of the fast corner, V")
    parser.add_argument("--bound-clock", default="clk_dsp", help="clock whose cycle bounds an unknown rate")
    parser.add_argument("--cut-reading", choices=("per-cut", "per-area"), default="per-cut")
    parser.add_argument("--out", help="report folder, LAYOUT/em by default")
    parser.add_argument("--timeout", type=int, default=900, help="time limit of the power session, s")
    parser.add_argument("--write-bad", help="write a DEF with one strap narrowed and one via array cut, and stop")
    parser.add_argument("--narrow", type=float, default=0.1, help="width factor of the narrowed strap")
    parser.add_argument("--reuse-session", action="store_true",
                        help="read the power session's files of an earlier run in the report folder")
    parser.add_argument("--worst", help="worst list of a run on the layout, which names the items to alter")
    parser.add_argument("--altered", help="list of the altered items of a bad input, to be named in the report")
    args = parser.parse_args()

    if args.write_bad:
        try:
            write_bad_input(args)
        except (OSError, CannotRun) as error:
            print(f"check_em: {error}", file=sys.stderr)
            return 2
        return 0

    started = time.time()
    out = args.out or os.path.join(os.path.dirname(args.definition), "em")
    try:
        for option in ("timer", "signoff", "power_toml", "sdc", "tech_lef"):
            if not getattr(args, option):
                raise CannotRun(f"--{option.replace('_', '-')} is required")
        args.spef = args.spef or os.path.join(args.signoff, "parasitics", "slow_1p08V_125C.spef")
        args.activity = args.activity or os.path.join(args.signoff, "activity", "activity.tcl")
        report_json = os.path.join(args.signoff, "report.json")
        for path in (args.definition, args.spef, args.activity, args.power_toml, args.sdc, args.tech_lef,
                     report_json, *args.lef):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CannotRun(f"{path}: missing or empty")
        os.makedirs(out, exist_ok=True)

        layers, order, metals, cut_layers, tech_vias = read_tech_lef(args.tech_lef)
        limits = []
        for name in metals + cut_layers[1:]:
            if layers[name]["jdc"] is None:
                raise CannotRun(f"{args.tech_lef}: layer {name} has no DCCURRENTDENSITY AVERAGE")
        for name in order:
            if name in metals or name in cut_layers[1:]:
                if layers[name]["jdc"] is not None:
                    limits.append((name, layers[name]["jdc"]))
        # Contacts below Metal1 are part of the cells
        cut_layers = cut_layers[1:] if len(cut_layers) == len(metals) else cut_layers
        if len(cut_layers) != len(metals) - 1:
            raise CannotRun(f"{args.tech_lef}: {len(metals)} routing layers and {len(cut_layers)} via layers")
        macros = {}
        for path in args.lef:
            read_macro_lef(path, macros)
        design = read_def(args.definition)
        vias_by_name = {}
        for name, via in list(tech_vias.items()) + list(design.vias.items()):
            via["name"] = name
            if any(layer in cut_layers for layer in via["rects"]):
                vias_by_name[name] = via_shape(via, cut_layers, metals)

        sources = feed_points(args.power_toml, design)
        source_files = {}
        for net, points in sources.items():
            path = os.path.join(out, f"{net}.vsrc")
            volts = args.supply if net == "VDD" else 0.0
            with open(path, "w") as handle:
                for x, y, width in points:
                    handle.write(f"{x:.3f}, {y:.3f}, {width:.3f}, {volts}\n")
            source_files[net] = path
        if not args.reuse_session:
            run_session(args.timer, args, out, source_files, args.timeout)

        # Power
        clocks = {}
        macro_power = {}
        power_figures = {}
        with open(os.path.join(out, "power.txt")) as handle:
            for line in handle:
                words = line.split()
                if words[0] == "clock" and len(words) == 3:
                    clocks[words[1]] = float(words[2])
                elif words[0] == "macro" and len(words) == 4:
                    macro_power[words[1]] = (words[2], float(words[3]))
                elif len(words) == 2 and words[0] in ("pins_annotated", "pins_default", "total_w"):
                    power_figures[words[0]] = float(words[1])
                else:
                    raise CannotRun(f"power.txt: unparsed line '{line.strip()}'")
        for key in ("pins_annotated", "pins_default", "total_w"):
            if key not in power_figures:
                raise CannotRun(f"power.txt: no {key}")
        if args.bound_clock not in clocks:
            raise CannotRun(f"clock {args.bound_clock} is not in {args.sdc}")
        if len(macro_power) == 0:
            raise CannotRun("no SRAM in the power analysis")
        total_mw = power_figures["total_w"] * 1e3
        power = {"total_mw": total_mw, "signoff_mw": signoff_power(report_json), "macros": macro_power}

        nets_info = {}
        for name, driver, rate, origin, periods in read_table(os.path.join(out, "nets.tsv"),
                                                              ["net", "driver", "rate", "origin", "clock_periods"]):
            if rate == "-":
                nets_info[name] = (None, driver, origin, [])
                continue
            try:
                nets_info[name] = (driver, float(rate), origin,
                                   [float(value) for value in periods.split(",") if value])
            except ValueError:
                raise CannotRun(f"nets.tsv: unparsed line for net {name}")
        pin_caps = {}
        for cell, pin, direction, cap in read_table(os.path.join(out, "pins.tsv"),
                                                    ["cell", "pin", "direction", "capacitance_pf"]):
            pin_caps[(cell, pin)] = float(cap) * 1e-12 if direction == "input" else 0.0
        port_loads = {port: float(load) * 1e-12
                      for port, direction, load in read_table(os.path.join(out, "ports.tsv"),
                                                              ["port", "direction", "load_pf"])}
        currents = {net: read_currents(os.path.join(out, f"{net}.current.csv")) for net in SUPPLY_NETS}
        wire_totals, c_unit = read_spef_totals(args.spef)

        notes = {"clocks": clocks, "sources": {net: len(points) for net, points in sources.items()},
                 "limits": limits, "tool": args.tool or args.timer.split()[0], "c_unit": c_unit,
                 "pins_annotated": int(power_figures["pins_annotated"]),
                 "pins_default": int(power_figures["pins_default"]),
                 "libraries": "sg13g2_stdcell_fast_1p32V_m40C and the SRAMs' fast_1p32V_m55C views"}
        items = Items(args.cut_reading)
        grid_items(items, design, layers, metals, cut_layers, vias_by_name, macros, macro_power, args.supply,
                   currents, notes)
        bound_rate = 1.0 / (clocks[args.bound_clock] * 1e-9)
        signal_items(items, design, layers, metals, cut_layers, vias_by_name, macros, pin_caps, port_loads,
                     nets_info, read_activity(args.activity), wire_totals, args.supply, bound_rate, notes)
        for kind in KINDS:
            if items.counts[kind] == 0:
                raise CannotRun(f"no {kind} item found")
        return write_report(args, out, items, notes, power, time.time() - started)
    except (OSError, CannotRun) as error:
        print(f"check_em: {error}", file=sys.stderr)
        print("check_em: cannot run", file=sys.stderr)
        return 2
    except Exception:
        traceback.print_exc()
        print("check_em: cannot run", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
