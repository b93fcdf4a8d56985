#!/usr/bin/env python3
"""The ECO's own targets, on the ECO database's DEF against the release database's."""
import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_def  # noqa: E402
import netlist  # noqa: E402

FILL_MASTERS = "FILLER*"
TAP_MASTERS = "TAPCELL*"
CLASSES = ("standard", "fill", "taps", "macros")
KINDS = ("added", "removed", "remastered", "moved")
SHOWN = 5
CELL_NAME = re.compile(r"[A-Za-z_]\w*")


class InputError(Exception):
    pass


def read_def(path):
    layout = eco_def.Def(path)
    print(f"read {path}: {len(layout.components)} components, {len(layout.pins)} pins, "
          f"{len(layout.rows)} rows, special nets {', '.join(sorted(layout.special)) or 'none'}")
    return layout


def read_pair(args, *sections):
    release = read_def(args.release)
    eco = read_def(args.eco)
    for layout in (release, eco):
        layout.require(*sections)
    if release.units != eco.units:
        raise InputError(f"DEF units differ: {release.units} and {eco.units} per um")
    return release, eco


def macro_masters(paths):
    masters = {name for name, kind in netlist.lef_classes(paths).items() if kind.startswith("BLOCK")}
    if not masters:
        raise InputError(f"no BLOCK macro in {' '.join(paths)}")
    return masters


def place_text(place, units):
    if place is None:
        return "unplaced"
    return f"({place[0] / units:.3f}, {place[1] / units:.3f}) {place[2]}"


def report(faults, label):
    for line in faults[:SHOWN]:
        print(f"FAIL {label} {line}")
    if len(faults) > SHOWN:
        print(f"FAIL {label}: {len(faults) - SHOWN} more")


def fail_inputs(name, error):
    print(f"FAIL cannot read the inputs: {error}")
    print(f"RESULT {name} FAIL no comparison")
    sys.exit(2)


# Banned cells
def read_banned(path):
    masters = set()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if not CELL_NAME.fullmatch(words[0]):
                raise InputError(f"{path}:{number}: unparsed line '{line.strip()}'")
            masters.add(words[0])
    if not masters:
        raise InputError(f"{path} lists no banned cell")
    return masters


def banned(args):
    try:
        masters = read_banned(args.banned)
        print(f"read {args.banned}: {len(masters)} banned masters")
        release = read_def(args.release)
        eco = read_def(args.eco)
        for layout in (release, eco):
            layout.require("COMPONENTS")
        design = netlist.Netlist(args.netlist)
        print(f"read {args.netlist}: {len(design.instances)} instances")
    except (OSError, InputError, eco_def.DefError, netlist.NetlistError) as error:
        fail_inputs("eco_banned", error)

    before = sum(1 for master, _ in release.components.values() if master in masters)
    print(f"release database: {before} banned instances of {len(release.components)} components")

    # The DEF and the netlist are both handed off, so neither may hold one
    found = collections.defaultdict(list)
    for name, (master, _) in eco.components.items():
        if master in masters:
            found[master].append(name)
    in_netlist = collections.Counter(master for master, _, _, _ in design.instances if master in masters)
    for master in sorted(set(found) | set(in_netlist), key=lambda m: (-len(found[m]), -in_netlist[m], m)):
        names = sorted(found[master])
        shown = f" ({', '.join(names[:3])}{', ...' if len(names) > 3 else ''})" if names else ""
        print(f"FAIL {master}: {len(names)} in the {args.name} database{shown}, {in_netlist[master]} in its netlist")
    count = sum(len(names) for names in found.values())
    total = sum(in_netlist.values())
    if count or total:
        print(f"RESULT eco_banned FAIL {count} banned instances in the {args.name} database and {total} in its netlist "
              f"({len(masters)} banned masters, {before} banned instances in the release database)")
        sys.exit(1)
    print(f"RESULT eco_banned PASS no banned instance among {len(eco.components)} components of the {args.name} database "
          f"and {len(design.instances)} instances of its netlist ({len(masters)} banned masters, "
          f"{before} banned instances in the release database)")


# Changed instances
def changes(args):
    try:
        macros = macro_masters(args.macro_lefs)
        release, eco = read_pair(args, "COMPONENTS")
    except (OSError, InputError, eco_def.DefError) as error:
        fail_inputs("eco_changes", error)

    def kind_of(master):
        if fnmatch.fnmatchcase(master, FILL_MASTERS):
            return "fill"
        if fnmatch.fnmatchcase(master, TAP_MASTERS):
            return "taps"
        return "macros" if master in macros else "standard"

    counts = {name: collections.Counter() for name in CLASSES}
    examples = collections.defaultdict(list)
    for name, (master, place) in release.components.items():
        group = kind_of(master)
        counts[group]["release"] += 1
        other = eco.components.get(name)
        if other is None:
            kind = "removed"
        elif other[0] != master:
            kind = "remastered"
        elif other[1] != place:
            kind = "moved"
        else:
            continue
        counts[group][kind] += 1
        if group == "standard":
            examples[kind].append(name)
    for name, (master, place) in eco.components.items():
        group = kind_of(master)
        counts[group]["eco"] += 1
        if name not in release.components:
            counts[group]["added"] += 1
            if group == "standard":
                examples["added"].append(name)

    print("rule: a standard cell is changed when it is added, removed, re-mastered (same name, other master) "
          "or moved (other location or orientation), and counts once, as re-mastered if it was also moved. "
          "The share is taken of the release database's standard cells. "
          f"Fill ({FILL_MASTERS}), taps ({TAP_MASTERS}) and macros are counted apart.")
    print(f"{'class':10s} {'release':>8s} {'ECO':>8s} " + " ".join(f"{kind:>10s}" for kind in KINDS))
    for group in CLASSES:
        row = counts[group]
        print(f"{group:10s} {row['release']:8d} {row['eco']:8d} " + " ".join(f"{row[kind]:10d}" for kind in KINDS))
    for kind in KINDS:
        if examples[kind]:
            print(f"{kind}, first: {', '.join(sorted(examples[kind])[:3])}")

    standard = counts["standard"]
    if standard["release"] == 0:
        print("FAIL no standard cell in the release database")
        print("RESULT eco_changes FAIL no standard cells")
        sys.exit(1)
    changed = sum(standard[kind] for kind in KINDS)
    share = 100.0 * changed / standard["release"]
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"RESULT eco_changes {verdict} {changed} of {standard['release']} standard cells changed, {share:.2f}% "
          f"(limit {args.limit_pct:g}%): " + ", ".join(f"{standard[kind]} {kind}" for kind in KINDS))
    sys.exit(0 if verdict == "PASS" else 1)


# Floorplan, macros, pins and supply wiring
def compare_macros(release, eco, macros):
    units = release.units
    faults = []
    ours = {name: entry for name, entry in release.components.items() if entry[0] in macros}
    theirs = {name: entry for name, entry in eco.components.items() if entry[0] in macros}
    for name in sorted(set(ours) | set(theirs)):
        before, after = ours.get(name), theirs.get(name)
        if after is None:
            faults.append(f"{name}: missing from the ECO database")
        elif before is None:
            faults.append(f"{name}: added in the ECO database")
        elif before[0] != after[0]:
            faults.append(f"{name}: master {before[0]} against {after[0]}")
        elif before[1] != after[1]:
            faults.append(f"{name}: at {place_text(before[1], units)} against {place_text(after[1], units)}")
    return len(ours), faults


def row_text(row, units):
    site, x, y, orient, columns, lines, step_x, step_y = row
    return (f"{site} at ({x / units:.3f}, {y / units:.3f}) {orient}, {columns} by {lines}, "
            f"step {step_x / units:.3f} {step_y / units:.3f}")


def compare_rows(release, eco):
    units = release.units
    ours, theirs = dict(release.rows), dict(eco.rows)
    faults = []

    def from_south(name):
        row = ours.get(name) or theirs.get(name)
        return row[2], row[1], name

    for name in sorted(set(ours) | set(theirs), key=from_south):
        before, after = ours.get(name), theirs.get(name)
        if after is None:
            faults.append(f"{name}: missing from the ECO database")
        elif before is None:
            faults.append(f"{name}: added in the ECO database, {row_text(after, units)}")
        elif before != after:
            faults.append(f"{name}: {row_text(before, units)} against {row_text(after, units)}")
    return len(ours), faults


def shapes_text(shapes):
    text = "; ".join(" ".join(shape) for shape in shapes[:2])
    return text + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def compare_pins(release, eco):
    units = release.units
    faults = []
    for name in sorted(set(release.pins) | set(eco.pins)):
        before, after = release.pins.get(name), eco.pins.get(name)
        if after is None:
            faults.append(f"{name}: missing from the ECO database")
        elif before is None:
            faults.append(f"{name}: added in the ECO database")
        elif before[0] != after[0]:
            faults.append(f"{name}: {' '.join(' '.join(a) for a in before[0])} against "
                          f"{' '.join(' '.join(a) for a in after[0])}")
        elif len(before[1]) != len(after[1]):
            faults.append(f"{name}: {len(before[1])} ports against {len(after[1])}")
        else:
            for number, (ours, theirs) in enumerate(zip(before[1], after[1])):
                if ours[1] != theirs[1]:
                    faults.append(f"{name}: port {number} at {place_text(ours[1], units)} "
                                  f"against {place_text(theirs[1], units)}")
                if ours[0] != theirs[0]:
                    faults.append(f"{name}: port {number} shapes {shapes_text(ours[0])} "
                                  f"against {shapes_text(theirs[0])}")
    return len(release.pins), faults


def element_text(element, units):
    if element[0] != "WIRE":
        return " ".join((element[0],) + element[1] + element[2])
    _, layer, width, options, path = element
    words = [layer, f"{width / units:g}"] + list(options)
    for item in path:
        words.append(f"({item[0] / units:.3f}, {item[1] / units:.3f})" if isinstance(item, tuple) else item)
    return " ".join(words)


def compare_supplies(release, eco, supplies):
    units = release.units
    faults = []
    total = 0
    used = set()
    for net in supplies:
        before, after = release.special.get(net), eco.special.get(net)
        if before is None or after is None:
            where = "release" if before is None else "ECO"
            raise InputError(f"no special net {net} in the {where} database")
        if before[:2] != after[:2]:
            faults.append(f"{net}: {before[:2]} against {after[:2]}")
        ours, theirs = collections.Counter(before[2]), collections.Counter(after[2])
        total += len(before[2])
        for element in list(ours) + list(theirs):
            used.update(eco_def.via_names(element))
        missing, added = ours - theirs, theirs - ours
        for element in missing.elements():
            faults.append(f"{net}: {element_text(element, units)} missing from the ECO database")
        for element in added.elements():
            faults.append(f"{net}: {element_text(element, units)} added in the ECO database")
    for name in sorted(used):
        before, after = release.vias.get(name), eco.vias.get(name)
        if before != after:
            faults.append(f"via {name}: {' '.join(before or ['not defined'])} against "
                          f"{' '.join(after or ['not defined'])}")
    return total, faults


def frozen(args):
    try:
        macros = macro_masters(args.macro_lefs)
        release, eco = read_pair(args, "ROWS", "COMPONENTS", "PINS", "SPECIALNETS")
        macro_count, macro_faults = compare_macros(release, eco, macros)
        if macro_count == 0:
            raise InputError(f"no macro of {', '.join(sorted(macros))} in {args.release}")
        row_count, row_faults = compare_rows(release, eco)
        pin_count, pin_faults = compare_pins(release, eco)
        wire_count, supply_faults = compare_supplies(release, eco, args.supplies)
    except (OSError, InputError, eco_def.DefError) as error:
        fail_inputs("eco_frozen", error)
    others = sorted(set(release.special) - set(args.supplies))
    if others:
        print(f"special nets not compared: {', '.join(others)}")

    results = [("macros", macro_count, macro_faults), ("rows", row_count, row_faults),
               ("pins", pin_count, pin_faults), ("supply", wire_count, supply_faults)]
    for label, count, faults in results:
        what = "wires and vias" if label == "supply" else label
        print(f"{label}: {count} {what} in the release database, {len(faults)} changed")
    for label, _, faults in results:
        report(faults, label)
    summary = ", ".join(f"{len(faults)} of {label}" for label, _, faults in results)
    if any(faults for _, _, faults in results):
        print(f"RESULT eco_frozen FAIL differences: {summary}")
        sys.exit(1)
    print(f"RESULT eco_frozen PASS {macro_count} macros, {row_count} rows, {pin_count} pins and {wire_count} "
          f"supply wires and vias ({', '.join(args.supplies)}) unchanged")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("banned", help="no instance of a banned cell in the ECO database")
    check.add_argument("--banned", required=True, help="list of banned masters, one a line")
    check.add_argument("--netlist", required=True, help="the ECO database's netlist")
    check.add_argument("--name", default="ECO", help="what the messages call the database judged")
    check.set_defaults(run=banned)
    check = commands.add_parser("changes", help="share of standard cells changed by the ECO")
    check.add_argument("--limit-pct", type=float, required=True)
    check.add_argument("--macro-lefs", nargs="+", required=True)
    check.set_defaults(run=changes)
    check = commands.add_parser("frozen", help="macros, rows, pins and supply wiring unchanged")
    check.add_argument("--macro-lefs", nargs="+", required=True)
    check.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    check.set_defaults(run=frozen)
    for check in commands.choices.values():
        check.add_argument("--release", required=True, help="the release database's final DEF")
        check.add_argument("--eco", required=True, help="the ECO database's final DEF")
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
