#!/usr/bin/env python3
"""Cell counts of the top level from a yosys log, against the device."""

import re
import sys

DEVICE = {
    "LUT4": 83640,
    "TRELLIS_FF": 83640,
    "DP16KD": 208,
    "PDPW16KD": 208,
    "MULT18X18D": 156,
    "EHXPLLL": 4,
    "CLKDIVF": 4,
}


def last_stat(text):
    blocks = re.split(r"\n=== ", text)
    tops = [b for b in blocks if b.startswith("design hierarchy ===") or b.startswith("dbfn_top ===")]
    if not tops:
        return None
    cells = {}
    for name, count in re.findall(r"^\s+(\d+)\s+\S*\s*\$?(\w+)\s*$", tops[-1], re.M):
        pass
    for line in tops[-1].splitlines():
        match = re.match(r"^\s+(\d+)\s+(?:[\d.]+\s+)?\$?([A-Za-z_][\w$]*)\s*$", line)
        if match:
            cells[match.group(2)] = int(match.group(1))
        match = re.match(r"^\s+([A-Za-z_][\w$]*)\s+(\d+)\s*$", line)
        if match:
            cells[match.group(1)] = int(match.group(2))
    return cells


def main():
    text = open(sys.argv[1]).read()
    cells = last_stat(text)
    if not cells:
        print("report_synth: no statistics section in " + sys.argv[1])
        sys.exit(1)
    for name in ("LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "PDPW16KD", "MULT18X18D",
                 "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "IDDRX2F", "ODDRX2F", "DELAYF"):
        count = cells.get(name, 0)
        limit = DEVICE.get(name)
        share = f"  {100.0 * count / limit:5.1f} % of {limit}" if limit else ""
        print(f"{name:14s} {count:7d}{share}")
    if "LUT4" not in cells:
        print("report_synth: no LUT4 count found")
        sys.exit(1)


if __name__ == "__main__":
    main()
