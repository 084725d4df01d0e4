#!/usr/bin/env python3
# Pin table of an abstract LEF, and its check against a released grade

import os
import re
import sys
from collections import Counter

HEADER_KEYS = ("class", "foreign", "size", "origin", "symmetry")
SUPPLY_USES = ("POWER", "GROUND")
EDGE_MARGIN = 1e-4


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.header = {}
        self.pins = {}

    def shape_count(self):
        return sum(len(shapes) for _, _, shapes in self.pins.values())


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def shape_key(shape):
    layer, rect = shape
    return natural_key(layer), [float(value) for value in rect], rect


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


# LEF reader

def read_lef(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}")

    statements = []
    for number, line in enumerate(lines, 1):
        tokens = line.split()
        if tokens and not tokens[0].startswith("#"):
            statements.append((number, tokens))
    if not statements:
        raise LefError(f"{path} is empty")

    reader = LefReader(path, statements)
    return reader.read()


class LefReader:
    def __init__(self, path, statements):
        self.path = path
        self.statements = statements
        self.index = 0
        self.number = 0

    def fail(self, message):
        raise LefError(f"{self.path} line {self.number}: {message}")

    def next(self, where):
        if self.index >= len(self.statements):
            self.number = self.statements[-1][0]
            self.fail(f"file ends inside {where}")
        self.number, tokens = self.statements[self.index]
        self.index += 1
        return tokens

    def values(self, tokens, count=None):
        values = tokens[1:-1]
        if tokens[-1] != ";" or not values or (count and len(values) != count):
            self.fail("unparsed line: " + " ".join(tokens))
        return values

    def read(self):
        macro = None
        library_end = False
        while self.index < len(self.statements):
            tokens = self.next("LIBRARY")
            if tokens[0] == "MACRO" and len(tokens) == 2:
                if macro:
                    self.fail(f"second MACRO {tokens[1]}")
                macro = self.read_macro(tokens[1])
            elif tokens == ["END", "LIBRARY"]:
                library_end = True
            elif macro:
                self.fail("unparsed line after the MACRO: " + " ".join(tokens))

        if not macro:
            raise LefError(f"{self.path} has no MACRO")
        if not library_end:
            raise LefError(f"{self.path} has no END LIBRARY")
        if not macro.pins:
            raise LefError(f"{self.path} macro {macro.name} has no PIN")
        if "size" not in macro.header:
            raise LefError(f"{self.path} macro {macro.name} has no SIZE")
        # LEF default when ORIGIN is left out
        macro.header.setdefault("origin", "0 0")
        return macro

    def read_macro(self, name):
        macro = Macro(name)
        where = f"MACRO {name}"
        while True:
            tokens = self.next(where)
            keyword = tokens[0]
            if tokens == ["END", name]:
                return macro
            elif keyword == "PIN" and len(tokens) == 2:
                if tokens[1] in macro.pins:
                    self.fail(f"PIN {tokens[1]} given twice")
                macro.pins[tokens[1]] = self.read_pin(tokens[1])
            elif keyword == "OBS" and len(tokens) == 1:
                while self.next(f"OBS of {where}") != ["END"]:
                    pass
            elif keyword == "SIZE":
                values = self.values(tokens, 3)
                if values[1] != "BY" or not is_number(values[0]) or not is_number(values[2]):
                    self.fail("unparsed SIZE: " + " ".join(tokens))
                macro.header["size"] = " ".join(values)
            elif keyword == "ORIGIN":
                values = self.values(tokens, 2)
                if not all(is_number(value) for value in values):
                    self.fail("unparsed ORIGIN: " + " ".join(tokens))
                macro.header["origin"] = " ".join(values)
            elif keyword in ("CLASS", "FOREIGN", "SYMMETRY"):
                macro.header[keyword.lower()] = " ".join(self.values(tokens))
            else:
                self.fail(f"unparsed line in {where}: " + " ".join(tokens))

    def read_pin(self, name):
        where = f"PIN {name}"
        direction = use = "-"
        shapes = []
        ports = 0
        while True:
            tokens = self.next(where)
            keyword = tokens[0]
            if tokens == ["END", name]:
                if not ports:
                    self.fail(f"{where} has no PORT")
                return direction, use, shapes
            elif keyword == "DIRECTION":
                direction = "_".join(self.values(tokens))
            elif keyword == "USE":
                use = self.values(tokens, 1)[0]
            elif tokens == ["PORT"]:
                ports += 1
                shapes.extend(self.read_port(where))
            else:
                self.fail(f"unparsed line in {where}: " + " ".join(tokens))

    def read_port(self, where):
        layer = None
        shapes = []
        while True:
            tokens = self.next(f"PORT of {where}")
            if tokens == ["END"]:
                if not shapes:
                    self.fail(f"PORT of {where} has no RECT")
                return shapes
            elif tokens[0] == "LAYER":
                layer = self.values(tokens, 1)[0]
            elif tokens[0] == "RECT" and layer:
                rect = self.values(tokens, 4)
                if not all(is_number(value) for value in rect):
                    self.fail(f"unparsed RECT in {where}: " + " ".join(tokens))
                shapes.append((layer, tuple(rect)))
            else:
                self.fail(f"unparsed line in PORT of {where}: " + " ".join(tokens))


# pin table

def table_lines(macro, source_name):
    lines = [
        f"# written by scripts/lef_pins.py from {source_name}, macro {macro.name}",
        "# pin name direction use layer x1 y1 x2 y2 (um, as written in the LEF)",
        f"macro {macro.name}",
    ]
    for key in HEADER_KEYS:
        if key in macro.header:
            lines.append(f"{key} {macro.header[key]}")
    for name in sorted(macro.pins, key=natural_key):
        direction, use, shapes = macro.pins[name]
        for layer, rect in sorted(shapes, key=shape_key):
            lines.append(" ".join(("pin", name, direction, use, layer) + rect))
    return lines


def read_table(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}")

    macro = None
    for number, line in enumerate(lines, 1):
        tokens = line.split()
        if not tokens or tokens[0].startswith("#"):
            continue
        where = f"{path} line {number}"
        if tokens[0] == "macro" and len(tokens) == 2 and not macro:
            macro = Macro(tokens[1])
        elif not macro:
            raise LefError(f"{where}: expected the macro line first")
        elif tokens[0] in HEADER_KEYS and len(tokens) > 1:
            macro.header[tokens[0]] = " ".join(tokens[1:])
        elif tokens[0] == "pin" and len(tokens) == 9 and all(is_number(value) for value in tokens[5:]):
            name, direction, use, layer = tokens[1:5]
            known = macro.pins.setdefault(name, (direction, use, []))
            if known[:2] != (direction, use):
                raise LefError(f"{where}: pin {name} with two directions or uses")
            known[2].append((layer, tuple(tokens[5:])))
        else:
            raise LefError(f"{where}: unparsed line: {line.strip()}")

    if not macro or not macro.pins:
        raise LefError(f"{path} holds no pin table")
    if "size" not in macro.header or "origin" not in macro.header:
        raise LefError(f"{path} has no size or origin line")
    return macro


# pin order per side

def side_orders(macro):
    left, bottom = (-float(value) for value in macro.header["origin"].split())
    width, _, height = macro.header["size"].split()
    right = left + float(width)
    top = bottom + float(height)

    sides = {side: [] for side in "NSEW"}
    for name, (_, use, shapes) in macro.pins.items():
        if use in SUPPLY_USES:
            continue
        for _, rect in shapes:
            x1, y1, x2, y2 = (float(value) for value in rect)
            if y2 >= top - EDGE_MARGIN:
                sides["N"].append(((x1 + x2) / 2, name))
            elif y1 <= bottom + EDGE_MARGIN:
                sides["S"].append(((x1 + x2) / 2, name))
            elif x2 >= right - EDGE_MARGIN:
                sides["E"].append(((y1 + y2) / 2, name))
            elif x1 <= left + EDGE_MARGIN:
                sides["W"].append(((y1 + y2) / 2, name))
            else:
                sides.setdefault("inside", []).append((0.0, name))
    return {side: [name for _, name in sorted(places)] for side, places in sides.items()}


# comparison

def compare_shapes(name, old_shapes, new_shapes):
    lines = []
    old = Counter(old_shapes)
    new = Counter(new_shapes)
    gone = sorted((old - new).elements(), key=shape_key)
    added = sorted((new - old).elements(), key=shape_key)

    for shape in list(gone):
        match = next((other for other in added if other[0] == shape[0]), None)
        if match:
            lines.append(f"pin {name}: shape moved on {shape[0]}: {' '.join(shape[1])} -> {' '.join(match[1])}")
            gone.remove(shape)
            added.remove(match)
    while gone and added:
        shape, match = gone.pop(0), added.pop(0)
        lines.append(f"pin {name}: layer changed: {shape[0]} {' '.join(shape[1])} -> {match[0]} {' '.join(match[1])}")
    for shape in gone:
        lines.append(f"pin {name}: shape missing: {shape[0]} {' '.join(shape[1])}")
    for shape in added:
        lines.append(f"pin {name}: extra shape: {shape[0]} {' '.join(shape[1])}")
    return lines


def compare(old, new):
    lines = []
    if old.name != new.name:
        lines.append(f"macro name changed: {old.name} -> {new.name}")
    for key in HEADER_KEYS:
        if old.header.get(key) != new.header.get(key):
            lines.append(f"{key} changed: {old.header.get(key, 'absent')} -> {new.header.get(key, 'absent')}")

    for name in sorted(set(old.pins) | set(new.pins), key=natural_key):
        if name not in new.pins:
            direction, use, shapes = old.pins[name]
            lines.append(f"missing pin {name} ({direction} {use}, shapes: {len(shapes)})")
            continue
        if name not in old.pins:
            direction, use, shapes = new.pins[name]
            lines.append(f"extra pin {name} ({direction} {use}, shapes: {len(shapes)})")
            continue
        old_direction, old_use, old_shapes = old.pins[name]
        new_direction, new_use, new_shapes = new.pins[name]
        if old_direction != new_direction:
            lines.append(f"pin {name}: direction changed: {old_direction} -> {new_direction}")
        if old_use != new_use:
            lines.append(f"pin {name}: use changed: {old_use} -> {new_use}")
        lines.extend(compare_shapes(name, old_shapes, new_shapes))

    # Side order follows from equal rects, but we list it so that a swap reads plainly.
    try:
        old_sides = side_orders(old)
        new_sides = side_orders(new)
    except ValueError as error:
        lines.append(f"side order not derived: {error}")
        return lines, {}
    for side in sorted(set(old_sides) | set(new_sides)):
        before = old_sides.get(side, [])
        after = new_sides.get(side, [])
        if before == after:
            continue
        position = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                        min(len(before), len(after)))
        was = before[position] if position < len(before) else "end"
        now = after[position] if position < len(after) else "end"
        lines.append(f"side {side} order changed at position {position + 1}: {was} -> {now} "
                     f"({len(before)} -> {len(after)} pin shapes)")
    return lines, new_sides


# commands

def write(lef_path, out_path):
    macro = read_lef(lef_path)
    lines = table_lines(macro, os.path.basename(lef_path))
    with open(out_path, "w") as sink:
        sink.write("\n".join(lines) + "\n")
    print(f"wrote {out_path}: {len(macro.pins)} pins, {macro.shape_count()} shapes")


def check(lef_path, reference_path):
    try:
        new = read_lef(lef_path)
    except LefError as error:
        print(error)
        print(f"FAIL lef pins: {lef_path} could not be read")
        return 1
    try:
        old = read_table(reference_path)
    except LefError as error:
        print(error)
        print(f"FAIL lef pins: reference {reference_path} could not be read")
        return 1

    differences, sides = compare(old, new)
    for line in differences:
        print(line)
    if differences:
        print(f"FAIL lef pins: {len(differences)} differences")
        return 1
    counts = ", ".join(f"{side} {len(sides[side])}" for side in sides)
    print(f"signal pin shapes per side: {counts}")
    print(f"PASS lef pins: {len(new.pins)} pins, {new.shape_count()} shapes equal to "
          f"{os.path.basename(reference_path)}")
    return 0


def main(arguments):
    if len(arguments) != 3 or arguments[0] not in ("write", "compare"):
        print("usage: lef_pins.py write LEF OUT | compare LEF REFERENCE", file=sys.stderr)
        return 2
    mode, lef_path, other_path = arguments
    if mode == "compare":
        return check(lef_path, other_path)
    try:
        write(lef_path, other_path)
    except LefError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
