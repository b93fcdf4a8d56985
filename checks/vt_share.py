#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells of a netlist, against the SLVT limit."""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

FLAVOURS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}
PHYSICAL = ("CORE SPACER", "CORE WELLTAP")


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit-pct", type=float, required=True, help="largest SLVT share of the cells")
    args = parser.parse_args()
    try:
        lefs = os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
        classes = netlist.lef_classes(lefs)
        design = netlist.Netlist(args.netlist)
    except (OSError, KeyError, netlist.NetlistError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        print("RESULT vt_share FAIL no count")
        sys.exit(2)
    print(f"read {args.netlist}: {len(design.instances)} instances; {len(classes)} cells in {len(lefs)} LEF files")

    # Taps, fill and decap carry no logic and macros have no flavour, so
    # neither counts; a master that no LEF knows is an error
    counts = collections.Counter()
    left_out = collections.Counter()
    unknown = collections.Counter()
    for master, _, _, _ in design.instances:
        kind = classes.get(master)
        if kind is None:
            unknown[master] += 1
        elif kind in PHYSICAL:
            left_out["physical"] += 1
        elif kind.startswith("BLOCK"):
            left_out["macro"] += 1
        elif flavour(master) is None:
            unknown[master] += 1
        else:
            counts[flavour(master)] += 1
    if unknown:
        names = ", ".join(f"{m} ({n})" for m, n in unknown.most_common(5))
        print(f"FAIL masters with no LEF view or no flavour: {names}")
        print("RESULT vt_share FAIL unknown masters")
        sys.exit(1)

    total = sum(counts.values())
    if total == 0:
        print("FAIL no standard cells")
        print("RESULT vt_share FAIL no standard cells")
        sys.exit(1)
    print(f"left out: {left_out['physical']} tap, fill and decap cells, {left_out['macro']} macros")
    for name in ("RVT", "LVT", "SLVT"):
        print(f"{name:5s} {counts[name]:7d} {100.0 * counts[name] / total:5.1f}%")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"RESULT vt_share {verdict} SLVT {counts['SLVT']} of {total} cells, {share:.1f}% "
          f"(limit {args.limit_pct:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
