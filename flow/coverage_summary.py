#!/usr/bin/env python3
"""Line coverage per RTL file from an lcov info file."""

import sys


def main():
    info, prefix = sys.argv[1], sys.argv[2]
    files = {}
    current = None
    for line in open(info):
        line = line.strip()
        if line.startswith("SF:"):
            current = line[3:]
            files.setdefault(current, {})
        elif line.startswith("DA:") and current is not None:
            number, hits = line[3:].split(",")[:2]
            lines = files[current]
            lines[int(number)] = max(lines.get(int(number), 0), int(hits))
    total = hit = 0
    for path in sorted(files):
        if f"/{prefix}/" not in f"/{path}" and not path.startswith(prefix):
            continue
        lines = files[path]
        covered = sum(1 for h in lines.values() if h > 0)
        total += len(lines)
        hit += covered
        print(f"{path:40s} {covered:5d} / {len(lines):5d}  {100.0 * covered / max(len(lines), 1):5.1f} %")
    if total == 0:
        print(f"coverage_summary: no lines of {prefix} in {info}")
        sys.exit(1)
    print(f"total {hit} / {total} lines, {100.0 * hit / total:.1f} %")


if __name__ == "__main__":
    main()
