#!/usr/bin/env python3
"""Write the 900 MHz grade's constraints and design description from the 800 MHz ones, or check the committed copies."""

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BASE_PERIOD = "1250"
GRADE_PERIOD = "1111"

# every edit a mode takes, with the number of lines it must touch
EDITS = {
    "func.sdc": [
        (r"^create_clock -name core_clk -period 1250 ", 1),
        (r"^set_max_delay 1250 ", 5),
    ],
    "shift.sdc": [
        (r"^set_max_delay 1250 ", 5),
    ],
}


def grade_text(mode):
    lines = (ROOT / "constraints" / mode).read_text().splitlines(keepends=True)
    if not lines[0].startswith("# sse_engine "):
        raise SystemExit(f"constraints/{mode}: unexpected title line {lines[0].strip()!r}")
    title = lines[0].rstrip("\n").replace("# sse_engine ", "# sse_engine 900 MHz grade, ", 1)
    header = [
        title + "\n",
        f"# Written by scripts/grade_sdc.py from constraints/{mode}: the core period and the\n",
        "# one-period bounds are 1111 ps, and every other line is the 800 MHz one.\n",
    ]
    for pattern, count in EDITS[mode]:
        hits = [index for index, line in enumerate(lines) if re.match(pattern, line)]
        if len(hits) != count:
            raise SystemExit(f"constraints/{mode}: {len(hits)} lines match {pattern!r}, expected {count}")
        for index in hits:
            lines[index] = lines[index].replace(BASE_PERIOD, GRADE_PERIOD, 1)
    left = [line for line in lines[1:] if BASE_PERIOD in line and not line.lstrip().startswith("#")]
    if left:
        raise SystemExit(f"constraints/{mode}: 1250 left on {left[0].strip()!r}")
    return "".join(header + lines[1:])


def grade_design():
    design = json.loads((ROOT / "design.json").read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1 or clocks[0]["period_ns"] != 1.25:
        raise SystemExit("design.json: no core_clk at 1.25 ns")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = 1.111
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "g900")
    arguments = parser.parse_args()

    files = {pathlib.Path("constraints") / mode: grade_text(mode) for mode in EDITS}
    files[pathlib.Path("design.json")] = grade_design()
    stale = []
    for name, text in files.items():
        target = arguments.out / name
        if arguments.check:
            if not target.exists() or target.read_text() != text:
                stale.append(str(target.relative_to(ROOT) if target.is_relative_to(ROOT) else target))
        else:
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
    if stale:
        print("FAIL grade files out of date: " + " ".join(stale))
        return 1
    print("PASS grade files" + (" match the 800 MHz ones" if arguments.check else " written"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
