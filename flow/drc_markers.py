#!/usr/bin/env python3
"""Sorts one DRC rule's markers by the shapes on either side of each gap: the SRAM's own LEF shapes or the block's wires."""
import argparse
import glob
import os
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.rdb as rdb

SUPPLIES = ("VDD", "VSS")
PROBE = 0.002


def read_lef_shapes(path, layer_name):
    shapes = []
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = "OBS"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and pin and layer == layer_name:
                left, bottom, right, top = (float(word) for word in words[1:5])
                shapes.append((db.DBox(left, bottom, right, top), pin))
    if not shapes:
        sys.exit(f"no {layer_name} shapes in {path}")
    return shapes


def read_markers(folder, rule):
    files = sorted(glob.glob(os.path.join(folder, "window*.lyrdb")))
    if not files:
        sys.exit(f"no window*.lyrdb in {folder}")
    markers = {}
    for path in files:
        report = rdb.ReportDatabase()
        report.load(path)
        category = next((entry for entry in report.each_category() if entry.name() == rule), None)
        if category is None:
            sys.exit(f"{path} has no category {rule}")
        for item in report.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                if not value.is_edge():
                    sys.exit(f"{path}: a {rule} value is not an edge: {value}")
                edge = value.edge()
                if edge.p1.x != edge.p2.x:
                    sys.exit(f"{path}: {rule} edge {edge} is not vertical")
                key = (round(edge.p1.x, 4), round(min(edge.p1.y, edge.p2.y), 4), round(max(edge.p1.y, edge.p2.y), 4))
                markers.setdefault(key, os.path.basename(path))
    return markers


def read_listed(path, rule):
    markers = set()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0] != rule:
                continue
            if len(words) != 5:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
            x1, y1, x2, y2 = (float(word) for word in words[1:])
            markers.add((round(x1, 4), round(min(y1, y2), 4), round(max(y1, y2), 4)))
    if not markers:
        sys.exit(f"no {rule} line in {path}")
    return markers


def pair_markers(markers, spacing):
    partner = {}
    for key in markers:
        x, bottom, top = key
        facing = [other for other in markers if 0 < abs(other[0] - x) < spacing and other[1] < top and other[2] > bottom]
        if len(facing) != 1:
            sys.exit(f"marker at x {x}, y {bottom} to {top} faces {len(facing)} markers, not one")
        partner[key] = facing[0]
    return partner


def owners_of(layout, layers, box, macro, lef_shapes):
    top = layout.top_cell()
    probe = db.Region(box.to_itype(layout.dbu))
    owners = []
    for layer in layers:
        shapes = top.begin_shapes_rec_overlapping(layer, box.to_itype(layout.dbu))
        while not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_text() and not (db.Region(shape.polygon.transformed(shapes.trans())) & probe).is_empty():
                owners.append(describe(layout, shapes, shape, macro, lef_shapes))
            shapes.next()
    return owners


def describe(layout, shapes, shape, macro, lef_shapes):
    box = shape.dbbox().transformed(shapes.dtrans())
    cells = [layout.cell(element.cell_inst().cell_index).name for element in shapes.path()]
    if macro in cells:
        # Named by matching the shape in the macro's own frame to its LEF rectangle
        hits = [pin for rect, pin in lef_shapes if rect.to_itype(layout.dbu) == shape.bbox()]
        pin = hits[0] if hits else "unmatched"
        instance = shapes.path()[cells.index(macro)].inst()
        kind = "SRAM supply stripe" if pin in SUPPLIES else "SRAM signal pin"
        return {"source": "sram", "kind": kind, "instance": instance.property(1),
                "text": f"{kind} {pin} of {instance.property(1)}, {box}"}
    net = shape.property(1) if shape.has_prop_id() else None
    if net is None and shapes.path():
        net = shapes.path()[-1].inst().property(1)
    if cells:
        source = f"via {layout.cell(shapes.cell_index()).name}"
    else:
        source = "routed wire"
    kind = "block power wire" if net in SUPPLIES else "block signal wire"
    return {"source": "block", "kind": kind, "instance": None, "text": f"{source} of net {net}, {box}"}


def classify(pair):
    with_wire = [any(owner["source"] == "block" for owner in side) for side in pair]
    with_sram = [any(owner["source"] == "sram" for owner in side) for side in pair]
    if not any(with_wire):
        return "SRAM shapes alone on both sides"
    if not all(with_sram):
        return "a block wire alone on one side"
    if sum(with_wire) == 1:
        return "SRAM shapes on both sides, a block wire flush with one of them"
    return "SRAM shapes and block wires on both sides"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="sign-off's drc folder (window*.gds, window*.lyrdb, violations.txt)")
    parser.add_argument("--gds", required=True, help="the GDS that the run judged, with its hierarchy")
    parser.add_argument("--lef", required=True, help="the macro's LEF")
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--rule", default="M4.S.2")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--gds-layer", type=int, default=40)
    parser.add_argument("--datatypes", default="0,251", help="drawing and pin datatypes")
    parser.add_argument("--spacing", type=float, default=0.040)
    parser.add_argument("--examples", type=int, default=3)
    args = parser.parse_args()

    for path in (args.drc, args.gds, args.lef):
        if not os.path.exists(path):
            sys.exit(f"missing input: {path}")

    # Markers
    # The windows overlap, and the run lists only the markers in each window's
    # own part, so the windows' reports hold more than violations.txt.
    markers = read_markers(args.drc, args.rule)
    listed = read_listed(os.path.join(args.drc, "violations.txt"), args.rule)
    if not listed <= set(markers):
        sys.exit(f"{len(listed - set(markers))} markers of violations.txt are in no window's report")
    partner = pair_markers(markers, args.spacing)
    print(f"{args.rule}: {len(listed)} marker edges in violations.txt, "
          f"{len(markers) - len(listed)} more in the windows' margins only")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layers = [layout.find_layer(args.gds_layer, int(datatype)) for datatype in args.datatypes.split(",")]
    layers = [layer for layer in layers if layer is not None]
    if not layers:
        sys.exit(f"{args.gds} has no layer {args.gds_layer}")
    lef_shapes = read_lef_shapes(args.lef, args.layer)

    # Same metal as the windows
    # The windows are flat and carry no names, so the shapes are named from the
    # hierarchical GDS, which must match the windows around every marker.
    mismatched = 0
    by_window = defaultdict(list)
    for key, window in markers.items():
        by_window[window].append(key)
    for window, keys in sorted(by_window.items()):
        cut = db.Layout()
        cut.read(os.path.join(args.drc, window.replace(".lyrdb", ".gds")))
        cut_layer = cut.find_layer(args.gds_layer, 0)
        for x, bottom, upper in keys:
            box = db.DBox(x - 0.2, bottom - 0.2, x + 0.2, upper + 0.2)
            clip = db.Region(box.to_itype(layout.dbu))
            window_metal = db.Region(cut.top_cell().begin_shapes_rec_overlapping(cut_layer, box.to_itype(cut.dbu)))
            judged_metal = db.Region()
            for layer in layers:
                judged_metal += db.Region(top.begin_shapes_rec_overlapping(layer, box.to_itype(layout.dbu)))
            if not ((window_metal & clip) ^ (judged_metal & clip)).is_empty():
                mismatched += 1
    print(f"markers whose surrounding metal differs between the windows and {os.path.basename(args.gds)}: {mismatched}")
    if mismatched:
        sys.exit("the GDS is not the one the deck read")

    # Shapes on the metal side of each marker edge
    sides = {}
    for key in markers:
        x, bottom, upper = key
        outward = -1 if partner[key][0] > x else 1
        box = db.DBox(x, bottom + PROBE, x + outward * PROBE, upper - PROBE)
        sides[key] = owners_of(layout, layers, box, args.macro, lef_shapes)
        if not sides[key]:
            sys.exit(f"no {args.layer} shape owns the marker edge at x {x}, y {bottom} to {upper}")

    # Gaps by class
    classes = Counter()
    kinds = Counter()
    instances = Counter()
    examples = defaultdict(list)
    for key in sorted(markers):
        other = partner[key]
        if key > other:
            continue
        if (key in listed) != (other in listed):
            sys.exit(f"only one edge of the gap at x {key[0]}, y {key[1]} is listed")
        where = "listed" if key in listed else "margin"
        pair = [sides[key], sides[other]]
        label = classify(pair)
        classes[label, where] += 1
        kinds[" / ".join(sorted(" + ".join(sorted({owner["kind"] for owner in side})) for side in pair)), where] += 1
        for name in {owner["instance"] for side in pair for owner in side if owner["instance"]}:
            instances[name, where] += 1
        if where == "listed" and len(examples[label]) < args.examples:
            examples[label].append((key, other, pair))

    print()
    for where, title in (("listed", "violations.txt"), ("margin", "the windows' margins only")):
        print(f"gaps in {title} (two marker edges each), by class")
        for (label, place), count in classes.most_common():
            if place == where:
                print(f"  {count:4d}  {label}")
        print(f"gaps in {title}, by the shapes on the two sides")
        for (label, place), count in kinds.most_common():
            if place == where:
                print(f"  {count:4d}  {label}")
        print()
    print("gaps by SRAM instance (listed, margins only)")
    for name in sorted({name for name, _ in instances}):
        print(f"  {instances[name, 'listed']:4d} {instances[name, 'margin']:4d}  {name}")

    print()
    print("examples (um)")
    for label, rows in examples.items():
        print(f"  {label}")
        for key, other, pair in rows:
            gap = abs(other[0] - key[0]) * 1000
            print(f"    x {key[0]:.3f} and {other[0]:.3f}, y {key[1]:.3f} to {key[2]:.3f}, gap {gap:.0f} nm")
            for edge, side in zip((key, other), pair):
                for owner in side:
                    print(f"      edge at x {edge[0]:.3f}: {owner['text']}")

    # Every instance's pins that face a stripe, whether the deck read them or not
    stripes = [rect for rect, pin in lef_shapes if pin in SUPPLIES]
    facing = []
    for rect, pin in lef_shapes:
        if pin in SUPPLIES or pin == "OBS":
            continue
        for stripe in stripes:
            if stripe.bottom < rect.top and stripe.top > rect.bottom and 0 < stripe.left - rect.right < args.spacing:
                facing.append((rect, pin))
    wired = 0
    total = 0
    for instance in top.each_inst():
        if instance.cell.name != args.macro:
            continue
        for rect, pin in facing:
            total += 1
            inner = db.DBox(rect.right - PROBE, rect.bottom + PROBE, rect.right, rect.top - PROBE)
            box = inner.transformed(instance.dcplx_trans)
            if any(owner["source"] == "block" for owner in owners_of(layout, layers, box, args.macro, lef_shapes)):
                wired += 1
    print()
    print(f"LEF signal pins closer than {args.spacing * 1000:.0f} nm to a supply stripe: {len(facing)} a macro, "
          f"{total} in the layout, {wired} of them with a routed wire flush with the inner edge")


if __name__ == "__main__":
    main()
