#!/usr/bin/env python3
"""Compares the hand-off views of two databases: abstract, timing models, pass-through pin order and constraints."""
import argparse
import bisect
import collections
import difflib
import os
import re
import sys

SHOWN = 5
ROUNDING = 1e-6


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.faults = collections.Counter()
        self.allowed = collections.Counter()

    def fail(self, section, text, count=1):
        self.faults[section] += count
        print(f"FAIL {section}: {text}")

    def allow(self, section, text, count=1):
        self.allowed[section] += count
        print(f"allowed {section}: {text}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")


def numbers(words, path, number):
    try:
        return tuple(float(word) for word in words)
    except ValueError:
        raise InputError(f"{path}:{number}: unparsed coordinates '{' '.join(words)}'")


# Abstract
class Lef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.macro = None
        self.attributes = {}
        self.pins = {}
        self.obstructions = collections.defaultdict(list)
        statements = self.statements(read_text(path))
        self.parse(statements)
        if self.macro is None:
            raise InputError(f"{path}: no MACRO")
        if "SIZE" not in self.attributes:
            raise InputError(f"{path}: MACRO {self.macro} has no SIZE")
        if not self.pins:
            raise InputError(f"{path}: MACRO {self.macro} has no PIN")

    def statements(self, text):
        # One statement per ';' or per block keyword line, with its line number
        result = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            for part in line.split(";"):
                words = part.split()
                if words:
                    result.append((number, words))
        return result

    def parse(self, statements):
        position = 0
        path = self.path
        while position < len(statements):
            number, words = statements[position]
            position += 1
            keyword = words[0]
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                self.header[keyword] = " ".join(words[1:])
            elif keyword == "UNITS":
                while statements[position][1][0] != "END":
                    self.header["UNITS " + statements[position][1][0]] = " ".join(statements[position][1][1:])
                    position += 1
                position += 1
            elif keyword == "MACRO":
                if self.macro is not None:
                    raise InputError(f"{path}:{number}: a second MACRO {words[1]}")
                self.macro = words[1]
                position = self.parse_macro(statements, position)
            elif words == ["END", "LIBRARY"]:
                return
            else:
                raise InputError(f"{path}:{number}: unparsed statement '{' '.join(words)}'")
        raise InputError(f"{path}: the file ends before END LIBRARY")

    def parse_macro(self, statements, position):
        path = self.path
        while position < len(statements):
            number, words = statements[position]
            position += 1
            keyword = words[0]
            if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                self.attributes[keyword] = " ".join(words[1:])
            elif keyword == "PIN":
                position = self.parse_pin(statements, position, words[1])
            elif keyword == "OBS":
                position = self.parse_shapes(statements, position, self.obstructions, "OBS")
            elif keyword == "END":
                if words[1:] != [self.macro]:
                    raise InputError(f"{path}:{number}: '{' '.join(words)}' inside MACRO {self.macro}")
                return position
            else:
                raise InputError(f"{path}:{number}: unparsed statement '{' '.join(words)}' in MACRO {self.macro}")
        raise InputError(f"{path}: the file ends inside MACRO {self.macro}")

    def parse_pin(self, statements, position, name):
        path = self.path
        if name in self.pins:
            raise InputError(f"{path}: PIN {name} twice")
        pin = {"attributes": {}, "shapes": collections.defaultdict(list), "ports": 0}
        self.pins[name] = pin
        while position < len(statements):
            number, words = statements[position]
            position += 1
            keyword = words[0]
            if keyword in ("DIRECTION", "USE", "SHAPE", "TAPERRULE"):
                pin["attributes"][keyword] = " ".join(words[1:])
            elif keyword == "PORT":
                pin["ports"] += 1
                position = self.parse_shapes(statements, position, pin["shapes"], f"PIN {name}")
            elif keyword == "END":
                if words[1:] != [name]:
                    raise InputError(f"{path}:{number}: '{' '.join(words)}' inside PIN {name}")
                return position
            else:
                raise InputError(f"{path}:{number}: unparsed statement '{' '.join(words)}' in PIN {name}")
        raise InputError(f"{path}: the file ends inside PIN {name}")

    def parse_shapes(self, statements, position, shapes, owner):
        path = self.path
        layer = None
        while position < len(statements):
            number, words = statements[position]
            position += 1
            keyword = words[0]
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise InputError(f"{path}:{number}: {keyword} before any LAYER in {owner}")
                coordinates = words[1:]
                if coordinates and coordinates[0] == "MASK":
                    coordinates = coordinates[2:]
                points = numbers(coordinates, path, number)
                if keyword == "RECT" and len(points) != 4 or len(points) % 2:
                    raise InputError(f"{path}:{number}: {keyword} with {len(points)} numbers in {owner}")
                shapes[layer].append((keyword,) + points)
            elif keyword == "END" and len(words) == 1:
                return position
            else:
                raise InputError(f"{path}:{number}: unparsed statement '{' '.join(words)}' in {owner}")
        raise InputError(f"{path}: the file ends inside {owner}")


def shape_text(shape):
    return shape[0] + " " + " ".join(f"{value:g}" for value in shape[1:])


def compare_shapes(report, section, owner, reference, new):
    for layer in sorted(set(reference) | set(new)):
        before = collections.Counter(reference.get(layer, []))
        after = collections.Counter(new.get(layer, []))
        gone = sorted((before - after).elements())
        added = sorted((after - before).elements())
        if len(gone) == 1 and len(added) == 1:
            report.fail(section, f"{owner} {layer}: {shape_text(gone[0])} moved to {shape_text(added[0])}")
            continue
        for shape in gone:
            report.fail(section, f"{owner} {layer}: {shape_text(shape)} missing from the new views")
        for shape in added:
            report.fail(section, f"{owner} {layer}: {shape_text(shape)} added in the new views")


def compare_lef(report, reference_path, new_path):
    reference = Lef(reference_path)
    new = Lef(new_path)
    section = "lef"
    for key in sorted(set(reference.header) | set(new.header)):
        if reference.header.get(key) != new.header.get(key):
            report.fail(section, f"{key} {reference.header.get(key)} against {new.header.get(key)}")
    if reference.macro != new.macro:
        report.fail(section, f"MACRO {reference.macro} against {new.macro}")
    for key in sorted(set(reference.attributes) | set(new.attributes)):
        if reference.attributes.get(key) != new.attributes.get(key):
            report.fail(section, f"{key} {reference.attributes.get(key)} against {new.attributes.get(key)}")
    for name in sorted(set(reference.pins) - set(new.pins)):
        report.fail(section, f"pin {name} missing from the new views")
    for name in sorted(set(new.pins) - set(reference.pins)):
        report.fail(section, f"pin {name} added in the new views")
    shapes = 0
    for name in sorted(set(reference.pins) & set(new.pins)):
        before = reference.pins[name]
        after = new.pins[name]
        for key in sorted(set(before["attributes"]) | set(after["attributes"])):
            if before["attributes"].get(key) != after["attributes"].get(key):
                report.fail(section, f"pin {name} {key} {before['attributes'].get(key)} "
                            f"against {after['attributes'].get(key)}")
        if before["ports"] != after["ports"]:
            report.fail(section, f"pin {name}: {before['ports']} ports against {after['ports']}")
        compare_shapes(report, section, f"pin {name}", before["shapes"], after["shapes"])
        shapes += sum(len(layer) for layer in before["shapes"].values())
    compare_shapes(report, section, "OBS", reference.obstructions, new.obstructions)
    obstructions = sum(len(layer) for layer in reference.obstructions.values())
    print(f"lef: {len(reference.pins)} pins with {shapes} shapes and {obstructions} obstructions "
          f"on {len(reference.obstructions)} layers compared, SIZE {reference.attributes['SIZE']}")


# Timing models
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\\|[^\s(){}:;,"\\]+')
COMMENT = re.compile(r"/\*.*?\*/", re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = collections.defaultdict(list)
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


def read_liberty(path):
    # Comments hold only the writer's version line and a note, so they are
    # dropped; every other statement must parse
    text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), read_text(path))
    tokens = []
    line = 1
    last = 0
    for match in LIBERTY_TOKEN.finditer(text):
        gap = text[last:match.start()]
        if gap.strip():
            raise InputError(f"{path}:{line + gap.count(chr(10))}: unparsed text '{gap.strip()[:20]}'")
        line += gap.count("\n")
        last = match.end()
        if match.group(0) != "\\":
            tokens.append((match.group(0), line))
        line += match.group(0).count("\n")
    if text[last:].strip():
        raise InputError(f"{path}:{line}: unparsed text '{text[last:].strip()[:20]}'")
    tokens.append(("", line))

    root = Group("file", [], 0)
    stack = [root]
    position = 0
    while tokens[position][0]:
        word, line = tokens[position]
        following = tokens[position + 1][0]
        if word == "}":
            if len(stack) == 1:
                raise InputError(f"{path}:{line}: unmatched '}}'")
            stack.pop()
            position += 1
        elif word in "(){}:;,":
            raise InputError(f"{path}:{line}: unparsed '{word}'")
        elif following == ":":
            end = position + 2
            while tokens[end][0] not in ("", ";", "{", "}"):
                end += 1
            if tokens[end][0] != ";":
                raise InputError(f"{path}:{line}: attribute {word} without ';'")
            stack[-1].attributes[word] = " ".join(unquote(token) for token, _ in tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            end = position + 2
            while tokens[end][0] not in ("", ")", "{", "}", ";"):
                end += 1
            if tokens[end][0] != ")":
                raise InputError(f"{path}:{line}: {word}(...) without ')'")
            arguments = [unquote(token) for token, _ in tokens[position + 2:end] if token != ","]
            after = tokens[end + 1][0]
            if after == "{":
                group = Group(word, arguments, line)
                stack[-1].groups.append(group)
                stack.append(group)
            elif after == ";":
                stack[-1].complex[word].append(arguments)
            else:
                raise InputError(f"{path}:{line}: '{{' or ';' expected after {word}(...)")
            position = end + 2
        else:
            raise InputError(f"{path}:{line}: unparsed statement '{word} {following}'")
    if len(stack) != 1:
        raise InputError(f"{path}: the file ends inside {stack[-1].kind} {stack[-1].name()}")
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1 or root.attributes or root.complex:
        raise InputError(f"{path}: one library group expected at the top, found {len(root.groups)} groups")
    return libraries[0]


def index_values(text, path, where):
    try:
        return tuple(float(word) for word in text.split(","))
    except ValueError:
        raise InputError(f"{path}: unparsed index '{text}' in {where}")


class Table:
    def __init__(self, group, templates, path, where):
        self.axes = []
        self.variables = []
        template = group.name()
        if template != "scalar":
            if template not in templates:
                raise InputError(f"{path}:{group.line}: unknown template {template} in {where}")
            self.variables, axes = templates[template]
            self.axes = list(axes)
        if len(self.axes) > 2 or len(self.axes) != len(self.variables):
            raise InputError(f"{path}:{group.line}: {group.kind} in {where} has {len(self.axes)} indexes "
                             f"for {len(self.variables)} variables")
        for number in range(len(self.axes)):
            own = group.complex.get(f"index_{number + 1}")
            if own:
                self.axes[number] = index_values(own[0][0], path, where)
        rows = group.complex.get("values")
        if not rows or len(rows) != 1:
            raise InputError(f"{path}:{group.line}: {group.kind} in {where} has no values")
        try:
            self.values = [tuple(float(word) for word in row.split(",")) for row in rows[0]]
        except ValueError:
            raise InputError(f"{path}:{group.line}: unparsed values of {group.kind} in {where}")
        shape = [len(axis) for axis in self.axes]
        if len(shape) == 2 and (len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values)) \
                or len(shape) == 1 and (len(self.values) != 1 or len(self.values[0]) != shape[0]) \
                or not shape and (len(self.values) != 1 or len(self.values[0]) != 1):
            raise InputError(f"{path}:{group.line}: values of {group.kind} in {where} do not match the index")

    def at(self, point):
        # Linear between breakpoints and beyond the last, as the timer reads a table
        def segment(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            place = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return place, place + 1, (value - axis[place]) / (axis[place + 1] - axis[place])
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            low, high, share = segment(self.axes[0], point[0])
            row = self.values[0]
            return row[low] + share * (row[high] - row[low])
        row_low, row_high, row_share = segment(self.axes[0], point[0])
        column_low, column_high, column_share = segment(self.axes[1], point[1])
        def along(row):
            values = self.values[row]
            return values[column_low] + column_share * (values[column_high] - values[column_low])
        return along(row_low) + row_share * (along(row_high) - along(row_low))

    def points(self):
        if not self.axes:
            return [()]
        if len(self.axes) == 1:
            return [(x,) for x in self.axes[0]]
        return [(x, y) for x in self.axes[0] for y in self.axes[1]]


def table_change(before, after):
    """Largest change, the point where it is, and whether the breakpoints moved."""
    # The model writer picks a table's slew breakpoints from the slews that it
    # sees, so they can move with no change in timing. Such a table is read at
    # both sets of breakpoints, as the timer would read it.
    if before.variables != after.variables:
        return None, None, True
    moved = before.axes != after.axes
    if not moved:
        largest, where = 0.0, None
        for row_before, row_after, row in zip(before.values, after.values, range(len(before.values))):
            for value_before, value_after, column in zip(row_before, row_after, range(len(row_before))):
                change = value_after - value_before
                if where is None or abs(change) > abs(largest):
                    largest, where = change, (row, column, value_before, value_after)
        return largest, where, False
    largest, where = 0.0, None
    for point in before.points() + after.points():
        value_before = before.at(point)
        value_after = after.at(point)
        change = value_after - value_before
        if where is None or abs(change) > abs(largest):
            largest, where = change, (point, value_before, value_after)
    return largest, where, True


ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when", "related_output_pin")
TABLE_KINDS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
               "fall_constraint", "retaining_rise", "retaining_fall")


class Model:
    def __init__(self, path):
        self.path = path
        self.library = read_liberty(path)
        self.templates = {}
        for template in self.library.children("lu_table_template"):
            variables = []
            axes = []
            for number in (1, 2, 3):
                variable = template.attributes.get(f"variable_{number}")
                index = template.complex.get(f"index_{number}")
                if variable:
                    variables.append(variable)
                if index:
                    axes.append(index_values(index[0][0], path, f"template {template.name()}"))
            self.templates[template.name()] = (variables, axes)
        cells = self.library.children("cell")
        if len(cells) != 1:
            raise InputError(f"{path}: {len(cells)} cells, one expected")
        self.cell = cells[0]
        self.pins = {}
        self.buses = {}
        for pin in self.cell.children("pin"):
            self.add_pin(pin)
        for bus in self.cell.children("bus"):
            self.buses[bus.name()] = bus
            for pin in bus.children("pin"):
                self.add_pin(pin)
        if not self.pins:
            raise InputError(f"{path}: cell {self.cell.name()} has no pins")
        known = {"pin", "bus", "pg_pin"}
        for group in self.cell.groups:
            if group.kind not in known:
                raise InputError(f"{path}:{group.line}: unparsed group {group.kind} in cell {self.cell.name()}")

    def add_pin(self, pin):
        if pin.name() in self.pins:
            raise InputError(f"{self.path}:{pin.line}: pin {pin.name()} twice")
        for group in pin.groups:
            if group.kind != "timing":
                raise InputError(f"{self.path}:{group.line}: unparsed group {group.kind} in pin {pin.name()}")
        self.pins[pin.name()] = pin

    def arcs(self, pin):
        """The pin's timing groups by their identifying attributes, with a count for repeats."""
        result = {}
        seen = collections.Counter()
        for timing in pin.children("timing"):
            key = tuple(timing.attributes.get(name, "") for name in ARC_KEYS)
            seen[key] += 1
            result[key + (seen[key],)] = timing
        return result

    def tables(self, timing, where):
        result = {}
        for group in timing.groups:
            if group.kind not in TABLE_KINDS:
                raise InputError(f"{self.path}:{group.line}: unparsed group {group.kind} in {where}")
            result[group.kind] = Table(group, self.templates, self.path, where)
        return result


def arc_text(pin, key):
    related, timing_type, sense, condition, when, output, repeat = key
    text = f"pin {pin} {timing_type}"
    if related:
        text += f" from {related}"
    if sense:
        text += f" {sense}"
    if condition:
        text += f" sdf_cond {condition}"
    if when:
        text += f" when {when}"
    if repeat > 1:
        text += f" (group {repeat})"
    return text


def arc_kind(key, table):
    kind = f"{key[1]} {table}"
    return kind + " (sdf_cond)" if key[3] else kind


def compare_attributes(report, section, owner, before, after):
    for name in sorted(set(before) | set(after)):
        if before.get(name) != after.get(name):
            report.fail(section, f"{owner} {name} {before.get(name)} against {after.get(name)}")


def compare_model(report, section, reference_path, new_path, tolerance):
    reference = Model(reference_path)
    new = Model(new_path)
    library_before = reference.library
    library_after = new.library
    for model in (reference, new):
        unit = model.library.attributes.get("time_unit")
        if unit != "1ps":
            raise InputError(f"{model.path}: time unit {unit}, where the tolerance is in ps")
    if library_before.name() != library_after.name():
        report.fail(section, f"library {library_before.name()} against {library_after.name()}")
    compare_attributes(report, section, "library", library_before.attributes, library_after.attributes)
    for name in sorted(set(library_before.complex) | set(library_after.complex)):
        if library_before.complex.get(name) != library_after.complex.get(name):
            report.fail(section, f"library {name} {library_before.complex.get(name)} "
                        f"against {library_after.complex.get(name)}")
    types_before = {group.name(): group.attributes for group in library_before.children("type")}
    types_after = {group.name(): group.attributes for group in library_after.children("type")}
    for name in sorted(set(types_before) | set(types_after)):
        if types_before.get(name) != types_after.get(name):
            report.fail(section, f"bus type {name} {types_before.get(name)} against {types_after.get(name)}")
    known = {"lu_table_template", "cell", "type"}
    for library in (library_before, library_after):
        for group in library.groups:
            if group.kind not in known:
                raise InputError(f"{section}: unparsed group {group.kind} in library {library.name()}")

    cell_before = reference.cell
    cell_after = new.cell
    if cell_before.name() != cell_after.name():
        report.fail(section, f"cell {cell_before.name()} against {cell_after.name()}")
    compare_attributes(report, section, "cell", cell_before.attributes, cell_after.attributes)
    supplies_before = {group.name(): group.attributes for group in cell_before.children("pg_pin")}
    supplies_after = {group.name(): group.attributes for group in cell_after.children("pg_pin")}
    if supplies_before != supplies_after:
        report.fail(section, f"supply pins {supplies_before} against {supplies_after}")
    for name in sorted(set(reference.buses) | set(new.buses)):
        before = reference.buses.get(name)
        after = new.buses.get(name)
        if before is None or after is None:
            report.fail(section, f"bus {name} {'missing from' if after is None else 'added in'} the new views")
            continue
        compare_attributes(report, section, f"bus {name}", before.attributes, after.attributes)

    for name in sorted(set(reference.pins) - set(new.pins)):
        report.fail(section, f"pin {name} missing from the new views")
    for name in sorted(set(new.pins) - set(reference.pins)):
        report.fail(section, f"pin {name} added in the new views")

    largest = {}
    beyond = collections.defaultdict(list)
    moved = collections.Counter()
    arcs = 0
    tables = 0
    for name in sorted(set(reference.pins) & set(new.pins)):
        before = reference.pins[name]
        after = new.pins[name]
        compare_attributes(report, section, f"pin {name}", before.attributes, after.attributes)
        for attribute in sorted(set(before.complex) | set(after.complex)):
            if before.complex.get(attribute) != after.complex.get(attribute):
                report.fail(section, f"pin {name} {attribute} {before.complex.get(attribute)} "
                            f"against {after.complex.get(attribute)}")
        arcs_before = reference.arcs(before)
        arcs_after = new.arcs(after)
        for key in sorted(set(arcs_before) - set(arcs_after)):
            report.fail(section, f"{arc_text(name, key)} missing from the new views")
        for key in sorted(set(arcs_after) - set(arcs_before)):
            report.fail(section, f"{arc_text(name, key)} added in the new views")
        for key in sorted(set(arcs_before) & set(arcs_after)):
            arcs += 1
            where = arc_text(name, key)
            tables_before = reference.tables(arcs_before[key], where)
            tables_after = new.tables(arcs_after[key], where)
            for table in sorted(set(tables_before) - set(tables_after)):
                report.fail(section, f"{where}: {table} missing from the new views")
            for table in sorted(set(tables_after) - set(tables_before)):
                report.fail(section, f"{where}: {table} added in the new views")
            for table in sorted(set(tables_before) & set(tables_after)):
                change, place, axes_moved = table_change(tables_before[table], tables_after[table])
                if change is None:
                    report.fail(section, f"{where}: {table} indexed by {', '.join(tables_before[table].variables)} "
                                f"against {', '.join(tables_after[table].variables)}")
                    continue
                kind = arc_kind(key, table)
                tables += 1
                if axes_moved:
                    moved[kind] += 1
                if kind not in largest or abs(change) > abs(largest[kind][0]):
                    largest[kind] = (change, where)
                if abs(change) > tolerance + ROUNDING:
                    if axes_moved:
                        point = ", ".join(f"{value:g}" for value in place[0])
                        detail = f"at ({point}) on new breakpoints, {place[1]:.2f} to {place[2]:.2f}"
                    else:
                        detail = f"at [{place[0]}][{place[1]}], {place[2]:g} to {place[3]:g}"
                    beyond[kind].append((abs(change), f"{where}: {table} changed by {change:+.2f} ps {detail}"))
    unchanged = 0
    for kind in sorted(largest):
        change, where = largest[kind]
        if abs(change) <= ROUNDING and not moved[kind]:
            unchanged += 1
            continue
        line = f"{section}: largest change of {kind} is {change:+.2f} ps, {where}"
        if moved[kind]:
            line += f"; {moved[kind]} tables on moved breakpoints"
        print(line)
    # The largest changes of each kind, then a count of the rest
    for kind in sorted(beyond):
        beyond[kind].sort(key=lambda item: -item[0])
        for _, line in beyond[kind][:SHOWN]:
            report.fail(section, line)
        if len(beyond[kind]) > SHOWN:
            report.fail(section, f"{kind}: {len(beyond[kind]) - SHOWN} more tables changed by more than "
                        f"{tolerance} ps", len(beyond[kind]) - SHOWN)
    if sum(moved.values()):
        report.allow(section, f"{sum(moved.values())} tables on moved breakpoints, compared at both sets "
                     f"of breakpoints", sum(moved.values()))
    print(f"{section}: {len(reference.pins)} pins, {arcs} arcs and {tables} tables compared, "
          f"{unchanged} of {len(largest)} kinds of table with no value changed")


# Pass-through pin order
def read_pin_order(path):
    rows = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5 or not words[0].isdigit():
            raise InputError(f"{path}:{number}: unparsed line '{line.strip()}'")
        numbers(words[4:], path, number)
        if int(words[0]) in rows:
            raise InputError(f"{path}:{number}: bit {words[0]} twice")
        rows[int(words[0])] = words[1:]
    if not rows:
        raise InputError(f"{path}: no bits")
    return rows


def compare_pin_order(report, reference_path, new_path):
    reference = read_pin_order(reference_path)
    new = read_pin_order(new_path)
    section = "pin order"
    for bit in sorted(set(reference) | set(new)):
        before = reference.get(bit)
        after = new.get(bit)
        if before != after:
            report.fail(section, f"bit {bit} {' '.join(before or ['missing'])} "
                        f"against {' '.join(after or ['missing'])}")
    print(f"pin order: {len(reference)} bits compared")


# Constraints
def compare_constraints(report, section, reference_path, new_path):
    # Every line counts, comments too: the SDCs are kept by hand and copied,
    # and hold no generated date or path
    before = read_text(reference_path).splitlines()
    after = read_text(new_path).splitlines()
    if not before:
        raise InputError(f"{reference_path}: empty")
    for line in difflib.unified_diff(before, after, lineterm="", n=0):
        if line.startswith(("---", "+++", "@@")):
            continue
        side = "missing from the new views" if line.startswith("-") else "added in the new views"
        report.fail(section, f"'{line[1:]}' {side}")
    print(f"{section}: {len(before)} lines compared")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="views folder of the database as released")
    parser.add_argument("new", help="views folder of the changed database")
    parser.add_argument("--design", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True,
                        help="largest change of a timing table value that counts as unchanged")
    args = parser.parse_args()

    lef = f"{args.design}.lef"
    models = [f"{args.design}_{mode}_{corner}.lib" for mode in args.modes for corner in args.corners]
    constraints = [f"{mode}.sdc" for mode in args.modes]
    order = "pt_pin_order.txt"
    expected = [lef] + models + [order] + constraints
    report = Report()
    print(f"reference {args.reference}, new {args.new}, table tolerance {args.tolerance_ps} ps")
    try:
        for folder in (args.reference, args.new):
            for name in expected:
                path = os.path.join(folder, name)
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    raise InputError(f"{path} is missing or empty")
        for name in sorted(set(os.listdir(args.reference)) ^ set(os.listdir(args.new))):
            if name.endswith((".lef", ".lib", ".sdc", ".txt")):
                folder = "reference" if os.path.exists(os.path.join(args.reference, name)) else "new"
                report.fail("files", f"{name} only in the {folder} views")

        def paths(name):
            return os.path.join(args.reference, name), os.path.join(args.new, name)

        compare_lef(report, *paths(lef))
        for name in models:
            section = name[len(args.design) + 1:-len(".lib")]
            compare_model(report, section, *paths(name), args.tolerance_ps)
        compare_pin_order(report, *paths(order))
        for name in constraints:
            compare_constraints(report, name, *paths(name))
    except InputError as error:
        print(f"FAIL cannot read the inputs: {error}")
        print("RESULT views_diff FAIL no comparison")
        sys.exit(2)

    compared = f"{len(expected)} files"
    allowed = ""
    if report.allowed:
        allowed = f", allowed: {sum(report.allowed.values())} ({', '.join(sorted(report.allowed))})"
    if report.faults:
        summary = ", ".join(f"{count} in {section}" for section, count in sorted(report.faults.items()))
        print(f"RESULT views_diff FAIL differences: {summary} ({compared}{allowed})")
        sys.exit(1)
    print(f"RESULT views_diff PASS no difference beyond the tolerances in {compared}{allowed}")


if __name__ == "__main__":
    main()
