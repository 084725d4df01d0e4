#!/usr/bin/env python3
"""Write the dual-stream derivative's RTL top, bench shell and design description from the frozen ones, or check the
committed copies.

The derivative's top is rtl/sse_engine.sv under the name sse_engine_dual with GATHER_STREAMS at 2. The locked
testbench instantiates sse_engine and overrides no parameter, so the bench gets a shell of that name which only
holds sse_engine_dual. The shell is never synthesized."""

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = "scripts/dual_files.py"
FROZEN_TOP = "rtl/sse_engine.sv"
TOP = "dual/rtl/sse_engine_dual.sv"
SHELL = "dual/bench/sse_engine_shell.sv"

# scripts and gate-level benches that name the cell, copied with the derivative's name
RENAMED = {
    "flow/views.tcl": "dual/flow/views.tcl",
    "scripts/check_views.tcl": "dual/scripts/check_views.tcl",
    "tb/scan/scan_shift_tb.sv": "dual/tb/scan/scan_shift_tb.sv",
    "tb/scan/reset_x_tb.sv": "dual/tb/scan/reset_x_tb.sv",
}


def frozen_lines():
    lines = (ROOT / FROZEN_TOP).read_text().splitlines(keepends=True)
    if lines[0] != "// Kahawai-SSE sampled-softmax output engine\n":
        raise SystemExit(f"{FROZEN_TOP}: unexpected title line {lines[0].strip()!r}")
    if lines[1] != "module sse_engine #(\n" or lines[2] != "    parameter int GATHER_STREAMS = 1\n":
        raise SystemExit(f"{FROZEN_TOP}: module header is not 'module sse_engine #(' with GATHER_STREAMS = 1")
    return lines


def top_text():
    lines = frozen_lines()
    header = [
        "// Kahawai-SSE sampled-softmax output engine, dual-stream derivative\n",
        f"// Written by {SCRIPT} from {FROZEN_TOP}: the module name and the stream count differ.\n",
    ]
    body = lines[1:]
    body[0] = "module sse_engine_dual #(\n"
    body[1] = "    parameter int GATHER_STREAMS = 2\n"
    if sum(1 for line in body if re.search(r"\bsse_engine\b", line)):
        raise SystemExit(f"{FROZEN_TOP}: the name sse_engine appears past the module header")
    return "".join(header + body)


def port_declarations():
    """the ANSI port list of the frozen top, without comments and lint pragmas"""
    lines = frozen_lines()
    start = lines.index(") (\n") + 1
    end = lines.index(");\n")
    ports = []
    for line in lines[start:end]:
        text = re.sub(r"//.*|/\*.*?\*/", "", line).strip()
        if not text:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(\[\d+:0\])?\s*(\w+),?", text)
        if not match:
            raise SystemExit(f"{FROZEN_TOP}: unparsed port line {line.strip()!r}")
        ports.append(match.groups())
    return ports


def shell_text():
    ports = port_declarations()
    declarations = []
    for index, (direction, width, name) in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        declarations.append(f"    {direction:<6} logic {width or '':<9} {name}{comma}\n")
    connections = [f"        .{name} ({name}){',' if index < len(ports) - 1 else ''}\n"
                   for index, (_, _, name) in enumerate(ports)]
    return "".join(
        [
            "// Bench shell of the dual-stream derivative, never synthesized\n",
            f"// Written by {SCRIPT}: the locked testbench instantiates sse_engine without parameters.\n",
            "module sse_engine (\n",
            *declarations,
            ");\n",
            "\n",
            "    sse_engine_dual u_dual (\n",
            *connections,
            "    );\n",
            "\n",
            "endmodule\n",
        ]
    )


def design_text():
    design = json.loads((ROOT / "design.json").read_text())
    if design["top"] != "sse_engine" or FROZEN_TOP not in design["files"]:
        raise SystemExit(f"design.json: top is not sse_engine from {FROZEN_TOP}")
    design["top"] = "sse_engine_dual"
    design["files"] = [name for name in design["files"] if name != FROZEN_TOP] + [TOP]
    bench = design["bench"]
    if bench["files"] != ["tb/sse_engine_tb.sv"]:
        raise SystemExit("design.json: the bench is not tb/sse_engine_tb.sv alone")
    bench["files"] = [SHELL] + bench["files"]
    bench["instance"] = "dut.u_dual"
    design["flow"]["config"] = "dual/flow/config.mk"
    return json.dumps(design, indent=2) + "\n"


def renamed_text(source):
    lines = (ROOT / source).read_text().splitlines(keepends=True)
    comment = "//" if source.endswith(".sv") else "#"
    if not lines[0].startswith(comment + " "):
        raise SystemExit(f"{source}: no title line")
    if re.search(r"asap7/sse_engine\b", "".join(lines)):
        raise SystemExit(f"{source}: names a results folder, which keeps its name")
    body = [re.sub(r"\bsse_engine(?=\b|_)", "sse_engine_dual", line) for line in lines]
    if body == lines:
        raise SystemExit(f"{source}: does not name sse_engine")
    header = f"{comment} Written by {SCRIPT} from {source} with the cell named sse_engine_dual.\n"
    return "".join(body[:1] + [header] + body[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT)
    arguments = parser.parse_args()

    files = {
        pathlib.Path(TOP): top_text(),
        pathlib.Path(SHELL): shell_text(),
        pathlib.Path("dual/design.json"): design_text(),
    }
    for source, target in RENAMED.items():
        files[pathlib.Path(target)] = renamed_text(source)
    stale = []
    for name, text in files.items():
        target = arguments.out / name
        if arguments.check:
            if not target.exists() or target.read_text() != text:
                stale.append(str(name))
        else:
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
    if stale:
        print("FAIL derivative files out of date: " + " ".join(stale))
        return 1
    print("PASS derivative files" + (" match the frozen ones" if arguments.check else " written"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
