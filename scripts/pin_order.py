#!/usr/bin/env python3
# Pins of the derivative's abstract against 1.1's pin table: same cell name, signal pins, layers, sides and order

import argparse
import sys

from lef_pins import LefError, SUPPLY_USES, read_lef, read_table, side_orders


def signal_pins(macro):
    return {name: (direction, {layer for layer, _ in shapes})
            for name, (direction, use, shapes) in macro.pins.items() if use not in SUPPLY_USES}


def supply_layers(macro):
    return {name: sorted({layer for layer, _ in shapes})
            for name, (_, use, shapes) in macro.pins.items() if use in SUPPLY_USES}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("reference")
    parser.add_argument("--cell", required=True)
    arguments = parser.parse_args()

    try:
        new = read_lef(arguments.lef)
        old = read_table(arguments.reference)
        new_sides = side_orders(new)
        old_sides = side_orders(old)
    except (LefError, ValueError) as error:
        print(error)
        print("FAIL pin order: an abstract could not be read")
        return 1

    misses = []
    if new.name != arguments.cell:
        misses.append(f"macro is {new.name}, not {arguments.cell}")
    old_pins = signal_pins(old)
    new_pins = signal_pins(new)
    for name in sorted(set(old_pins) ^ set(new_pins)):
        misses.append(f"signal pin {name} only in {'the reference' if name in old_pins else 'the abstract'}")
    for name in sorted(set(old_pins) & set(new_pins)):
        if old_pins[name] != new_pins[name]:
            misses.append(f"pin {name}: {old_pins[name]} in the reference, {new_pins[name]} in the abstract")
    for side in sorted(set(old_sides) | set(new_sides)):
        before = old_sides.get(side, [])
        after = new_sides.get(side, [])
        if before != after:
            position = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                            min(len(before), len(after)))
            misses.append(f"side {side}: order differs at position {position + 1} "
                          f"({len(before)} pins in the reference, {len(after)} in the abstract)")
    supplies = supply_layers(new)
    for rail in ("VDD", "VSS"):
        if supplies.get(rail) != ["M8", "M9"]:
            misses.append(f"supply {rail} on {supplies.get(rail, 'no layer')}, not M8 and M9")

    for line in misses:
        print("MISS  " + line)
    size = new.header.get("size", "?")
    counts = ", ".join(f"{side} {len(names)}" for side, names in sorted(new_sides.items()))
    print(f"macro {new.name}, size {size}, signal pins per side: {counts}")
    if misses:
        print(f"FAIL pin order: {len(misses)} differences from the reference")
        return 1
    print(f"PASS pin order: {len(new_pins)} signal pins on the reference's sides and layers, in its order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
