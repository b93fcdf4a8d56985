#!/usr/bin/env python3
"""Draws the routed layout's signal wires and macro outlines from its GDS."""
import argparse

import klayout.lay as lay

# Signal layers M3 to M7, darker below. M1 and M2 hold the rails and the cells'
# pins, and M8 and M9 the supply straps, which would hide the rest.
COLOURS = {30: 0x203870, 40: 0x1f6f3a, 50: 0xb06a10, 60: 0xd03030, 70: 0xe0d040}
OUTLINE = 235


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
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

    view.min_hier_levels = 0
    view.max_hier_levels = 2
    box = view.active_cellview().layout().top_cell().dbbox()
    view.zoom_box(box)
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
