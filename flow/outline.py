#!/usr/bin/env python3
# ============================================================================
# outline.py : size the L outline from the netlist's area
# ============================================================================

import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from settings import lef_classes, lef_files, lef_sizes, read_settings, tcl_dict  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def netlist_masters(path):
    return Counter(master for master, _ in INSTANCE.findall(Path(path).read_text()))


def solve_height(area, settings):
    """Die height whose L-shaped core, at the aspect and notch shares, has this area."""
    aspect = float(settings["outline_aspect"])
    notch = float(settings["notch_width_share"]) * float(settings["notch_height_share"]) * aspect
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    # (aspect H - 2 mx)(H - 2 my) - notch H^2 = area
    a = aspect - notch
    b = -2.0 * (aspect * margin_y + margin_x)
    c = 4.0 * margin_x * margin_y - area
    return (-b + math.sqrt(b * b - 4.0 * a * c)) / (2.0 * a)


def outline(height, settings, site_width, row_height, width=None):
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    if width is None:
        width = float(settings["outline_aspect"]) * height
    sites = round((width - 2 * margin_x) / site_width)
    rows = round((height - 2 * margin_y) / row_height)
    die_width = 2 * margin_x + sites * site_width
    die_height = 2 * margin_y + rows * row_height
    notch_sites = round(float(settings["notch_width_share"]) * die_width / site_width)
    notch_rows = round(float(settings["notch_height_share"]) * die_height / row_height)
    return {
        "die_width": die_width,
        "die_height": die_height,
        "core_x0": margin_x,
        "core_y0": margin_y,
        "core_x1": margin_x + sites * site_width,
        "core_y1": margin_y + rows * row_height,
        "notch_x0": die_width - notch_sites * site_width,
        "notch_y0": die_height - notch_rows * row_height,
        "site_width": site_width,
        "row_height": row_height,
        "l_core_area": (sites * rows - notch_sites * notch_rows) * site_width * row_height,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", help="synthesized netlist; without it the estimate of the settings")
    parser.add_argument("--tcl", required=True, help="outline as Tcl variables")
    parser.add_argument("--json", required=True, help="outline as JSON")
    args = parser.parse_args()

    settings = read_settings(args.config)
    lefs = lef_files(settings)
    sizes = lef_sizes(lefs)
    classes = lef_classes(lefs)
    site_width, row_height = sizes[settings["place_site"]]
    macro_masters = tcl_dict(settings["macro_masters"])
    scan_map = tcl_dict(settings["scan_cell_map"])

    def area(master):
        width, height = sizes[master]
        return width * height

    # Cells and macros of the netlist; plain flip-flops count at their scan size
    if args.netlist:
        counts = netlist_masters(args.netlist)
        unknown = sorted(m for m in counts if m not in sizes and m.startswith("sg13g2_"))
        if unknown:
            raise SystemExit(f"outline: cells without a LEF size: {', '.join(unknown)}")
        cells = {m: n for m, n in counts.items() if m in sizes and classes.get(m) != "BLOCK"}
        macros = {m: n for m, n in counts.items() if m in sizes and classes.get(m) == "BLOCK"}
        if sum(macros.values()) != len(macro_masters):
            raise SystemExit(f"outline: {sum(macros.values())} macros in the netlist, {len(macro_masters)} planned")
        cell_area = sum(area(m) * n for m, n in cells.items())
        scan_area = sum((area(scan_map[m]) - area(m)) * n for m, n in cells.items() if m in scan_map)
        flops = sum(n for m, n in cells.items() if m in scan_map)
        source = args.netlist
    else:
        cell_area = float(settings["outline_estimate_cell_area"])
        scan_area = 0.0
        flops = 0
        macros = Counter(macro_masters.values())
        cells = {}
        source = "estimate"
    macro_area = sum(area(m) * n for m, n in macros.items())
    needed = cell_area + scan_area + macro_area
    target = float(settings["outline_utilization"])

    # Widest macro row with its gaps: on the L the south row of two banks and
    # the overlap buffer, a passage between each
    widest_row = settings.get("outline_widest_row", "u_bank_a0 u_bank_a1 u_overlap").split()
    row_gaps = float(settings.get("outline_widest_row_gaps", 2 * float(settings["bank_passage"])))
    row_width = sum(sizes[macro_masters[w]][0] for w in widest_row) + row_gaps

    # The outline set at RTL freeze stands as it is; only the utilization follows the netlist
    frozen = settings.get("outline_frozen_size", "").split()
    widened = False
    if frozen:
        width, height = (float(value) for value in frozen)
        result = outline(height, settings, site_width, row_height, width)
        if result["core_x1"] - result["core_x0"] < row_width:
            raise SystemExit("outline: the widest macro row does not fit the frozen outline")
    else:
        height = solve_height(needed / target, settings)
        result = outline(height, settings, site_width, row_height)
        while result["core_x1"] - result["core_x0"] < row_width:
            height += row_height
            result = outline(height, settings, site_width, row_height)
            widened = True

    result.update({
        "source": source,
        "cell_count": sum(cells.values()),
        "flip_flops": flops,
        "cell_area": round(cell_area, 1),
        "scan_area": round(scan_area, 1),
        "macro_area": round(macro_area, 1),
        "utilization": needed / result["l_core_area"],
        "utilization_target": target,
        "widened_for_macros": widened,
    })

    for name, value in result.items():
        if isinstance(value, float):
            result[name] = round(value, 6)
    lines = [f"set {name:<22} {value}" for name, value in result.items() if isinstance(value, float)]
    Path(args.tcl).write_text("# outline.tcl : written by flow/outline.py\n" + "\n".join(lines) + "\n")
    Path(args.json).write_text(json.dumps(result, indent=2) + "\n")

    print(f"outline: {result['die_width']:.2f} x {result['die_height']:.2f} um "
          f"(aspect {result['die_width'] / result['die_height']:.3f}), "
          f"notch corner ({result['notch_x0']:.2f}, {result['notch_y0']:.2f})")
    print(f"outline: cells {cell_area:.0f} + scan {scan_area:.0f} + macros {macro_area:.0f} um2 "
          f"over a core of {result['l_core_area']:.0f} um2 = {100 * result['utilization']:.2f}%"
          + (" (widened to fit the widest macro row)" if widened else ""))


if __name__ == "__main__":
    main()
