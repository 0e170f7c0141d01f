#!/usr/bin/env python3
"""LUT levels in front of each weight table EBR pin group, from a synthesized netlist."""

import argparse
import json
import re
import sys
from collections import defaultdict

# A carry chain counts as one level, entered at its LUT inputs
CARRY_INPUTS = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")
GROUPS = ("ADA", "WEA", "DIA", "ADB", "WEB", "DIB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON of the weights unit")
    parser.add_argument("--top", default="ooc_weights")
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"].get(args.top)
    if module is None:
        sys.exit(f"ebr_depth: no module {args.top} in {args.netlist}")
    cells = module["cells"]

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = (name, port)

    memo = {}

    def level(bit):
        if isinstance(bit, str) or bit not in driver:
            return 0
        if bit in memo:
            return memo[bit]
        name, port = driver[bit]
        cell = cells[name]
        if cell["type"] == "LUT4":
            memo[bit] = 1 + max(level(b) for p in "ABCD" for b in cell["connections"].get(p, []))
        elif cell["type"] == "CCU2C":
            entry = max(level(b) for p in CARRY_INPUTS for b in cell["connections"].get(p, []))
            memo[bit] = max(entry + 1, *(level(b) for b in cell["connections"].get("CIN", [])))
        else:
            memo[bit] = 0
        return memo[bit]

    sys.setrecursionlimit(100000)
    depths = defaultdict(lambda: defaultdict(int))
    found = 0
    for name, cell in cells.items():
        match = re.match(r"g_weight\[(\d)\]\.u_weight\.table_mem", name)
        if cell["type"] != "DP16KD" or not match:
            continue
        found += 1
        for port, bits in cell["connections"].items():
            group = re.sub(r"\d+$", "", port)
            if group in GROUPS:
                lane = int(match.group(1))
                depths[lane][group] = max(depths[lane][group], *(level(b) for b in bits))
    if found == 0:
        sys.exit("ebr_depth: no weight table DP16KD in the netlist")

    print("lane  " + "  ".join(f"{group:>3}" for group in GROUPS))
    for lane in sorted(depths):
        print(f"{lane:>4}  " + "  ".join(f"{depths[lane][group]:>3}" for group in GROUPS))


if __name__ == "__main__":
    main()
