#!/usr/bin/env python3
"""Stimulus, expected samples and expected bus events for one weight lane.

The weights follow model.dsp.weight. The scenario walks through the clear
after reset, shadow writes and reads, two switches with their copies,
dropped writes, and single and double errors injected into the active half.
"""
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
from model import dsp  # noqa: E402

LANE = 2
LATENCY = 9
PAGE = 0x1000 + 256 * LANE
FRAMES_PER_BLOCK = 2
GRID_START = 2100
FRAMES = 96
UNITY = (32767, 0)
DONT_CARE = 2


def pack(weight):
    return ((weight[0] & 0xFFFF) << 16) | (weight[1] & 0xFFFF)


class Scenario:
    def __init__(self, rng):
        self.rng = rng
        self.length = GRID_START + FRAMES * 256 + LATENCY + 8
        self.fields = np.zeros((self.length, 13), dtype=np.int64)
        self.ready = np.full(self.length, DONT_CARE, dtype=np.int64)
        self.events = []
        self.reads = {}
        self.zeroed = set()
        self.switch_frames = set()

    def frame_start(self, frame):
        return GRID_START + 256 * frame

    @staticmethod
    def position(entry):
        return 4 * (entry % 64) + entry // 64

    # Table bus
    def write(self, cycle, entry, weight, page=PAGE, dropped=False):
        self.fields[cycle, 6] = 1
        self.fields[cycle, 8] = page + entry
        self.fields[cycle, 9] = pack(weight)
        if page != PAGE:
            return
        if dropped:
            self.events.append((cycle, "D", 0))

    def read(self, cycle, entry, page=PAGE):
        self.fields[cycle, 7] = 1
        self.fields[cycle, 8] = page + entry
        if page == PAGE:
            self.reads[cycle] = entry

    def inject(self, cycle, entry, first, second=None, lane=LANE):
        word = (lane * 256 + entry) | (first << 14)
        if second is not None:
            word |= (second << 20) | (1 << 26)
        self.fields[cycle, 11] = 1
        self.fields[cycle, 12] = word

    def read_switched(self, cycle):
        self.fields[cycle, 10] = 1


def build(rng):
    s = Scenario(rng)

    # Clear after reset: a held write, a read answered from the hold, a drop
    s.read(5, 3)
    s.write(10, 7, (1234, -5678))
    s.read(60, 7)
    s.write(100, 8, (1, 1), dropped=True)
    s.read(400, 7)
    s.read(404, 8)
    s.write(420, 5, (99, 99), page=0x1000 + 256 * ((LANE + 1) % 4))
    s.read(424, 5, page=0x1000 + 256 * ((LANE + 1) % 4))
    s.inject(430, 5, 3, lane=(LANE + 1) % 4)

    # First table, full scale corners included, written back to back
    first = [(int(a), int(b)) for a, b in rng.integers(-32768, 32768, size=(256, 2))]
    first[0] = (-32768, -32768)
    first[1] = (32767, 32767)
    first[2] = (-32768, 32767)
    for entry in range(256):
        s.write(500 + entry, entry, first[entry])
    for entry in (0, 1, 2, 200, 255):
        s.read(800 + 8 * entry % 64 + entry, entry)

    # Grid: block 1 switches to the first table, its copy, then a partial second
    second = {int(e): (int(a), int(b)) for e, a, b in zip(
        rng.choice(256, 24, replace=False), *rng.integers(-32768, 32768, size=(2, 24)))}
    s.switch_frames = {2, 12}
    for frame in range(FRAMES):
        start = s.frame_start(frame)
        s.fields[start, 0] = 1
        s.fields[start, 1] = frame % FRAMES_PER_BLOCK == 0
        s.fields[start, 2] = frame in s.switch_frames
        s.fields[start:start + 256, 3] = rng.integers(0, 4)

    s.write(s.frame_start(3) + 50, 9, (5, 5), dropped=True)
    s.read_switched(s.frame_start(4) + 10)
    s.write(s.frame_start(4) + 40, 9, (6, 6), dropped=True)
    for frame, level in ((1, 1), (2, 0), (3, 0), (4, 0)):
        s.ready[s.frame_start(frame) + 20:s.frame_start(frame) + 200] = level
    s.ready[s.frame_start(9):s.frame_start(12)] = 1
    for index, entry in enumerate(sorted(second)):
        s.write(s.frame_start(10) + 3 * index, entry, second[entry])
    s.read_switched(s.frame_start(14) + 3)

    # Errors in the active half, each one scrub pass apart
    plan = [(20, 77, 5, None), (38, 130, 33, None), (56, 250, 38, None), (74, 190, 2, 29)]
    for frame, entry, bit, other in plan:
        cycle = s.frame_start(frame) + s.position(entry) + 3
        s.inject(cycle, entry, bit, other)
        kind = "U" if other is not None else "C"
        s.events.append((cycle + 10, kind, PAGE + entry))
        if other is not None:
            s.zeroed.add((frame + 1, entry))
    s.read(s.frame_start(93), 190)
    return s, first, second


def run_datapath(s, first, second, rng):
    """Walk the grid cycle by cycle and collect the weight of every sample."""
    data = np.zeros((s.length, 2), dtype=np.int64)
    grid = slice(GRID_START, GRID_START + FRAMES * 256)
    count = FRAMES * 256
    data[grid] = np.where(rng.random((count, 1)) < 0.1,
                          rng.choice([-32768, 32767], size=(count, 2)),
                          rng.integers(-32768, 32768, size=(count, 2)))
    s.fields[:, 4:6] = data

    # Rebuild the tables in time order from the bus writes and switches
    halves = [[UNITY] * 256, [UNITY] * 256]
    active = 0
    zeroed_from = {entry: frame for frame, entry in s.zeroed}
    weights = np.zeros((s.length, 2), dtype=np.int64)
    position = 0
    write_log = {}
    for cycle in range(s.length):
        if s.fields[cycle, 6] and s.fields[cycle, 8] - PAGE in range(256):
            write_log[cycle] = (int(s.fields[cycle, 8] - PAGE), s.fields[cycle, 9])
    dropped = {cycle for cycle, kind, _ in s.events if kind == "D"}
    for cycle in range(s.length):
        if cycle in write_log and cycle not in dropped:
            entry, word = write_log[cycle]
            value = ((word >> 16) - ((word >> 15) & 0x10000), (word & 0xFFFF) - ((word << 1) & 0x10000))
            halves[1 - active][entry] = value
        if cycle in s.reads:
            s.events.append((cycle, "R", pack(halves[1 - active][s.reads[cycle]])))
        if s.fields[cycle, 10]:
            halves[1 - active] = list(halves[active])
        position = 0 if s.fields[cycle, 0] else (position + 1) % 256
        if s.fields[cycle, 1] and s.fields[cycle, 2]:
            active = 1 - active
        entry = 64 * (position % 4) + position // 4
        frame = (cycle - GRID_START) // 256
        if entry in zeroed_from and frame >= zeroed_from[entry]:
            weights[cycle] = (0, 0)
        else:
            weights[cycle] = halves[active][entry]
    z = dsp.weight(data, weights)
    out = np.zeros((s.length, 6), dtype=np.int64)
    out[LATENCY:, 0:4] = s.fields[:-LATENCY, 0:4]
    out[LATENCY:, 4:6] = z[:-LATENCY]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--wrong", action="store_true", help="spoil one expected value")
    args = parser.parse_args()
    rng = np.random.default_rng(3)
    s, first, second = build(rng)
    out = run_datapath(s, first, second, rng)
    if args.wrong:
        out[GRID_START + 2 * 256 + LATENCY + 1, 4] ^= 1
    outdir = pathlib.Path(args.outdir)
    widths = [1, 1, 1, 1, 4, 4, 1, 1, 4, 8, 1, 1, 8]
    with open(outdir / "stimulus.txt", "w") as handle:
        for row in s.fields:
            handle.write(" ".join(f"{v & ((1 << 4 * w) - 1):0{w}x}" for v, w in zip(row, widths)) + "\n")
    with open(outdir / "expected.txt", "w") as handle:
        for row, ready in zip(out, s.ready):
            fields = [f"{v:x}" for v in row[:4]] + [f"{v & 0xFFFF:04x}" for v in row[4:]]
            handle.write(" ".join(fields + [f"{ready:x}"]) + "\n")
    with open(outdir / "events.txt", "w") as handle:
        for _, kind, value in sorted(s.events, key=lambda event: event[0]):
            handle.write(f"{kind} {value:08x}\n")


if __name__ == "__main__":
    main()
