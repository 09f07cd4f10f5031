#!/usr/bin/env python3
import argparse
import gzip
import math
import re
import sys
import zlib
from collections import namedtuple

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition")
KINDS = ("setup", "hold", "clock to output", "clock tree path", "other")
TIME_SCALES = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}


class ParseError(Exception):
    pass


class UnitError(Exception):
    pass


# The largest difference of one pair of tables, new less old, at place. A shared change is that of a
# pair whose indices differ, taken over the index values that both have.
Change = namedtuple("Change", "delta key place old new shared")


def arc_kind(timing_type):
    if timing_type.startswith(("setup_", "recovery_")):
        return "setup"
    if timing_type.startswith(("hold_", "removal_")):
        return "hold"
    if timing_type in ("rising_edge", "falling_edge"):
        return "clock to output"
    if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        return "clock tree path"
    return "other"


def read_text(path):
    try:
        with open(path, "rb") as file:
            data = file.read()
        if data[:2] == b"\x1f\x8b":
            data = gzip.decompress(data)
        return data.decode()
    except (OSError, EOFError, zlib.error, UnicodeDecodeError) as error:
        raise ParseError(f"{path}: cannot be read: {error}")


# LIBERTY READER
TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f\v]+|\\[ \t\r]*\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.VERBOSE | re.DOTALL)


def tokens(path, text):
    line = 1
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise ParseError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = found.lastgroup
        if kind in ("string", "punct", "word"):
            value = found.group()
            yield kind, value[1:-1] if kind == "string" else value, line
        line += found.group().count("\n")
        position = found.end()


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, name):
        return [group for group in self.groups if group.name == name]


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.stream = list(tokens(path, text))
        self.index = 0

    def error(self, message):
        line = self.stream[min(self.index, len(self.stream) - 1)][2] if self.stream else 1
        return ParseError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.stream[self.index] if self.index < len(self.stream) else (None, None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None:
            raise self.error("unexpected end of file")
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise self.error(f"expected {value or kind}, found '{token[1]}'")
        self.index += 1
        return token

    def arguments(self):
        args = []
        current = []
        while True:
            kind, value, _ = self.take()
            if kind == "punct" and value == ")":
                if current or args:
                    args.append(" ".join(current))
                return args
            if kind == "punct" and value == ",":
                args.append(" ".join(current))
                current = []
            elif kind in ("string", "word"):
                current.append(value)
            else:
                raise self.error(f"'{value}' in an argument list")

    def statement(self, parent):
        _, name, line = self.take("word")
        kind, value, _ = self.take("punct")
        if value == ":":
            words = []
            while self.peek()[1] != ";" or self.peek()[0] == "string":
                kind, word, _ = self.take()
                if kind == "punct":
                    raise self.error(f"'{word}' in the value of {name}")
                words.append(word)
            self.take("punct", ";")
            if not words:
                raise self.error(f"{name} has no value")
            parent.attributes[name] = " ".join(words)
        elif value == "(":
            args = self.arguments()
            if self.peek()[1] == "{" and self.peek()[0] == "punct":
                self.take()
                group = Group(name, args, line)
                self.body(group)
                parent.groups.append(group)
            else:
                parent.complex.append((name, args, line))
            if self.peek()[1] == ";" and self.peek()[0] == "punct":
                self.take()
        else:
            raise self.error(f"expected ':' or '(' after {name}, found '{value}'")

    def body(self, group):
        while not (self.peek()[0] == "punct" and self.peek()[1] == "}"):
            self.statement(group)
        self.take("punct", "}")

    def library(self):
        root = Group("", [], 0)
        while self.peek()[0] is not None:
            self.statement(root)
        libraries = root.children("library")
        if len(libraries) != 1 or len(root.groups) != 1:
            raise ParseError(f"{self.path}: {len(libraries)} library groups, expected one and nothing else")
        return libraries[0]


# TABLES
def numbers(path, line, text, what):
    try:
        values = [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise ParseError(f"{path}:{line}: {what} '{text}' is not a list of numbers")
    if not values or not all(math.isfinite(value) for value in values):
        raise ParseError(f"{path}:{line}: {what} '{text}' is not a list of finite numbers")
    return values


def read_templates(path, library):
    templates = {}
    for group in library.children("lu_table_template"):
        if len(group.args) != 1:
            raise ParseError(f"{path}:{group.line}: lu_table_template without one name")
        axes = {}
        for name, args, line in group.complex:
            found = re.fullmatch(r"index_(\d)", name)
            if found:
                axes[int(found.group(1))] = numbers(path, line, ",".join(args), name)
        variables = {}
        for name, value in group.attributes.items():
            found = re.fullmatch(r"variable_(\d)", name)
            if found:
                variables[int(found.group(1))] = value
        templates[group.args[0]] = (variables, axes)
    return templates


# The table's axes as ((variable, (index values..)), ..), and its values as one flat list.
def read_table(path, group, templates):
    where = f"{path}:{group.line}"
    name = group.args[0] if len(group.args) == 1 else None
    if name == "scalar":
        variables, axes = {}, {}
    elif name in templates:
        variables, axes = templates[name]
        axes = dict(axes)
    else:
        raise ParseError(f"{where}: {group.name} uses template {name}, not defined")
    rows = None
    for key, args, line in group.complex:
        found = re.fullmatch(r"index_(\d)", key)
        if found:
            axes[int(found.group(1))] = numbers(path, line, ",".join(args), key)
        elif key == "values":
            rows = [numbers(path, line, arg, "values row") for arg in args]
    if rows is None:
        raise ParseError(f"{where}: {group.name} has no values")
    count = len(variables)
    if sorted(variables) != list(range(1, count + 1)) or sorted(axes) != list(range(1, count + 1)):
        raise ParseError(f"{where}: {group.name} has variables {sorted(variables)} and indices {sorted(axes)}")
    shape = [len(axes[axis]) for axis in range(1, count + 1)]
    expected_rows = math.prod(shape[:-1]) if count > 1 else 1
    expected_columns = shape[-1] if count else 1
    if len(rows) != expected_rows or any(len(row) != expected_columns for row in rows):
        raise ParseError(f"{where}: {group.name} has {len(rows)} rows of {[len(row) for row in rows]} values, "
                         f"its indices {' x '.join(map(str, shape)) or 'none (scalar)'}")
    axes = tuple((variables[axis], tuple(axes[axis])) for axis in range(1, count + 1))
    return axes, [value for row in rows for value in row]


# ARCS
# Every table of every timing group as {(pin, related pin, timing type, condition, table): (axes, values, line)},
# and the pin names.
def read_library(path):
    library = Parser(path, read_text(path)).library()
    unit = library.attributes.get("time_unit")
    found = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(fs|ps|ns|us)", unit or "")
    if not found:
        raise ParseError(f"{path}:{library.line}: time_unit is {unit or 'absent'}, expected one such as 1ps")
    scale = float(found.group(1)) * TIME_SCALES[found.group(2)]
    templates = read_templates(path, library)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]

    pins = {}
    for group in cell.groups:
        if group.name in ("bus", "bundle"):
            members = [group] + group.children("pin")
        elif group.name == "pin":
            members = [group]
        else:
            continue
        for member in members:
            for name in member.args:
                if name in pins:
                    raise ParseError(f"{path}:{member.line}: pin {name} again, first at line {pins[name].line}")
                pins[name] = member

    arcs = {}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            attributes = timing.attributes
            related = " ".join(attributes.get("related_pin", "").split())
            timing_type = attributes.get("timing_type", "combinational")
            condition = attributes.get("when") or attributes.get("sdf_cond") or ""
            tables = [group for group in timing.groups if group.name in TABLES]
            if not tables:
                raise ParseError(f"{path}:{timing.line}: {name} {timing_type} has no table")
            for table in tables:
                key = (name, related, timing_type, condition, table.name)
                if key in arcs:
                    raise ParseError(f"{path}:{table.line}: {describe(key)} again, first at line {arcs[key][2]}")
                axes, values = read_table(path, table, templates)
                arcs[key] = (axes, [value * scale for value in values], table.line)
    return unit, arcs, set(pins), cell.args[0] if cell.args else "?"


def describe(key):
    pin, related, timing_type, condition, table = key
    text = f"{pin} {related or '-'} {timing_type}"
    if condition:
        text += f" when {condition}"
    return f"{text} {table}"


def position(axes, flat):
    place = []
    for variable, index in reversed(axes):
        flat, step = divmod(flat, len(index))
        place.append(f"{variable} {index[step]:g}")
    return ", ".join(reversed(place)) or "scalar"


def index_difference(axes_old, axes_new):
    if len(axes_old) != len(axes_new):
        return f"{len(axes_old)} and {len(axes_new)} indices"
    for (variable_old, index_old), (variable_new, index_new) in zip(axes_old, axes_new):
        if variable_old != variable_new:
            return f"{variable_old} and {variable_new}"
        if index_old != index_new:
            only_old = ",".join(f"{value:g}" for value in index_old if value not in index_new)
            only_new = ",".join(f"{value:g}" for value in index_new if value not in index_old)
            return f"{variable_old} {only_old or '-'} and {only_new or '-'}"
    return "none"


# The flat positions of the entries whose index values stand in both tables, old and new.
def shared_entries(axes_old, axes_new):
    pairs = [(0, 0)]
    for (variable_old, index_old), (variable_new, index_new) in zip(axes_old, axes_new):
        if variable_old != variable_new:
            return []
        steps = [(index_old.index(value), index_new.index(value)) for value in index_old if value in index_new]
        pairs = [(old * len(index_old) + step_old, new * len(index_new) + step_new)
                 for old, new in pairs for step_old, step_new in steps]
    return pairs if len(axes_old) == len(axes_new) else []


# COMPARISON
def compare(path_old, path_new, first_only=False):
    unit_old, arcs_old, pins_old, cell_old = read_library(path_old)
    unit_new, arcs_new, pins_new, cell_new = read_library(path_new)
    if unit_old.replace(" ", "") != unit_new.replace(" ", ""):
        raise UnitError(f"time_unit {unit_old} in {path_old}, {unit_new} in {path_new}")

    problems = []
    if cell_old != cell_new:
        problems.append(("cell", f"{cell_old} in {path_old}, {cell_new} in {path_new}"))
    for name in sorted(pins_old - pins_new):
        problems.append(("pins", f"{name} is in {path_old}, not in {path_new}"))
    for name in sorted(pins_new - pins_old):
        problems.append(("pins", f"{name} is in {path_new}, not in {path_old}"))

    changes = []
    for key in sorted(arcs_old.keys() | arcs_new.keys()):
        if key not in arcs_new:
            problems.append(("arcs", f"{describe(key)} ({path_old}:{arcs_old[key][2]}) is not in {path_new}"))
            continue
        if key not in arcs_old:
            problems.append(("arcs", f"{describe(key)} ({path_new}:{arcs_new[key][2]}) is not in {path_old}"))
            continue
        axes_old, values_old, line_old = arcs_old[key]
        axes_new, values_new, line_new = arcs_new[key]
        if axes_old == axes_new:
            pairs = [(flat, flat) for flat in range(len(values_old))]
        else:
            problems.append(("index", f"{describe(key)} ({path_old}:{line_old} and {path_new}:{line_new}): "
                                      f"{index_difference(axes_old, axes_new)}"))
            pairs = shared_entries(axes_old, axes_new)
        # The first entry of each table, at the least slew and load, is where the chip's ports
        # mostly work, so it may be compared alone, even where its index values moved.
        if first_only and values_old and values_new:
            pairs = [(0, 0)]
        if pairs:
            old, new = max(pairs, key=lambda pair: abs(values_new[pair[1]] - values_old[pair[0]]))
            changes.append(Change(values_new[new] - values_old[old], key, position(axes_old, old),
                                  values_old[old], values_new[new], axes_old != axes_new))
    return problems, changes


def nonnegative(type_):
    def convert(text):
        try:
            value = type_(text)
        except ValueError:
            raise argparse.ArgumentTypeError(f"'{text}' is not a number")
        if not value >= 0 or not math.isfinite(value):
            raise argparse.ArgumentTypeError(f"'{text}' is not zero or more")
        return value
    return convert


def main():
    parser = argparse.ArgumentParser(prog="arcs_compare.py",
                                     description="Compare the timing arcs of two Liberty views of one cell.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", type=nonnegative(int), default=20, metavar="N")
    parser.add_argument("--limit-ps", type=nonnegative(float), metavar="X")
    parser.add_argument("--first", action="store_true", help="compare the first entry of each table only")
    options = parser.parse_args()

    try:
        problems, changes = compare(options.old, options.new, options.first)
    except ParseError as error:
        print(f"FAIL read: {error}")
        return 1
    except UnitError as error:
        print(f"FAIL units: {error}")
        return 1

    # SUMMARY BY KIND
    # Pairs with other indices count as compared only on their shared index values.
    for kind in KINDS:
        found = [change for change in changes if arc_kind(change.key[2]) == kind]
        if not found:
            if kind != "other":
                print(f"{kind:<16} none compared")
            continue
        arcs = len({change.key[:4] for change in found})
        shared = sum(change.shared for change in found)
        largest = max(found, key=lambda change: abs(change.delta))
        print(f"{kind:<16} {arcs:4d} arcs {len(found):5d} tables, largest change {largest.delta:+8.2f} ps "
              f"({describe(largest.key)})" + (f", {shared} tables on shared index values only" if shared else ""))

    # LARGEST CHANGES
    changes.sort(key=lambda change: (-abs(change.delta), change.key))
    if options.top and changes:
        print(f"largest {min(options.top, len(changes))} of {len(changes)} changes (ps):")
        print(f"  {'change':>8} {'old':>8} {'new':>8}  arc, at")
        for change in changes[:options.top]:
            note = " (indices differ)" if change.shared else ""
            print(f"  {change.delta:+8.2f} {change.old:8.2f} {change.new:8.2f}  {describe(change.key)}, "
                  f"at {change.place}{note}")

    if options.limit_ps is not None:
        over = [change for change in changes if abs(change.delta) > options.limit_ps]
        if over:
            problems.append(("limit", f"{len(over)} of {len(changes)} tables change by more than "
                                      f"{options.limit_ps:g} ps, largest {over[0].delta:+.2f} ps "
                                      f"({describe(over[0].key)})"))
    if not changes:
        problems.append(("compare", "no table could be paired"))

    # VERDICT
    counts = {}
    for category, text in problems:
        counts[category] = counts.get(category, 0) + 1
        if counts[category] <= 5:
            print(f"FAIL {category}: {text}")
    for category, count in counts.items():
        if count > 5:
            print(f"FAIL {category}: {count - 5} more like these")
    if problems:
        summary = ", ".join(f"{count} {category}" for category, count in counts.items())
        print(f"FAIL compare: {len(problems)} problems ({summary})")
        return 1
    print(f"PASS compare: {len(changes)} tables paired, largest change {abs(changes[0].delta):.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
