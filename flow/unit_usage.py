#!/usr/bin/env python3
"""Cell counts of each top-level unit in the synthesized netlist."""

import argparse
import collections
import json
import re
import sys

KINDS = ("LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "MULT18X18D")

# Units inside the generate blocks of dbfn_top are split one level further, and
# the router's counters get a row of their own.
SPLIT = {"g_front[]", "g_rx[]"}
SPLIT_ONE = {"u_router": "u_counters"}


def unit_of(name):
    # yosys names each mapped cell after the net it drives, which carries the
    # hierarchy path of the flattened design.
    parts = re.sub(r"\[\d+\]", "[]", name.lstrip("\\")).split(".")
    if len(parts) == 1:
        return "top level"
    if parts[0] in SPLIT and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    if SPLIT_ONE.get(parts[0]) == parts[1] and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def usage(netlist):
    modules = netlist["modules"]
    if "dbfn_top" not in modules:
        raise ValueError("no dbfn_top module in the netlist")
    counts = collections.defaultdict(collections.Counter)
    for name, cell in modules["dbfn_top"]["cells"].items():
        if cell["type"] in KINDS:
            counts[unit_of(name)][cell["type"]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        counts = usage(json.load(handle))
    if not counts:
        print("unit_usage: no mapped cells found")
        return 1

    # A CCU2C holds two LUT4, so the LUT column compares with the plan's LUT figures
    def luts(counter):
        return counter["LUT4"] + 2 * counter["CCU2C"]

    total = collections.Counter()
    print(f"{'unit':28s}{'LUT4+2xCCU2C':>14s}" + "".join(f"{kind:>12s}" for kind in KINDS))
    for unit in sorted(counts, key=lambda u: -luts(counts[u])):
        total.update(counts[unit])
        print(f"{unit:28s}{luts(counts[unit]):14d}" + "".join(f"{counts[unit][kind]:12d}" for kind in KINDS))
    print(f"{'total':28s}{luts(total):14d}" + "".join(f"{total[kind]:12d}" for kind in KINDS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
