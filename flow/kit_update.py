#!/usr/bin/env python3
"""The late kit update, derived from the installed kit: banned cells, raised wire capacitance and banned instances."""
import argparse
import collections
import glob
import gzip
import os
import re
import sys

STACK_LIMIT = 4
RAILS = {"nmos": "VSS", "pmos": "VDD"}
CAPACITANCE_SCALE = 1.08
TOLERANCE = 1e-6
CELL_SUFFIX = "_ASAP7_75t_"


class Unreadable(Exception):
    pass


def where(path, number=None):
    return f"{path}:{number}" if number else path


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{where(path)}: can't be read ({error.strerror or error})")


# Cell netlists

def cdl_lines(path):
    """Lines of a netlist with their continuations joined, each with its first line's number"""
    pending = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("+") and pending:
            pending[1] += " " + line[1:].strip()
            continue
        if pending:
            yield pending
        pending = [number, line.strip()]
    if pending:
        yield pending


def read_subcircuits(path):
    cells = {}
    name = None
    for number, line in cdl_lines(path):
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        head = words[0].upper()
        if head == ".SUBCKT" and name is None and len(words) >= 2:
            name = words[1]
            cells[name] = {"ports": set(words[2:]), "devices": []}
        elif head == ".ENDS" and name is not None:
            name = None
        elif name is None:
            raise Unreadable(f"{where(path, number)}: {words[0]} stands outside any cell")
        elif head.startswith("M") and len(words) >= 6 and re.match(r"[np]mos", words[5], re.I):
            drain, gate, source = words[1:4]
            cells[name]["devices"].append((words[5][:4].lower(), drain, gate, source))
        else:
            # A resistor, a diode or a subcircuit call would hide part of a stack
            raise Unreadable(f"{where(path, number)}: device {words[0]} of {name} is no transistor")
    if name is not None:
        raise Unreadable(f"{where(path)}: cell {name} has no .ENDS")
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


# Liberty

# A statement may end at the end of its line without a semicolon, as some of
# the kit's files have it
LIBERTY_STATEMENT = re.compile(r"""\s*(?:
    (?P<name>[A-Za-z_][\w.]*)\s*\((?P<args>(?:"[^"]*"|[^"(){};])*)\)[ \t]*(?:(?P<open>\{)|;|(?=[ \t]*(?:\n|$)))
  | (?P<attribute>[A-Za-z_][\w.]*)[ \t]*:[ \t]*(?P<value>"[^"]*"|[^"{};\s][^"{};\n]*?)[ \t]*(?:;|(?=\n)|$)
  | (?P<close>\})
  )""", re.X)
SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}
CELL_GROUPS = SEQUENTIAL_GROUPS | {"pin", "bus", "bundle", "pg_pin", "leakage_power", "internal_power", "test_cell",
                                   "dynamic_current", "intrinsic_parasitic", "leakage_current", "mode_definition"}


def liberty_cells(path):
    """Cells of a Liberty file and the sequential groups or clock-gate attribute that each holds.

    Every statement must parse, and every group directly inside a cell must be
    of a known kind, since an unknown one could describe state that would be missed.
    """
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n"), read_text(path), flags=re.S)
    text = re.sub(r"\\[ \t]*\n", "\n", text)

    def line_at(position):
        return text.count("\n", 0, len(text) - len(text[position:].lstrip())) + 1

    cells = {}
    groups = []
    cell = None
    position = 0
    while True:
        match = LIBERTY_STATEMENT.match(text, position)
        if not match:
            if text[position:].strip():
                raise Unreadable(f"{where(path, line_at(position))}: a statement that isn't Liberty")
            break
        if match["close"]:
            if not groups:
                raise Unreadable(f"{where(path, line_at(position))}: a closing brace without its group")
            if groups.pop() == "cell" and len(groups) == 1:
                cell = None
        elif match["open"]:
            group = match["name"]
            if group == "cell" and len(groups) == 1:
                cell = match["args"].strip().strip('"')
                cells[cell] = set()
            elif cell and len(groups) == 2 and group not in CELL_GROUPS:
                raise Unreadable(f"{where(path, line_at(position))}: group {group} of cell {cell} is of no known kind")
            if cell and group in SEQUENTIAL_GROUPS:
                cells[cell].add(group)
            groups.append(group)
        elif match["attribute"] == "clock_gating_integrated_cell" and cell and len(groups) == 2:
            cells[cell].add("clock_gating_integrated_cell")
        position = match.end()
    if groups:
        raise Unreadable(f"{where(path)}: group {groups[-1]} is not closed")
    if not cells:
        raise Unreadable(f"{where(path)}: no cell")
    return cells


# Names

def family(cell):
    """NAND4 of NAND4xp25_ASAP7_75t_R: the name without drive strength and flavour"""
    stem = cell.split(CELL_SUFFIX)[0]
    return re.match(r"(.+?)(x(p?\d.*))?$", stem).group(1)


def flavour(cell):
    return cell.split(CELL_SUFFIX)[-1] if CELL_SUFFIX in cell else "?"


def family_reasons(banned):
    """Why each family is banned, from the banned cells and their reasons"""
    stacks = collections.defaultdict(list)
    sequential = set()
    for cell, (height, slvt_sequential) in banned.items():
        if height:
            stacks[family(cell)].append((-height, cell))
        if slvt_sequential:
            sequential.add(family(cell))
    reasons = {}
    for name in set(stacks) | sequential:
        parts = []
        if name in stacks:
            height, cell = min(stacks[name])
            parts.append(f"stack of {-height} in {cell.split(CELL_SUFFIX)[0]}")
        if name in sequential:
            parts.append("SLVT sequential cell")
        reasons[name] = " and ".join(parts)
    return reasons


def read_banned(path):
    banned = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        height = int(words[2]) if words[1:2] == ["stack"] and len(words) > 2 and words[2].isdigit() else 0
        slvt_sequential = words[-1:] == ["slvt_sequential"]
        if not words or not (height or slvt_sequential):
            raise Unreadable(f"{where(path, number)}: no banned cell and reason")
        banned[words[0]] = (height, slvt_sequential)
    return banned


# Technology

def routing_layers(path):
    """Routing layers of the technology LEF, bottom up, as the extraction rules number them"""
    text = read_text(path)
    layers = [match.group(1) for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
              if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.M)]
    if not layers:
        raise Unreadable(f"{where(path)}: no routing layer")
    return layers


def wiring_layers(layers):
    """The metal layers that carry wires, which the update raises (the pad layer is left out)"""
    return [layer for layer in layers if re.fullmatch(r"M\d+", layer)]


# Extraction rules

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
RULE_LINES = [
    ("title", r"Extraction Rules for OpenRCX"),
    ("setting", r"DIAGMODEL\s+(?:ON|OFF)"),
    ("count", r"LayerCount\s+(\d+)"),
    ("setting", rf"DensityRate\s+\d+(?:\s+{NUMBER})*"),
    ("setting", r"(?:END\s+)?DensityModel\s+\d+"),
    ("section", r"Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)"),
    ("widths", rf"WIDTH\s+Table\s+\d+\s+entries:(?:\s+{NUMBER})*"),
    ("table", r"Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER)\s+\d+"),
    ("table", r"Metal\s+(\d+)\s+OVER\s+\d+\s+UNDER\s+\d+"),
    ("dist", rf"DIST\s+count\s+(\d+)\s+width\s+{NUMBER}(?:\s+diag_width\s+{NUMBER}\s+diag_dist\s+{NUMBER})?"),
    ("row", rf"{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}"),
    ("end", r"END\s+DIST"),
    ("blank", r""),
]
# A row of a capacitance table is spacing, coupling, fringe and resistance.
# A RESOVER row holds resistance alone: its other columns are distances.
CAPACITANCE_TABLES = {"OVER", "UNDER", "DIAGUNDER", "OVERUNDER"}
CAPACITANCE_COLUMNS = (1, 2)
ROW_COLUMNS = ("spacing", "coupling", "fringe", "resistance")


def read_rules(path):
    """Lines of an OpenRCX rules file, each with its role, and with its metal and table kind if it is a row"""
    lines = []
    problems = []
    layer_count = None
    metal = kind = None
    rows_left = None
    capacitance_metals = set()
    for number, text in enumerate(read_text(path).splitlines(keepends=True), 1):
        for role, pattern in RULE_LINES:
            match = re.fullmatch(pattern, text.strip())
            if match:
                break
        else:
            problems.append(f"{where(path, number)}: a line of no known kind ({text.strip()[:40]})")
            lines.append({"text": text, "role": "unread", "number": number})
            continue
        entry = {"text": text, "role": role, "number": number}
        if role == "count":
            layer_count = int(match.group(1))
        elif role == "table":
            metal = int(match.group(1))
            kind = "OVERUNDER" if "UNDER" in text.split()[3:] and text.split()[2] == "OVER" else match.group(2)
        elif role == "dist":
            if kind is None:
                problems.append(f"{where(path, number)}: a DIST table outside any metal's table")
            rows_left = int(match.group(1))
        elif role == "row":
            if rows_left is None or rows_left == 0:
                problems.append(f"{where(path, number)}: a row outside its DIST table or past its count")
            else:
                rows_left -= 1
            entry.update(metal=metal, kind=kind)
            if kind in CAPACITANCE_TABLES:
                capacitance_metals.add(metal)
        elif role == "end":
            if rows_left:
                problems.append(f"{where(path, number)}: the DIST table ends {rows_left} rows short of its count")
            rows_left = None
        lines.append(entry)
    if layer_count is None:
        problems.append(f"{where(path)}: no LayerCount")
    return {"lines": lines, "layer_count": layer_count, "capacitance_metals": capacitance_metals}, problems


def check_rules_layers(path, rules, layers):
    problems = []
    if rules["layer_count"] is not None and rules["layer_count"] != len(layers):
        problems.append(f"{where(path)}: LayerCount {rules['layer_count']}, but the technology has {len(layers)} routing layers")
    for index, layer in enumerate(layers, 1):
        if layer in wiring_layers(layers) and index not in rules["capacitance_metals"]:
            problems.append(f"{where(path)}: layer {layer} (Metal {index}) has no capacitance table")
    return problems


def is_rule_capacitance(entry, column, scaled_metals):
    return entry["kind"] in CAPACITANCE_TABLES and entry["metal"] in scaled_metals and column in CAPACITANCE_COLUMNS


def scale_rules(rules, scaled_metals):
    out = []
    for entry in rules["lines"]:
        text = entry["text"]
        if entry["role"] == "row":
            pieces = re.split(r"(\s+)", text.strip())
            for column in CAPACITANCE_COLUMNS:
                if is_rule_capacitance(entry, column, scaled_metals):
                    pieces[2 * column] = scaled(pieces[2 * column])
            text = text[:len(text) - len(text.lstrip())] + "".join(pieces) + text[len(text.rstrip()):]
        out.append(text)
    return "".join(out)


def scaled(token):
    value = float(token) * CAPACITANCE_SCALE
    return "0" if value == 0 else f"{value:.9g}"


# Layer RC of the estimates

LAYER_RC_OPTIONS = {
    "set_layer_rc": {"-layer": "name", "-via": "name", "-resistance": "number", "-capacitance": "number"},
    "set_wire_rc": {"-signal": "flag", "-clock": "flag", "-layer": "name", "-resistance": "number", "-capacitance": "number"},
}


def read_layer_rc(path):
    """Commands of a layer RC file, each with what it sets: a layer, a via, or the signal or clock wire"""
    lines = []
    problems = []
    for number, text in enumerate(read_text(path).splitlines(keepends=True), 1):
        words = text.split()
        entry = {"text": text, "number": number, "target": None, "values": {}}
        lines.append(entry)
        if not words or words[0].startswith("#"):
            continue
        options = LAYER_RC_OPTIONS.get(words[0])
        if options is None:
            problems.append(f"{where(path, number)}: command {words[0]} is none that sets RC")
            continue
        position = 1
        while position < len(words):
            option = words[position]
            kind = options.get(option)
            if kind is None or (kind != "flag" and position + 1 >= len(words)):
                problems.append(f"{where(path, number)}: {words[0]} {option} is not read")
                break
            if kind == "flag":
                entry["target"] = ("wire", option[1:])
                position += 1
                continue
            value = words[position + 1]
            if kind == "number" and not re.fullmatch(NUMBER, value):
                problems.append(f"{where(path, number)}: {option} {value} is no number")
            elif kind == "name" and entry["target"] is None:
                entry["target"] = (option[1:], value)
            elif kind == "number":
                entry["values"][option[1:]] = (position + 1, value)
            position += 2
        if entry["target"] is None:
            problems.append(f"{where(path, number)}: {words[0]} names no layer, via or wire")
    return lines, problems


def is_layer_rc_capacitance(entry, field, scaled_layers):
    target = entry["target"]
    if field != "capacitance" or target is None:
        return False
    return target[0] == "wire" or target[0] == "layer" and target[1] in scaled_layers


def check_layer_rc_layers(path, lines, layers, top_signal_layer):
    problems = []
    if top_signal_layer not in layers:
        return [f"{where(path)}: top signal layer {top_signal_layer} is no routing layer"]
    given = {entry["target"][1] for entry in lines
             if entry["target"] and entry["target"][0] == "layer" and "capacitance" in entry["values"]}
    for layer in wiring_layers(layers)[:wiring_layers(layers).index(top_signal_layer) + 1]:
        if layer not in given:
            problems.append(f"{where(path)}: layer {layer} has no capacitance")
    return problems


def scale_layer_rc(lines, scaled_layers):
    out = []
    for entry in lines:
        text = entry["text"]
        if "capacitance" in entry["values"] and is_layer_rc_capacitance(entry, "capacitance", scaled_layers):
            pieces = re.split(r"(\s+)", text.strip())
            word = entry["values"]["capacitance"][0]
            pieces[2 * word] = scaled(pieces[2 * word])
            text = text[:len(text) - len(text.lstrip())] + "".join(pieces) + text[len(text.rstrip()):]
        out.append(text)
    return "".join(out)


# Read-back check

class Ratios:
    """Ratios of scaled to original fields, gathered by layer and kind of field"""

    def __init__(self):
        self.seen = {}
        self.wrong = {}

    def add(self, key, original, scaled, expected, place):
        record = self.seen.setdefault(key, {"expected": expected, "fields": 0, "zeros": 0, "ratios": []})
        if original == 0:
            good = scaled == 0
            record["zeros"] += 1
        else:
            ratio = scaled / original
            good = abs(ratio - expected) <= TOLERANCE
            record["fields"] += 1
            record["ratios"] = [min(record["ratios"] + [ratio]), max(record["ratios"] + [ratio])]
        if not good:
            ratio_text = f"{scaled / original:.4f}" if original else f"{scaled:g} for 0"
            entry = self.wrong.setdefault((key, expected), [0, place, ratio_text])
            entry[0] += 1

    def failures(self, path):
        return [f"{where(path)}: {' '.join(key)} comes out at {ratio} of the kit's in {count} field{'s' if count > 1 else ''} "
                f"(first at line {place}), not {expected:.2f}" for (key, expected), (count, place, ratio) in self.wrong.items()]

    def lines(self, prefix):
        out = []
        for key, record in self.seen.items():
            span = " ".join(f"{ratio:.6f}" for ratio in record["ratios"]) if record["fields"] else "- -"
            out.append(f"{prefix} {' '.join(key)} fields {record['fields']} zero {record['zeros']} ratio {span}")
        return out

    def summary(self, prefix):
        out = []
        for name, expected in (("capacitance", CAPACITANCE_SCALE), ("other", 1.0)):
            records = [record for record in self.seen.values() if record["expected"] == expected]
            ratios = [ratio for record in records for ratio in record["ratios"]]
            span = f"{min(ratios):.6f} {max(ratios):.6f}" if ratios else "- -"
            out.append(f"{prefix} {name} fields {sum(record['fields'] for record in records)} "
                       f"zero {sum(record['zeros'] for record in records)} ratio {span}")
        return out


def numbers_differ(original_words, scaled_words):
    if len(original_words) != len(scaled_words):
        return True
    return any(a != b and not (re.fullmatch(NUMBER, a) and re.fullmatch(NUMBER, b)) for a, b in zip(original_words, scaled_words))


def compare_rules(original_path, scaled_path, layers):
    original, problems = read_rules(original_path)
    copy, copy_problems = read_rules(scaled_path)
    problems += copy_problems
    ratios = Ratios()
    scaled_metals = {layers.index(layer) + 1 for layer in wiring_layers(layers)}
    if len(original["lines"]) != len(copy["lines"]):
        problems.append(f"{where(scaled_path)}: {len(copy['lines'])} lines against the kit's {len(original['lines'])}")
    for before, after in zip(original["lines"], copy["lines"]):
        words, new_words = before["text"].split(), after["text"].split()
        if before["role"] != "row" or after["role"] != "row":
            if words != new_words:
                problems.append(f"{where(scaled_path, after['number'])}: the line differs from the kit's")
            continue
        if numbers_differ(words, new_words):
            problems.append(f"{where(scaled_path, after['number'])}: the row differs from the kit's in form")
            continue
        metal = before["metal"]
        layer = layers[metal - 1] if 0 < metal <= len(layers) else f"Metal{metal}"
        for column, (a, b) in enumerate(zip(words, new_words)):
            capacitance = is_rule_capacitance(before, column, scaled_metals)
            name = ROW_COLUMNS[column] if before["kind"] in CAPACITANCE_TABLES else f"column{column + 1}"
            ratios.add((layer, before["kind"], name), float(a), float(b),
                       CAPACITANCE_SCALE if capacitance else 1.0, after["number"])
    return ratios, problems + ratios.failures(scaled_path)


def compare_layer_rc(original_path, scaled_path, layers):
    original, problems = read_layer_rc(original_path)
    copy, copy_problems = read_layer_rc(scaled_path)
    problems += copy_problems
    ratios = Ratios()
    if len(original) != len(copy):
        problems.append(f"{where(scaled_path)}: {len(copy)} lines against the kit's {len(original)}")
    for before, after in zip(original, copy):
        words, new_words = before["text"].split(), after["text"].split()
        if numbers_differ(words, new_words) or before["values"].keys() != after["values"].keys():
            problems.append(f"{where(scaled_path, after['number'])}: the line differs from the kit's")
            continue
        if before["target"] is None:
            continue
        for field, (position, value) in before["values"].items():
            capacitance = is_layer_rc_capacitance(before, field, wiring_layers(layers))
            ratios.add(tuple(before["target"]) + (field,), float(value), float(after["values"][field][1]),
                       CAPACITANCE_SCALE if capacitance else 1.0, after["number"])
    return ratios, problems + ratios.failures(scaled_path)


def check_copies(args, layers, report):
    rule_ratios, problems = compare_rules(args.rules, args.scaled_rules, layers)
    rc_ratios, rc_problems = compare_layer_rc(args.layer_rc, args.scaled_layer_rc, layers)
    summary = rule_ratios.summary("rules") + rc_ratios.summary("layer_rc")
    print("\n".join(summary))
    if report:
        write(report, summary + rule_ratios.lines("rules") + rc_ratios.lines("layer_rc"))
    return problems + rc_problems


# Commands

def write(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def banned_cells(args):
    """Cells with a stack of four or more and SLVT sequential cells, or None, and what could not be read"""
    problems = []
    netlists = {}
    for path in args.cdl:
        try:
            netlists.update(read_subcircuits(path))
        except Unreadable as problem:
            problems.append(str(problem))
    if not problems:
        for missing in sorted({"R", "L", "SL"} - {flavour(name) for name in netlists}, key=["R", "L", "SL"].index):
            problems.append(f"no cell netlist of the {missing} flavour among {' '.join(args.cdl) or 'no files'}")
    views = {}
    for path in args.slvt_lib:
        try:
            views.update(liberty_cells(path))
        except Unreadable as problem:
            problems.append(str(problem))
    if problems:
        return None, problems

    # An SLVT cell with signal pins and no timing view could hold state unseen
    unseen = sorted(name for name, cell in netlists.items()
                    if name.endswith(CELL_SUFFIX + "SL") and name not in views and cell["ports"] - set(RAILS.values()))
    if unseen:
        return None, [f"{len(unseen)} SLVT cells have no Liberty view, first {unseen[0]}"]

    heights = {name: stack_height(cell) for name, cell in netlists.items()}
    stacked = {name: height for name, height in heights.items() if height >= STACK_LIMIT}
    sequential = {name for name, found in views.items() if found and name.endswith(CELL_SUFFIX + "SL")}
    if not stacked or not sequential:
        return None, ["the kit gave no stacked or no SLVT sequential cell"]
    return {name: (stacked.get(name, 0), name in sequential) for name in set(stacked) | sequential}, []


def write_banned(banned, out):
    listing = []
    members = collections.defaultdict(list)
    for name in sorted(banned):
        height, slvt_sequential = banned[name]
        why = (["stack", str(height)] if height else []) + (["slvt_sequential"] if slvt_sequential else [])
        listing.append(" ".join([name] + why))
        members[family(name)].append(name)
    write(os.path.join(out, "banned_cells.txt"), listing)
    reasons = family_reasons(banned)
    table = []
    for name in sorted(members):
        flavours = sorted({flavour(cell) for cell in members[name]}, key=["R", "L", "SL", "?"].index)
        table.append(f"{name:<12} {len(members[name]):>3}  {' '.join(flavours):<8}  {reasons[name]}")
    write(os.path.join(out, "banned_families.txt"), table)
    print(f"banned_cells {len(banned)} in {len(members)} families, {sum(1 for height, _ in banned.values() if height)} stacked, "
          f"{sum(1 for _, slvt_sequential in banned.values() if slvt_sequential)} SLVT sequential")


def raise_capacitance(args, layers):
    """Writes the raised copies of both RC files, if both read cleanly, and reads them back"""
    rules, problems = read_rules(args.rules)
    problems += check_rules_layers(args.rules, rules, layers)
    layer_rc, rc_problems = read_layer_rc(args.layer_rc)
    problems += rc_problems + check_layer_rc_layers(args.layer_rc, layer_rc, layers, args.top_signal_layer)
    if problems:
        return problems
    with open(args.scaled_rules, "w") as out:
        out.write(scale_rules(rules, {layers.index(layer) + 1 for layer in wiring_layers(layers)}))
    with open(args.scaled_layer_rc, "w") as out:
        out.write(scale_layer_rc(layer_rc, wiring_layers(layers)))
    return check_copies(args, layers, os.path.join(args.out, "rc_check.txt"))


def derive(args):
    args.scaled_rules = os.path.join(args.out, "rc", os.path.basename(args.rules))
    args.scaled_layer_rc = os.path.join(args.out, "rc", os.path.basename(args.layer_rc))
    listings = [os.path.join(args.out, name) for name in ("banned_cells.txt", "banned_families.txt", "rc_check.txt")]
    for path in listings + [args.scaled_rules, args.scaled_layer_rc]:
        if os.path.exists(path):
            os.remove(path)
    os.makedirs(os.path.join(args.out, "rc"), exist_ok=True)

    banned, problems = banned_cells(args)
    if banned:
        write_banned(banned, args.out)
    try:
        problems += raise_capacitance(args, routing_layers(args.tech_lef))
    except Unreadable as problem:
        problems.append(str(problem))
    return problems


def check(args):
    try:
        layers = routing_layers(args.tech_lef)
        return check_copies(args, layers, args.report)
    except Unreadable as problem:
        return [str(problem)]


def count(args):
    banned = read_banned(args.banned)
    described = set()
    for path in args.cdl:
        described |= set(read_subcircuits(path))
    masters = collections.Counter()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in read_text(args.netlist).splitlines():
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            masters[match.group(1)] += 1
    cells = {master: number for master, number in masters.items() if CELL_SUFFIX in master}
    if not cells:
        raise Unreadable(f"{where(args.netlist)}: no instance of a kit cell")
    unknown = sorted(master for master in cells if master not in described)
    problems = [f"{where(args.netlist)}: {master} has no cell netlist, so its stack is not known" for master in unknown]
    total = sum(cells.values())
    hits = {master: number for master, number in cells.items() if master in banned}
    by_family = collections.Counter()
    for master, number in hits.items():
        by_family[family(master)] += number
    reasons = family_reasons(banned)
    lines = [
        f"banned_cells {len(banned)}",
        f"instances {total}",
        f"banned_instances {sum(hits.values())}",
        f"banned_pct {100.0 * sum(hits.values()) / total:.2f}",
    ]
    for name, number in sorted(by_family.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"family {name} {number} {reasons[name]}")
    for master, number in sorted(hits.items(), key=lambda item: (-item[1], item[0])):
        height, slvt_sequential = banned[master]
        lines.append(f"instance {master} {number} {'stack ' + str(height) if height else 'SLVT sequential'}")
    write(args.report, lines)
    print("\n".join(lines[:4]))
    return problems


def kit_path(variable, *parts):
    base = os.environ.get(variable)
    return os.path.join(base, *parts) if base else f"${variable}/{'/'.join(parts)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pdk_netlists = sorted(glob.glob(kit_path("PDK_ROOT", "asap7", "netlist", "asap7sc7p5t_28_*.cdl")))
    rc_inputs = argparse.ArgumentParser(add_help=False)
    rc_inputs.add_argument("--tech-lef", default=os.environ.get("TECH_LEF", "$TECH_LEF"))
    rc_inputs.add_argument("--rules", default=kit_path("PLATFORM_DIR", "rcx_patterns.rules"))
    rc_inputs.add_argument("--layer-rc", default=kit_path("PLATFORM_DIR", "setRC.tcl"))

    derive_parser = commands.add_parser("derive", parents=[rc_inputs], help="banned cells and the raised RC files")
    derive_parser.add_argument("--out", required=True)
    derive_parser.add_argument("--cdl", nargs="+", default=pdk_netlists)
    derive_parser.add_argument("--slvt-lib", nargs="+",
                               default=sorted(glob.glob(kit_path("PLATFORM_DIR", "lib", "NLDM", "asap7sc7p5t_*_SLVT_TT_*.lib*"))))
    derive_parser.add_argument("--top-signal-layer", default=os.environ.get("MAX_ROUTING_LAYER", "M7"))

    check_parser = commands.add_parser("check", parents=[rc_inputs], help="read back raised RC files against the kit's")
    check_parser.add_argument("--scaled-rules", required=True)
    check_parser.add_argument("--scaled-layer-rc", required=True)
    check_parser.add_argument("--report")

    count_parser = commands.add_parser("count", help="banned instances of a netlist")
    count_parser.add_argument("--netlist", required=True)
    count_parser.add_argument("--banned", required=True)
    count_parser.add_argument("--report", required=True)
    count_parser.add_argument("--cdl", nargs="+", default=pdk_netlists)

    args = parser.parse_args()
    try:
        problems = {"derive": derive, "check": check, "count": count}[args.command](args)
    except Unreadable as problem:
        problems = [str(problem)]
    for problem in dict.fromkeys(problems):
        print(f"FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
