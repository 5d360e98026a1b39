#!/usr/bin/env python3
"""Compare a revised block's timing views and abstract with the released ones, arc by arc at every corner.
A table that differs by more than the tolerance is a listed miss where a row of tb/pending has its key,
leaf-views/LEVEL/CORNER/PIN/ARC/TABLE, the arc's words joined by slashes (as in
leaf-views/walker-leaf/slow/scan_out[3]/clk/rising_edge/cell_rise)."""

import argparse
import bisect
import gzip
import os
import re
import sys

# no byte-code cache beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402
from report import finish, stop, table  # noqa: E402

CORNERS = ("slow", "typical", "fast")
ARC_KEY = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")
TREE_PATHS = ("min_clock_tree_path", "max_clock_tree_path")
TIME_SCALE = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}
EXAMPLES = 4

# groups that this check reads, by the group that holds them (a table is any group inside timing())
CHILD_GROUPS = {
    "file": {"library"},
    "library": {"lu_table_template", "type", "cell"},
    "cell": {"pg_pin", "pin", "bus"},
    "bus": {"pin", "timing"},
    "pin": {"timing"},
    "lu_table_template": set(),
    "type": set(),
    "pg_pin": set(),
}


class ParseError(Exception):
    def __init__(self, line, message):
        super().__init__(f"line {line}: {message}")


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = []
        self.groups = []


# liberty syntax

LIBERTY_TOKEN = re.compile(r'(?P<space>(?:[ \t\r\f\n]|\\\r?\n)+)|(?P<comment>/\*.*?\*/)|(?P<string>"[^"\n]*")'
                           r'|(?P<punct>[(){}:;,])|(?P<word>[^\s(){}:;,"\\]+)', re.S)


def liberty_tokens(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            snippet = text[position:position + 30].split("\n")[0]
            raise ParseError(line, f"cannot read '{snippet}'")
        kind = match.lastgroup
        if kind in ("word", "string", "punct"):
            tokens.append((kind, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def liberty_tree(tokens):
    root = Group("file", [], 1)
    stack = [root]
    index = 0

    def token(position):
        return tokens[position] if position < len(tokens) else ("end", "end of file", tokens[-1][2] if tokens else 1)

    while index < len(tokens):
        kind, text, line = tokens[index]
        if (kind, text) == ("punct", "}"):
            if len(stack) == 1:
                raise ParseError(line, "'}' closes no group")
            stack.pop()
            index += 1
            continue
        if kind != "word":
            raise ParseError(line, f"statement starts with '{text}'")
        following = token(index + 1)
        group = stack[-1]

        # name : value ;
        if following[1] == ":":
            index += 2
            words = []
            while token(index)[0] in ("word", "string"):
                words.append(unquote(token(index)[1]))
                index += 1
            if not words or token(index)[1] != ";":
                raise ParseError(line, f"attribute {text} is not closed by ';'")
            if text in group.simple:
                raise ParseError(line, f"attribute {text} given twice in {group.kind}")
            group.simple[text] = " ".join(words)
            index += 1
            continue

        # name ( args ) ; or name ( args ) {
        if following[1] != "(":
            raise ParseError(line, f"'{text}' is neither an attribute nor a group")
        index += 2
        args = []
        while token(index)[1] != ")":
            if token(index)[0] not in ("word", "string"):
                raise ParseError(token(index)[2], f"'{token(index)[1]}' in the arguments of {text}")
            args.append(unquote(token(index)[1]))
            index += 1
            if token(index)[1] == ",":
                index += 1
            elif token(index)[1] != ")":
                raise ParseError(token(index)[2], f"'{token(index)[1]}' in the arguments of {text}")
        closing = token(index + 1)[1]
        index += 2
        if closing == ";":
            group.complex.append((text, args, line))
        elif closing == "{":
            child = Group(text, args, line)
            group.groups.append(child)
            stack.append(child)
        else:
            raise ParseError(line, f"{text}(...) is followed by '{closing}'")
    if len(stack) != 1:
        raise ParseError(stack[-1].line, f"group {stack[-1].kind} is not closed")
    return root


def numbers(args, line, what):
    try:
        return [float(value) for arg in args for value in arg.split(",")]
    except ValueError:
        raise ParseError(line, f"{what} holds something other than numbers") from None


def time_scale(unit, line):
    match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*(fs|ps|ns|us)\s*", unit)
    if not match:
        raise ParseError(line, f"time_unit '{unit}' is not understood")
    return float(match.group(1)) * TIME_SCALE[match.group(2)]


# liberty contents

class Table:
    def __init__(self, axes, values):
        self.axes = axes
        self.values = values


class Arc:
    def __init__(self, label, attributes):
        self.label = label
        self.attributes = attributes
        self.tables = {}


class Pin:
    def __init__(self, name, port, attributes, bus=False):
        self.bus = bus
        self.name = name
        self.port = port
        self.attributes = attributes
        self.arcs = {}


class View:
    def __init__(self):
        self.scale = 1.0
        self.library = {}
        self.cell = {}
        self.types = {}
        self.pg_pins = {}
        self.pins = {}


def check_children(group):
    allowed = CHILD_GROUPS.get(group.kind)
    if allowed is None:
        return
    for child in group.groups:
        if child.kind not in allowed:
            raise ParseError(child.line, f"group {child.kind} in {group.kind} is not read by this check")


def attributes_of(group):
    found = dict(group.simple)
    for name, args, _ in group.complex:
        found[name] = ",".join(args)
    return found


def read_table(group, templates, scale):
    name = group.args[0] if group.args else ""
    if name == "scalar":
        variables, indices = [], []
    elif name in templates:
        variables, indices = templates[name]
    else:
        raise ParseError(group.line, f"table {group.kind} uses the unknown template '{name}'")
    indices = list(indices)
    values = None
    for attribute, args, line in group.complex:
        match = re.fullmatch(r"index_(\d)", attribute)
        if match and 1 <= int(match.group(1)) <= len(indices):
            indices[int(match.group(1)) - 1] = numbers(args, line, attribute)
        elif attribute == "values":
            values = numbers(args, line, "values")
        else:
            raise ParseError(line, f"{attribute} in table {group.kind} is not read by this check")
    if group.simple or group.groups or values is None:
        raise ParseError(group.line, f"table {group.kind} holds something other than indices and values")
    axes = [[value * scale for value in index] if "transition" in variable else index
            for variable, index in zip(variables, indices)]
    if any(later <= earlier for axis in axes for earlier, later in zip(axis, axis[1:])):
        raise ParseError(group.line, f"table {group.kind} has an index that does not rise")
    size = 1
    for axis in axes:
        size *= len(axis)
    if size != len(values):
        raise ParseError(group.line, f"table {group.kind} has {len(values)} values for {size} index points")
    return Table(axes, [value * scale for value in values])


def read_liberty(path, cell_name):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        root = liberty_tree(liberty_tokens(handle.read()))
    check_children(root)
    if len(root.groups) != 1 or root.complex or root.simple:
        raise ParseError(1, "the file holds more than one library group")
    library = root.groups[0]
    check_children(library)
    view = View()
    view.library = attributes_of(library)
    if "time_unit" not in library.simple:
        raise ParseError(library.line, "the library gives no time_unit")
    view.scale = time_scale(library.simple["time_unit"], library.line)

    templates = {}
    cells = []
    for group in library.groups:
        check_children(group)
        if group.kind == "lu_table_template":
            count = len([name for name in group.simple if name.startswith("variable_")])
            variables = [group.simple.get(f"variable_{number}", "") for number in range(1, count + 1)]
            indices = {name: numbers(args, line, name) for name, args, line in group.complex}
            if any(not variable for variable in variables) or sorted(indices) != [f"index_{n}" for n in range(1, count + 1)]:
                raise ParseError(group.line, f"template {group.args} does not give an index for every variable")
            templates[group.args[0]] = (variables, [indices[f"index_{n}"] for n in range(1, count + 1)])
        elif group.kind == "type":
            view.types[group.args[0]] = attributes_of(group)
        elif group.kind == "cell":
            cells.append(group)
    cells = [cell for cell in cells if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ParseError(library.line, f"the library holds {len(cells)} cells named {cell_name}")
    cell = cells[0]
    check_children(cell)
    view.cell = attributes_of(cell)

    def read_pin(group, port, pin_name):
        check_children(group)
        pin = Pin(pin_name, port, attributes_of(group), group.kind == "bus")
        for timing in group.groups:
            if timing.kind != "timing":
                continue
            if timing.complex:
                raise ParseError(timing.complex[0][2], f"{timing.complex[0][0]} in timing() is not read by this check")
            key = tuple(timing.simple.get(name, "") for name in ARC_KEY)
            label = " ".join(value for value in key[:4] if value) + (" early" if key[4] else "")
            ordinal = 1
            while key + (ordinal,) in pin.arcs:
                ordinal += 1
            arc = Arc(label + (f" #{ordinal}" if ordinal > 1 else ""),
                      {name: value for name, value in timing.simple.items() if name not in ARC_KEY})
            for child in timing.groups:
                if child.kind in arc.tables:
                    raise ParseError(child.line, f"table {child.kind} given twice in one timing()")
                arc.tables[child.kind] = read_table(child, templates, view.scale)
            pin.arcs[key + (ordinal,)] = arc
        if pin_name in view.pins:
            raise ParseError(group.line, f"pin {pin_name} given twice")
        view.pins[pin_name] = pin

    for group in cell.groups:
        if group.kind == "pg_pin":
            view.pg_pins[group.args[0]] = attributes_of(group)
        elif group.kind == "pin":
            for name in group.args:
                read_pin(group, name, name)
        elif group.kind == "bus":
            check_children(group)
            read_pin(group, group.args[0], group.args[0])
            for member in group.groups:
                if member.kind == "pin":
                    for name in member.args:
                        read_pin(member, group.args[0], name)
    return view


# table values

def value_at(axes, values, point):
    """Multilinear interpolation, extrapolated past the ends as the timer does."""
    if not axes:
        return values[0]
    axis = axes[0]
    stride = len(values) // len(axis)
    if len(axis) == 1:
        return value_at(axes[1:], values[:stride], point[1:])
    left = min(max(bisect.bisect_right(axis, point[0]) - 1, 0), len(axis) - 2)
    low = value_at(axes[1:], values[left * stride:(left + 1) * stride], point[1:])
    high = value_at(axes[1:], values[(left + 1) * stride:(left + 2) * stride], point[1:])
    return low + (high - low) * (point[0] - axis[left]) / (axis[left + 1] - axis[left])


def grid(axes):
    points = [()]
    for axis in axes:
        points = [point + (value,) for point in points for value in axis]
    return points


def same_axes(first, second):
    return len(first) == len(second) and all(
        len(a) == len(b) and all(abs(x - y) <= 1e-6 * max(1.0, abs(x)) for x, y in zip(a, b)) for a, b in zip(first, second))


def difference(released, revised):
    """Largest difference in ps, and whether the tables share their index points."""
    if same_axes(released.axes, revised.axes):
        return max(abs(a - b) for a, b in zip(released.values, revised.values)), True
    largest = 0.0
    for own, other in ((released, revised), (revised, released)):
        for point, value in zip(grid(own.axes), own.values):
            largest = max(largest, abs(value - value_at(other.axes, other.values, point)))
    return largest, False


def examples(items):
    items = sorted(items)
    shown = ", ".join(items[:EXAMPLES])
    return shown + (f" and {len(items) - EXAMPLES} more" if len(items) > EXAMPLES else "")


def compare_liberty(released, revised, tolerance, corner):
    """Differences of one corner; the failures come back as text, the figures for the tables."""
    failures = []
    figures = {"pins": 0, "arcs": 0, "tables": 0, "over": 0, "regridded": 0, "largest": (0.0, "-"),
               "ports": {}, "latency": [], "attributes": {}, "changes": []}

    if released.library.get("capacitive_load_unit") != revised.library.get("capacitive_load_unit"):
        failures.append(f"{corner}: capacitive_load_unit {released.library.get('capacitive_load_unit')} against "
                        f"{revised.library.get('capacitive_load_unit')}")
    for name in sorted(set(released.types) | set(revised.types)):
        if released.types.get(name) != revised.types.get(name):
            failures.append(f"{corner}: bus type {name} differs")
    if released.pg_pins != revised.pg_pins:
        failures.append(f"{corner}: supply pins differ")

    only_released = set(released.pins) - set(revised.pins)
    only_revised = set(revised.pins) - set(released.pins)
    if only_released:
        failures.append(f"{corner}: {len(only_released)} pins only in the released view: {examples(only_released)}")
    if only_revised:
        failures.append(f"{corner}: {len(only_revised)} pins only in the revised view: {examples(only_revised)}")

    missing_arcs = []
    extra_arcs = []
    missing_tables = []
    arc_attributes = []
    pin_attributes = []
    for name in sorted(set(released.pins) & set(revised.pins)):
        old, new = released.pins[name], revised.pins[name]
        figures["pins"] += not old.bus
        worst, compared = figures["ports"].setdefault(old.port, (0.0, 0))
        for attribute in sorted(set(old.attributes) | set(new.attributes)):
            first, second = old.attributes.get(attribute), new.attributes.get(attribute)
            if first == second:
                continue
            try:
                change = max(abs(float(a) - float(b)) for a, b in zip(first.split(","), second.split(",")))
            except (AttributeError, ValueError):
                pin_attributes.append(f"{name} {attribute}")
                continue
            if change > figures["attributes"].get(attribute, (0.0, ""))[0]:
                figures["attributes"][attribute] = (change, name)
        missing_arcs += [f"{name} {old.arcs[key].label}" for key in set(old.arcs) - set(new.arcs)]
        extra_arcs += [f"{name} {new.arcs[key].label}" for key in set(new.arcs) - set(old.arcs)]

        for key in sorted(set(old.arcs) & set(new.arcs)):
            old_arc, new_arc = old.arcs[key], new.arcs[key]
            figures["arcs"] += 1
            if old_arc.attributes != new_arc.attributes:
                arc_attributes.append(f"{name} {old_arc.label}")
            tables = set(old_arc.tables) | set(new_arc.tables)
            missing_tables += [f"{name} {old_arc.label} {table_name}" for table_name in tables
                               if table_name not in old_arc.tables or table_name not in new_arc.tables]
            arc_worst = 0.0
            for table_name in sorted(set(old_arc.tables) & set(new_arc.tables)):
                first, second = old_arc.tables[table_name], new_arc.tables[table_name]
                figures["tables"] += 1
                if len(first.axes) != len(second.axes):
                    missing_tables.append(f"{name} {old_arc.label} {table_name} with {len(first.axes)} and "
                                          f"{len(second.axes)} indices")
                    continue
                change, shared = difference(first, second)
                compared += 1
                figures["regridded"] += not shared
                figures["over"] += change > tolerance
                figures["changes"].append((f"{name}/{old_arc.label.replace(' ', '/')}/{table_name}", change))
                arc_worst = max(arc_worst, change)
                worst = max(worst, change)
                if change > figures["largest"][0]:
                    figures["largest"] = (change, f"{name} {old_arc.label} {table_name}")
            if key[1] in TREE_PATHS and old.attributes.get("clock") == "true":
                zero = [old_arc.tables[table_name].values[0] if table_name in old_arc.tables else None
                        for table_name in ("cell_rise", "cell_fall")]
                moved = [new_arc.tables[table_name].values[0] if table_name in new_arc.tables else None
                         for table_name in ("cell_rise", "cell_fall")]
                figures["latency"].append((name, key[1], zero, moved, arc_worst))
        figures["ports"][old.port] = (worst, compared)

    clocks = [name for name, pin in released.pins.items() if pin.attributes.get("clock") == "true"]
    if not clocks:
        failures.append(f"{corner}: the released view marks no clock pin")
    for clock in clocks:
        given = {entry[1] for entry in figures["latency"] if entry[0] == clock}
        for path in TREE_PATHS:
            if path not in given:
                failures.append(f"{corner}: clock pin {clock} lacks a {path} arc in one view or both, "
                                f"so its latency is not compared")

    for items, text in ((missing_arcs, "arcs only in the released view"), (extra_arcs, "arcs only in the revised view"),
                        (missing_tables, "tables in one view only or of another shape"),
                        (arc_attributes, "arcs whose other attributes differ"),
                        (pin_attributes, "pin attributes that differ")):
        if items:
            failures.append(f"{corner}: {len(items)} {text}: {examples(items)}")
    # tables over the tolerance are judged item by item in main(), against the open-item list
    return failures, figures


# LEF abstract

def lef_lines(path):
    with open(path) as handle:
        return [(number, line.split("#", 1)[0].rstrip()) for number, line in enumerate(handle, 1)]


def lef_statements(lines):
    """Statements as word lists with their line; block openings and END close at their own words or line."""
    statements = []
    words = []
    start = None
    for number, line in lines:
        for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            if start is None:
                start = number
            if word == ";":
                statements.append((words, start))
                words, start = [], None
                continue
            words.append(word)
            if words in (["PORT"], ["OBS"], ["UNITS"]) or (words[0] in ("MACRO", "PIN") and len(words) == 2):
                statements.append((words, start))
                words, start = [], None
        if words and words[0] == "END" and len(words) <= 2:
            statements.append((words, start))
            words, start = [], None
    if words:
        raise ParseError(start, f"'{' '.join(words)}' is not closed")
    return statements


def shape(words, layer, line):
    if layer is None:
        raise ParseError(line, f"{words[0]} before any LAYER")
    normal = []
    for word in words:
        try:
            normal.append(f"{float(word):.4f}")
        except ValueError:
            normal.append(word)
    return (layer,) + tuple(normal)


def read_lef(path):
    statements = lef_statements(lef_lines(path))
    header = {}
    macros = {}
    index = 0

    def geometry(index, end_words):
        shapes = []
        layer = None
        while True:
            if index >= len(statements):
                raise ParseError(statements[-1][1], "geometry is not closed")
            words, line = statements[index]
            index += 1
            if words == end_words:
                return sorted(shapes), index
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON", "PATH", "VIA", "WIDTH"):
                shapes.append(shape(words, layer, line))
            else:
                raise ParseError(line, f"'{' '.join(words)}' is not understood")

    while index < len(statements):
        words, line = statements[index]
        index += 1
        if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            header[words[0]] = " ".join(words[1:])
        elif words == ["UNITS"]:
            while index < len(statements) and statements[index][0] != ["END", "UNITS"]:
                header[" ".join(statements[index][0][:-1])] = statements[index][0][-1]
                index += 1
            if index == len(statements):
                raise ParseError(line, "UNITS is not closed")
            index += 1
        elif words == ["END", "LIBRARY"]:
            if index != len(statements):
                raise ParseError(statements[index][1], "statements after END LIBRARY")
        elif words[0] == "MACRO" and len(words) == 2:
            macro = {"attributes": {}, "pins": {}, "obstructions": []}
            macros[words[1]] = macro
            while True:
                if index >= len(statements):
                    raise ParseError(line, f"MACRO {words[1]} is not closed")
                inner, inner_line = statements[index]
                index += 1
                if inner == ["END", words[1]]:
                    break
                if inner[0] in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "SOURCE"):
                    macro["attributes"][inner[0]] = " ".join(inner[1:])
                elif inner == ["OBS"]:
                    macro["obstructions"], index = geometry(index, ["END"])
                elif inner[0] == "PIN" and len(inner) == 2:
                    pin = {"attributes": {}, "ports": []}
                    macro["pins"][inner[1]] = pin
                    while True:
                        if index >= len(statements):
                            raise ParseError(inner_line, f"PIN {inner[1]} is not closed")
                        item, item_line = statements[index]
                        index += 1
                        if item == ["END", inner[1]]:
                            break
                        if item == ["PORT"]:
                            port, index = geometry(index, ["END"])
                            pin["ports"].append(port)
                        elif item[0] in ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                                         "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY") or item[0].startswith("ANTENNA"):
                            pin["attributes"][item[0]] = " ".join(item[1:])
                        else:
                            raise ParseError(item_line, f"'{' '.join(item)}' in PIN {inner[1]} is not understood")
                    pin["ports"].sort()
                else:
                    raise ParseError(inner_line, f"'{' '.join(inner)}' in MACRO {words[1]} is not understood")
        else:
            raise ParseError(line, f"'{' '.join(words)}' is not understood")
    return header, macros


def compare_lef(released_path, revised_path, cell):
    failures = []
    notes = []
    rows = []
    first, second = lef_lines(released_path), lef_lines(revised_path)
    first_text = [line for _, line in first if line.strip()]
    second_text = [line for _, line in second if line.strip()]
    if first_text == second_text:
        rows.append(("text", "identical apart from comments", "pass"))
    else:
        changed = sum(a != b for a, b in zip(first_text, second_text)) + abs(len(first_text) - len(second_text))
        rows.append(("text", f"{changed} of {max(len(first_text), len(second_text))} lines differ", "reported"))

    try:
        old_header, old_macros = read_lef(released_path)
        new_header, new_macros = read_lef(revised_path)
    except ParseError as error:
        failures.append(f"abstract: {error}")
        rows.append(("parse", str(error), "FAIL"))
        return failures, notes, rows
    if old_header != new_header:
        notes.append("the abstracts' headers or units differ")
    for path, macros in ((released_path, old_macros), (revised_path, new_macros)):
        if cell not in macros:
            failures.append(f"abstract: {path} holds no MACRO {cell}")
    if set(old_macros) != set(new_macros):
        failures.append(f"abstract: macros {sorted(old_macros)} against {sorted(new_macros)}")
    for name in sorted(set(old_macros) & set(new_macros)):
        old, new = old_macros[name], new_macros[name]
        for attribute in sorted(set(old["attributes"]) | set(new["attributes"])):
            a, b = old["attributes"].get(attribute), new["attributes"].get(attribute)
            if a == b:
                continue
            # the engine's database places the block by its outline, so SIZE and ORIGIN are held like the pins
            if attribute in ("SIZE", "ORIGIN"):
                failures.append(f"abstract: {name} {attribute} {a} against {b}")
            else:
                notes.append(f"abstract: {name} {attribute} {a} against {b}")
        size = old["attributes"].get("SIZE", "-")
        rows.append((f"{name} size", size if size == new["attributes"].get("SIZE") else
                     f"{size} against {new['attributes'].get('SIZE')}",
                     "pass" if size == new["attributes"].get("SIZE") else "FAIL"))

        only = sorted(set(old["pins"]) ^ set(new["pins"]))
        changed = sorted(pin for pin in set(old["pins"]) & set(new["pins"]) if old["pins"][pin] != new["pins"][pin])
        if only:
            failures.append(f"abstract: {len(only)} pins in one abstract only: {examples(only)}")
        if changed:
            failures.append(f"abstract: {len(changed)} pins differ in direction, use or shapes: {examples(changed)}")
        rows.append((f"{name} pins", f"{len(old['pins'])} against {len(new['pins'])}, {len(only)} in one only, "
                     f"{len(changed)} changed", "FAIL" if only or changed else "pass"))

        same = old["obstructions"] == new["obstructions"]
        if not same:
            failures.append(f"abstract: {name} obstructions differ ({len(old['obstructions'])} against "
                            f"{len(new['obstructions'])} shapes)")
        rows.append((f"{name} obstructions", f"{len(old['obstructions'])} against {len(new['obstructions'])} shapes",
                     "pass" if same else "FAIL"))
    return failures, notes, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="folder of the released views")
    parser.add_argument("revised", help="folder of the revised views")
    parser.add_argument("--cell", default="dtt_walker", help="views are CELL.lef and CELL_CORNER.lib")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="default: every corner")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--abstract-only", action="store_true",
                        help="compare the abstracts alone: pins, obstructions and size, in any order")
    parser.add_argument("--level", default="walker-leaf", help="the revised level as sign-off names it, for the keys")
    parser.add_argument("--pending", default=pending.DEFAULT, help="the open-item list")
    arguments = parser.parse_args()

    if arguments.abstract_only:
        paths = [os.path.join(folder, f"{arguments.cell}.lef") for folder in (arguments.released, arguments.revised)]
        for path in paths:
            if not os.path.isfile(path):
                stop(f"{path} does not exist")
        failures, notes, rows = compare_lef(*paths, arguments.cell)
        table(["abstract", "compared", "result"], rows)
        return finish(failures, notes)

    for folder in (arguments.released, arguments.revised):
        if not os.path.isdir(folder):
            stop(f"{folder} does not exist")
    corners = arguments.corner or list(CORNERS)
    failures = []
    notes = []

    # timing views, corner by corner
    results = {}
    for corner in corners:
        views = []
        for folder in (arguments.released, arguments.revised):
            path = os.path.join(folder, f"{arguments.cell}_{corner}.lib")
            if not os.path.isfile(path):
                failures.append(f"{corner}: missing {path}")
                continue
            try:
                views.append(read_liberty(path, arguments.cell))
            except (ParseError, OSError, UnicodeDecodeError) as error:
                failures.append(f"{corner}: {path}, {error}")
        if len(views) != 2:
            continue
        released, revised = views
        if released.library.get("time_unit") != revised.library.get("time_unit"):
            notes.append(f"{corner}: time units {released.library.get('time_unit')} and "
                         f"{revised.library.get('time_unit')}, both taken to ps")
        for scope, first, second in (("library", released.library, revised.library), ("cell", released.cell, revised.cell)):
            changed = sorted(name for name in set(first) | set(second)
                             if name not in ("comment", "time_unit") and first.get(name) != second.get(name))
            if changed:
                notes.append(f"{corner}: {scope} attributes differ: " +
                             ", ".join(f"{name} {first.get(name)} against {second.get(name)}" for name in changed))
        corner_failures, figures = compare_liberty(released, revised, arguments.tolerance, corner)
        failures += corner_failures
        results[corner] = figures
        if figures["regridded"]:
            notes.append(f"{corner}: {figures['regridded']} tables have other index points in the two views and were "
                         f"compared at the points of both, interpolated")
        if figures["attributes"]:
            changes = ", ".join(f"{name} by {change:g} at {pin}" for name, (change, pin)
                                in sorted(figures["attributes"].items()))
            notes.append(f"{corner}: pin attributes changed, at most: {changes}")

    rows = [(corner, figures["pins"], figures["arcs"], figures["tables"], figures["over"],
             f"{figures['largest'][0]:.2f}", figures["largest"][1]) for corner, figures in results.items()]
    for corner in corners:
        if corner not in results:
            rows.append((corner, "-", "-", "-", "-", "-", "not compared"))
    table(["corner", "pins", "arcs", "tables", f"over {arguments.tolerance:g} ps", "largest (ps)", "at"], rows)
    print()

    # largest difference by port
    ports = sorted({port for figures in results.values() for port in figures["ports"]})
    rows = []
    for port in ports:
        changes = [results[corner]["ports"].get(port) if corner in results else None for corner in corners]
        ok = all(change is not None and change[0] <= arguments.tolerance for change in changes)
        shown = ["-" if change is None else "no arcs" if not change[1] else f"{change[0]:.2f}" for change in changes]
        rows.append((port, *shown, "pass" if ok else "FAIL"))
    table(["port"] + [f"{corner} (ps)" for corner in corners] + ["result"], rows)
    print()

    # clock latency that the views give
    rows = []
    for corner, figures in results.items():
        for pin, path, zero, moved, change in figures["latency"]:
            shown = [" / ".join("-" if value is None else f"{value:.2f}" for value in values) for values in (zero, moved)]
            rows.append((corner, pin, path, *shown, f"{change:.2f}", "pass" if change <= arguments.tolerance else "FAIL"))
    table(["corner", "pin", "arc", "released rise / fall (ps)", "revised rise / fall (ps)", "largest (ps)", "result"],
          rows)
    print()

    # abstract
    released_lef = os.path.join(arguments.released, f"{arguments.cell}.lef")
    revised_lef = os.path.join(arguments.revised, f"{arguments.cell}.lef")
    missing = [path for path in (released_lef, revised_lef) if not os.path.isfile(path)]
    if missing:
        failures.append(f"missing {', '.join(missing)}")
    else:
        lef_failures, lef_notes, rows = compare_lef(released_lef, revised_lef, arguments.cell)
        failures += lef_failures
        notes += lef_notes
        table(["abstract", "compared", "result"], rows)

    notes.append(f"{arguments.revised} against {arguments.released}, arcs keyed by pin, related pin, type, sense, when "
                 f"and sdf_cond (early), tolerance {arguments.tolerance:g} ps, clock latency shown at zero input slew")

    # every compared table is an item of the open-item list; the structural failures above are not
    items = []
    for corner, figures in results.items():
        for where, change in figures["changes"]:
            items.append((f"leaf-views/{arguments.level}/{corner}/{where}", change <= arguments.tolerance,
                          f"{corner}: {where.replace('/', ' ')} differs by {change:.2f} ps, over {arguments.tolerance:g} ps"))
    misses, listed, stale = pending.judge(items, pending.read(arguments.pending))
    for note in notes:
        print(f"note: {note}")
    for failure in failures + misses:
        print(f"miss: {failure}")
    return pending.verdict(failures + misses, listed, stale)


if __name__ == "__main__":
    sys.exit(main())
