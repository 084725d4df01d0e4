#!/usr/bin/env python3
"""Write the 900 MHz grade's constraints and design description from the 800 MHz ones, or check the committed copies.

The grade's sign-off runs fabric_clk at 2.22 ns, the locked testbench's fabric period (2.0037 core periods, 2.226 ns)
rounded down, since that bench ties the fabric clock to the core clock. constraints/func_signoff.sdc is func.sdc with
that period, and the design description states it. The flow, the own checks and the hand-off SDC keep func.sdc, at
the required 2.5 ns."""

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BASE_PERIOD = "1250"
GRADE_PERIOD = "1111"
FABRIC_PERIOD = "2500"
SIGNOFF_FABRIC_PERIOD = "2220"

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


def signoff_text():
    """func.sdc of the grade with fabric_clk at the locked testbench's period, for sign-off alone"""
    lines = grade_text("func.sdc").splitlines(keepends=True)
    pattern = r"^create_clock -name fabric_clk -period %s " % FABRIC_PERIOD
    hits = [index for index, line in enumerate(lines) if re.match(pattern, line)]
    if len(hits) != 1:
        raise SystemExit(f"constraints/func.sdc: {len(hits)} lines match {pattern!r}, expected 1")
    lines[hits[0]] = lines[hits[0]].replace(FABRIC_PERIOD, SIGNOFF_FABRIC_PERIOD, 1)
    header = [
        "# sse_engine 900 MHz grade, functional mode for sign-off, in ps and fF\n",
        "# Written by scripts/grade_files.py: the grade's func.sdc with fabric_clk at 2220 ps. The locked\n",
        "# testbench runs fabric_clk at 2.0037 core periods, 2.226 ns at 1.111 ns, and sign-off's bench and\n",
        "# power checks apply this file's periods, a clock other than core_clk no faster. Every other line\n",
        "# is func.sdc's, which stays at the required 2500 ps for the flow, the own checks and the views.\n",
    ]
    return "".join(header + lines[3:])


def grade_design():
    design = json.loads((ROOT / "design.json").read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1 or clocks[0]["period_ns"] != 1.25:
        raise SystemExit("design.json: no core_clk at 1.25 ns")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = 1.111
    fabric = [clock for clock in design["clocks"] if clock["port"] == "fabric_clk"]
    if len(fabric) != 1 or fabric[0]["period_ns"] != 2.5:
        raise SystemExit("design.json: no fabric_clk at 2.5 ns")
    fabric[0]["period_ns"] = fabric[0]["target_ns"] = int(SIGNOFF_FABRIC_PERIOD) / 1000
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "g900")
    arguments = parser.parse_args()

    files = {pathlib.Path("constraints") / mode: grade_text(mode) for mode in EDITS}
    files[pathlib.Path("constraints") / "func_signoff.sdc"] = signoff_text()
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
