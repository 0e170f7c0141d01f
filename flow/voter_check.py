#!/usr/bin/env python3
"""Three separate flops for every bit of every voted register in a synthesized netlist."""

import argparse
import collections
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TABLE = os.path.join(HERE, "voters.tsv")
COPIES = ("copy_a", "copy_b", "copy_c")
FLOPS = {"TRELLIS_FF"}
SIZES = (16, 64)


class TableError(Exception):
    pass


Row = collections.namedtuple("Row", "pattern regex widths count in_rtl")


def pattern_regex(pattern):
    # A star stands for one level of the flattened name, generate indices included.
    return re.compile("^" + re.escape(pattern).replace(r"\*", r"[^.]*") + "$")


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 5 or fields[4] not in ("yes", "no"):
                raise TableError(f"{path}:{number}: expected pattern, width at SAMPLES 16 and 64, "
                                 "instances and yes or no")
            try:
                widths = dict(zip(SIZES, (int(fields[1]), int(fields[2]))))
                count = int(fields[3])
            except ValueError:
                raise TableError(f"{path}:{number}: widths and instances must be numbers") from None
            rows.append(Row(fields[0], pattern_regex(fields[0]), widths, count, fields[4] == "yes"))
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def top_module(netlist):
    modules = netlist.get("modules", {})
    tops = [name for name, module in modules.items()
            if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) == 1:
        return modules[tops[0]]
    if len(modules) == 1:
        return next(iter(modules.values()))
    raise ValueError("no single top module in the netlist")


def voted_instances(module):
    """Copies of each instance, keyed by its flattened name, as lists of net bits."""
    instances = collections.defaultdict(dict)
    for name, net in module.get("netnames", {}).items():
        prefix, _, leaf = name.rpartition(".")
        if leaf in COPIES:
            instances[prefix][leaf] = net["bits"]
    return instances


def flop_drivers(module):
    drivers = {}
    for name, cell in module.get("cells", {}).items():
        if cell["type"] in FLOPS:
            for bit in cell["connections"].get("Q", []):
                drivers[bit] = name
    return drivers


def check_instance(copies, drivers):
    """Faults of one instance, and its width."""
    faults = [f"no {copy}" for copy in COPIES if copy not in copies]
    if faults:
        return faults, None
    widths = {len(copies[copy]) for copy in COPIES}
    if len(widths) != 1:
        return [f"copies of {', '.join(str(len(copies[c])) for c in COPIES)} bits"], None
    width = widths.pop()
    seen = {}
    for copy in COPIES:
        for index, bit in enumerate(copies[copy]):
            where = f"{copy}[{index}]"
            cell = drivers.get(bit)
            if cell is None:
                faults.append(f"{where} is not driven by a flop")
            elif cell in seen:
                faults.append(f"{where} shares its flop with {seen[cell]}")
            else:
                seen[cell] = where
    return faults, width


def check(netlist, rows, samples):
    """Report lines and the number of failures."""
    module = top_module(netlist)
    instances = voted_instances(module)
    drivers = flop_drivers(module)
    lines, failures = [], 0

    def fail(text):
        nonlocal failures
        failures += 1
        lines.append("FAIL " + text)

    if not instances:
        fail("no voted register found (no copy_a, copy_b and copy_c nets)")

    widths = {}
    for name in sorted(instances):
        faults, widths[name] = check_instance(instances[name], drivers)
        for fault in faults:
            fail(f"{name}: {fault}")

    claimed = set()
    for row in rows:
        found = sorted(name for name in instances if row.regex.match(name))
        claimed.update(found)
        expected = row.widths[samples]
        if not found and not row.in_rtl:
            lines.append(f"absent {row.pattern}: allowed, the table has it not yet in the RTL")
            continue
        if not row.in_rtl:
            fail(f"{row.pattern}: {len(found)} found, but the table says not yet in the RTL")
        elif len(found) != row.count:
            fail(f"{row.pattern}: {len(found)} instances, expected {row.count}")
        for name in found:
            if widths[name] is not None and widths[name] != expected:
                fail(f"{name}: {widths[name]} bits, expected {expected}")
        if found:
            lines.append(f"found {row.pattern}: {len(found)} instances of {expected} bits")

    for name in sorted(set(instances) - claimed):
        fail(f"{name}: voted register missing from the table")

    flops = sum(3 * (width or 0) for width in widths.values())
    lines.append(f"{len(instances)} voted registers, {flops} copy flops, {failures} failures")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON netlist after synth_ecp5")
    parser.add_argument("--table", default=TABLE, help="expected voted registers (default %(default)s)")
    parser.add_argument("--samples", type=int, choices=SIZES, default=64)
    args = parser.parse_args()
    try:
        rows = read_table(args.table)
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        lines, failures = check(netlist, rows, args.samples)
    except (OSError, ValueError, KeyError, TableError) as error:
        print(f"voter_check: {error}")
        return 1
    print("\n".join(f"voter_check: {line}" for line in lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
