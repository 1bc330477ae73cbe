#!/usr/bin/env python3
# ============================================================================
# gds.py : stream the final DEF with the cell layouts merged
# ============================================================================
"""Reads the DEF with KLayout's LEF/DEF reader, replaces each cell's LEF
abstract by its layout from the kit's GDS files and writes one GDS file."""

import argparse
import os
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def technology_copy(lyt_path, lef_paths, folder):
    """A copy of the technology file with absolute LEF, map and layer
    property paths. The reader takes relative LEF paths from the DEF's
    folder, and a DEF read without its vias' LEF loses them silently."""
    tree = ElementTree.parse(lyt_path)
    root = tree.getroot()
    lyt_dir = os.path.dirname(os.path.abspath(lyt_path))
    lefdef = root.find("reader-options/lefdef")
    lefdef.find("lef-files").text = None
    for child in list(lefdef.findall("lef-files")):
        lefdef.remove(child)
    for path in lef_paths:
        element = ElementTree.SubElement(lefdef, "lef-files")
        element.text = os.path.abspath(path)
    lefdef.find("map-file").text = os.path.join(lyt_dir, lefdef.find("map-file").text)
    lefdef.find("read-lef-with-def").text = "false"
    # Keep-outs, outlines and regions are layout aids, not mask data
    for option in ("produce-placement-blockages", "produce-regions", "produce-cell-outlines",
                   "produce-blockages", "produce-obstructions"):
        lefdef.find(option).text = "false"
    properties = root.find("layer-properties_file")
    properties.text = os.path.join(lyt_dir, properties.text)
    path = os.path.join(folder, "stream.lyt")
    tree.write(path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="GDS file of cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        technology = db.Technology()
        technology.load(technology_copy(args.lyt, args.lef, folder))
        layout = db.Layout()
        layout.read(args.def_path, technology.load_layout_options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no top cell {args.top} in {args.def_path}")

    # Cell layouts: each cell the DEF places takes the content of the kit's
    # layout of that name, with its own subcells
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    replaced = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in placed or cell.name in replaced:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)

    # Via cells of the DEF are drawn from the LEF and stay. Every placed
    # cell other than a via must have found its layout.
    missing = sorted(name for name in placed - replaced if not name.startswith("VIA_"))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # Layers without a GDS number would be written under made-up numbers
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer < 0:
            if not layout.is_valid_layer(index):
                continue
            layout.clear_layer(index)
            layout.delete_layer(index)

    # Only the top cell and what it uses
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"gds: {args.out}: {len(replaced)} cell layouts merged, "
          f"{sum(1 for _ in top.each_inst())} instances in {args.top}")


if __name__ == "__main__":
    main()
