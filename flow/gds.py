#!/usr/bin/env python3
"""Streams the final DEF to GDS with the platform's layer map, merging the kit's cell layouts."""
import argparse
import os
import sys

import klayout.db as db


def lef_files():
    names = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    return [os.path.abspath(name) for name in names]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.environ["PLATFORM_DIR"]
    cell_gds = os.environ["CELL_GDS"].split()
    macros = set(os.environ["MACRO_MASTER"].split())
    missing = [path for path in lef_files() + cell_gds if not os.path.isfile(path)]
    if missing:
        sys.exit(f"missing inputs: {' '.join(missing)}")

    # The technology's reader options carry the layer map. Its LEF paths count
    # from the DEF's folder, and a missing via LEF costs only a warning, so the
    # LEFs are given here with full paths.
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lef_files()
    options.lefdef_config.read_lef_with_def = False
    # Every LEF macro is drawn from its LEF, FOREIGN or not, so that the SRAM,
    # which the kit ships without a layout, gets its outline and pin labels
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Cells from the LEFs hold only their abstracts. Those of the standard
    # cells are emptied and take the kit's layouts from its GDS files. The
    # SRAM has no layout in the kit, so it keeps only its outline and pin
    # labels and is a black box. Its LEF draws the M4 supply stripes 24 nm
    # from the signal pins, which the DRC deck would read as real metal.
    outline = layout.find_layer(235, 0)
    from_def = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")}
    for cell in layout.each_cell():
        index = cell.cell_index()
        if index == top.cell_index() or index in from_def:
            continue
        if cell.name in macros:
            for layer in layout.layer_indexes():
                if layer == outline:
                    continue
                shapes = cell.shapes(layer)
                drawn = [shape for shape in shapes.each() if not shape.is_text()]
                for shape in drawn:
                    shapes.erase(shape)
            continue
        cell.clear()
    for path in cell_gds:
        layout.read(path)

    # Only what the top cell places is kept
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    errors = 0
    for cell in merged.each_cell():
        if cell.name != args.top and cell.is_empty():
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is placed nowhere")
            errors += 1
    for name in sorted(macros):
        if merged.cell(name) is None:
            print(f"error: macro {name} is missing")
            errors += 1

    # Pins stay on the platform's pin datatype (251), where the kit's cells
    # have theirs. The kit's deck reads datatype 0 only and sign-off traces
    # both, so nothing is copied across.
    instances = sum(1 for _ in merged.cell(args.top).each_inst())
    print(f"cells {merged.cells()} instances {instances} dbu {merged.dbu}")
    if errors:
        sys.exit(f"{errors} errors, no GDS written")
    # Without dates, so that the same DEF gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
