#!/usr/bin/env python3
"""Draws the routed layout's signal wires and macro outlines from its GDS."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Signal layers M3 to M7, darker below. M1 and M2 hold the rails and the cells'
# pins, and M8 and M9 the supply straps, which would hide the rest.
COLOURS = {30: 0x203870, 40: 0x1f6f3a, 50: 0xb06a10, 60: 0xd03030, 70: 0xe0d040}
OUTLINE = 235
# Nets of an ECO drawn over the rest, on a layer of their own
MARKED = 250
MARKED_WIDTH_UM = 1.2


def routed_points(def_file, names):
    """Each named net's routed segments in the DEF, as lists of points in um."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    segments = []
    found = set()
    for entry in re.finditer(r"\n\s*-\s+(\S+)(.*?);", nets, re.S):
        name = entry.group(1).replace("\\", "")
        if name not in names:
            continue
        found.add(name)
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", entry.group(2))[1:]:
            points = []
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append((point[0] / units, point[1] / units))
                last = point
            if points:
                segments.append(points)
    missing = set(names) - found
    if missing:
        raise SystemExit(f"nets not in {def_file}: {' '.join(sorted(missing))}")
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--def", dest="def_file", help="DEF whose wires of the --nets are drawn over the GDS")
    parser.add_argument("--nets", help="file of net names, one a line")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    index = view.load_layout(args.gds, False)
    view.clear_layers()
    for number, colour in COLOURS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    # Cell and macro outlines, down one level, so that the macros show
    outline = lay.LayerPropertiesNode()
    outline.source = f"{OUTLINE}/0@{index + 1}"
    outline.frame_color = 0xffffff
    outline.dither_pattern = 1
    view.insert_layer(view.end_layers(), outline)

    if args.nets:
        names = {line.split()[0] for line in open(args.nets) if line.strip()}
        layout = view.active_cellview().layout()
        top = layout.top_cell()
        marked = layout.layer(MARKED, 0)
        for points in routed_points(args.def_file, names):
            if len(points) == 1:
                points = points * 2
            path = db.DPath([db.DPoint(x, y) for x, y in points], MARKED_WIDTH_UM)
            top.shapes(marked).insert(path)
        node = lay.LayerPropertiesNode()
        node.source = f"{MARKED}/0@{index + 1}"
        node.fill_color = 0x00ffff
        node.frame_color = 0x00ffff
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    view.min_hier_levels = 0
    view.max_hier_levels = 2
    box = view.active_cellview().layout().top_cell().dbbox()
    view.zoom_box(box)
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
