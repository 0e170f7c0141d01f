#!/usr/bin/env python3
"""Stimulus and expected packets for the router and framer testbench."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import packets, schedule  # noqa: E402

WRITE, READ, COMMIT, INJECT, DROPPED_WRITE = 1, 2, 3, 4, 5
NO_ANSWER = 15          # commit code that the testbench takes as no answer at all
ENGINE_EXPIRY = 4096    # cycles out of idle, the table engine watchdog
LATENCY = 6 + 16 + 136  # marker to write stage, fetch offset, fetch start to word 0
OVERFLOW_SLOTS = 8      # BANK_SLOTS of the overflow build

# Scrub grids, from the first block marker at the router input. The read
# schedule visit n ticks 6 cycles after it plus 64*n and takes entry n mod 256
# of the active region. The write-map visit n takes group 65*n mod 256 when the
# writer's decode stage holds it, 4 cycles after the marker plus 65*n.
TABLE_SCRUB_START, TABLE_SCRUB_GAP = 6, 64
MAP_SCRUB_START, MAP_SCRUB_GAP = 4, 65
EVENT_SPAN = 12  # tick to error event at the router output, with room for waits


def table_visit(first_block, entry, after):
    """Tick of the first read-schedule visit of `entry` at or after cycle `after`."""
    n = entry
    while first_block + TABLE_SCRUB_START + TABLE_SCRUB_GAP * n < after:
        n += 256
    return first_block + TABLE_SCRUB_START + TABLE_SCRUB_GAP * n


def map_group(slice_index):
    beam, subband = divmod(slice_index, 64)
    return 4 * subband + beam % 4


def map_visit(first_block, group, after):
    """Cycle of the first write-map visit of `group` at or after cycle `after`."""
    n = (193 * group) % 256  # 193 is the inverse of 65 modulo 256
    while first_block + MAP_SCRUB_START + MAP_SCRUB_GAP * n < after:
        n += 256
    return first_block + MAP_SCRUB_START + MAP_SCRUB_GAP * n


def map_landing(first_block, group, after):
    """Cycle in which an injection pending from `after` is written into the map."""
    cycle = first_block + MAP_SCRUB_START + group
    while cycle < after:
        cycle += 256
    if cycle == map_visit(first_block, group, cycle):
        cycle += 256
    return cycle + 1


def header(block):
    return 1000 + block, 4096 * 7 * block + 11, block


class Scenario:
    def __init__(self, samples, seed):
        self.samples = samples
        self.block_cycles = 256 * samples
        self.rng = np.random.default_rng(seed)
        self.events = []
        self.ecc = []
        self.switch_blocks = []
        self.lost_rounds = {}
        self.lost_table = None
        self.lost_places = {}
        self.meets = False
        self.plants = []
        self.expiries = 0
        self.drops = 0

    def event(self, cycle, op, a=0, b=0):
        if any(c == cycle for c, *_ in self.events):
            raise ValueError(f"two events in cycle {cycle}")
        self.events.append((cycle, op, a, b))

    def writes(self, cycle, pairs, spacing=4):
        for address, data in pairs:
            self.event(cycle, WRITE, address, data)
            cycle += spacing
        return cycle

    def stream(self, first_block, blocks, switches):
        """Random lane data from first_block on, in_block every block_cycles."""
        self.first_block = first_block
        self.blocks = blocks
        shape = (blocks, self.samples, 256, 4)
        self.re = self.rng.integers(-2048, 2048, shape)
        self.im = self.rng.integers(-2048, 2048, shape)
        self.sat = self.rng.random(shape) < 0.01
        self.zero = self.rng.random((blocks, self.samples, 2)) < 0.05
        self.switches = set(switches)

    def write_stream(self, path, length):
        with open(path, "w") as handle:
            for cycle in range(length):
                offset = cycle - self.first_block
                word = 0
                if 0 <= offset < self.blocks * self.block_cycles:
                    block, rest = divmod(offset, self.block_cycles)
                    frame, phase = divmod(rest, 256)
                    word |= (phase == 0) << 107
                    word |= (rest == 0) << 106
                    word |= (rest == 0 and block in self.switches) << 105
                    word |= int(self.zero[block, frame, 0]) << 104
                    word |= int(self.zero[block, frame, 1]) << 103
                    for lane in range(4):
                        word |= int(self.sat[block, frame, phase, lane]) << (99 + lane)
                        value = ((int(self.re[block, frame, phase, lane]) & 0xFFF) << 12
                                 | (int(self.im[block, frame, phase, lane]) & 0xFFF))
                        word |= value << (24 * lane)
                handle.write(f"{word:027x}\n")

    def packet(self, block, link, slot, table, ident, lost_slices):
        seconds, ticks, seq = header(block)
        zero = tuple(bool(self.zero[block, :, l].any()) for l in range(2))
        entry = table[link][slot] if slot < len(table[link]) else None
        common = dict(zero=zero, schedule_id=ident, sequence=seq, seconds=seconds, ticks=ticks)
        stored = self.lost_places.get(block, {}).get((link, slot))
        if stored is not None:
            return packets.build_packet(self.samples, link, slot, packets.LOST, beam=stored[0],
                                        subband=stored[1], **common)
        if entry is None:
            return packets.build_packet(self.samples, link, slot, packets.IDLE, **common)
        beam, subband = entry
        if schedule.slice_index(beam, subband) in lost_slices:
            return packets.build_packet(self.samples, link, slot, packets.LOST, beam=beam,
                                        subband=subband, **common)
        lane, cycle = divmod(beam, 4)
        phase = 4 * subband + cycle
        payload = np.stack([self.re[block, :, phase, lane], self.im[block, :, phase, lane]], axis=1)
        saturated = bool(self.sat[block, :, phase, lane].any())
        return packets.build_packet(self.samples, link, slot, packets.DATA, beam=beam,
                                    subband=subband, payload=payload, saturated=saturated,
                                    **common)


def inject_word(table, address, first, second=None):
    word = table << 28 | (first & 0x3F) << 14 | (address & 0x1FFF)
    if second is not None:
        word |= 1 << 26 | (second & 0x3F) << 20
    return word


def commit_event(sc, cycle, ident, expected):
    """Commit expecting a refusal code (0 accepted); returns the next free cycle."""
    sc.event(cycle, COMMIT, ident, expected)
    return cycle + 2100


def main_scenario(samples, seed):
    """Refused commits, a schedule change, injected errors, several blocks."""
    sc = Scenario(samples, seed)
    slots = schedule.slots(samples)
    first = schedule.full_schedule(samples, seed)
    second = schedule.reshuffle(first, samples, seed + 1, replace=8)
    assert schedule.check(first, samples) == 0 and schedule.check(second, samples) == 0

    cycle = 1200
    cycle = sc.writes(cycle, schedule.register_writes(first, samples))
    cycle = commit_event(sc, cycle + 20, 0x11, 0)

    # out of range: a used slot past the build's slot count
    bad = [list(first[0]) + [first[0][0]], list(first[1])]
    assert schedule.check(bad, samples) == schedule.OUT_OF_RANGE
    cycle = sc.writes(cycle, [(schedule.register_address(0, slots), schedule.entry_word(first[0][0]))])
    cycle = commit_event(sc, cycle + 20, 0x22, schedule.OUT_OF_RANGE)
    cycle = sc.writes(cycle, [(schedule.register_address(0, slots), 0)])

    # a slice twice on link 1
    twice = [list(first[0]), [first[1][1]] + list(first[1][1:])]
    assert schedule.check(twice, samples) == schedule.TWICE_ON_LINK
    cycle = sc.writes(cycle, [(schedule.register_address(1, 0), schedule.entry_word(first[1][1]))])
    cycle = commit_event(sc, cycle + 20, 0x33, schedule.TWICE_ON_LINK)
    sc.event(cycle, READ, schedule.register_address(1, 0), schedule.entry_word(first[1][1]))
    cycle += 20

    # The shadow is left with the refused entry: the switch must still use the
    # accepted commit, and the copy after the switch restores the shadow.
    start = cycle + 500
    bc = sc.block_cycles
    blocks = 13
    sc.stream(start, blocks, switches=[1, 3])
    sc.switch_blocks = [1, 3]

    # second schedule after the first read switch and its copy
    read_switch_1 = start + 2 * bc + 22
    cycle = read_switch_1 + 400
    sc.event(cycle, READ, schedule.register_address(0, 3), schedule.entry_word(first[0][3]))
    cycle = sc.writes(cycle + 10, schedule.register_writes(second, samples, previous=first))
    cycle = commit_event(sc, cycle + 20, 0x44, 0)
    assert cycle < start + 3 * bc

    # a commit in the cycle the switch marker enters the router, and one after
    # the writer has switched and before the read side has
    sc.event(start + 3 * bc, COMMIT, 0x56, 4)
    sc.event(start + 3 * bc + 1000, COMMIT, 0x55, 4)

    # Injected errors: a double error in one write-map entry, single ones
    # elsewhere. Each is reported once, at the first visit after it lands.
    lost_entry = next(e for e in second[0] if e is not None)
    lost_slice = schedule.slice_index(*lost_entry)
    fixed_entry = next(e for e in second[1] if e is not None)
    fixed_slice = schedule.slice_index(*fixed_entry)

    def map_error(cycle, slice_index, bits, kind):
        sc.event(cycle, INJECT, inject_word(2, slice_index, *bits))
        group = map_group(slice_index)
        visit = map_visit(start, group, map_landing(start, group, cycle + 1))
        sc.ecc.append((kind, 0x2400 + slice_index, visit, visit + EVENT_SPAN))

    def table_error(cycle, entry, bit, seen=True, second=None, kind=0):
        sc.event(cycle, INJECT, inject_word(1, entry, bit, second))
        visit = table_visit(start, entry, cycle + 1)
        if not seen:
            visit = table_visit(start, entry, visit + 1)
        sc.ecc.append((kind, 0x2000 + entry, visit, visit + EVENT_SPAN))
        return visit

    # A double error in a slot past the build's slot count is never looked up,
    # so only the scrubber sees it, once however many passes follow.
    table_error(start + 4 * bc + 800, 128 + 100, 11, second=12, kind=1)

    map_error(start + 3 * bc + 300, fixed_slice, (7,), 0)
    table_error(start + 4 * bc + 500, 128 + 5, 2)
    map_error(start + 4 * bc + 10, lost_slice, (3, 9), 1)
    sc.event(start + 4 * bc + 3000, READ, schedule.register_address(1, 2),
             schedule.entry_word(second[1][2]))

    # A shadow write in the cycle of the write-back of the same active entry:
    # both land, the write-back a cycle later.
    visit = table_error(start + 4 * bc + 600, 128 + 20, 5)
    sc.event(visit + 3, WRITE, schedule.register_address(1, 20), 0x7C5)
    sc.event(start + 8 * bc + 500, READ, schedule.register_address(1, 20), 0x7C5)

    # An injection that arrives with a visit of its entry waits for it, and is
    # counted a pass later. One that starts just before the visit holds the
    # visit back and is counted by it.
    visit = table_visit(start, 40, start + 4 * bc + 1000)
    table_error(visit - 1, 40, 6, seen=False)
    table_error(table_visit(start, 41, visit) - 4, 41, 8)

    # The same for the write map, where the injection waits for the group's
    # next read.
    group = map_group(163)
    visit = map_visit(start, group, start + 4 * bc + 1000)
    sc.event(visit - 10, INJECT, inject_word(2, 163, 1))
    later = map_visit(start, group, visit + 1)
    sc.ecc.append((0, 0x2400 + 163, later, later + EVENT_SPAN))
    map_error(map_visit(start, map_group(243), visit + 1) - 300, 243, (4,), 0)
    sc.meets = True

    sc.lost_rounds = {b: lost_slice for b in range(4, blocks)}
    sc.lost_table = second
    tables = {}
    for block in range(blocks - 2):
        if block < 1:
            tables[block] = (schedule.empty(samples), 0, set())
        elif block < 3:
            tables[block] = (first, 0x11, set())
        else:
            tables[block] = (second, 0x44, {lost_slice} if block >= 4 else set())
    length = start + blocks * bc + 400
    return sc, tables, length


def shadow_scenario(samples, seed):
    """A double error in a read-schedule word of the new active copy, injected between the
    read side's first lookup of the switch block and the copy into the shadow."""
    sc = Scenario(samples, seed)
    first = schedule.full_schedule(samples, seed)
    second = schedule.reshuffle(first, samples, seed + 1, replace=8)
    cycle = sc.writes(1200, schedule.register_writes(first, samples))
    cycle = commit_event(sc, cycle + 20, 0x11, 0)

    start = cycle + 500
    bc = sc.block_cycles
    blocks = 9
    sc.switch_blocks = [1, 3, 6]
    sc.stream(start, blocks, switches=sc.switch_blocks)
    read_switch = [start + (b + 1) * bc + 22 for b in sc.switch_blocks]

    cycle = sc.writes(read_switch[0] + 400, schedule.register_writes(second, samples, previous=first))
    cycle = commit_event(sc, cycle + 20, 0x44, 0)
    assert cycle < start + 3 * bc

    # Link 0 slot 0 is looked up 32 cycles before the fetch, which switches the
    # active region; the other lookups come 96 cycles after it. The injection
    # lands in between, so the copy takes the bad word.
    slot = next(j for j in range(1, 2 * samples) if second[1][j] is not None)
    entry = 128 + slot
    inject = read_switch[1] - 8
    sc.event(inject, INJECT, inject_word(1, entry, 2, 13))
    visit = table_visit(start, entry, inject + 1)
    sc.ecc.append((1, 0x2000 + entry, visit, visit + EVENT_SPAN))
    word = schedule.entry_word(second[1][slot]) ^ 1 << 2
    stored = (word >> 6 & 0xF, word & 0x3F)

    # The shadow entry reads as stored, and a commit of the shadow as it stands
    # is refused like a slice out of range until the entry is written anew.
    cycle = read_switch[1] + 400
    sc.event(cycle, READ, schedule.register_address(1, slot), word)
    cycle = commit_event(sc, cycle + 20, 0x55, schedule.OUT_OF_RANGE)
    cycle = sc.writes(cycle, [(schedule.register_address(1, slot), schedule.entry_word(second[1][slot]))])
    sc.event(cycle, READ, schedule.register_address(1, slot), schedule.entry_word(second[1][slot]))
    cycle = commit_event(sc, cycle + 20, 0x66, 0)
    assert cycle < start + 6 * bc

    sc.lost_places = {block: {(1, slot): stored} for block in range(3, 6)}
    tables = {0: (schedule.empty(samples), 0, set())}
    tables.update({block: (first, 0x11, set()) for block in (1, 2)})
    tables.update({block: (second, 0x44, set()) for block in (3, 4, 5)})
    tables.update({block: (second, 0x66, set()) for block in range(6, blocks - 2)})
    return sc, tables, start + blocks * bc + 400


def full_scenario(samples, seed):
    """One committed full schedule from block 0 on."""
    sc = Scenario(samples, seed)
    table = schedule.full_schedule(samples, seed)
    cycle = sc.writes(1200, schedule.register_writes(table, samples))
    cycle = commit_event(sc, cycle + 20, 0x5A, 0)
    start = cycle + 100
    blocks = 2
    sc.stream(start, blocks, switches=[0])
    sc.switch_blocks = [0]
    tables = {0: (table, 0x5A, set())}
    return sc, tables, start + blocks * sc.block_cycles + 400


def overflow_scenario(samples, seed):
    """Allocator overflow in a build with eight slots a bank, and a commit right after reset."""
    sc = Scenario(samples, seed)
    rng = np.random.default_rng(seed)
    chosen = [divmod(int(i), 64) for i in rng.permutation(1024)[:33]]
    table = schedule.split(chosen, samples)

    # accesses in the first cycles after reset: the tables are still being cleared
    sc.event(0, READ, schedule.register_address(0, 0), 0)
    commit_event(sc, 4, 0x65, 0)

    smaller = [list(table[0]), list(table[1][:15]) + [None] + list(table[1][16:])]
    full_size = schedule.BANK_SLOTS
    schedule.BANK_SLOTS = OVERFLOW_SLOTS
    try:
        codes = schedule.check(table, samples), schedule.check(smaller, samples)
    finally:
        schedule.BANK_SLOTS = full_size
    assert codes == (schedule.ALLOCATOR_OVERFLOW, 0)

    cycle = sc.writes(2200, schedule.register_writes(table, samples))
    cycle = commit_event(sc, cycle + 20, 0x66, codes[0])
    cycle = sc.writes(cycle, [(schedule.register_address(1, 15), 0)])
    cycle = commit_event(sc, cycle + 20, 0x67, codes[1])
    sc.stream(cycle, 0, switches=[])
    return sc, {}, cycle + 100


def stuck_scenario(samples, seed):
    """A copy into the shadow that never ends, and the engine watchdog.

    The first commit passes with the top bit of the watchdog age flipped as
    its run starts, so it must not expire. After the first read-side switch
    the copy's done_count is flipped from 10 to 266, the count wraps past 256
    and the engine stays out of idle. Meanwhile a shadow write is dropped and a
    commit is never answered. The watchdog returns the engine to idle in the
    4,096th cycle of the run, and the next shadow writes, commit and switch
    work as usual.
    """
    sc = Scenario(samples, seed)
    first = schedule.full_schedule(samples, seed)
    second = schedule.reshuffle(first, samples, seed + 1, replace=8)
    cycle = sc.writes(1200, schedule.register_writes(first, samples))
    sc.plants.append((cycle + 20, 17))
    cycle = commit_event(sc, cycle + 20, 0x11, 0)

    start = cycle + 500
    bc = sc.block_cycles
    read_switch = start + 2 * bc + 22
    sc.plants.append((read_switch, 16))
    sc.event(read_switch + 1000, COMMIT, 0x77, NO_ANSWER)

    # A used entry past the build's slot count: had the write landed, the
    # next commit would be refused as out of range.
    slots = schedule.slots(samples)
    sc.event(read_switch + 1500, DROPPED_WRITE, schedule.register_address(0, slots),
             schedule.entry_word(first[0][0]))
    sc.drops = 1
    sc.expiries = 1

    writes = schedule.register_writes(second, samples, previous=first)
    cycle = sc.writes(read_switch + ENGINE_EXPIRY + 200, writes)
    cycle = commit_event(sc, cycle + 20, 0x44, 0)
    switch_block = -(-(cycle - start) // bc)
    blocks = switch_block + 4
    sc.switch_blocks = [1, switch_block]
    sc.stream(start, blocks, switches=sc.switch_blocks)
    tables = {0: (schedule.empty(samples), 0, set())}
    tables.update({block: (first, 0x11, set()) for block in range(1, switch_block)})
    tables.update({block: (second, 0x44, set()) for block in range(switch_block, blocks - 2)})
    return sc, tables, start + blocks * bc + 400


def write_case(out, sc, tables, length, broken):
    os.makedirs(out, exist_ok=True)
    sc.write_stream(os.path.join(out, "stream.hex"), length)
    with open(os.path.join(out, "events.txt"), "w") as handle:
        for cycle, op, a, b in sorted(sc.events):
            handle.write(f"{cycle} {op} {a:x} {b:x}\n")
    with open(os.path.join(out, "blocks.txt"), "w") as handle:
        for block in range(max(sc.blocks, 1)):
            seconds, ticks, seq = header(block)
            handle.write(f"{seconds:08x} {ticks:08x} {seq:06x}\n")

    slots = schedule.slots(sc.samples)
    for link in range(2):
        words, starts = [], []
        for block in sorted(tables):
            table, ident, lost_slices = tables[block]
            for slot in range(slots):
                packet = sc.packet(block, link, slot, table, ident, lost_slices)
                words.append(packet)
                starts.append(sc.first_block + block * sc.block_cycles + 256 * sc.samples
                              + LATENCY + 128 * slot)
        if broken and link == 1 and words:
            words[len(words) // 2][20] ^= 0x0010
        packets.write_packets(os.path.join(out, f"link{link}.pkt"), words)
        with open(os.path.join(out, f"link{link}.start"), "w") as handle:
            handle.write("".join(f"{s}\n" for s in starts))

    # lost-slot pulses of every round that starts before the run ends
    pulses = [[], []]
    for block, places in sc.lost_places.items():
        for link, slot in places:
            cycle = sc.first_block + (block + 1) * sc.block_cycles + 22 + 128 * slot + 3 + link
            if cycle < length:
                pulses[link].append(cycle)
    for block, lost_slice in sc.lost_rounds.items():
        begin = sc.first_block + (block + 1) * sc.block_cycles + 22
        for link in range(2):
            for slot, entry in enumerate(sc.lost_table[link]):
                if entry is not None and schedule.slice_index(*entry) == lost_slice:
                    cycle = begin + 128 * slot + 3 + link
                    if cycle < length:
                        pulses[link].append(cycle)
    for link in range(2):
        with open(os.path.join(out, f"lost{link}.txt"), "w") as handle:
            handle.write("".join(f"{c}\n" for c in sorted(pulses[link])))
    lost = [len(p) for p in pulses]

    switched = [sc.first_block + (b + 1) * sc.block_cycles + 22 for b in sc.switch_blocks
                if b in tables]
    last_id = tables[max(tables)][1] if tables else 0
    with open(os.path.join(out, "meta.txt"), "w") as handle:
        handle.write(f"cycles {length}\n")
        handle.write(f"packets {len(tables) * slots}\n")
        handle.write(f"lost0 {lost[0]}\nlost1 {lost[1]}\n")
        handle.write(f"switches {len(switched)}\n")
        handle.write(f"last_id {last_id}\n")
        handle.write(f"ecc {len(sc.ecc)}\n")
        handle.write(f"meets {int(sc.meets)}\n")
        if sc.expiries:
            handle.write(f"expiries {sc.expiries}\n")
        if sc.drops:
            handle.write(f"drops {sc.drops}\n")
    if sc.plants:
        with open(os.path.join(out, "plants.txt"), "w") as handle:
            handle.write("".join(f"{c} {t}\n" for c, t in sorted(sc.plants)))
    with open(os.path.join(out, "switch.txt"), "w") as handle:
        handle.write("".join(f"{c}\n" for c in switched))
    with open(os.path.join(out, "ecc.txt"), "w") as handle:
        handle.write("".join(f"{k} {a:x} {first} {last}\n" for k, a, first, last in sorted(sc.ecc)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenario", choices=("main", "full", "overflow", "shadow", "stuck"))
    parser.add_argument("samples", type=int)
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--broken", action="store_true",
                        help="flip one expected payload bit, to see the testbench fail")
    args = parser.parse_args()
    build = {"main": main_scenario, "full": full_scenario, "overflow": overflow_scenario,
             "shadow": shadow_scenario, "stuck": stuck_scenario}
    sc, tables, length = build[args.scenario](args.samples, args.seed)
    write_case(args.out, sc, tables, length, args.broken)


if __name__ == "__main__":
    main()
