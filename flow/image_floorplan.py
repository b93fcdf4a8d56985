#!/usr/bin/env python3
"""Floorplan picture from a placed or routed DEF"""
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance prefix, in legend order
UNITS = [
    ("u_intake.", "intake", 0xe0a020),
    ("u_tracker.", "record tracker", 0x2f7ed8),
    ("u_sender_state.", "sender state", 0x2ca05a),
    ("u_grant_sched.", "grant scheduler", 0xd94c3d),
    ("u_ack_builder.", "acknowledgment builder", 0x8a5cc8),
    ("u_passthru.", "pass-through buffers", 0xf29cc8),
]
STAGES = [
    ("u_passthru.first_", "pass-through stage 1", 0xc2186b),
    ("u_passthru.out_", "pass-through stage 2", 0x6a0f45),
]
MACROS = [
    ("u_tracker.", "tracker SRAM (T)", 0xc4dbf5, 0x2f7ed8, "T"),
    ("u_sender_state.", "state SRAM (S)", 0xc6e8d0, 0x2ca05a, "S"),
]
CORRIDOR = ("pass-through corridor", 0xfbe3ef, 0xc2186b)
OTHER = ("clock tree and other", 0xa0a0a0)
SKIPPED_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BANK = re.compile(r"\[(\d+)\\?\]")

PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    master = {"size": (0.0, 0.0), "block": False, "outputs": set(), "clocks": set()}
                    masters[name] = master
                elif master is None:
                    continue
                elif words == ["END", name]:
                    master = None
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["CLASS", "BLOCK"]:
                    master["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    master["outputs"].add(pin)
                elif words[:2] == ["USE", "CLOCK"]:
                    master["clocks"].add(pin)
    return masters


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": []}
    section = None
    net = None
    collecting = False
    pin = None
    with open(path) as source:
        for line in source:
            words = line.split(None, 2)
            if not words:
                continue
            head = words[0]
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
                continue
            if head == "END" and len(words) > 1 and words[1].strip() == section:
                section = None
                continue
            if head == "UNITS":
                design["dbu"] = int(line.split()[3])
            elif head == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:2] + numbers[-2:]
            elif head == "ROW":
                fields = line.split()
                design["rows"].append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
            elif section == "COMPONENTS" and head == "-":
                fields = line.split()
                found = PLACEMENT.search(line)
                if found:
                    design["components"][fields[1]] = (fields[2], int(found[1]), int(found[2]), found[3])
            elif section == "PINS":
                if head == "-":
                    pin = words[1]
                found = PLACEMENT.search(line)
                if found and pin:
                    design["pins"][pin] = (int(found[1]), int(found[2]))
            elif section == "NETS":
                # Connections come first and end at the first '+' or ';';
                # the routing after them has coordinate pairs of the same form.
                if head == "-":
                    net = {"pins": [], "clock": False}
                    design["nets"].append(net)
                    collecting = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net is None:
                    continue
                if "USE CLOCK" in line:
                    net["clock"] = True
                if collecting:
                    end = min([i for i in (line.find("+"), line.find(";")) if i >= 0], default=-1)
                    text = line if end < 0 else line[:end]
                    net["pins"].extend(CONNECTION.findall(text))
                    collecting = end < 0
    return design


def unit_of(name):
    for prefix, _, _ in UNITS:
        if name.startswith(prefix):
            return prefix
    return None


def vote(candidates):
    order = [prefix for prefix, _, _ in UNITS]
    picked = {}
    for inst, counts in candidates.items():
        picked[inst] = max(counts, key=lambda unit: (counts[unit], -order.index(unit)))
    return picked


def assign_units(components, masters, nets):
    """Named instances give their unit; every other cell takes the unit of the
    cells it feeds, nearest first, and what feeds none takes its driver's."""
    drives = collections.defaultdict(list)
    feeds = collections.defaultdict(list)
    clock_tree = set()
    for net in nets:
        driver = None
        sinks = []
        for inst, pin in net["pins"]:
            if inst == "PIN" or inst not in components:
                continue
            master = masters[components[inst][0]]
            if pin in master["outputs"]:
                driver = inst
            elif pin not in master["clocks"]:
                sinks.append(inst)
        if net["clock"]:
            if driver:
                clock_tree.add(driver)
            continue
        if driver:
            drives[driver].extend(sinks)
            for sink in sinks:
                feeds[sink].append(driver)

    units = {name: unit_of(name) for name in components if unit_of(name)}
    named = len(units)
    free = {
        name for name, (master, _, _, _) in components.items()
        if name not in units and name not in clock_tree and not SKIPPED_MASTERS.match(master)
    }

    # Backward from the named cells, then forward for the rest
    for links in (feeds, drives):
        frontier = sorted(units)
        while frontier:
            candidates = collections.defaultdict(collections.Counter)
            for inst in frontier:
                for other in links[inst]:
                    if other in free:
                        candidates[other][units[inst]] += 1
            picked = vote(candidates)
            units.update(picked)
            free.difference_update(picked)
            frontier = sorted(picked)
    return units, named, len(units) - named, len(free) + len(clock_tree - set(units))


def cell_box(master, x, y, orient, scale):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x / scale, y / scale, x / scale + width, y / scale + height)


def find_corridor(rows, scale):
    """The corridor is the band of the core that the floorplan left without rows."""
    heights = sorted({y for _, y, _, _ in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    gaps = [(a + pitch, b) for a, b in zip(heights, heights[1:]) if b - a > pitch]
    if not gaps:
        sys.exit("no row-free corridor in the core")
    left = min(x for x, _, _, _ in rows)
    right = max(x + count * step for x, _, count, step in rows)
    return [db.DBox(left / scale, a / scale, right / scale, b / scale) for a, b in gaps]


def add_text(cell, layer, text, x, y):
    cell.shapes(layer).insert(db.DText(text, db.DTrans(db.DVector(x, y))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: $CELL_LEFS $MACRO_LEFS)")
    args = parser.parse_args()

    lefs = args.lef or (os.environ.get("CELL_LEFS", "") + " " + os.environ.get("MACRO_LEFS", "")).split()
    if not lefs:
        sys.exit("no LEF given: pass --lef or set CELL_LEFS and MACRO_LEFS")
    masters = read_lefs(lefs)
    design = read_def(args.def_file)
    components = design["components"]
    missing = {master for master, _, _, _ in components.values() if master not in masters}
    if missing:
        sys.exit(f"masters not in the LEFs: {' '.join(sorted(missing)[:5])}")
    scale = design["dbu"]

    units, named, traced, left = assign_units(components, masters, design["nets"])
    print(f"cells by name {named}, by connection {traced}, clock tree and unassigned {left}")
    counts = collections.Counter(units.values())
    print("cells by unit: " + ", ".join(f"{title} {counts[prefix]}" for prefix, title, _ in UNITS))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}
    styles = []

    def layer(key, fill, frame=None, pattern=0):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
            styles.append((layers[key], fill, frame if frame is not None else fill, pattern))
        return layers[key]

    # Sizes in pixels of the bitmap font, which does not scale with the view
    die = db.DBox(*[value / scale for value in design["die"]])
    pixel = (die.width() + 6.0) / args.width
    char_width = 8 * pixel
    char_height = 8 * pixel

    # Die and corridor
    top.shapes(layer("die", 0xffffff, 0x404040, 1)).insert(die)
    corridors = find_corridor(design["rows"], scale)
    for box in corridors:
        top.shapes(layer(CORRIDOR[0], CORRIDOR[1], CORRIDOR[2])).insert(box)

    # Macros by array, with their bank numbers
    macros = collections.Counter()
    bank_labels = []
    for name, (master, x, y, orient) in sorted(components.items()):
        if not masters[master]["block"]:
            continue
        role = next((entry for entry in MACROS if name.startswith(entry[0])), None)
        if role is None:
            sys.exit(f"macro {name} belongs to no known array")
        macros[role[1]] += 1
        box = cell_box(masters[master], x, y, orient, scale)
        top.shapes(layer(role[1], role[2], role[3])).insert(box)
        bank = BANK.search(name)
        bank_labels.append((role, role[4] + (bank[1] if bank else ""), box.center()))
    if sum(macros.values()) != 16:
        sys.exit(f"expected 16 macros, found {dict(macros)}")

    # Standard cells by unit, merged so that each group has one outline
    groups = collections.defaultdict(db.Region)
    for name, (master, x, y, orient) in components.items():
        if masters[master]["block"] or SKIPPED_MASTERS.match(master):
            continue
        stage = next((entry[1] for entry in STAGES if name.startswith(entry[0])), None)
        key = stage or units.get(name, OTHER[0])
        groups[key].insert(cell_box(masters[master], x, y, orient, scale).to_itype(layout.dbu))
    top.shapes(layer(OTHER[0], OTHER[1])).insert(groups[OTHER[0]].merged())
    for prefix, title, colour in UNITS:
        top.shapes(layer(title, colour)).insert(groups[prefix].merged())
    for prefix, title, colour in STAGES:
        if groups[title].is_empty():
            sys.exit(f"no {title} flops ({prefix}*)")
        top.shapes(layer(title, colour)).insert(groups[title].merged())

    # Pass-through pins, as ticks outside the die edges
    ticks = layer(UNITS[-1][1], UNITS[-1][2])
    pin_count = 0
    for name, (x, y) in design["pins"].items():
        if not name.startswith("pt_"):
            continue
        y = y / scale
        if x / scale < die.center().x:
            tick = db.DBox(die.left - 4 * pixel, y - 0.04, die.left, y + 0.04)
        else:
            tick = db.DBox(die.right, y - 0.04, die.right + 4 * pixel, y + 0.04)
        top.shapes(ticks).insert(tick)
        pin_count += 1

    # The font draws a dot at each text origin in the layer's frame colour, so
    # each text layer takes the colour of what lies under it.
    for role, text, centre in bank_labels:
        labels = layer("label " + role[1], role[2])
        add_text(top, labels, text, centre.x - len(text) * char_width / 2, centre.y - char_height / 2)

    # Legend below the die, in columns
    entries = [(title, colour, colour) for _, title, colour in UNITS]
    entries += [(title, colour, colour) for _, title, colour in STAGES]
    entries += [(role[1], role[2], role[3]) for role in MACROS]
    entries += [CORRIDOR, (OTHER[0], OTHER[1], OTHER[1])]
    per_column = 4
    line = 16 * pixel
    swatch_width = 14 * pixel
    legend_top = die.bottom - 10 * pixel
    x = die.left
    text_layer = layer("legend", 0x202020, 0xffffff)
    for start in range(0, len(entries), per_column):
        column = entries[start:start + per_column]
        for row, (title, fill, frame) in enumerate(column):
            y = legend_top - (row + 1) * line
            swatch = db.DBox(x, y, x + swatch_width, y + 10 * pixel)
            top.shapes(layer("swatch " + title, fill, frame)).insert(swatch)
            add_text(top, text_layer, title, swatch.right + 6 * pixel, y + pixel)
        x += swatch_width + (6 + 20) * pixel + max(len(title) for title, _, _ in column) * char_width
    legend_bottom = legend_top - per_column * line - 6 * pixel

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#202020")
    view.set_config("default-font-size", "0")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame, pattern in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(number).layer}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier_levels = 1
    frame = db.DBox(die.left - 3.0, legend_bottom, die.right + 3.0, die.top + 3.0)
    if x - 20 * pixel > frame.right:
        sys.exit("the legend is wider than the picture")
    view.zoom_box(frame)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 1, 1, 0, frame, False)
    print(f"macros {dict(macros)}, pass-through pins {pin_count}, corridor {' '.join(str(box) for box in corridors)}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
