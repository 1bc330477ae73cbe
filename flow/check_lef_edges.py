#!/usr/bin/env python3
# ============================================================================
# check_lef_edges.py : outline and pin edges of an abstract view
# ============================================================================
"""Holds the abstract view of a level with a rectangular outline to its
plan: the SIZE of the outline file that the flow wrote, every signal pin on
the edge that its pattern names, and the supply pins on the supply layer.
Exit status 0 when all hold, 1 when one does not, 2 when a file cannot be
read."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_lef import read_macro  # noqa: E402

# Pin edges of the compact derivative (Spectrum Engine Specification,
# section 15.2)
EDGES = {
    "north": [r"iq_.*", r"clk_dsp", r"rst_dsp_n"],
    "west": [r"ahb_.*", r"irq", r"clk_fabric", r"rst_fabric_n", r"scan_.*", r"test_mode"],
}
SUPPLY_LAYER = "TopMetal1"
TOLERANCE = 0.005


def edge_of(shapes, width, height):
    """The die edge that every shape of a pin touches, or None."""
    for edge, test in (("north", lambda r: abs(r[3] - height) <= TOLERANCE),
                       ("south", lambda r: abs(r[1]) <= TOLERANCE),
                       ("west", lambda r: abs(r[0]) <= TOLERANCE),
                       ("east", lambda r: abs(r[2] - width) <= TOLERANCE)):
        if shapes and all(test(rect) for _, rect in shapes):
            return edge
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--outline", required=True, help="outline.json of the level's layout")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    try:
        macro = read_macro(args.lef, args.top)
        outline = json.loads(Path(args.outline).read_text())
        planned = (float(outline["die_width"]), float(outline["die_height"]))
    except (SystemExit, OSError, ValueError, KeyError) as error:
        print(f"check_lef_edges: {error}", file=sys.stderr)
        return 2

    failures = []
    width, height = macro["size"]
    if abs(width - planned[0]) > TOLERANCE or abs(height - planned[1]) > TOLERANCE:
        failures.append(f"SIZE {width} x {height}, planned {planned[0]} x {planned[1]}")
    if macro["origin"] not in (None, (0.0, 0.0)):
        failures.append(f"ORIGIN {macro['origin']}")

    counts = {edge: 0 for edge in EDGES}
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {SUPPLY_LAYER}:
                failures.append(f"supply pin {name} on {sorted(layers)}")
            continue
        wanted = [edge for edge, patterns in EDGES.items() if any(re.fullmatch(p, name) for p in patterns)]
        found = edge_of(pin["shapes"], width, height)
        if len(wanted) != 1:
            failures.append(f"pin {name} has no planned edge")
        elif found != wanted[0]:
            failures.append(f"pin {name} on the {found or 'no'} edge, planned {wanted[0]}")
        else:
            counts[found] += 1

    print(f"outline: SIZE {width} x {height} um, planned {planned[0]} x {planned[1]}")
    print("pins: " + ", ".join(f"{count} on the {edge} edge" for edge, count in counts.items()))
    for line in failures:
        print(f"fails: {line}")
    print("check_lef_edges: " + ("pass" if not failures else f"{len(failures)} failures"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
