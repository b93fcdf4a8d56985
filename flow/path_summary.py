#!/usr/bin/env python3
"""Summary of the worst paths of timing reports: what each is made of, and its skew ("-" on port paths)."""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)$")
PORT = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((in|out)\)$")
LATENCY = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def family(master):
    name = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x\w*$", "", name) or name


def flavour(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return match.group(1) if match else "macro"


def unit(name):
    return name.split(".")[0].split("/")[0] if ("." in name or "/" in name) else "port"


def read_paths(path):
    paths = []
    current = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "end": "", "group": "", "cells": [], "slack": None, "latency": [],
                           "file": path, "port": "(input port" in line}
                paths.append(current)
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
                current["port"] = current["port"] or "(output port" in line
            elif line.startswith("Path Group:"):
                current["group"] = line.split(":", 1)[1].strip()
            elif (match := LATENCY.match(line)):
                current["latency"].append(float(match.group(1)))
            elif (match := SLACK.match(line)):
                current["slack"] = float(match.group(1))
            elif (match := CELL.match(line)):
                delay, _, inst, pin, master = match.groups()
                if current["slack"] is None and not current.get("done"):
                    current["cells"].append((inst, pin, master, float(delay)))
            elif "data arrival time" in line:
                current["done"] = True
    for item in paths:
        if item["slack"] is None:
            sys.exit(f"{item['file']}: a path from {item['start']} has no slack line")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    paths = []
    for report in args.reports:
        paths.extend(read_paths(report))
    if not paths:
        sys.exit("no path in the reports")
    paths.sort(key=lambda item: item["slack"])
    with open(args.out, "w") as out:
        out.write(f"{'slack_ps':>9} {'group':<11} {'stages':>6} {'cell_ps':>8} {'skew_ps':>8}  start -> end; units; cells by family (flavours)\n")
        for item in paths[:args.count]:
            # the start flop's clock arc and the end flop's data pin are not logic
            logic = [cell for cell in item["cells"] if not cell[1].startswith(("CLK", "clk"))
                     and cell[0] != item["end"]]
            families = collections.Counter(family(cell[2]) for cell in logic)
            flavours = collections.Counter(flavour(cell[2]) for cell in logic)
            # flat cells carry no unit in their names, so the ends name the units
            units = [unit(item["start"]), unit(item["end"])]
            cell_ps = sum(cell[3] for cell in logic)
            mix = " ".join(f"{name} {count}" for name, count in families.most_common())
            vts = " ".join(f"{name} {count}" for name, count in sorted(flavours.items()))
            # Launch minus capture latency, what the tree takes from the path.
            # A port path's latency at the port is the budget's reference
            # register, not a register of the path, so it gets no figure.
            latency = item["latency"]
            if len(latency) == 2 and not item["port"]:
                skew = f"{latency[0] - latency[1]:8.1f}"
            else:
                skew = f"{'-':>8}"
            out.write(f"{item['slack']:9.1f} {item['group']:<11} {len(logic):6d} {cell_ps:8.1f} {skew}  "
                      f"{item['start']} -> {item['end']}; {' > '.join(units)}; {mix} ({vts})\n")


if __name__ == "__main__":
    main()
