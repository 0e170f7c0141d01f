"""Schedule refusal rules and the bank allocator."""

import numpy as np
import pytest

from model import schedule

ACCEPTED, OUT_OF_RANGE, TWICE_ON_LINK = 0, 1, 2


def spread(slices, samples):
    """Slices dealt over both links from slot 0, as a [link0, link1] list of slots."""
    links = [[None] * (2 * samples), [None] * (2 * samples)]
    for n, entry in enumerate(slices):
        links[n % 2][n // 2] = entry
    return links


def random_slices(rng, count):
    chosen = rng.choice(1024, size=count, replace=False)
    return [(int(s) // 64, int(s) % 64) for s in chosen]


def own_allocation(kept):
    """Bank and slot of every kept slice, recomputed group by group."""
    kept = set(kept)
    loads = [0, 0, 0, 0]
    placed = {}
    for subband in range(64):
        for c in range(4):
            taken = set()
            for lane in range(4):
                index = 64 * (c + 4 * lane) + subband
                if index not in kept:
                    continue
                bank = min((b for b in range(4) if b not in taken), key=lambda b: (loads[b], b))
                placed[index] = (bank, loads[bank])
                loads[bank] += 1
                taken.add(bank)
    return placed, loads


def write_group(index):
    beam, subband = divmod(index, 64)
    return subband, beam % 4


# Sizes and register words

def test_slot_counts():
    assert schedule.slots(16) == 32
    assert schedule.slots(64) == 128


def test_register_words():
    assert schedule.slice_index(3, 8) == 64 * 3 + 8
    assert schedule.entry_word((3, 8)) == 1 << 10 | 3 << 6 | 8
    assert schedule.entry_word((15, 63)) == 0x7FF
    assert schedule.entry_word(None) & (1 << 10) == 0
    assert schedule.entry_from_word(0x7FF) == (15, 63)
    assert schedule.register_address(0, 0) == 0x2000
    assert schedule.register_address(1, 127) == 0x20FF


# Refusals

@pytest.mark.parametrize("samples", (16, 64))
def test_full_random_schedule_accepted(samples):
    plan = schedule.full_schedule(samples, 21)
    assert schedule.check(plan, samples) == ACCEPTED
    assert len(set(schedule.kept_slices(plan))) == 4 * samples


@pytest.mark.parametrize("slot", (32, 100, 127))
def test_used_slot_beyond_slot_count_refused(slot):
    plan = [links + [None] * (128 - len(links)) for links in spread([(1, 1), (2, 2)], 16)]
    plan[1][slot] = (5, 9)
    assert schedule.check(plan, 16) == OUT_OF_RANGE


def test_unused_slot_beyond_slot_count_accepted():
    plan = spread([(1, 1)], 16)
    plan[0].append(None)
    assert schedule.check(plan, 16) == ACCEPTED


def test_product_slot_refused_by_short_frame_build():
    plan = spread([(1, 1)], 64)
    plan[0][40] = (7, 7)
    assert schedule.check(plan, 64) == ACCEPTED
    assert schedule.check(plan, 16) == OUT_OF_RANGE


@pytest.mark.parametrize("entry", [(16, 0), (0, 64), (-1, 3)])
def test_slice_out_of_range_refused(entry):
    plan = spread([(1, 1)], 16)
    plan[0][3] = entry
    try:
        code = schedule.check(plan, 16)
    except ValueError:
        return
    assert code == OUT_OF_RANGE


@pytest.mark.parametrize("samples", (16, 64))
def test_slice_twice_on_one_link_refused(samples):
    plan = spread([(4, 10), (6, 20), (7, 30)], samples)
    plan[0][2 * samples - 1] = (4, 10)
    assert schedule.check(plan, samples) == TWICE_ON_LINK


def test_slice_on_both_links_accepted_and_kept_once():
    plan = spread([(4, 10), (6, 20)], 16)
    plan[1][5] = (4, 10)
    assert schedule.check(plan, 16) == ACCEPTED
    assert sorted(schedule.kept_slices(plan)) == [64 * 4 + 10, 64 * 6 + 20]


# Allocator

def test_allocator_random_full_schedules():
    rng = np.random.default_rng(2024)
    for _ in range(40):
        kept = [schedule.slice_index(b, k) for b, k in random_slices(rng, 256)]
        placed, loads = schedule.allocate(kept)
        placed = {int(s): (int(b), int(n)) for s, (b, n) in placed.items()}

        assert sorted(placed) == sorted(kept)
        assert all(load <= 64 for load in loads) and sum(loads) == 256

        # One write per bank and cycle
        groups = {}
        for index, (bank, _) in placed.items():
            groups.setdefault(write_group(index), []).append(bank)
        for group, banks in groups.items():
            assert len(banks) == len(set(banks)), "write group %s shares a bank" % (group,)

        # Slots of a bank are distinct and dense
        for bank in range(4):
            slots = sorted(n for b, n in placed.values() if b == bank)
            assert slots == list(range(loads[bank]))

        expected, expected_loads = own_allocation(kept)
        assert placed == expected
        assert list(loads) == expected_loads


def test_allocator_every_group_full():
    kept = [schedule.slice_index(b, k) for k in range(16) for b in range(16)]
    placed, loads = schedule.allocate(kept)
    assert list(loads) == [64, 64, 64, 64]
    assert {int(s): tuple(int(v) for v in p) for s, p in placed.items()} == own_allocation(kept)[0]


def test_allocator_is_deterministic():
    rng = np.random.default_rng(5)
    kept = [schedule.slice_index(b, k) for b, k in random_slices(rng, 100)]
    first = schedule.allocate(kept)
    second = schedule.allocate(list(reversed(kept)))
    assert dict(first[0]) == dict(second[0])
    assert list(first[1]) == list(second[1])


def test_allocator_single_slices_go_to_bank_zero_then_spread():
    kept = [schedule.slice_index(0, 5), schedule.slice_index(1, 5), schedule.slice_index(2, 9)]
    placed, _ = schedule.allocate(kept)
    assert placed[schedule.slice_index(0, 5)] == (0, 0)
    assert placed[schedule.slice_index(1, 5)] == (1, 0)
    assert placed[schedule.slice_index(2, 9)] == (2, 0)
