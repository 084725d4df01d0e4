#!/usr/bin/env python3
"""Every run of the locked bench at the grade's required func periods together: core_clk and
fabric_clk at the longest periods that the grade's limits allow (1.111 and 2.5 ns), through the
top g900/bench/grade_clocks_tb.sv. The locked bench alone ties fabric_clk to 2.0037 core periods,
so sign-off's bench runs fabric_clk at 2.226 ns, and this run adds the 400 MHz fabric clock of the
requirements. A run passes when its last line is BENCH PASS, with no BENCH FAIL or error, and
when both measured periods are within 1% of the limits'. The last line says PASS or FAIL.
--fabric-ns sets another fabric period, which must then fail."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="g900/design.json")
    parser.add_argument("--limits", default="signoff/sse_engine_900.limits.toml")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fabric-ns", type=float, help="fabric period to apply (default: the limits')")
    parser.add_argument("--reuse", action="store_true", help="run the bench already built in --out")
    args = parser.parse_args()

    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    with open(os.path.join(ROOT, args.limits), "rb") as handle:
        limits = tomllib.load(handle)
    periods = {}
    for clock in limits["timing"]["clock"]:
        if "func" in clock.get("modes", ["func"]) and clock["name"] in ("core_clk", "fabric_clk"):
            periods.setdefault(clock["name"], clock["period_ns"])
    if sorted(periods) != ["core_clk", "fabric_clk"]:
        print("MISS  %s has no func period for %s" % (args.limits, " and ".join(
            name for name in ("core_clk", "fabric_clk") if name not in periods)))
        print("FAIL  grade clocks")
        return 1
    core_ns = periods["core_clk"]
    fabric_ns = periods["fabric_clk"]
    applied_fabric = args.fabric_ns if args.fabric_ns is not None else fabric_ns
    bench = design["bench"]

    os.makedirs(args.out, exist_ok=True)
    obj = os.path.join(os.path.abspath(args.out), "obj")
    files = [os.path.join(ROOT, name) for name in design["files"]]
    files += [os.path.join(ROOT, name) for name in bench["files"]]
    files += [os.path.join(ROOT, "tb/models/fakeram_256x128.v"), os.path.join(ROOT, "tb/models/fakeram_256x64.v"),
              os.path.join(ROOT, "g900/bench/cell_models.sv"), os.path.join(ROOT, "g900/bench/grade_clocks_tb.sv")]
    build = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
             "--top-module", "grade_clocks_tb", "--Mdir", obj, "-o", "bench", "-j", "4",
             "-I" + os.path.join(ROOT, "tb"), "-I" + os.path.join(ROOT, "rtl")] + files
    if args.reuse and not os.path.exists(os.path.join(obj, "bench")):
        print("MISS  no bench built in %s" % obj)
        print("FAIL  grade clocks")
        return 1
    with open(os.path.join(args.out, "build.log"), "a" if args.reuse else "w") as log:
        if not args.reuse and subprocess.run(build, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print("MISS  the bench did not build (build.log)")
            print("FAIL  grade clocks")
            return 1

    misses = 0
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [os.path.join(obj, "bench"), "+verilator+seed+1"] + plusargs.split() + [
            "+period_ns=%g" % core_ns, "+fabric_ns=%g" % applied_fabric]
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
            text = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired:
            text, code = "", "time-out"
        with open(os.path.join(args.out, "run.%s.log" % name), "w") as log:
            log.write(text)
        # Verilator's closing report lines start with "- "
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        measured = re.search(r"^GRADE CLOCKS core_clk ([0-9.]+) ns fabric_clk ([0-9.]+) ns$", text, re.M)
        problems = []
        if code != 0:
            problems.append("exit %s" % code)
        if not lines or lines[-1].strip() != "BENCH PASS":
            problems.append("last line is not BENCH PASS")
        if "BENCH FAIL" in text or re.search(r"%Error|\$error|Assertion failed", text):
            problems.append("a failure is printed")
        if not measured:
            problems.append("no measured periods")
        else:
            core, fabric = float(measured.group(1)), float(measured.group(2))
            if abs(core - core_ns) > 0.01 * core_ns:
                problems.append("core_clk ran at %.4f ns, not %.4f" % (core, core_ns))
            if abs(fabric - fabric_ns) > 0.01 * fabric_ns:
                problems.append("fabric_clk ran at %.4f ns, not %.4f" % (fabric, fabric_ns))
        if problems:
            misses += 1
            print("MISS  %s: %s" % (name, "; ".join(problems)))
        else:
            print("pass  %s: core_clk %s ns, fabric_clk %s ns, BENCH PASS" % (name, measured.group(1), measured.group(2)))

    if misses:
        print("FAIL  grade clocks: %d of %d runs missed" % (misses, len(bench["plusargs"])))
        return 1
    print("PASS  grade clocks: %d runs at core_clk %g ns and fabric_clk %g ns" % (len(bench["plusargs"]), core_ns, fabric_ns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
