#!/usr/bin/env python3
"""Full scan and clock gating: every flop a scan flop on scan_en, and clock gates in place."""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PHYSICAL = ("CORE SPACER", "CORE WELLTAP")
DEPTH = 64


class Connections:
    """Which instance pin drives each bit, with assigns resolved."""

    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.driver = {}
        for master, name, pins, _ in design.instances:
            cell = cells.get(master)
            if cell is None:
                continue
            for pin in cell.output_pins():
                for bit in pins.get(pin, []):
                    self.driver[bit] = (master, name, pin, pins)
        self.alias = dict(design.assigns)

    def source(self, bit):
        """Follows a bit up through buffers and inverters: the bit reached, the
        instance that drives it (or None), and the number of inversions."""
        inversions = 0
        for _ in range(DEPTH):
            for _ in range(DEPTH):
                if bit not in self.alias:
                    break
                bit = self.alias[bit]
            found = self.driver.get(bit)
            if found is None:
                return bit, None, inversions
            master, name, pin, pins = found
            kind = self.cells[master].kind
            if kind not in ("buffer", "inverter"):
                return bit, (master, name, pin), inversions
            inversions += kind == "inverter"
            inputs = pins.get(self.cells[master].input_pin(), [])
            if len(inputs) != 1:
                return bit, (master, name, pin), inversions
            bit = inputs[0]
        return bit, None, inversions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--enable", default="scan_en", help="the scan enable port")
    args = parser.parse_args()
    try:
        libs = os.environ["SLOW_LIBS"].split()
        lefs = os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
        classes = netlist.lef_classes(lefs)
        design = netlist.Netlist(args.netlist)
        cells = netlist.liberty_cells(libs, set(design.masters()))
    except (OSError, KeyError, netlist.NetlistError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        print("RESULT full_scan FAIL no count")
        sys.exit(2)
    print(f"read {args.netlist}: {len(design.instances)} instances of {len(design.masters())} masters")
    print(f"read {len(libs)} Liberty files and {len(lefs)} LEF files")

    faults = []
    if args.enable not in design.ports:
        faults.append(f"no port {args.enable}")

    # Kinds of instance
    kinds = collections.Counter()
    by_kind = collections.defaultdict(list)
    for master, name, pins, _ in design.instances:
        kind = classes.get(master, "")
        if kind in PHYSICAL or kind.startswith("BLOCK"):
            kinds["physical or macro"] += 1
            continue
        if master not in cells:
            faults.append(f"{name}: {master} is in no Liberty file")
            continue
        kinds[cells[master].kind] += 1
        by_kind[cells[master].kind].append((master, name, pins))
    for master, name, _ in by_kind["sequential"]:
        faults.append(f"{name}: {master} is a flop or latch without scan")
    if not by_kind["gate"]:
        faults.append("no clock gate")

    # Scan enables of flops and the test enables of clock gates, back to the
    # port through buffers and an even number of inverters
    connections = Connections(design, cells)
    enabled = collections.Counter()
    for kind, pin in (("scan", "SE"), ("gate", "SE")):
        for master, name, pins in by_kind[kind]:
            bits = pins.get(pin, [])
            if len(bits) != 1:
                faults.append(f"{name}: {pin} is not connected")
                continue
            bit, driver, inversions = connections.source(bits[0])
            if driver is None and bit == args.enable and inversions % 2 == 0:
                enabled[kind] += 1
            elif driver is None and bit == args.enable:
                faults.append(f"{name}: {pin} is {args.enable} inverted")
            elif driver is None:
                faults.append(f"{name}: {pin} comes from {bit}, not {args.enable}")
            else:
                faults.append(f"{name}: {pin} comes from {driver[0]} {driver[1]}, not {args.enable}")

    # Flops behind a clock gate, for the record
    gated = 0
    for master, name, pins in by_kind["scan"]:
        clock = pins.get("CLK", [])
        if len(clock) == 1:
            driver = connections.source(clock[0])[1]
            gated += driver is not None and cells[driver[0]].kind == "gate"

    print(f"scan flops {kinds['scan']}, flops and latches without scan {kinds['sequential']}, "
          f"clock gates {kinds['gate']}, other cells {kinds['buffer'] + kinds['inverter'] + kinds['logic']}, "
          f"taps, fill and macros {kinds['physical or macro']}")
    print(f"scan enable from {args.enable}: {enabled['scan']} of {kinds['scan']} scan flops, "
          f"{enabled['gate']} of {kinds['gate']} clock gates")
    print(f"scan flops clocked through a clock gate: {gated}")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL ... {len(faults) - 40} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"RESULT full_scan {verdict} {kinds['scan']} scan flops, {kinds['sequential']} without scan, "
          f"{kinds['gate']} clock gates, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
