# layout pictures from the boxes that flow/image_dump.tcl writes
import argparse
import collections
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

MICRON = 1000

# cell kinds, for the stage pictures: colour, dither pattern, transparent
KIND_STYLE = {
    "die": (0x000000, 1, False),
    "M9": (0xb070e0, 0, True),
    "M8": (0xe0c060, 0, True),
    "M7": (0x60c0c0, 0, True),
    "cell": (0x7090d0, 0, False),
    "slvt": (0xe07030, 0, False),
    "scan": (0x40a040, 0, False),
    "tap": (0x909090, 0, False),
    "macro": (0xc03030, 5, False),
    "pin": (0x000000, 0, False),
    "hold": (0xd0b000, 0, False),
    "clock": (0x000000, 0, False),
}

# floorplan colours, largest unit first
UNIT_COLOURS = [
    0x4363d8, 0xf58231, 0x3cb44b, 0xe6194b, 0x911eb4, 0x42d4f4, 0xffe119, 0x9a6324,
    0xfabed4, 0x469990, 0xf032e6, 0xdcbeff, 0xbfef45, 0x800000, 0x808000, 0x000075,
    0xaaffc3, 0xffd8b1,
]
NEUTRAL = 0xc8c8c8
PIN_GROUPS = [
    ("query_*, west", r"query_", 0x1f3f99),
    ("refill_*, west", r"refill_", 0x00a5a5),
    ("grad_*, east", r"grad_", 0xc0142c),
    ("ahb_*, north", r"ahb_", 0x7b2fa0),
    ("scan_*, north", r"scan_", 0xe08000),
    ("clocks", r".*_clk$", 0x000000),
    ("resets", r".*_rst_n$", 0xe0007a),
]


def read_boxes(path):
    data = {"cells": [], "macros": [], "pins": [], "straps": []}
    with open(path) as boxes:
        for line in boxes:
            fields = line.split()
            if fields[0] in ("die", "core"):
                data[fields[0]] = db.Box(*map(int, fields[1:5]))
            elif fields[0] == "macro":
                data["macros"].append((fields[1], db.Box(*map(int, fields[2:6]))))
            elif fields[0] == "inst":
                nets = fields[7].split(",") if len(fields) > 7 else []
                data["cells"].append((fields[1], fields[2], db.Box(*map(int, fields[3:7])), nets))
            elif fields[0] == "pin":
                data["pins"].append((fields[1], db.Box(*map(int, fields[2:6]))))
            else:
                data["straps"].append((fields[0], db.Box(*map(int, fields[1:5]))))
    return data


def assign_units(cells, largest_net=40):
    """Unit of every cell: its own name's, else that of the named cells it connects to.

    Logic takes the majority unit of the cells its output drives, repeated until nothing
    changes, so a cone joins the registers it feeds. What is still open then (logic that
    drives only ports) takes the unit of its drivers. Nets with more than largest_net pins
    (resets, scan enable) say nothing about a cell's unit and are not followed.
    """
    drivers = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for index, (_, _, _, nets) in enumerate(cells):
        for net in nets:
            (drivers if net[0] == "o" else sinks)[net[1:]].append(index)
    units = [None if unit == "?" else unit for _, unit, _, _ in cells]

    for side, neighbours in (("o", sinks), ("i", drivers)):
        changed = True
        while changed:
            found = {}
            for index, (_, _, _, nets) in enumerate(cells):
                if units[index] is not None:
                    continue
                votes = collections.Counter()
                for net in nets:
                    others = neighbours[net[1:]]
                    if net[0] != side or len(others) > largest_net:
                        continue
                    named = (units[other] for other in others)
                    votes.update(unit for unit in named if unit not in (None, "-"))
                if votes:
                    found[index] = votes.most_common(1)[0][0]
            for index, unit in found.items():
                units[index] = unit
            changed = bool(found)
    return [unit or "-" for unit in units]


class Canvas:
    """Layers of shapes in um, drawn in insertion order by a KLayout view."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / MICRON
        self.top = self.layout.create_cell("top")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, colour, pattern=0, frame=None, width=0, transparent=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        frame = colour if frame is None else frame
        self.styles.append((colour, pattern, frame, width, transparent))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, height, rotate=False, anchor="left"):
        # the stroke font has capitals only and a 0.8 um cell at magnification 1
        region = self.font.text(string, self.layout.dbu, height / 0.7)
        box = region.bbox()
        dx = {"left": -box.left, "centre": -box.center().x, "right": -box.right}[anchor]
        region.move(dx, -box.center().y)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        shapes.insert(region.moved(round(x * MICRON), round(y * MICRON)))

    def save(self, path, frame, height, oversampling=1):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.create_layout(False)
        view.active_cellview().layout().assign(self.layout)
        view.active_cellview().cell = view.active_cellview().layout().top_cell()
        for number, style in enumerate(self.styles, start=1):
            colour, pattern, frame_colour, width, transparent = style
            props = lay.LayerPropertiesNode()
            props.source = f"{number}/0@1"
            props.fill_color = colour
            props.frame_color = frame_colour
            props.dither_pattern = pattern
            props.width = width
            props.transparent = transparent
            view.insert_layer(view.end_layers(), props)
        view.max_hier_levels = 1
        width = round(height * frame.width() / frame.height())
        view.save_image_with_options(path, width, height, 0, oversampling, 0, frame, False)
        mark_generated(path)


def mark_generated(path):
    # a tEXt chunk right after the 33 bytes of signature and IHDR
    with open(path, "rb") as png:
        content = png.read()
    text = b"Comment\0Generated by flow/image.py from a flow/image_dump.tcl dump"
    body = b"tEXt" + text
    chunk = struct.pack(">I", len(text)) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as png:
        png.write(content[:33] + chunk + content[33:])


def kinds_picture(data, png_path):
    canvas = Canvas()
    layers = {
        kind: canvas.layer(colour, pattern, width=1, transparent=transparent)
        for kind, (colour, pattern, transparent) in KIND_STYLE.items()
    }
    layers["die"].insert(data["die"])
    for kind, _, box, _ in data["cells"]:
        layers[kind].insert(box)
    for _, box in data["macros"]:
        layers["macro"].insert(box)
    for _, box in data["pins"]:
        layers["pin"].insert(box)
    for layer, box in data["straps"]:
        layers[layer].insert(box)

    canvas.save(png_path, data["die"].to_dtype(canvas.layout.dbu).enlarged(1, 1), 1300)


def macro_label(name):
    unit = re.sub(r"^u_", "", name.split(".")[0])
    return re.sub(r"(\D)(\d+)$", r"\1 \2", unit).replace("_", " ")


def units_picture(data, png_path, title, bin_size=1.08):
    die = data["die"].to_dtype(1.0 / MICRON)
    units = assign_units(data["cells"])

    # Each bin takes the colour of the unit with most cell area in the bin and its eight
    # neighbours. Cells are a pixel or less at this scale, so a smoothed bin map reads
    # better than the cells themselves, hides stray cells and packs far smaller.
    step = round(bin_size * MICRON)
    area = collections.defaultdict(collections.Counter)
    unit_area = collections.Counter()
    for (kind, _, box, _), unit in zip(data["cells"], units):
        if kind == "tap":
            continue
        centre = box.center()
        area[(centre.x // step, centre.y // step)][unit] += box.area()
        unit_area[unit] += box.area()

    # units too small to see go grey with the unassigned cells
    total = sum(unit_area.values())
    shown = [unit for unit, value in unit_area.most_common()
             if unit != "-" and value > 0.002 * total]
    colour_of = {unit: UNIT_COLOURS[index % len(UNIT_COLOURS)] for index, unit in enumerate(shown)}

    canvas = Canvas()
    unit_layers = {unit: canvas.layer(colour) for unit, colour in colour_of.items()}
    unit_layers["-"] = canvas.layer(NEUTRAL)
    columns = -(-data["die"].width() // step)
    rows = -(-data["die"].height() // step)
    for row in range(rows):
        for column in range(columns):
            votes = collections.Counter()
            for neighbour in ((column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
                votes.update(area.get(neighbour, {}))
            if sum(votes.values()) < 0.3 * 9 * step * step:
                continue
            unit = votes.most_common(1)[0][0]
            x, y = column * step, row * step
            unit_layers[unit if unit in colour_of else "-"].insert(db.Box(x, y, x + step, y + step))

    # SRAMs
    macro_fill = canvas.layer(0xeeeeee, 0, 0x202020, 2)
    macro_text = canvas.layer(0x202020)
    for name, box in data["macros"]:
        macro_fill.insert(box)
        centre = box.to_dtype(1.0 / MICRON).center()
        upright = box.height() > box.width()
        canvas.text(macro_text, macro_label(name), centre.x, centre.y, 3.6, upright, "centre")

    outline = canvas.layer(0x000000, 1, 0x000000, 1)
    outline.insert(data["die"])

    # pins as ticks outside the die edge, clocks and resets longer
    ticks = {pattern: canvas.layer(colour) for _, pattern, colour in PIN_GROUPS}
    for name, box in data["pins"]:
        pattern = next((pattern for _, pattern, _ in PIN_GROUPS if re.match(pattern, name)), None)
        if pattern is None:
            continue
        length = 7.0 if pattern.startswith(".") else 4.0
        centre = box.to_dtype(1.0 / MICRON).center()
        half = 0.4
        if centre.x <= die.left + 0.5:
            tick = db.DBox(die.left - length, centre.y - half, die.left, centre.y + half)
        elif centre.x >= die.right - 0.5:
            tick = db.DBox(die.right, centre.y - half, die.right + length, centre.y + half)
        elif centre.y >= die.top - 0.5:
            tick = db.DBox(centre.x - half, die.top, centre.x + half, die.top + length)
        else:
            tick = db.DBox(centre.x - half, die.bottom - length, centre.x + half, die.bottom)
        ticks[pattern].insert(tick.to_itype(canvas.layout.dbu))

    # legend
    text = canvas.layer(0x000000)
    size = 3.6
    pitch = 6.4
    x = die.right + 14
    y = die.top - 2
    canvas.text(text, "units", x, y, size + 0.8)
    entries = [(unit, unit_layers[unit]) for unit in shown]
    entries.append(("clock, hold, port, other", unit_layers["-"]))
    for label, shapes in entries:
        y -= pitch
        shapes.insert(db.DBox(x, y - 2.0, x + 4.0, y + 2.0).to_itype(canvas.layout.dbu))
        canvas.text(text, label, x + 6.5, y, size)
    y -= 2 * pitch
    canvas.text(text, "pins", x, y, size + 0.8)
    for label, pattern, _ in PIN_GROUPS:
        y -= pitch
        ticks[pattern].insert(db.DBox(x, y - 1.0, x + 4.0, y + 1.0).to_itype(canvas.layout.dbu))
        canvas.text(text, label, x + 6.5, y, size)
    labels = [label for label, _ in entries] + [label for label, _, _ in PIN_GROUPS]
    longest = max(len(label) for label in labels)
    legend_right = x + 6.5 + 0.6 * size / 0.7 * longest

    # scale and title
    bar_y = die.bottom - 9
    scale = canvas.layer(0x000000)
    bars = [db.DBox(die.left, bar_y - 0.4, die.left + 50, bar_y + 0.4)]
    for end in (die.left, die.left + 50):
        bars.append(db.DBox(end - 0.4, bar_y - 1.6, end + 0.4, bar_y + 1.6))
    for bar in bars:
        scale.insert(bar.to_itype(canvas.layout.dbu))
    canvas.text(text, "50 um", die.left + 53, bar_y, size)
    die_size = f"die {die.width():.1f} x {die.height():.1f} um"
    canvas.text(text, die_size, die.right, bar_y, size, anchor="right")
    if title:
        canvas.text(text, title, die.left, die.top + 13, size + 1.2)

    frame = db.DBox(die.left - 10, die.bottom - 14, legend_right + 4, die.top + 18)
    canvas.save(png_path, frame, 1000, oversampling=2)


def main():
    parser = argparse.ArgumentParser(description="layout picture from a flow/image_dump.tcl dump")
    parser.add_argument("--units", action="store_true", help="floorplan, cells coloured by unit")
    parser.add_argument("--title", default="", help="title line of the floorplan")
    parser.add_argument("boxes")
    parser.add_argument("png")
    arguments = parser.parse_args()

    data = read_boxes(arguments.boxes)
    if arguments.units:
        units_picture(data, arguments.png, arguments.title)
    else:
        kinds_picture(data, arguments.png)


if __name__ == "__main__":
    main()
