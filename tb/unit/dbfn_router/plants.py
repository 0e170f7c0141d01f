#!/usr/bin/env python3
"""Flips of voted copies and of the table engine around the changes of a run.

The select log names the cycle whose closing edge changes a select (kinds 0
act_sel and 1 map_sel) or a flag (2 switch_pending, 3 map_commit_valid, 6 the
cleared flag), and the cycles of each commit request (4) and answer (5).

The selects family gives each select change a flip in the cycle before it,
in it and after it, each in another copy, and the copy that takes each place
turns with the rotation, so three rotations put every copy in every place.
Half a block after each change another copy is flipped with no switch near.

The flags family flips switch_pending, map_commit_valid and the cleared flag
in the same three places around every change of any of them, every commit
request and answer and every select change, again turning the copies with
the rotation.

The engine family flips the engine from idle into its clear state 200 cycles
after the reset-time clear ends, 100 cycles after each commit answer and 300
after each read-side switch, once its copy into the shadow is over.
"""
import argparse

SELECT_KINDS = (0, 1)
FLAG_TARGETS = (6, 9, 12)
ENGINE_CLEAR = 15


def selects(changes, samples, rotation, cycles):
    counts = [sum(1 for _, s in changes if s == select) for select in SELECT_KINDS]
    if min(counts) == 0:
        raise SystemExit(f"select log: {counts[0]} act_sel and {counts[1]} map_sel changes")
    plants = []
    seen = [0, 0]
    away = 128 * samples
    chosen = [(c, s) for c, s in changes if s in SELECT_KINDS]
    for cycle, select in chosen:
        index = seen[select] + rotation
        seen[select] += 1
        for offset in (-1, 0, 1):
            plants.append((cycle + offset, 3 * select + (index + offset + 1) % 3))
        quiet = cycle + away
        if quiet < cycles - 10 and all(abs(quiet - other) > 64 for other, _ in chosen):
            plants.append((quiet, 3 * select + index % 3))
    summary = f"{counts[0]} act_sel and {counts[1]} map_sel changes"
    return plants, summary


def flags(changes, rotation, cycles):
    kinds = {kind: sum(1 for _, k in changes if k == kind) for kind in range(7)}
    if kinds[4] == 0 or kinds[5] == 0 or kinds[0] == 0 or kinds[2] == 0 or kinds[3] == 0:
        raise SystemExit(f"select log: changes and commits by kind {kinds}")
    taken = {}
    for index, (cycle, _) in enumerate(changes):
        for number, base in enumerate(FLAG_TARGETS):
            for offset in (-1, 0, 1):
                where = cycle + offset
                if 0 <= where < cycles - 10 and (where, base) not in taken:
                    taken[(where, base)] = base + (index + number + offset + 1 + rotation) % 3
    plants = [(cycle, target) for (cycle, _), target in taken.items()]
    summary = (f"{kinds[2]} switch_pending, {kinds[3]} map_commit_valid and {kinds[6]} cleared changes, "
               f"{kinds[4]} commits, {kinds[0] + kinds[1]} select changes")
    return plants, summary


def engine(changes, cycles):
    plants = []
    for cycle, kind in changes:
        delay = {6: 200, 5: 100, 0: 300}.get(kind)
        if delay is not None and cycle + delay < cycles - 100:
            plants.append((cycle + delay, ENGINE_CLEAR))
    return plants, f"{len(plants)} clear states after idle"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("select_log")
    parser.add_argument("samples", type=int)
    parser.add_argument("rotation", type=int, choices=(0, 1, 2))
    parser.add_argument("cycles", type=int, help="length of the run")
    parser.add_argument("out")
    parser.add_argument("--family", choices=("selects", "flags", "engine"), default="selects")
    args = parser.parse_args()

    changes = []
    with open(args.select_log) as handle:
        for line in handle:
            cycle, kind = (int(field) for field in line.split())
            changes.append((cycle, kind))

    if args.family == "selects":
        plants, summary = selects(changes, args.samples, args.rotation, args.cycles)
    elif args.family == "flags":
        plants, summary = flags(changes, args.rotation, args.cycles)
    else:
        plants, summary = engine(changes, args.cycles)

    # One register never has two copies flipped in one cycle
    assert len(set(plants)) == len(plants)
    assert len({(c, t // 3) for c, t in plants}) == len(plants), "two copies of one register in one cycle"
    with open(args.out, "w") as handle:
        handle.write("".join(f"{cycle} {target}\n" for cycle, target in sorted(plants)))
    print(f"{len(plants)} flips around {summary}")


if __name__ == "__main__":
    main()
