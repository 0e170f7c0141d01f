"""Slot schedules, the bank allocator and the SCHEDULE register words."""

import numpy as np

BEAMS = 16
SUBBANDS = 64
BANKS = 4
BANK_SLOTS = 64
TABLE_SLOTS = 128
SCHEDULE_BASE = 0x2000

OUT_OF_RANGE = 1
TWICE_ON_LINK = 2
ALLOCATOR_OVERFLOW = 3


def slots(samples):
    return 2 * samples


def slice_index(beam, subband):
    return 64 * beam + subband


def empty(samples):
    return [[None] * slots(samples) for _ in range(2)]


def _entries(schedule):
    if len(schedule) != 2:
        raise ValueError("a schedule has exactly two links")
    for link, entries in enumerate(schedule):
        if len(entries) > TABLE_SLOTS:
            raise ValueError(f"link {link} has {len(entries)} entries, the table holds 128")
        for slot, entry in enumerate(entries):
            if entry is not None:
                yield link, slot, (int(entry[0]), int(entry[1]))


def kept_slices(schedule):
    """Distinct slices of both links. A slice sent on both links is buffered once."""
    return sorted({slice_index(*entry) for _, _, entry in _entries(schedule)})


def allocate(kept):
    """Bank and slot of every kept slice, walking the write groups as the writer sees them."""
    wanted = set(kept)
    load = [0] * BANKS
    placement = {}
    for subband in range(SUBBANDS):
        for cycle in range(4):
            free = list(range(BANKS))
            for lane in range(4):
                index = slice_index(cycle + 4 * lane, subband)
                if index not in wanted:
                    continue
                bank = min(free, key=lambda b: (load[b], b))
                free.remove(bank)
                placement[index] = (bank, load[bank])
                load[bank] += 1
    return placement, load


def check(schedule, samples):
    """Refusal code of a commit, 0 when accepted. Where several apply, the lowest code is given."""
    seen = [set(), set()]
    twice = False
    for link, slot, (beam, subband) in _entries(schedule):
        if slot >= slots(samples) or not (0 <= beam < BEAMS and 0 <= subband < SUBBANDS):
            return OUT_OF_RANGE
        index = slice_index(beam, subband)
        twice |= index in seen[link]
        seen[link].add(index)
    if twice:
        return TWICE_ON_LINK
    _, load = allocate(kept_slices(schedule))
    if max(load) > BANK_SLOTS:
        return ALLOCATOR_OVERFLOW
    return 0


def entry_word(entry):
    if entry is None:
        return 0
    beam, subband = entry
    return 1 << 10 | beam << 6 | subband


def entry_from_word(word):
    return (word >> 6 & 0xF, word & 0x3F) if word >> 10 & 1 else None


def register_address(link, slot):
    return SCHEDULE_BASE + TABLE_SLOTS * link + slot


def register_writes(schedule, samples, previous=None):
    """(address, data) writes that turn the shadow from previous (default: all unused) into schedule.

    Entries beyond the build's slot count are written too, so that a commit can be refused for them.
    """
    previous = previous or empty(samples)
    writes = []
    for link in range(2):
        count = max(slots(samples), len(schedule[link]), len(previous[link]))
        for slot in range(count):
            new = schedule[link][slot] if slot < len(schedule[link]) else None
            old = previous[link][slot] if slot < len(previous[link]) else None
            if entry_word(new) != entry_word(old):
                writes.append((register_address(link, slot), entry_word(new)))
    return writes


def split(slices, samples):
    """Put a list of slices on both links, the first half on link 0, each from slot 0."""
    slices = [tuple(s) for s in slices]
    half = (len(slices) + 1) // 2
    if half > slots(samples):
        raise ValueError(f"{len(slices)} slices do not fit two links of {slots(samples)} slots")
    schedule = empty(samples)
    for position, entry in enumerate(slices[:half]):
        schedule[0][position] = entry
    for position, entry in enumerate(slices[half:]):
        schedule[1][position] = entry
    return schedule


def full_schedule(samples, seed, include=()):
    """4*SAMPLES distinct random slices in random slots, 2*SAMPLES on each link."""
    include = [tuple(s) for s in include]
    count = 2 * slots(samples)
    if len(set(include)) != len(include) or len(include) > count:
        raise ValueError("included slices must be distinct and fit the schedule")
    rng = np.random.default_rng(seed)
    taken = {slice_index(*s) for s in include}
    others = [i for i in rng.permutation(BEAMS * SUBBANDS) if int(i) not in taken]
    chosen = [slice_index(*s) for s in include] + [int(i) for i in others[:count - len(include)]]
    chosen = [chosen[i] for i in rng.permutation(count)]
    schedule = empty(samples)
    for position, index in enumerate(chosen):
        schedule[position // slots(samples)][position % slots(samples)] = divmod(index, 64)
    return schedule


def reshuffle(schedule, samples, seed, replace=0):
    """Same slices with `replace` of them swapped for new ones, dealt again over links and slots."""
    rng = np.random.default_rng(seed)
    entries = [entry for _, _, entry in _entries(schedule)]
    indices = [slice_index(*e) for e in entries]
    if replace > len(indices):
        raise ValueError("cannot replace more slices than the schedule holds")
    unused = [int(i) for i in rng.permutation(BEAMS * SUBBANDS) if int(i) not in set(indices)]
    for position, new in zip(rng.choice(len(indices), replace, replace=False), unused):
        indices[int(position)] = new
    count = len(indices)
    positions = rng.choice(2 * slots(samples), count, replace=False)
    result = empty(samples)
    for index, position in zip(indices, positions):
        result[int(position) // slots(samples)][int(position) % slots(samples)] = divmod(index, 64)
    return result


def compare(old, new):
    """Counts of kept slices that changed link or bank between two schedules."""
    def where(schedule):
        placement, _ = allocate(kept_slices(schedule))
        links = {}
        for link, _, entry in _entries(schedule):
            links.setdefault(slice_index(*entry), set()).add(link)
        return placement, links

    old_place, old_links = where(old)
    new_place, new_links = where(new)
    common = set(old_place) & set(new_place)
    return {
        "common": len(common),
        "moved_bank": sum(old_place[i][0] != new_place[i][0] for i in common),
        "moved_link": sum(old_links[i] != new_links[i] for i in common),
        "added": len(set(new_place) - set(old_place)),
        "removed": len(set(old_place) - set(new_place)),
    }
