#!/usr/bin/env python3
# ============================================================================
# check_no_topmetal2.py : fail on any TopMetal2 or TopVia2 shape
# ============================================================================
"""TopMetal2 belongs to the chip's grid, so the block's GDS must hold no
shape on it, nor on TopVia2 below it, in any cell and any datatype. Exits 1
and lists the first shapes if one is found, and 2 if the file cannot be read."""

import argparse
import sys

import klayout.db as db

# GDS layer numbers of the kit's layer map
FORBIDDEN_LAYERS = {134: "TopMetal2", 133: "TopVia2"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--show", type=int, default=10, help="shapes to list")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"check_no_topmetal2: cannot read {args.gds}: {error}", file=sys.stderr)
        return 2
    if layout.top_cells() == []:
        print(f"check_no_topmetal2: {args.gds} holds no cell", file=sys.stderr)
        return 2

    found = 0
    shown = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in FORBIDDEN_LAYERS:
            continue
        for top in layout.top_cells():
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                found += 1
                if shown < args.show:
                    box = shapes.shape().bbox().transformed(shapes.trans())
                    print(f"  {FORBIDDEN_LAYERS[info.layer]} {info.layer}/{info.datatype} in "
                          f"{shapes.cell().name}: {box.to_dtype(layout.dbu)}")
                    shown += 1
                shapes.next()

    if found:
        print(f"check_no_topmetal2: FAIL, {found} shapes on TopMetal2 or TopVia2 in {args.gds}")
        return 1
    print(f"check_no_topmetal2: pass, no shape on TopMetal2 or TopVia2 in {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
