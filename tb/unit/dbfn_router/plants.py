#!/usr/bin/env python3
"""Flips of the act_sel and map_sel copies around every select change of a run.

The select log names the cycle whose closing edge changes a select. Each
change gets a flip in the cycle before it, in it and after it, each in another
copy, and the copy that takes each place turns with the rotation, so three
rotations put every copy in every place. Half a block after each change
another copy is flipped with no switch near.
"""
import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("select_log")
    parser.add_argument("samples", type=int)
    parser.add_argument("rotation", type=int, choices=(0, 1, 2))
    parser.add_argument("cycles", type=int, help="length of the run")
    parser.add_argument("out")
    args = parser.parse_args()

    changes = []
    with open(args.select_log) as handle:
        for line in handle:
            cycle, select = (int(field) for field in line.split())
            changes.append((cycle, select))
    counts = [sum(1 for _, s in changes if s == select) for select in (0, 1)]
    if min(counts) == 0:
        raise SystemExit(f"select log {args.select_log}: {counts[0]} act_sel and {counts[1]} map_sel changes")

    plants = []
    seen = [0, 0]
    away = 128 * args.samples
    for cycle, select in changes:
        index = seen[select] + args.rotation
        seen[select] += 1
        for offset in (-1, 0, 1):
            plants.append((cycle + offset, 3 * select + (index + offset + 1) % 3))
        quiet = cycle + away
        if quiet < args.cycles - 10 and all(abs(quiet - other) > 64 for other, _ in changes):
            plants.append((quiet, 3 * select + index % 3))

    # One register never has two copies flipped in one cycle
    assert len(set(plants)) == len(plants)
    assert len({(c, t // 3) for c, t in plants}) == len(plants), "two copies of one select in one cycle"
    with open(args.out, "w") as handle:
        handle.write("".join(f"{cycle} {target}\n" for cycle, target in sorted(plants)))
    print(f"{len(plants)} flips around {counts[0]} act_sel and {counts[1]} map_sel changes")


if __name__ == "__main__":
    main()
