#!/usr/bin/env python3
"""Completes a Liberty model of write_timing_model from the block's own timing.

write_timing_model leaves out the SDC's derates and gives each output one arc from the late
paths, so the model is optimistic against the block as sign-off times it. We raise each
setup and hold by the derate's share that the block shows at that port, and each
clock-to-output to the block's late figure. Each output also gets a second arc with the
block's early figure. No value is ever moved in the optimistic direction.
"""

import argparse
import re
import sys

# Every shifted value carries 0.05 ps more, so that the 5-digit tables and the timer's
# single-precision sums can't leave the model a hair on the wrong side of the block.
GUARD_PS = 0.05

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r"^\s*timing\(\)\s*\{\s*$")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]+)"?\s*;\s*$')
TABLE = re.compile(r"^\s*(\w+)\((\w+)\)\s*\{\s*$")
NUMBERS = re.compile(r'^(\s*)(index_1|values)\("([^"]*)"\);\s*$')
CAPACITANCE = re.compile(r"^\s*capacitance\s*:\s*([-+0-9.eE]+)\s*;\s*$")

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_TREE = {"min_clock_tree_path", "max_clock_tree_path"}


class ModelError(Exception):
    pass


def read_figures(path):
    with open(path) as source:
        lines = source.read().strip().split("\n")
    if not lines or lines[-1] != "complete":
        raise ModelError(f"{path} is incomplete")
    derates = {}
    loads = {}
    figures = {}
    for line in lines[:-1]:
        words = line.split() or [""]
        if words[0] == "corner" and len(words) == 2:
            continue
        if words[0] == "derate" and len(words) == 3:
            derates[words[1]] = float(words[2])
        elif words[0] == "load" and len(words) == 3:
            loads[words[1]] = float(words[2])
        elif words[0] in ("setup", "hold", "late", "early") and len(words) == 6:
            figures[tuple(words[:4])] = (float(words[4]), float(words[5]))
        else:
            raise ModelError(f"{path}: unreadable line '{line}'")
    for side in ("early", "late"):
        if side not in derates:
            raise ModelError(f"{path} has no {side} derate")
    return derates, loads, figures


def numbers(text):
    return [float(value) for value in text.split(",")]


def at_load(index, values, load):
    """Value of a table by load, interpolated and extrapolated linearly as the timer does."""
    if len(index) != len(values) or len(index) < 2:
        raise ModelError("a clock-to-output table needs two or more points")
    upper = 1
    while upper < len(index) - 1 and index[upper] < load:
        upper += 1
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def parse_group(lines):
    """Attributes and tables of a timing group, each table with the line of its values."""
    attributes = {}
    tables = {}
    table = None
    for number, line in enumerate(lines[1:-1], 1):
        if table is None:
            opened = TABLE.match(line)
            if opened:
                table = opened.group(1)
                tables[table] = {"line": None, "index": None}
                continue
            pair = ATTRIBUTE.match(line)
            if pair:
                attributes[pair.group(1)] = pair.group(2).strip()
                continue
            raise ModelError(f"unexpected line in a timing group: {line.strip()}")
        if line.strip() == "}":
            if tables[table]["line"] is None:
                raise ModelError(f"table {table} has no values")
            table = None
            continue
        row = NUMBERS.match(line)
        if not row:
            raise ModelError(f"table {table} has a line that is not one row: {line.strip()}")
        if row.group(2) == "index_1":
            tables[table]["index"] = numbers(row.group(3))
        else:
            tables[table]["line"] = number
            tables[table]["values"] = numbers(row.group(3))
    if table is not None:
        raise ModelError("a timing group ends inside a table")
    return attributes, tables


def shifted(lines, tables, names, shift):
    result = list(lines)
    for name in names:
        number = tables[name]["line"]
        indent = NUMBERS.match(lines[number]).group(1)
        values = ",".join(f"{value + shift:.5f}" for value in tables[name]["values"])
        result[number] = f'{indent}values("{values}");'
    return result


def figure(figures, key):
    if key not in figures:
        raise ModelError(f"no block figure for {' '.join(key)}")
    return figures.pop(key)


def complete_group(lines, pin, capacitance, derates, loads, figures, summary):
    attributes, tables = parse_group(lines)
    kind = attributes.get("timing_type")
    clock = attributes.get("related_pin")
    if kind in CLOCK_TREE:
        return lines

    if kind in CHECKS:
        kind = CHECKS[kind]
        names = ("rise_constraint", "fall_constraint")
        for name in names:
            if name not in tables or tables[name]["index"] is not None or len(tables[name]["values"]) != 1:
                raise ModelError(f"{pin} {kind}: {name} is not a single value")
        derated, plain = figure(figures, (kind, pin, clock, "both"))
        raw = max(tables[name]["values"][0] for name in names)
        share = max(0.0, derated - plain)
        shortfall = max(0.0, plain - raw)
        summary.setdefault(kind, []).append((pin, share, shortfall))
        return shifted(lines, tables, names, share + shortfall + GUARD_PS)

    if kind == "rising_edge":
        if pin not in loads or capacitance is None:
            raise ModelError(f"no port load or pin capacitance for {pin}")

        # The tables run by the whole load on the port's net, which is our own part of the
        # net (the pin's capacitance in the model) and the load outside.
        load = loads[pin] + capacitance
        late_lines = list(lines)
        early_lines = list(lines)
        for edge, name in (("rise", "cell_rise"), ("fall", "cell_fall")):
            if name not in tables or tables[name]["index"] is None:
                raise ModelError(f"{pin} clock to output: no {name} table by load")
            raw = at_load(tables[name]["index"], tables[name]["values"], load)

            # The top derates these arcs by the standard factor itself, so only the part of
            # the block's derate beyond that factor is added.
            derated, plain = figure(figures, ("late", pin, clock, edge))
            share = max(0.0, derated / derates["late"] - plain)
            shortfall = max(0.0, plain - raw)
            late_lines = shifted(late_lines, tables, [name], share + shortfall + GUARD_PS)
            summary.setdefault("late", []).append((f"{pin} {edge}", share, shortfall))

            derated, plain = figure(figures, ("early", pin, clock, edge))
            share = min(0.0, derated / derates["early"] - plain)
            shortfall = min(0.0, plain - raw)
            early_lines = shifted(early_lines, tables, [name], share + shortfall - GUARD_PS)
            summary.setdefault("early", []).append((f"{pin} {edge}", share, shortfall))

        # OpenSTA keeps one of two arcs that join the same pins in the same role, unless a
        # condition sets them apart. sdf_cond does that without making either arc conditional,
        # so the timer takes the late arc for max paths and the early one for min paths.
        at = next(number for number, line in enumerate(early_lines) if "timing_type" in line)
        indent = early_lines[at][: len(early_lines[at]) - len(early_lines[at].lstrip())]
        early_lines.insert(at + 1, f'{indent}sdf_cond : "early";')
        return late_lines + early_lines

    raise ModelError(f"{pin}: timing type {kind} is not handled")


def complete(raw_path, figures_path, out_path):
    derates, loads, figures = read_figures(figures_path)
    with open(raw_path) as source:
        lines = source.read().split("\n")

    summary = {}
    result = []
    pin = None
    capacitance = None
    group = None
    depth = 0
    for line in lines:
        if group is None:
            opened = PIN.match(line)
            if opened:
                pin = opened.group(1)
                capacitance = None
            value = CAPACITANCE.match(line)
            if value and pin is not None:
                capacitance = float(value.group(1))
            if TIMING.match(line):
                if pin is None:
                    raise ModelError("timing group outside a pin")
                group = [line]
                depth = 1
                continue
            result.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            result.extend(complete_group(group, pin, capacitance, derates, loads, figures, summary))
            group = None
    if group is not None:
        raise ModelError(f"{raw_path} ends inside a timing group")

    # A path in the block without an arc in the model would go untimed at the top.
    if figures:
        missing = sorted(" ".join(key) for key in figures)
        raise ModelError(f"{len(missing)} block figures have no arc in the model: {', '.join(missing[:10])}")

    with open(out_path, "w") as sink:
        sink.write("\n".join(result))

    for kind in ("setup", "hold", "late", "early"):
        rows = summary.get(kind, [])
        if not rows:
            raise ModelError(f"no {kind} arc in {raw_path}")
        shares = [row[1] for row in rows]
        shortfalls = [row[2] for row in rows]
        worst = max(rows, key=lambda row: abs(row[2]))
        print(f"{kind}: {len(rows)} arcs, derate share {min(shares):+.2f} to {max(shares):+.2f} ps, "
              f"raw table off the block by {min(shortfalls):+.2f} to {max(shortfalls):+.2f} ps "
              f"(most at {worst[0]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("raw", help="Liberty model from write_timing_model")
    parser.add_argument("figures", help="block figures from flow/views.tcl")
    parser.add_argument("out", help="completed Liberty model")
    arguments = parser.parse_args()
    try:
        complete(arguments.raw, arguments.figures, arguments.out)
    except (ModelError, OSError, ValueError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
