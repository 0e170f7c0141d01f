#!/usr/bin/env python3
"""LUT levels into each weight lane register, from a synthesized netlist."""

import argparse
import collections
import json
import re
import sys

CARRY_INPUTS = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")
FLOP_INPUTS = ("DI", "CE", "LSR")
LANE = re.compile(r"^g_weight\[(\d)\] u_weight (.+)$")
NONE = -1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON of the weights unit")
    parser.add_argument("--top", default="ooc_weights")
    parser.add_argument("--from", dest="start", default=r"u_clearing(_shadow)?_vote copy_[abc]",
                        help="regular expression for the start registers, within a lane")
    parser.add_argument("--ends", default=r"port_addr|port_we|take_\w+|write_free|bus_turn|engine_\w+|copy_\w+|a_addr",
                        help="regular expression for the end registers, within a lane")
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"].get(args.top)
    if module is None:
        sys.exit(f"cone_depth: no module {args.top} in {args.netlist}")
    cells = module["cells"]

    # Public net names of every bit within a lane
    public = collections.defaultdict(list)
    for net in module["netnames"].values():
        match = LANE.match(net.get("attributes", {}).get("hdlname", ""))
        if match:
            for bit in net["bits"]:
                if isinstance(bit, int):
                    public[bit].append((int(match.group(1)), match.group(2)))

    # A flop is named by its output, or failing that by its next value
    register = {}
    for cell in cells.values():
        if cell["type"] != "TRELLIS_FF":
            continue
        q = cell["connections"]["Q"][0]
        d = cell["connections"]["DI"][0]
        if public.get(q):
            register[q] = min(public[q])
        elif public.get(d):
            lane, name = min(public[d])
            register[q] = (lane, re.sub(r"_next$", "", name))

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = (name, port)

    start = re.compile(args.start)
    starts = set()
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            bit = cell["connections"]["Q"][0]
            if bit in register and start.fullmatch(register[bit][1]):
                starts.add(bit)
    if not starts:
        sys.exit(f"cone_depth: no start register matches {args.start}")

    # Levels of every bit: from any register, and from the start registers only
    memo = {}

    def level(bit):
        if isinstance(bit, str) or bit not in driver:
            return (0, NONE)
        if bit in memo:
            return memo[bit]
        name, _ = driver[bit]
        cell = cells[name]
        if cell["type"] == "LUT4":
            inputs = [level(b) for p in "ABCD" for b in cell["connections"].get(p, [])]
            memo[bit] = step(inputs, [])
        elif cell["type"] == "CCU2C":
            inputs = [level(b) for p in CARRY_INPUTS for b in cell["connections"].get(p, [])]
            chain = [level(b) for b in cell["connections"].get("CIN", [])]
            memo[bit] = step(inputs, chain)
        else:
            memo[bit] = (0, 0 if bit in starts else NONE)
        return memo[bit]

    def step(inputs, passed):
        depth = max([i[0] + 1 for i in inputs] + [p[0] for p in passed] + [0])
        reached = [i[1] + 1 for i in inputs if i[1] != NONE] + [p[1] for p in passed if p[1] != NONE]
        return (depth, max(reached) if reached else NONE)

    sys.setrecursionlimit(100000)
    ends = re.compile(args.ends)
    table = collections.defaultdict(lambda: [0, NONE])
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        bit = cell["connections"]["Q"][0]
        if bit not in register:
            continue
        lane, reg = register[bit]
        reg = re.sub(r"\[\d+\]$", "", reg)
        if not ends.fullmatch(reg):
            continue
        for port in FLOP_INPUTS:
            for source in cell["connections"].get(port, []):
                depth, reached = level(source)
                entry = table[(reg, lane)]
                entry[0] = max(entry[0], depth)
                entry[1] = max(entry[1], reached)
    if not table:
        sys.exit(f"cone_depth: no end register matches {args.ends}")

    lanes = sorted({lane for _, lane in table})
    names = sorted({reg for reg, _ in table})
    print("levels into each register: all starts / from " + args.start + " ('-' if none)")
    print(f"{'register':<24}" + "".join(f"  lane {lane:<6}" for lane in lanes))
    for reg in names:
        row = ""
        for lane in lanes:
            depth, reached = table.get((reg, lane), (0, NONE))
            row += f"  {depth:>3} / {reached if reached != NONE else '-':>3}  "
        print(f"{reg:<24}{row}")


if __name__ == "__main__":
    main()
