#!/usr/bin/env python3
"""Cells that the late kit update bans, derived from the installed kit, and their share of a netlist.

The update bans every cell with a series stack of four or more transistors in
any threshold flavour, read from the cells' CDL netlists, and every SLVT
sequential cell, read from the SLVT Liberty files.
"""
import argparse
import collections
import glob
import gzip
import os
import re
import sys

STACK_LIMIT = 4
RAILS = {"nmos": "VSS", "pmos": "VDD"}


def read_subcircuits(path):
    cells = {}
    name = None
    with open(path) as cdl:
        for line in cdl:
            words = line.split()
            if not words:
                continue
            head = words[0].upper()
            if head == ".SUBCKT":
                name = words[1]
                cells[name] = {"ports": set(words[2:]), "devices": []}
            elif head == ".ENDS":
                name = None
            elif name and head.startswith("M") and len(words) >= 6:
                drain, gate, source = words[1], words[2], words[3]
                kind = "nmos" if "nmos" in words[5].lower() else "pmos" if "pmos" in words[5].lower() else None
                if kind is None:
                    raise ValueError(f"{path}: {name}: device {words[0]} of unknown type {words[5]}")
                cells[name]["devices"].append((kind, drain, gate, source))
    return cells


def stack_height(cell):
    """Longest run of transistors of one type in series from its rail.

    A run goes on through a node only where that node joins nothing but the
    channels of transistors of the same type: no gate, no port and no
    transistor of the other type.
    """
    touches = collections.defaultdict(set)
    for kind, drain, gate, source in cell["devices"]:
        touches[drain].add(kind)
        touches[source].add(kind)
        touches[gate].add("gate")
    best = 0
    for kind, rail in RAILS.items():
        edges = collections.defaultdict(list)
        for number, (device_kind, drain, gate, source) in enumerate(cell["devices"]):
            if device_kind == kind:
                edges[drain].append((number, source))
                edges[source].append((number, drain))

        def inner(node):
            return node not in cell["ports"] and touches[node] == {kind}

        def walk(node, visited, depth):
            longest = depth
            for number, other in edges[node]:
                if other in visited:
                    continue
                if inner(other):
                    longest = max(longest, walk(other, visited | {other}, depth + 1))
                else:
                    longest = max(longest, depth + 1)
            return longest

        best = max(best, walk(rail, frozenset([rail]), 0))
    return best


def liberty_sequential(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            name = None
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                elif name and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cells.add(name)
    return cells


def netlist_masters(path):
    masters = collections.Counter()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                masters[match.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--banned", help="file for the list of banned cells")
    args = parser.parse_args()

    cdl_files = sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "asap7", "netlist", "asap7sc7p5t_28_*.cdl")))
    if len(cdl_files) != 3:
        sys.exit(f"expected the R, L and SL cell netlists, found {cdl_files}")
    stacked = {}
    for path in cdl_files:
        for name, cell in read_subcircuits(path).items():
            height = stack_height(cell)
            if height >= STACK_LIMIT:
                stacked[name] = height
    lib_dir = os.path.join(os.environ["PLATFORM_DIR"], "lib", "NLDM")
    slvt_libs = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SLVT_TT_*.lib*")))
    if len(slvt_libs) < 5:
        sys.exit(f"expected the five SLVT Liberty files, found {slvt_libs}")
    sequential = {c for c in liberty_sequential(slvt_libs) if c.endswith("_ASAP7_75t_SL")}
    if not stacked or not sequential:
        sys.exit("the kit gave no stacked or no sequential SLVT cells, which can't be right")
    banned = set(stacked) | sequential

    masters = netlist_masters(args.netlist)
    cells = {m: n for m, n in masters.items() if "_ASAP7_75t_" in m}
    total = sum(cells.values())
    hits = {m: n for m, n in cells.items() if m in banned}
    count = sum(hits.values())
    lines = [
        f"banned_cells {len(banned)}",
        f"banned_stacked {len(stacked)}",
        f"banned_slvt_sequential {len(sequential)}",
        f"instances {total}",
        f"banned_instances {count}",
        f"banned_pct {100.0 * count / total:.2f}",
    ]
    for master, number in sorted(hits.items(), key=lambda item: -item[1]):
        reason = f"stack {stacked[master]}" if master in stacked else "SLVT sequential"
        lines.append(f"instance {master} {number} {reason}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    if args.banned:
        with open(args.banned, "w") as listing:
            for name in sorted(banned):
                listing.write(f"{name} {'stack ' + str(stacked[name]) if name in stacked else 'slvt_sequential'}\n")
    print("\n".join(lines[:6]))


if __name__ == "__main__":
    main()
