#!/usr/bin/env python3
"""Write a deliberately broken copy of a gate netlist, to show that the gate-level checks fail.

  --swap-si CHAIN      swap the SI and D nets of the middle flop of a scan chain
  --drop-reset NAME    tie the RESETN pin of an asynchronous-reset flop to its SETN net,
                       for example u_query_in.query_tready
  --float-d NAME       leave the D pin of a flop undriven, for example u_grad_out.grad_tlast,
                       so that no reset clears it

Example, from the repository root:

  python3 scripts/break_netlist.py --swap-si 3 --output build/own_sim/broken/swap_si.v
  python3 scripts/scan_shift.py --netlist build/own_sim/broken/swap_si.v --out build/own_sim/broken/scan_shift
  python3 scripts/break_netlist.py --drop-reset u_query_in.query_tready --output build/own_sim/broken/no_reset.v
  python3 scripts/reset_x.py --netlist build/own_sim/broken/no_reset.v --out build/own_sim/broken/reset_x
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import DEFAULT_CHAINS, DEFAULT_NETLIST, ROOT, read_chains  # noqa: E402

CONNECTION = r"\.{pin}\((\\\S+ |[^()\s]+)\)"


def instance_lines(lines, name):
    """Return the line range of the instance whose (unescaped) name is given."""
    head = re.compile(r"^\s*\w+\s+" + re.escape("\\" + name + " ") + r"\s*\(")
    plain = re.compile(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(")
    for first, line in enumerate(lines):
        if head.match(line) or plain.match(line):
            last = first
            while not lines[last].rstrip().endswith(");"):
                last += 1
            return first, last
    sys.exit(f"break_netlist: no instance {name}")


def connection(lines, span, pin):
    pattern = re.compile(CONNECTION.format(pin=pin))
    for index in range(span[0], span[1] + 1):
        match = pattern.search(lines[index])
        if match:
            return index, match
    sys.exit(f"break_netlist: pin {pin} not found on the instance at line {span[0] + 1}")


def reconnect(lines, span, pin, net):
    index, match = connection(lines, span, pin)
    lines[index] = lines[index][:match.start(1)] + net + lines[index][match.end(1):]


def swap_si(lines, chains_path, chain):
    flops = read_chains(chains_path)[chain]["flops"]
    name = flops[len(flops) // 2]
    span = instance_lines(lines, name)
    scan_net = connection(lines, span, "SI")[1].group(1)
    data_net = connection(lines, span, "D")[1].group(1)
    reconnect(lines, span, "SI", data_net)
    reconnect(lines, span, "D", scan_net)
    return f"chain {chain} position {len(flops) // 2} ({name}): SI now on {data_net.strip()}, " \
           f"D on {scan_net.strip()}"


def find_flop(lines, pattern, prefix):
    matches = [index for index, line in enumerate(lines)
               if re.match(r"^\s*" + prefix, line) and pattern in line]
    if len(matches) != 1:
        sys.exit(f"break_netlist: {len(matches)} flops match '{pattern}'")
    last = matches[0]
    while not lines[last].rstrip().endswith(");"):
        last += 1
    return matches[0], last


def drop_reset(lines, pattern):
    span = find_flop(lines, pattern, "DFFASR")
    set_net = connection(lines, span, "SETN")[1].group(1)
    reset_net = connection(lines, span, "RESETN")[1].group(1)
    reconnect(lines, span, "RESETN", set_net)
    name = lines[span[0]].split()[1]
    return f"{name}: RESETN moved from {reset_net.strip()} to {set_net.strip()}"


def float_d(lines, pattern):
    span = find_flop(lines, pattern, "(SDF|DFF)")
    data_net = connection(lines, span, "D")[1].group(1)
    reconnect(lines, span, "D", "broken_floating_d")
    name = lines[span[0]].split()[1]
    return f"{name}: D moved from {data_net.strip()} to the undriven net broken_floating_d"


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", default=os.environ.get("SIM_NETLIST", DEFAULT_NETLIST))
    parser.add_argument("--chains", default=os.environ.get("SCAN_CHAINS", DEFAULT_CHAINS))
    parser.add_argument("--output", required=True)
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--swap-si", type=int, metavar="CHAIN")
    change.add_argument("--drop-reset", metavar="NAME")
    change.add_argument("--float-d", metavar="NAME")
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, arguments.netlist)) as source:
        lines = source.read().split("\n")
    if arguments.swap_si is not None:
        change_made = swap_si(lines, os.path.join(ROOT, arguments.chains), arguments.swap_si)
    elif arguments.drop_reset:
        change_made = drop_reset(lines, arguments.drop_reset)
    else:
        change_made = float_d(lines, arguments.float_d)

    output = os.path.join(ROOT, arguments.output)
    os.makedirs(os.path.dirname(output), exist_ok=True)
    with open(output, "w") as target:
        target.write(f"// Broken copy written by scripts/break_netlist.py: {change_made}\n")
        target.write("\n".join(lines))
    print(f"broken copy {arguments.output}: {change_made}")


if __name__ == "__main__":
    main()
