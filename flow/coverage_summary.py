#!/usr/bin/env python3
"""Line coverage per RTL file from an lcov info file, against the specification's target."""

import argparse
import sys

# Line coverage of the RTL by the testbench, from the requirements' sign-off
TARGET_PERCENT = 90.0


class CoverageError(Exception):
    """The info file cannot be read."""


def read_info(path):
    """Hit count of every line, by source file, from an lcov info file."""
    files, current = {}, None
    try:
        text = open(path).read()
    except OSError as error:
        raise CoverageError(f"cannot read {path}: {error}") from None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.startswith("SF:"):
            current = line[3:]
            files.setdefault(current, {})
        elif line.startswith("DA:"):
            fields = line[3:].split(",")
            if current is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CoverageError(f"{path}:{number}: cannot read {line}")
            lines = files[current]
            lines[int(fields[0])] = max(lines.get(int(fields[0]), 0), int(fields[1]))
        elif line == "end_of_record":
            current = None
        elif line and not line.startswith(("TN:", "FN", "BR", "LF:", "LH:")):
            raise CoverageError(f"{path}:{number}: cannot read {line}")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info")
    parser.add_argument("prefix", help="folder of the RTL, for example rtl")
    parser.add_argument("--target", type=float, default=TARGET_PERCENT, help="least line coverage in percent")
    args = parser.parse_args()

    try:
        files = read_info(args.info)
    except CoverageError as error:
        print(f"coverage_summary: {error}")
        sys.exit(1)
    total = hit = 0
    for path in sorted(files):
        if f"/{args.prefix}/" not in f"/{path}" and not path.startswith(args.prefix):
            continue
        lines = files[path]
        covered = sum(1 for h in lines.values() if h > 0)
        total += len(lines)
        hit += covered
        print(f"{path:40s} {covered:5d} / {len(lines):5d}  {100.0 * covered / max(len(lines), 1):5.1f} %")
    if total == 0:
        print(f"coverage_summary: no lines of {args.prefix} in {args.info}")
        sys.exit(1)
    percent = 100.0 * hit / total
    met = percent >= args.target
    print(f"total {hit} / {total} lines, {percent:.1f} %, target {args.target:g} % {'met' if met else 'MISSED'}")
    sys.exit(0 if met else 1)


if __name__ == "__main__":
    main()
