#!/usr/bin/env python3
import re
import sys
from decimal import Decimal, InvalidOperation

BLOCK_KEYWORDS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS")
PIN_ATTRIBUTES = ("DIRECTION", "USE", "SHAPE")
NORTH_PINS = re.compile(r"(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])")
DBU = 1000


class ParseError(Exception):
    pass


def numbered_lines(path):
    try:
        with open(path) as file:
            yield from enumerate(file, 1)
    except UnicodeDecodeError:
        raise ParseError(f"{path}: not a text file")


# LEF READER
# A statement ends at ';', except the block lines, which end at the end of their line.
def lef_statements(path):
    tokens = []
    start = None
    for number, line in numbered_lines(path):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            if start is None:
                start = number
            if word == ";":
                yield start, tokens
                tokens, start = [], None
            else:
                tokens.append(word)
        if tokens and tokens[0] in BLOCK_KEYWORDS:
            yield start, tokens
            tokens, start = [], None
    if tokens:
        raise ParseError(f"{path}:{start}: statement without ';': {' '.join(tokens)}")


def coordinate(path, number, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise ParseError(f"{path}:{number}: '{word}' is not a number")


# The macro's name and pins, and its SIZE statement's words.
def read_lef(path):
    macros = {}
    sizes = {}
    macro = pins = pin = port = layer = None
    skip_until = None
    library_ended = False
    for number, words in lef_statements(path):
        head = words[0]
        where = f"{path}:{number}"
        if library_ended:
            raise ParseError(f"{where}: after END LIBRARY: {' '.join(words)}")

        if skip_until:
            if words == skip_until:
                skip_until = None
        elif head == "UNITS" and pins is None:
            skip_until = ["END", "UNITS"]
        elif head == "OBS" and pins is not None and pin is None:
            skip_until = ["END"]

        # port geometry
        elif port is not None:
            if head == "LAYER" and len(words) == 2:
                layer = words[1]
            elif head == "RECT" and len(words) == 5 and layer is not None:
                x1, y1, x2, y2 = (coordinate(path, number, word) for word in words[1:])
                port.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words == ["END"] and port:
                pin["ports"].append(tuple(sorted(port)))
                port = None
            else:
                raise ParseError(f"{where}: not read in a PORT of {pin['name']}: {' '.join(words)}")

        # pin
        elif pin is not None:
            if head in PIN_ATTRIBUTES and len(words) == 2:
                pin[head] = words[1]
            elif words == ["PORT"]:
                port, layer = [], None
            elif words == ["END", pin["name"]] and pin["ports"]:
                pin["ports"].sort()
                pin = None
            else:
                raise ParseError(f"{where}: not read in PIN {pin['name']}: {' '.join(words)}")

        # macro
        elif pins is not None:
            if head == "PIN" and len(words) == 2:
                if words[1] in pins:
                    raise ParseError(f"{where}: PIN {words[1]} again, first at line {pins[words[1]]['line']}")
                pin = {"name": words[1], "line": number, "ports": []}
                pins[words[1]] = pin
            elif words == ["END", macro]:
                pins = None
            elif head == "SIZE":
                sizes[macro] = (number, words)
            elif head not in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY"):
                raise ParseError(f"{where}: not read in MACRO {macro}: {' '.join(words)}")

        # library
        elif head == "MACRO" and len(words) == 2:
            macro = words[1]
            pins = macros.setdefault(macro, {})
        elif words == ["END", "LIBRARY"]:
            library_ended = True
        elif head not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            raise ParseError(f"{where}: not read: {' '.join(words)}")

    if not library_ended:
        raise ParseError(f"{path}: no END LIBRARY")
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} macros, expected one")
    macro, pins = macros.popitem()
    if not pins:
        raise ParseError(f"{path}: macro {macro} has no pins")
    return macro, pins, sizes.get(macro)


# COMPARISON
def shapes(pin):
    return "; ".join(", ".join(" ".join(map(str, shape)) for shape in port) for port in pin["ports"])


def pin_difference(name, pin_a, pin_b, path_a, path_b):
    where = f"{path_a}:{pin_a['line']} and {path_b}:{pin_b['line']}"
    for key in PIN_ATTRIBUTES:
        if pin_a.get(key) != pin_b.get(key):
            return f"{name} {key} {pin_a.get(key)} and {pin_b.get(key)} ({where})"
    if pin_a["ports"] != pin_b["ports"]:
        return f"{name} {shapes(pin_a)} and {shapes(pin_b)} ({where})"
    return None


def compare_lef(path_a, path_b):
    macro_a, pins_a, _ = read_lef(path_a)
    macro_b, pins_b, _ = read_lef(path_b)
    if macro_a != macro_b:
        return [f"macro {macro_a} in {path_a}, {macro_b} in {path_b}"], len(pins_a)

    differences = []
    for name, pin in pins_a.items():
        if name not in pins_b:
            differences.append(f"{name} ({path_a}:{pin['line']}) is not in {path_b}")
        else:
            difference = pin_difference(name, pin, pins_b[name], path_a, path_b)
            if difference:
                differences.append(difference)
    for name, pin in pins_b.items():
        if name not in pins_a:
            differences.append(f"{name} ({path_b}:{pin['line']}) is not in {path_a}")
    return differences, len(pins_a)


def read_pin_order(path):
    entries = []
    for number, line in numbered_lines(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if len(words) != 2:
            raise ParseError(f"{path}:{number}: expected a pin and a layer: {text}")
        entries.append((number, words[0], words[1]))
    if not entries:
        raise ParseError(f"{path}: no pins")
    return entries


def compare_pin_order(path_a, path_b):
    entries_a = read_pin_order(path_a)
    entries_b = read_pin_order(path_b)
    differences = []
    for index, (a, b) in enumerate(zip(entries_a, entries_b), 1):
        if a[1:] != b[1:]:
            differences.append(
                f"pin {index} is {a[1]} {a[2]} ({path_a}:{a[0]}) and {b[1]} {b[2]} ({path_b}:{b[0]})")
    if len(entries_a) != len(entries_b):
        differences.append(f"{len(entries_a)} pins in {path_a}, {len(entries_b)} in {path_b}")
    return differences, len(entries_a)


# EDGE TABLE
# Lines 'name layer x_dbu x_um', west to east, in database units of 1000 a micron.
def read_edge_table(path):
    table = {}
    for number, line in numbered_lines(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        found = re.fullmatch(r"(\S+)\s+(M\d+)\s+(\d+)\s+(\d+\.\d{3})", text)
        if not found or Decimal(found.group(3)) != Decimal(found.group(4)) * DBU:
            raise ParseError(f"{path}:{number}: expected a pin, its layer and its x in database units and in um: "
                             f"{text}")
        name, layer, x = found.group(1), found.group(2), int(found.group(3))
        if name in table:
            raise ParseError(f"{path}:{number}: {name} again, first at line {table[name][0]}")
        table[name] = (number, layer, x)
    if not table:
        raise ParseError(f"{path}: no pins")
    return table


def die_size(path, size):
    if size is None:
        raise ParseError(f"{path}: the macro has no SIZE")
    number, words = size
    if len(words) != 4 or words[2] != "BY":
        raise ParseError(f"{path}:{number}: expected SIZE WIDTH BY HEIGHT: {' '.join(words)}")
    return coordinate(path, number, words[1]), coordinate(path, number, words[3])


def places(pin):
    return ", ".join(f"{layer} at ({(x1 + x2) / 2}, {y1})" for port in pin["ports"] for layer, x1, y1, x2, y2 in port)


# Every pin of the table on the LEF's south edge, each of its shapes on the table's layer with its
# centre within half a database unit of the table's x, no other pin on the south edge, the clock,
# reset and scan pins on the north edge within the die's width, and no signal pin on neither list.
def compare_edge(path_lef, path_table):
    table = read_edge_table(path_table)
    _, pins, size = read_lef(path_lef)
    width, height = die_size(path_lef, size)
    differences = []
    for name, (number, layer, x) in table.items():
        if name not in pins:
            differences.append(f"{name} ({path_table}:{number}) is not in {path_lef}")
            continue
        pin = pins[name]
        shapes = [shape for port in pin["ports"] for shape in port]
        if any(shape[0] != layer or shape[2] != 0 or abs((shape[1] + shape[3]) * DBU / 2 - x) > Decimal("0.5")
               for shape in shapes):
            differences.append(f"{name} is {places(pin)} ({path_lef}:{pin['line']}), "
                               f"expected {layer} at ({Decimal(x) / DBU}, 0) ({path_table}:{number})")
    north = 0
    for name, pin in pins.items():
        if name in table:
            continue
        shapes = [shape for port in pin["ports"] for shape in port]
        if any(shape[2] == 0 for shape in shapes):
            differences.append(f"{name} ({path_lef}:{pin['line']}) is on the south edge, but not in {path_table}")
        elif NORTH_PINS.fullmatch(name):
            north += 1
            if any(shape[4] != height or shape[1] < 0 or shape[3] > width for shape in shapes):
                differences.append(f"{name} is {places(pin)} ({path_lef}:{pin['line']}), "
                                   f"not on the north edge of the die, {width} x {height} um")
        elif pin.get("USE") not in ("POWER", "GROUND"):
            differences.append(f"{name} ({path_lef}:{pin['line']}) is neither in {path_table} nor a north pin")
    if north == 0:
        differences.append(f"no clock, reset or scan pin in {path_lef}")
    return differences, (f"{len(table)} south pins on their layers and x and no other, "
                         f"{north} north pins on the north edge")


def compare_bytes(path_a, path_b):
    with open(path_a, "rb") as file:
        bytes_a = file.read()
    with open(path_b, "rb") as file:
        bytes_b = file.read()
    if bytes_a == bytes_b:
        return [], len(read_pin_order(path_a))
    lines_a = bytes_a.splitlines(keepends=True)
    lines_b = bytes_b.splitlines(keepends=True)
    for number, (a, b) in enumerate(zip(lines_a, lines_b), 1):
        if a != b:
            return [f"line {number} is {a!r} in {path_a} and {b!r} in {path_b}"], 0
    return [f"{len(lines_a)} lines in {path_a}, {len(lines_b)} in {path_b}"], 0


def check(name, compare, path_a, path_b, agreement="{count} pins equal in {a} and {b}"):
    try:
        differences, count = compare(path_a, path_b)
    except (OSError, ParseError) as error:
        print(f"FAIL {name}: {error}")
        return False
    if differences:
        count = f"{len(differences)} differences" if len(differences) > 1 else "1 difference"
        print(f"FAIL {name}: {count}, first: {differences[0]}")
        return False
    print(f"PASS {name}: " + agreement.format(count=count, a=path_a, b=path_b))
    return True


USAGE = """usage: pins_equal.py LEF_A LEF_B PIN_ORDER_A PIN_ORDER_B
       pins_equal.py --table EDGE_TABLE LEF PIN_ORDER PIN_ORDER_B"""


def main(arguments):
    if len(arguments) == 5 and arguments[0] == "--table":
        table, lef, order_a, order_b = arguments[1:]
        lef_placed = check("lef_edge", compare_edge, lef, table, "{count} in {a} as in {b}")
        order_equal = check("pin_order", compare_bytes, order_a, order_b,
                            "{count} pins, {a} and {b} equal byte for byte")
        return 0 if lef_placed and order_equal else 1
    if len(arguments) != 4:
        print(USAGE, file=sys.stderr)
        return 2
    lef_a, lef_b, order_a, order_b = arguments
    lef_equal = check("lef_pins", compare_lef, lef_a, lef_b)
    order_equal = check("pin_order", compare_pin_order, order_a, order_b)
    return 0 if lef_equal and order_equal else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
