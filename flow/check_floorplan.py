#!/usr/bin/env python3
"""Holds a placed layout (DEF) and the flow's settings to the floorplan and scan targets."""
import argparse
import collections
import fnmatch
import math
import os
import re
import sys

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PIN_SIDES = [
    ("hdr_*", "west"),
    ("pt_in_*", "west"),
    ("pt_out_*", "east"),
    ("gnt_*", "north"),
    ("ack_*", "north"),
    ("core_clk", "south"),
    ("dp_clk", "south"),
    ("core_rst_n", "south"),
    ("dp_rst_n", "south"),
    ("scan_*", "south"),
]
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
M6_PITCH = 0.064
M6_OFFSET = 0.016
STRIPE_OFFSET = 0.048
RESET_PORTS = ("core_rst_n", "dp_rst_n")


class Layout:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = collections.defaultdict(list)
        self.supply_wires = []
        with open(path) as text:
            self._read(text.read())

    def _read(self, text):
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            raise ValueError("no DIEAREA")
        self.die = [int(v) / self.units for v in match.groups()]
        for section, body in re.findall(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
            for entry in body.split(";"):
                entry = entry.strip()
                if entry.startswith("-"):
                    getattr(self, "_" + section.lower())(entry)

    def _components(self, entry):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient, status)
        else:
            name, master = entry.split()[1:3]
            self.components[unescape(name)] = (master, None, None, None, "UNPLACED")

    def _pins(self, entry):
        name = unescape(entry.split()[1])
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if "+ SPECIAL" in entry:
            return
        if not (layer and place):
            self.pins[name] = None
            return
        x, y = (int(v) / self.units for v in place.groups()[:2])
        self.pins[name] = (layer.group(1), x, y)

    def _nets(self, entry):
        name = unescape(entry.split()[1])
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
            self.nets[name].append((unescape(inst), unescape(pin)))

    def _specialnets(self, entry):
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) \( -?\d+ -?\d+ \) \(", entry):
            if int(width) > 0 and shape in ("STRIPE", "FOLLOWPIN", "RING"):
                self.supply_wires.append(layer)


def unescape(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_figures(path):
    figures = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2:
                figures[words[0]] = [float(w) for w in words[1:]]
    return figures


def read_chains(path):
    chains = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["chain"]:
                chains[int(words[1])] = (words[2], [unescape(w) for w in words[4:]])
                if int(words[3]) != len(words) - 4:
                    raise ValueError(f"chain {words[1]}: count {words[3]} against {len(words) - 4} names")
    return chains


class Checker:
    def __init__(self):
        self.faults = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.faults.append(message)


def side_of(layout, x, y):
    lx, ly, ux, uy = layout.die
    distances = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
    return min(distances, key=distances.get)


def check_outline(check, layout, figures, settings):
    lx, ly, ux, uy = layout.die
    width, height = ux - lx, uy - ly
    aspect = float(settings["CORE_ASPECT"])
    check.expect(width > height, f"die {width:.2f} x {height:.2f} um: the long side must run west to east")
    check.expect(abs(width / height - aspect) < 0.01 * aspect, f"die aspect {width / height:.3f}, not {aspect}")
    # A die frozen by an earlier release stands for the starting utilization,
    # which then follows the netlist
    if settings.get("DIE_SIZE"):
        frozen_width, frozen_height = (float(value) for value in settings["DIE_SIZE"].split())
        check.expect(abs(width - frozen_width) < 0.001 and abs(height - frozen_height) < 0.001,
                     f"die {width:.3f} x {height:.3f} um, not the frozen {frozen_width:.3f} x {frozen_height:.3f}")
    else:
        start = figures["utilization_pct"][0]
        target = float(settings["CORE_UTILIZATION"])
        check.expect(abs(start - target) <= 0.5, f"starting utilization {start:.2f}%, not {target}%")


def check_utilization(check, layout, figures, sizes, settings):
    cx1, cy1, cx2, cy2 = figures["core_um"]
    used = 0.0
    for name, (master, x, y, orient, status) in layout.components.items():
        if master not in sizes:
            check.expect(False, f"{name}: no size for {master}")
            continue
        if re.match(r"(FILLER|DECAP)", master):
            continue
        w, h = sizes[master]
        used += w * h
    utilization = 100.0 * used / ((cx2 - cx1) * (cy2 - cy1))
    limit = float(settings["PLACED_UTILIZATION_MAX"])
    check.expect(utilization <= limit, f"placed utilization {utilization:.1f}%, over {limit}%")
    return utilization


def check_macros(check, layout, figures, sizes, settings):
    macros = {name: c for name, c in layout.components.items() if c[0] == settings["MACRO_MASTER"]}
    check.expect(len(macros) == 16, f"{len(macros)} macros, not 16")
    if not macros:
        return
    width, height = sizes[settings["MACRO_MASTER"]]
    halo = float(settings["MACRO_HALO"])
    cx1, cy1, cx2, cy2 = figures["core_um"]
    placed = {}
    for name, (master, x, y, orient, status) in sorted(macros.items()):
        if status not in ("FIXED", "FIRM"):
            check.expect(False, f"{name}: not fixed ({status})")
            continue
        role = "tracker" if fnmatch.fnmatch(name, settings["TRACKER_MACRO_PATTERN"]) else (
            "state" if fnmatch.fnmatch(name, settings["STATE_MACRO_PATTERN"]) else None)
        bank = re.search(settings["MACRO_BANK_REGEX"], name)
        check.expect(role is not None and bank is not None, f"{name}: no role or bank in the name")
        if role is None or bank is None:
            continue
        bank = int(bank.group(1))
        # Pins sit on the west edge at R0, so MY faces them east
        want = "MY" if role == "tracker" else "R0"
        check.expect(ORIENT.get(orient) == want, f"{name}: orientation {ORIENT.get(orient, orient)}, not {want}")
        check.expect(cx1 <= x and x + width <= cx2 and cy1 <= y and y + height <= cy2, f"{name}: outside the core")
        check.expect(abs(x * 1000 - round(x * 1000)) < 1e-6 and abs(y * 1000 - round(y * 1000)) < 1e-6,
                     f"{name}: off the manufacturing grid")
        stripe = (y + STRIPE_OFFSET - M6_OFFSET) / M6_PITCH
        check.expect(abs(stripe - round(stripe)) < 1e-6, f"{name}: M4 supply stripes off the M6 tracks")
        placed[(role, bank)] = (x, y)
    boxes = sorted((x, y, name) for name, (_, x, y, _, _) in macros.items() if x is not None)
    for i, (x1, y1, a) in enumerate(boxes):
        for x2, y2, b in boxes[i + 1:]:
            overlap = x1 < x2 + width - 1e-6 and x2 < x1 + width - 1e-6 and y1 < y2 + height - 1e-6 and y2 < y1 + height - 1e-6
            check.expect(not overlap, f"{a} overlaps {b}")
    if len(placed) != 16:
        check.expect(False, "macro roles and banks are not one tracker and one state macro for each of banks 0 to 7")
        return
    rows = sorted({y for _, y in placed.values()})
    check.expect(len(rows) == 2, f"macros in {len(rows)} rows, not 2")
    if len(rows) == 2:
        lower, upper = rows
        check.expect(lower - cy1 < M6_PITCH + 1e-6, f"lower macro row {lower - cy1:.3f} um above the core's south edge")
        pitch = (upper - lower) / M6_PITCH
        check.expect(abs(pitch - round(pitch)) < 1e-6, "macro rows not a whole number of M6 pitches apart")
        corridor = upper - lower - height
        check.expect(corridor >= float(settings["ROW_CORRIDOR"]) - 1e-6, f"corridor of {corridor:.3f} um between the macro rows")
    for bank in range(8):
        tracker_x, tracker_y = placed[("tracker", bank)]
        state_x, state_y = placed[("state", bank)]
        channel = state_x - (tracker_x + width)
        check.expect(channel >= float(settings["CHANNEL_MIN"]) - 1e-6, f"bank {bank}: channel of {channel:.3f} um")
        check.expect(tracker_y == state_y, f"bank {bank}: tracker and state macros in different rows")
        if bank < 4:
            lower_x = placed[("tracker", bank + 4)][0]
            check.expect(abs(lower_x - tracker_x) < 1e-6, f"banks {bank} and {bank + 4} not in one column")
            check.expect(tracker_y > placed[("tracker", bank + 4)][1], f"bank {bank} is not above bank {bank + 4}")
        if bank < 3:
            next_x = placed[("tracker", bank + 1)][0]
            check.expect(abs(next_x - (state_x + width)) < 1e-6, f"columns {bank} and {bank + 1} do not abut")
    # Keep-outs: no cell within the halo of a macro or in the corridor
    corridor_box = figures["corridor_um"]
    for name, (master, x, y, orient, status) in layout.components.items():
        if master == settings["MACRO_MASTER"] or x is None or master not in sizes:
            continue
        w, h = sizes[master]
        for mx, my, macro in boxes:
            if x < mx + width + halo - 1e-6 and mx - halo < x + w - 1e-6 and y < my + height + halo - 1e-6 and my - halo < y + h - 1e-6:
                check.expect(False, f"{name} within the halo of {macro}")
        ax1, ay1, ax2, ay2 = corridor_box
        if x < ax2 - 1e-6 and ax1 < x + w - 1e-6 and y < ay2 - 1e-6 and ay1 < y + h - 1e-6:
            check.expect(False, f"{name} in the corridor between the macro rows")


def check_pins(check, layout, figures, macro_height):
    for name, place in sorted(layout.pins.items()):
        if place is None:
            check.expect(False, f"port {name} is not placed")
            continue
        layer, x, y = place
        side = side_of(layout, x, y)
        wanted = [want for pattern, want in PIN_SIDES if fnmatch.fnmatch(name, pattern)]
        check.expect(bool(wanted), f"port {name} has no side in the plan")
        if wanted:
            check.expect(side == wanted[0], f"port {name} on the {side} edge, not {wanted[0]}")
    band = figures["rows_um"][1] + macro_height
    for prefix_in, prefix_out in (("pt_in_data", "pt_out_data"), ("pt_in_side", "pt_out_side")):
        bits = sorted(int(m.group(1)) for n in layout.pins if (m := re.fullmatch(re.escape(prefix_in) + r"\[(\d+)\]", n)))
        heights = [layout.pins[f"{prefix_in}[{b}]"][2] for b in bits if layout.pins[f"{prefix_in}[{b}]"]]
        check.expect(heights == sorted(heights), f"{prefix_in} pins are not in bit order")
        for bit in bits:
            out = layout.pins.get(f"{prefix_out}[{bit}]")
            inp = layout.pins.get(f"{prefix_in}[{bit}]")
            if out and inp:
                check.expect(abs(out[2] - inp[2]) < 1e-6, f"{prefix_out}[{bit}] not level with {prefix_in}[{bit}]")
                check.expect(inp[2] <= band, f"{prefix_in}[{bit}] above the macro band")
    if layout.pins.get("pt_in_data[511]") and layout.pins.get("pt_in_side[0]"):
        check.expect(layout.pins["pt_in_data[511]"][2] < layout.pins["pt_in_side[0]"][2], "sideband pins not after the data pins")


def check_chains(check, layout, chains, settings):
    check.expect(sorted(chains) == list(range(18)), f"chains {sorted(chains)}, not 0 to 17")
    flop = re.compile(settings["FLOP_MASTER_REGEX"])
    scan_flops = {n for n, c in layout.components.items() if c[0].startswith("SDF")}
    plain = [n for n, c in layout.components.items() if flop.match(c[0]) and not c[0].startswith("SDF")]
    check.expect(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")
    listed = collections.Counter(n for _, flops in chains.values() for n in flops)
    check.expect(set(listed) == scan_flops, f"{len(scan_flops - set(listed))} scan flops in no chain, {len(set(listed) - scan_flops)} listed flops not in the layout")
    check.expect(all(v == 1 for v in listed.values()), "a flop is in two chains")
    lengths = collections.defaultdict(list)
    for chain, (clock, flops) in chains.items():
        want = "core_clk" if chain < 16 else "dp_clk"
        check.expect(clock == want, f"chain {chain} on {clock}, not {want}")
        lengths[clock].append(len(flops))
    for clock, values in lengths.items():
        check.expect(max(values) <= 1.05 * min(values) + 2, f"{clock} chains of {min(values)} to {max(values)} flops")
    # Stitching as listed, read from the nets
    pins_of = collections.defaultdict(set)
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            pins_of[(inst, pin)].add(net)
    clock_of = clock_domains(layout)
    first_stages = {inst for port in RESET_PORTS for inst, pin in layout.nets.get(port, []) if pin == "D"}
    for chain, (clock, flops) in sorted(chains.items()):
        if not flops:
            check.expect(False, f"chain {chain} is empty")
            continue
        feeding = downstream(layout, pins_of, pins_of.get(("PIN", f"scan_in[{chain}]"), set()))
        for name in flops:
            check.expect(clock_of.get(name) == clock, f"chain {chain}: {name} is clocked by {clock_of.get(name)}")
            check.expect(bool(pins_of.get((name, "SI"), set()) & feeding), f"chain {chain}: {name}/SI is not on the previous link")
            feeding = downstream(layout, pins_of, pins_of.get((name, "QN"), set()))
        check.expect(bool(pins_of.get(("PIN", f"scan_out[{chain}]"), set()) & feeding),
                     f"chain {chain}: scan_out[{chain}] is not driven by {flops[-1]}")
        check.expect(flops[-1] not in first_stages, f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        for i, name in enumerate(flops[:-1]):
            if name in first_stages:
                check.expect(flops[i + 1] in behind(layout, pins_of, name),
                             f"chain {chain}: synchronizer stage {name} is followed by {flops[i + 1]}, not its second stage")


def downstream(layout, pins_of, nets):
    """The nets and those that buffers and inverters pass them on to."""
    found = set(nets)
    for _ in range(8):
        following = set()
        for net in nets:
            for inst, pin in layout.nets[net]:
                if pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", layout.components.get(inst, ("",))[0]):
                    following |= pins_of.get((inst, "Y"), set())
        nets = following - found
        found |= following
    return found


def behind(layout, pins_of, name):
    """Flops whose D the output of a flop reaches through buffers and inverters."""
    found = set()
    nets = set(pins_of.get((name, "QN"), set()))
    for _ in range(8):
        following = set()
        for net in nets:
            for inst, pin in layout.nets[net]:
                master = layout.components.get(inst, ("",))[0]
                if pin == "D" and master.startswith("SDF"):
                    found.add(inst)
                elif re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A":
                    following |= pins_of.get((inst, "Y"), set())
        nets = following
    return found


def clock_domains(layout):
    """The clock port of each flop, through buffers, inverters and clock gates."""
    nets_of = collections.defaultdict(dict)
    drivers = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            nets_of[inst][pin] = net
            if pin in ("Y", "GCLK"):
                drivers[net] = inst

    def source(net):
        for _ in range(64):
            for inst, pin in layout.nets[net]:
                if inst == "PIN" and pin in ("core_clk", "dp_clk"):
                    return pin
            inst = drivers.get(net)
            if inst is None:
                return None
            master = layout.components.get(inst, ("",))[0]
            net = nets_of[inst].get("CLK" if master.startswith("ICG") else "A")
            if net is None:
                return None
        return None

    return {inst: source(pins["CLK"]) for inst, pins in nets_of.items()
            if layout.components.get(inst, ("",))[0].startswith("SDF") and "CLK" in pins}


def check_layers(check, layout, settings):
    order = [f"M{i}" for i in range(1, 10)]
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    check.expect(order.index(high) <= order.index("M7"), f"signals may use {high}, above M7")
    check.expect(order.index(low) <= order.index(high), f"signal layers {low} to {high}")
    stray = collections.Counter(layer for layer in layout.supply_wires if layer not in SUPPLY_LAYERS)
    check.expect(not stray, f"supply wires on {dict(stray)}, outside M1, M2, M8 and M9")
    check.expect({"M8", "M9"} <= set(layout.supply_wires), "no supply straps on M8 and M9")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--floorplan", required=True, help="figures written by the floorplan stage")
    parser.add_argument("--chains", required=True, help="chains written by the stitching stage")
    args = parser.parse_args()
    names = ["CORE_ASPECT", "CORE_UTILIZATION", "PLACED_UTILIZATION_MAX", "MACRO_MASTER", "MACRO_HALO",
             "TRACKER_MACRO_PATTERN", "STATE_MACRO_PATTERN", "MACRO_BANK_REGEX", "ROW_CORRIDOR", "CHANNEL_MIN",
             "FLOP_MASTER_REGEX", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "CELL_LEFS", "MACRO_LEFS"]
    missing = [n for n in names if n not in os.environ]
    if missing:
        sys.exit(f"settings missing from the environment: {' '.join(missing)}")
    settings = {n: os.environ[n] for n in names}
    settings["DIE_SIZE"] = os.environ.get("DIE_SIZE", "")
    sizes = lef_sizes(settings["CELL_LEFS"].split() + settings["MACRO_LEFS"].split())
    layout = Layout(args.layout)
    figures = read_figures(args.floorplan)
    chains = read_chains(args.chains)
    check = Checker()
    check_outline(check, layout, figures, settings)
    utilization = check_utilization(check, layout, figures, sizes, settings)
    check_macros(check, layout, figures, sizes, settings)
    check_pins(check, layout, figures, sizes[settings["MACRO_MASTER"]][1])
    check_chains(check, layout, chains, settings)
    check_layers(check, layout, settings)
    for fault in check.faults[:200]:
        print(f"FAIL {fault}")
    if len(check.faults) > 200:
        print(f"FAIL ... {len(check.faults) - 200} more")
    print(f"placed utilization {utilization:.1f}%, {len(layout.components)} components, {len(chains)} chains")
    print(f"{check.passed} checks passed, {len(check.faults)} failed")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
