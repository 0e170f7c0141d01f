#!/usr/bin/env python3
"""Stimulus, expected samples and expected bus events for one weight lane.

The weights follow model.dsp.weight. The scenario walks through the clear
after reset, shadow writes and reads, two switches with their copies,
dropped writes, single and double errors injected into the active half,
and a reset in mid-traffic followed by a second grid start. Error events
carry the cycle of their scrub visit, which follows from the frame position.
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
FRAMES = 112
RESET_AT = GRID_START + FRAMES * 256 + 77
RESET_CYCLES = 3
RESET_END = RESET_AT + RESET_CYCLES
SECOND_START = RESET_END + 2100
SECOND_FRAMES = 6
UNITY = (32767, 0)
DONT_CARE = 2
SCRUB_INTERVAL = 16
SCRUB_PASS = 256 * SCRUB_INTERVAL
# A visit ticks one cycle after the stimulus row of its frame position,
# dispatches a cycle later when the engine is free, and reports four cycles
# after dispatch. An injection takes five cycles of the engine.
READ_LATENCY = 5
TICK_DELAY = 1
REPORT_DELAY = 5
INJECT_BUSY = 5

# stimulus columns
FRAME, BLOCK, SWITCH, ZERO, RE, IM, WE, RE_STROBE, ADDR, WDATA, READ_SWITCHED, INJ_WE, INJ_WORD, RST = range(14)
WIDTHS = [1, 1, 1, 1, 4, 4, 1, 1, 4, 8, 1, 1, 8, 1]


def pack(weight):
    return ((weight[0] & 0xFFFF) << 16) | (weight[1] & 0xFFFF)


def unpack(word):
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value
    return signed((word >> 16) & 0xFFFF), signed(word & 0xFFFF)


def position(entry):
    """Cycle of a frame in which the lane reads entry 64 * element + subband."""
    return 4 * (entry % 64) + entry // 64


def visit_row(entry, after):
    """Stimulus row of the first scrub visit of an entry whose injection arrives in row `after`.

    The visit of entry e falls in every frame f with f mod 16 = e // 16, at
    frame position 16 * (e mod 16) + 4 * LANE. An injection that arrives in
    the visit's row or earlier is seen by it.
    """
    frame = max(0, (after - GRID_START) // 256 - 1)
    while True:
        row = GRID_START + 256 * frame + SCRUB_INTERVAL * (entry % 16) + 4 * LANE
        if frame % 16 == entry // 16 and row >= after:
            return row
        frame += 1


def report_row(visit, inject):
    dispatch = max(visit + TICK_DELAY + 1, inject + INJECT_BUSY + 1)
    return dispatch + REPORT_DELAY


class Scenario:
    def __init__(self):
        self.length = SECOND_START + SECOND_FRAMES * 256 + LATENCY + 8
        self.fields = np.zeros((self.length, len(WIDTHS)), dtype=np.int64)
        self.ready = np.full(self.length, DONT_CARE, dtype=np.int64)
        self.events = []
        self.reads = {}
        self.drops = set()
        self.zeroed = {}

    def write(self, cycle, entry, weight, page=PAGE, dropped=False):
        self.fields[cycle, WE] = 1
        self.fields[cycle, ADDR] = page + entry
        self.fields[cycle, WDATA] = pack(weight)
        if page == PAGE and dropped:
            self.drops.add(cycle)
            self.events.append((cycle + 3, "D", 0))

    def read(self, cycle, entry, page=PAGE):
        self.fields[cycle, RE_STROBE] = 1
        self.fields[cycle, ADDR] = page + entry
        if page == PAGE:
            self.reads[cycle] = entry

    def inject(self, cycle, entry, first, second=None, lane=LANE):
        word = (lane * 256 + entry) | (first << 14)
        if second is not None:
            word |= (second << 20) | (1 << 26)
        self.fields[cycle, INJ_WE] = 1
        self.fields[cycle, INJ_WORD] = word

    def grid(self, start, frames, switch_frames, rng):
        for frame in range(frames):
            first = start + 256 * frame
            self.fields[first, FRAME] = 1
            self.fields[first, BLOCK] = frame % FRAMES_PER_BLOCK == 0
            self.fields[first, SWITCH] = frame in switch_frames
            self.fields[first:first + 256, ZERO] = rng.integers(0, 4)
        count = frames * 256
        self.fields[start:start + count, RE:IM + 1] = np.where(
            rng.random((count, 1)) < 0.1,
            rng.choice([-32768, 32767], size=(count, 2)),
            rng.integers(-32768, 32768, size=(count, 2)))


def frame_start(frame):
    return GRID_START + 256 * frame


def build(rng):
    s = Scenario()

    # Clear after reset: a held write, a read answered from the hold, a drop
    s.read(0, 3)
    s.write(10, 7, (1234, -5678))
    s.read(60, 7)
    s.write(100, 8, (1, 1), dropped=True)
    s.read(400, 7)
    s.read(404, 8)
    other = 0x1000 + 256 * ((LANE + 1) % 4)
    s.write(420, 5, (99, 99), page=other)
    s.read(424, 5, page=other)
    s.inject(430, 5, 3, lane=(LANE + 1) % 4)

    # First table, full-scale corners included, written back to back
    first = [(int(a), int(b)) for a, b in rng.integers(-32768, 32768, size=(256, 2))]
    first[0] = (-32768, -32768)
    first[1] = (32767, 32767)
    first[2] = (-32768, 32767)
    for entry in range(256):
        s.write(500 + entry, entry, first[entry])
    for index, entry in enumerate((0, 1, 2, 200, 255)):
        s.read(800 + 9 * index, entry)

    # Block 1 switches to the first table, block 6 to a partial second one
    s.grid(GRID_START, FRAMES, {2, 12}, rng)
    s.write(frame_start(3) + 50, 9, (5, 5), dropped=True)
    s.fields[frame_start(4) + 10, READ_SWITCHED] = 1
    s.write(frame_start(4) + 40, 9, (6, 6), dropped=True)
    for frame, level in ((1, 1), (2, 0), (3, 0), (4, 0)):
        s.ready[frame_start(frame) + 20:frame_start(frame) + 200] = level
    s.ready[frame_start(9):frame_start(12)] = 1
    second = {int(e): (int(a), int(b)) for e, a, b in zip(
        rng.choice(256, 24, replace=False), *rng.integers(-32768, 32768, size=(2, 24)))}
    for index, entry in enumerate(sorted(second)):
        s.write(frame_start(10) + 3 * index, entry, second[entry])
    s.fields[frame_start(14) + 3, READ_SWITCHED] = 1

    # Errors in the active half, one scrub pass apart. The last one is timed
    # so that its write-back meets the datapath read of the same entry.
    plan = [(20, 77, 5, None, 3), (38, 130, 33, None, 3), (56, 250, 38, None, 3),
            (74, 190, 2, 29, 3), (92, 33, 17, None, -5)]
    for frame, entry, bit, other_bit, offset in plan:
        cycle = frame_start(frame) + position(entry) + offset
        s.inject(cycle, entry, bit, other_bit)
        s.events.append((report_row(visit_row(entry, cycle), cycle),
                         "U" if other_bit is not None else "C", PAGE + entry))
        if other_bit is not None:
            s.zeroed[entry] = frame + 1
    s.read(frame_start(109), 190)

    # An injection in the row of the visit is seen by it, one a row later by
    # the visit a pass on
    seen = frame_start(54) + SCRUB_INTERVAL * (100 % 16) + 4 * LANE
    s.inject(seen, 100, 9)
    s.events.append((report_row(seen, seen), "C", PAGE + 100))
    late = frame_start(54) + SCRUB_INTERVAL * (101 % 16) + 4 * LANE + 1
    s.inject(late, 101, 12)
    s.events.append((report_row(late - 1 + SCRUB_PASS, late), "C", PAGE + 101))

    # A shadow write in the cycle of the write-back of the same active entry:
    # both land, the write-back a cycle later
    s.inject(frame_start(66), 60, 30)
    visit = visit_row(60, frame_start(66))
    s.events.append((report_row(visit, frame_start(66)), "C", PAGE + 60))
    s.write(visit + TICK_DELAY + 1 + REPORT_DELAY - 2, 60, (-1111, 2222))
    s.read(frame_start(100), 60)

    # A write-back lands six frame positions after its tick. The entry whose
    # write-back meets the datapath read of the same address has to wait a cycle.
    meet = next(e for e in range(256)
                if position(e) == (SCRUB_INTERVAL * (e % 16) + 4 * LANE + 6) % 256)
    s.inject(frame_start(24), meet, 0)
    s.events.append((report_row(visit_row(meet, frame_start(24)), frame_start(24)), "C", PAGE + meet))

    # Reset in mid-traffic, accesses from the first cycle after it
    s.fields[RESET_AT:RESET_END, RST] = 1
    s.fields[RESET_END:, FRAME:IM + 1] = 0
    s.read(RESET_END, 190)
    s.write(RESET_END + 1, 9, (-7, 7))
    s.read(RESET_END + 60, 9)
    s.read(RESET_END + 500, 9)
    s.ready[RESET_END:RESET_END + 1000] = 1
    s.grid(SECOND_START, SECOND_FRAMES, set(), rng)
    return s


def traffic(rng):
    """Dense random table bus, injection and switch traffic for the cycle compare.

    Requests come in any cycle, back to back too, from the clear after reset
    on, so they meet every state of the port B arbitration. The expected
    files that go with it are not right and only the trace is used.
    """
    s = Scenario()
    rows = np.arange(s.length)
    live = (rows < RESET_AT) | (rows >= RESET_END)
    request = (rng.random(s.length) < 0.3) & live
    own = rng.random(s.length) < 0.85
    entry = rng.integers(0, 256, s.length)
    page = np.where(own, PAGE, 0x1000 + 256 * rng.integers(0, 5, s.length))
    writing = rng.random(s.length) < 0.5
    s.fields[:, WE] = request & writing
    s.fields[:, RE_STROBE] = request & ~writing
    s.fields[:, ADDR] = np.where(request, page + entry, rng.integers(0, 1 << 16, s.length))
    s.fields[:, WDATA] = rng.integers(0, 1 << 32, s.length)
    s.fields[:, READ_SWITCHED] = (rng.random(s.length) < 0.002) & live
    injecting = (rng.random(s.length) < 0.02) & live
    word = rng.integers(0, 1 << 32, s.length)
    word &= ~(0x3 << 28)
    word = np.where(rng.random(s.length) < 0.8, (word & ~0x1F00) | (LANE << 8), word)
    s.fields[:, INJ_WE] = injecting
    s.fields[:, INJ_WORD] = word
    switches = set(int(f) for f in rng.choice(FRAMES, 30, replace=False))
    s.grid(GRID_START, FRAMES, switches, rng)
    s.fields[RESET_AT:RESET_END, RST] = 1
    s.fields[RESET_END:, FRAME:IM + 1] = 0
    s.grid(SECOND_START, SECOND_FRAMES, {1, 3}, rng)
    return s


def plants(s):
    """Rows in which one copy of the voted half select is flipped.

    Every switch takes three flips, in the row before the marker, in its row
    and in the row after, each in another copy, and the copies turn by one
    from switch to switch. The first three block markers without a switch
    and three rows in mid-frame take one flip each.
    """
    switching = (s.fields[:, BLOCK] == 1) & (s.fields[:, SWITCH] == 1)
    rows = []
    for index, row in enumerate(np.nonzero(switching)[0]):
        for offset in (-1, 0, 1):
            rows.append((int(row) + offset, (index + offset + 1) % 3))
    quiet = np.nonzero((s.fields[:, BLOCK] == 1) & (s.fields[:, SWITCH] == 0))[0]
    for copy, row in enumerate(quiet[:3]):
        rows.append((int(row), copy))
    middle = [int(row) + 128 for row in np.nonzero(s.fields[:, FRAME] == 1)[0]
              if not switching[max(0, row - 130):row + 130].any()]
    for copy, row in enumerate(middle[:3]):
        rows.append((row, copy))
    # Two copies flipped in one row would outvote the third
    assert len({row for row, _ in rows}) == len(rows), "two flips in one row"
    return sorted(rows)


CLEARING, SHADOW_CLEARING, SWITCH_WAIT = 3, 6, 9
CLEAR_SETTLED = 450


def flag_plants(s):
    """Rows and targets of flips in the clear and switch wait flag copies.

    Each reset's clears take a flip of each flag while they run and one of
    every copy of each flag once they have ended. Every switch takes flips of
    switch_wait from the row before the marker to two rows after it, and
    every read_switched from the row before to the row after, the copy
    turning from flip to flip. The clear flags also take a flip at every
    switch marker and in mid-frame, where a rerun would hit an active half.
    A flip that would meet another of the same flag in one row, which would
    outvote the third copy, or fall in a reset is left out.
    """
    rows = {}
    live = s.fields[:, RST] == 0

    def add(row, target):
        if 0 <= row < s.length and live[row] and (row, target // 3) not in rows:
            rows[(row, target // 3)] = target

    starts = [0] + [int(r) + 1 for r in np.nonzero(np.diff(s.fields[:, RST]) == -1)[0]]
    for index, start in enumerate(starts):
        add(start + 20, SHADOW_CLEARING + index % 3)
        add(start + 60, CLEARING + index % 3)
        for copy in range(3):
            add(start + CLEAR_SETTLED + copy, CLEARING + copy)
            add(start + CLEAR_SETTLED + 3 + copy, SHADOW_CLEARING + copy)
    turn = 0
    for row in np.nonzero((s.fields[:, BLOCK] == 1) & (s.fields[:, SWITCH] == 1))[0]:
        for offset in (-1, 0, 1, 2):
            add(int(row) + offset, SWITCH_WAIT + turn % 3)
            turn += 1
        add(int(row), CLEARING + turn % 3)
        add(int(row) + 1, SHADOW_CLEARING + turn % 3)
        add(int(row) + 128, CLEARING + (turn + 1) % 3)
    for row in np.nonzero(s.fields[:, READ_SWITCHED] == 1)[0]:
        for offset in (-1, 0, 1):
            add(int(row) + offset, SWITCH_WAIT + turn % 3)
            turn += 1
    return sorted((row, target) for (row, _), target in rows.items())


def expected(s):
    """Walk every cycle, tracking both halves, and collect the weight of each sample."""
    halves = [[UNITY] * 256, [UNITY] * 256]
    active = 0
    zeroed = dict(s.zeroed)
    position_now = 255
    weights = np.zeros((s.length, 2), dtype=np.int64)
    for cycle in range(s.length):
        if s.fields[cycle, RST]:
            halves = [[UNITY] * 256, [UNITY] * 256]
            active = 0
            zeroed = {}
            position_now = 255
            continue
        entry = int(s.fields[cycle, ADDR]) - PAGE
        if s.fields[cycle, WE] and 0 <= entry < 256 and cycle not in s.drops:
            halves[1 - active][entry] = unpack(int(s.fields[cycle, WDATA]))
        if cycle in s.reads:
            s.events.append((cycle + READ_LATENCY, "R", pack(halves[1 - active][s.reads[cycle]])))
        if s.fields[cycle, READ_SWITCHED]:
            halves[1 - active] = list(halves[active])
        position_now = 0 if s.fields[cycle, FRAME] else (position_now + 1) % 256
        if s.fields[cycle, BLOCK] and s.fields[cycle, SWITCH]:
            active = 1 - active
        entry = 64 * (position_now % 4) + position_now // 4
        frame = (cycle - GRID_START) // 256
        if entry in zeroed and frame >= zeroed[entry]:
            weights[cycle] = (0, 0)
        else:
            weights[cycle] = halves[active][entry]

    z = dsp.weight(s.fields[:, RE:IM + 1], weights)
    out = np.zeros((s.length, 7), dtype=np.int64)
    out[LATENCY:, 0:4] = s.fields[:-LATENCY, FRAME:ZERO + 1]
    out[LATENCY:, 4:6] = z[:-LATENCY]
    out[:, 6] = 1
    # Everything in flight is cleared by the reset, and stale products may
    # leave the multiplier for a few cycles after it.
    out[RESET_AT:RESET_END + LATENCY, 0:4] = 0
    out[RESET_AT:RESET_END + LATENCY + 2, 6] = 0
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--wrong", action="store_true", help="spoil one expected value")
    parser.add_argument("--traffic", type=int, metavar="SEED", help="random traffic for the cycle compare")
    parser.add_argument("--plants", action="store_true", help="list flips of the half select copies")
    parser.add_argument("--flags", action="store_true", help="list flips of the clear and switch wait copies")
    args = parser.parse_args()
    if args.traffic is None:
        s = build(np.random.default_rng(3))
    else:
        s = traffic(np.random.default_rng(args.traffic))
    out = expected(s)
    if args.wrong:
        out[GRID_START + 2 * 256 + LATENCY + 1, 4] ^= 1
    outdir = pathlib.Path(args.outdir)
    with open(outdir / "stimulus.txt", "w") as handle:
        for row in s.fields:
            handle.write(" ".join(f"{v & ((1 << 4 * w) - 1):0{w}x}" for v, w in zip(row, WIDTHS)) + "\n")
    with open(outdir / "expected.txt", "w") as handle:
        for row, ready in zip(out, s.ready):
            fields = [f"{v:x}" for v in row[:4]] + [f"{v & 0xFFFF:04x}" for v in row[4:6]]
            handle.write(" ".join(fields + [f"{ready:x}", f"{row[6]:x}"]) + "\n")
    with open(outdir / "events.txt", "w") as handle:
        for cycle, kind, value in sorted(s.events, key=lambda event: event[0]):
            handle.write(f"{kind} {value:08x} {cycle if kind in 'CU' else -1}\n")
    if args.plants:
        with open(outdir / "plants.txt", "w") as handle:
            handle.write("".join(f"{row} {copy}\n" for row, copy in plants(s)))
    if args.flags:
        with open(outdir / "plants.txt", "w") as handle:
            handle.write("".join(f"{row} {target}\n" for row, target in flag_plants(s)))


if __name__ == "__main__":
    main()
