#!/usr/bin/env python3
# ============================================================================
# layer_density.py : layer densities of the block's GDS
# ============================================================================
"""Measures the density of every layer that the kit's density rules judge,
as the kit's density deck forms it (drawing, filler and mask shapes joined,
slits removed), over the block's box, over its L-shaped outline and in each
800 x 800 um window of the deck's grid. Reads each rule's limit from the
kit's rule file and writes the figures as JSON. Exits 2 when the GDS, the
rule file or a rule value cannot be read."""

import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers as the kit's density deck joins them: (layer, datatype) added,
# then (layer, datatype) removed
# ----------------------------------------------------------------------------
LAYERS = {
    "Activ":     ([(1, 0), (1, 22), (1, 20)], []),
    "GatPoly":   ([(5, 0), (5, 22)], []),
    "Metal1":    ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2":    ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3":    ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4":    ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5":    ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
    "LBE":       ([(157, 0)], []),
}

# ----------------------------------------------------------------------------
# Density rules of the kit: name, layer, scope, bound, key of the limit and,
# for a window rule, key of the window size
# ----------------------------------------------------------------------------
RULES = [
    ("AFil.g",   "Activ",     "global", "min", "AFil_g",  None),
    ("AFil.g1",  "Activ",     "global", "max", "AFil_g1", None),
    ("AFil.g2",  "Activ",     "window", "min", "AFil_g2", "AFil_g_w"),
    ("AFil.g3",  "Activ",     "window", "max", "AFil_g3", "AFil_g_w"),
    ("GFil.g",   "GatPoly",   "global", "min", "GFil_g",  None),
    ("M1.j",     "Metal1",    "global", "min", "M1_j",    None),
    ("M1.k",     "Metal1",    "global", "max", "M1_k",    None),
] + [
    rule for n in range(2, 6) for rule in (
        (f"M{n}.j", f"Metal{n}", "global", "min", "Mn_j", None),
        (f"M{n}.k", f"Metal{n}", "global", "max", "Mn_k", None),
    )
] + [
    rule for n in range(1, 6) for rule in (
        (f"M{n}Fil.h", f"Metal{n}", "window", "min", "MFil_h", "MFil_h_w"),
        (f"M{n}Fil.k", f"Metal{n}", "window", "max", "MFil_k", "MFil_h_w"),
    )
] + [
    ("TM1.c",    "TopMetal1", "global", "min", "TM1_c",   None),
    ("TM1.d",    "TopMetal1", "global", "max", "TM1_d",   None),
    ("TM2.c",    "TopMetal2", "global", "min", "TM2_c",   None),
    ("TM2.d",    "TopMetal2", "global", "max", "TM2_d",   None),
    ("LBE.i",    "LBE",       "global", "max", "LBE_i",   None),
]


def fail(message):
    print(f"layer_density: {message}", file=sys.stderr)
    sys.exit(2)


def read_limits(paths):
    """Rule values, later files overriding earlier ones, as the deck merges them."""
    values = {}
    for path in paths:
        try:
            values.update(json.loads(Path(path).read_text())["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read rule values from {path}: {error}")
    return values


def window_starts(length, size, step):
    """Window origins along one axis: the deck's grid from 0, and one window
    ending at the far edge where the grid does not reach it."""
    if length <= size:
        return [0.0]
    count = 1 + int((length - size) // step)
    starts = [i * step for i in range(count)]
    if starts[-1] + size < length:
        starts.append(length - size)
    return starts


def layer_region(layout, top, joined, removed):
    region = db.Region()
    for layer, datatype in joined:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    for layer, datatype in removed:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region -= db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("X", "Y"),
                        help="inner corner of the notch, um; the notch runs to the box's northeast corner")
    parser.add_argument("--rules", action="append", required=True,
                        help="the kit's rule value files, default first, in the deck's order")
    parser.add_argument("--json", required=True, help="output")
    args = parser.parse_args()

    limits = read_limits(args.rules)
    for rule, _, _, _, key, size_key in RULES:
        if key not in limits or (size_key and size_key not in limits):
            fail(f"no value for rule {rule} ({key}) in the rule files")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    box = top.bbox()
    if box.empty():
        fail(f"cell {args.top} is empty")
    width, height = box.width() * dbu, box.height() * dbu
    notch = db.Box(int(round(args.notch[0] / dbu)) + box.left, int(round(args.notch[1] / dbu)) + box.bottom,
                   box.right, box.top)
    outline = db.Region(box) - db.Region(notch)
    box_area = box.area() * dbu * dbu
    outline_area = outline.area() * dbu * dbu

    result = {"gds": str(Path(args.gds).resolve()), "top": args.top, "box_um": [width, height],
              "notch_um": list(args.notch),
              "box_area_um2": box_area, "outline_area_um2": outline_area, "layers": {}, "rules": []}

    # Filler (datatype 22) and no-fill (datatype 23) shapes on any layer
    marked = {"filler": 0, "nofill": 0}
    for index in layout.layer_indexes():
        kind = {22: "filler", 23: "nofill"}.get(layout.get_info(index).datatype)
        if kind:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                marked[kind] += 1
                shapes.next()
    result["filler_shapes"], result["nofill_shapes"] = marked["filler"], marked["nofill"]
    print(f"filler shapes {marked['filler']}, no-fill shapes {marked['nofill']}", flush=True)

    windows = {}
    for name, (joined, removed) in LAYERS.items():
        region = layer_region(layout, top, joined, removed)
        area = region.area() * dbu * dbu
        entry = {"area_um2": area, "box": area / box_area,
                 "outline": (region & outline).area() * dbu * dbu / outline_area, "windows": []}
        result["layers"][name] = entry
        windows[name] = region
        print(f"{name:10s} {100 * entry['box']:7.2f}% of the box  {100 * entry['outline']:7.2f}% of the outline",
              flush=True)

    for rule, layer, scope, bound, key, size_key in RULES:
        limit = float(limits[key])
        item = {"rule": rule, "layer": layer, "scope": scope, "bound": bound, "limit": limit}
        entry = result["layers"][layer]
        if scope == "global":
            value = entry["box"]
            item.update(value=value, where="box")
        else:
            size = float(limits[size_key])
            step = size / 2
            item["window_um"] = size
            if not entry["windows"]:
                for x0 in window_starts(width, size, step):
                    for y0 in window_starts(height, size, step):
                        cut = db.Box(box.left + int(round(x0 / dbu)), box.bottom + int(round(y0 / dbu)),
                                     box.left + int(round(min(x0 + size, width) / dbu)),
                                     box.bottom + int(round(min(y0 + size, height) / dbu)))
                        share = (windows[layer] & db.Region(cut)).area() / cut.area()
                        entry["windows"].append({"x": x0, "y": y0, "density": share})
            pick = min if bound == "min" else max
            worst = pick(entry["windows"], key=lambda w: w["density"])
            item.update(value=worst["density"], where=[worst["x"], worst["y"]],
                        windows=len(entry["windows"]))
        item["met"] = item["value"] >= limit if bound == "min" else item["value"] <= limit
        result["rules"].append(item)

    Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    for item in result["rules"]:
        print(f"{item['rule']:9s} {item['bound']} {100 * item['limit']:5.1f}%  block {100 * item['value']:6.2f}%  "
              f"{'met' if item['met'] else 'not met'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
