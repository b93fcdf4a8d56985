#!/usr/bin/env python3
"""Cell count, area and threshold-voltage mix of a gate netlist."""
import argparse
import collections
import os
import re
import sys

from check_floorplan import lef_sizes

VT_SUFFIX = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def count(netlist):
    masters = collections.Counter()
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                masters[match.group(1)] += 1
    return masters


def vt_of(master):
    for suffix, vt in VT_SUFFIX.items():
        if master.endswith(suffix):
            return vt
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("report")
    args = parser.parse_args()
    lefs = os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    sizes = {name: width * height for name, (width, height) in lef_sizes(lefs).items()}
    masters = count(args.netlist)
    unknown = [m for m in masters if m not in sizes]
    if unknown:
        sys.exit(f"cells without a LEF size: {' '.join(sorted(unknown))}")
    macros = {m: n for m, n in masters.items() if vt_of(m) is None}
    cells = {m: n for m, n in masters.items() if vt_of(m)}
    total = sum(cells.values())
    flops = sum(n for m, n in cells.items() if re.match(os.environ["FLOP_MASTER_REGEX"], m))
    gates = sum(n for m, n in cells.items() if re.match(r"(ICG)", m))
    buffers = sum(n for m, n in cells.items() if re.match(r"(BUF|HB|TIE)", m))
    by_vt = collections.Counter()
    for master, number in cells.items():
        by_vt[vt_of(master)] += number
    lines = [
        f"cells {total}",
        f"logic_cells {total - buffers}",
        f"flops {flops}",
        f"clock_gates {gates}",
        f"macros {sum(macros.values())}",
        f"cell_area_um2 {sum(sizes[m] * n for m, n in cells.items()):.1f}",
        f"macro_area_um2 {sum(sizes[m] * n for m, n in macros.items()):.1f}",
    ]
    for vt in ("RVT", "LVT", "SLVT"):
        lines.append(f"{vt.lower()}_pct {100.0 * by_vt[vt] / total:.1f}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    limit = float(os.environ["SLVT_MAX_PCT"])
    if 100.0 * by_vt["SLVT"] / total > limit:
        sys.exit(f"SLVT cells are {100.0 * by_vt['SLVT'] / total:.1f}% of all, over {limit}%")


if __name__ == "__main__":
    main()
