#!/usr/bin/env python3
"""Simulation models of the kit's cells in every threshold flavour, built at run time."""
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

FLAVOURS = ("R", "L", "SL")
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--storage-delay-ns", type=float, default=0.01)
    args = parser.parse_args()

    # The kit ships RVT models only, and the other flavours have the same function
    sources = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        sys.exit(f"no cell models in {args.models}")
    modules = {}
    primitives = {}
    for path in sources:
        with open(path) as text:
            body = text.read()
        for match in PRIMITIVE.finditer(body):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(body):
            modules.setdefault(match.group(1), match.group(0))
    kit = {name: text for name, text in modules.items() if name.endswith("_ASAP7_75t_R")}

    # Flops and latches drive their outputs a little after the clock edge, so
    # that a flop deeper in a zero-delay clock tree can never take the new
    # value of a flop above it, whatever order the simulator runs gates in.
    delay = f"#({args.storage_delay_ns})"
    for name, text in kit.items():
        if re.search(r"\baltos_(dff|latch)", text) and not re.search(r"\bGCLK\b", text):
            kit[name] = re.sub(r"^(\s*buf)\s*\(", rf"\1 {delay} (", text, flags=re.M)

    # Cells with no signal pin (taps, fill, decap) get an empty module
    lefs = os.environ.get("CELL_LEFS", "").split()
    if not lefs:
        sys.exit("CELL_LEFS is not set")
    physical = [name for name, kind in netlist.lef_classes(lefs).items() if kind in ("CORE SPACER", "CORE WELLTAP")]

    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    written = set()
    for flavour in FLAVOURS:
        for name, text in kit.items():
            lines.append("`celldefine")
            lines.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text))
            lines.append("`endcelldefine")
            written.add(name[:-1] + flavour)
    for name in sorted(set(physical) - written):
        lines.append(f"module {name};\nendmodule")
        written.add(name)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"cell models: {len(sources)} kit files read, {len(written)} modules and {len(primitives)} primitives in {args.out}")


if __name__ == "__main__":
    main()
