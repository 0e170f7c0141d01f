"""PPS qualification and flywheel of model.timebase on a shortened second."""

import pytest

from model import timebase, timing

PERIOD = 1000
WINDOW = 20
RELOCK = 3


def make(edges, relock=RELOCK):
    return timebase.Timebase(pps_seen=edges, period=PERIOD, window=WINDOW, relock=relock)


def flywheel(cycle, phase=0, seconds_at_phase=0):
    """Counts of a free-running timebase whose tick count read 0 at cycle `phase`."""
    steps, ticks = divmod(cycle - phase, PERIOD)
    return seconds_at_phase + steps, ticks


def test_no_pps_runs_from_grid_origin():
    clock = make([])
    for cycle in (0, 1, 999, 1000, 1001, 54321, 10 ** 7 + 3):
        assert clock.at(cycle) == (cycle // PERIOD, cycle % PERIOD)
    status = clock.status(10 ** 6)
    assert not status["locked"]
    assert status["spurious"] == 0 and status["missing"] == 0


def test_reset_values():
    clock = timebase.Timebase()
    assert clock.at(99_999_999) == (0, 99_999_999)
    assert clock.at(100_000_000) == (1, 0)


def test_single_edge_does_not_lock():
    clock = make([300])
    assert not clock.status(5000)["locked"]
    assert clock.at(5000) == (5, 0)


def test_first_lock_on_two_edges():
    clock = make([300, 1300])
    assert clock.at(1299) == (1, 299)
    assert not clock.status(1299)["locked"]
    assert clock.at(1300) == (2, 0), "second edge steps the ticks to 0 and increments the seconds"
    assert clock.status(1300)["locked"]
    assert clock.status(1300)["steps"] == 0
    for cycle in (1301, 2299, 2300, 9876):
        assert clock.at(cycle) == flywheel(cycle, 1300, 2)


@pytest.mark.parametrize("gap", (PERIOD - WINDOW, PERIOD + WINDOW))
def test_first_lock_at_window_edge(gap):
    clock = make([300, 300 + gap])
    assert clock.status(300 + gap)["locked"]
    assert clock.at(300 + gap)[1] == 0


@pytest.mark.parametrize("gap", (PERIOD - WINDOW - 1, PERIOD + WINDOW + 1, 500))
def test_edges_too_far_apart_do_not_lock(gap):
    clock = make([300, 300 + gap])
    assert not clock.status(300 + gap + 10)["locked"]
    assert clock.at(300 + gap + 10) == flywheel(300 + gap + 10)


def test_lock_pairs_the_later_edges():
    clock = make([300, 1350, 2350])
    assert not clock.status(2349)["locked"]
    assert clock.status(2350)["locked"]
    assert clock.at(2350) == (3, 0)


def test_noise_pulse_mid_second_ignored_and_counted():
    edges = [300, 1300, 2300, 3300, 4300]
    clean = make(edges)
    noisy = make(sorted(edges + [2700]))
    for cycle in range(0, 5000, 7):
        assert noisy.at(cycle) == clean.at(cycle), cycle
    assert noisy.status(2699)["spurious"] == 0
    assert noisy.status(2701)["spurious"] == 1
    assert noisy.status(4500)["locked"]
    assert noisy.status(4500)["spurious"] == 1


def test_missing_edge_replaced_by_flywheel():
    complete = make([300, 1300, 2300, 3300, 4300])
    gap = make([300, 1300, 3300, 4300])
    for cycle in range(0, 5000, 7):
        assert gap.at(cycle) == complete.at(cycle), cycle
    assert gap.at(2300) == (3, 0)
    assert gap.status(2300 + WINDOW + 1)["missing"] == 1
    assert gap.status(4500)["missing"] == 1
    assert gap.status(4500)["locked"]
    assert gap.status(4500)["steps"] == 0


def test_early_and_late_edges_once_locked():
    early = make([300, 1300, 2295])
    assert early.at(2294) == (2, 994)
    assert early.at(2295) == (3, 0)
    assert early.at(2300) == (3, 5)

    late = make([300, 1300, 2305])
    assert late.at(2300) == (3, 0)
    assert late.at(2304) == (3, 4)
    assert late.at(2305) == (3, 0), "a late edge leaves the seconds, the wrap has counted them"
    assert late.at(2306) == (3, 1)
    for clock in (early, late):
        assert clock.status(2400)["spurious"] == 0


def test_fewer_missing_seconds_than_relock_keep_lock():
    clock = make([300, 1300, 4300, 5300])
    assert clock.status(4299)["locked"]
    assert clock.status(5400)["missing"] == RELOCK - 1
    assert clock.status(5400)["steps"] == 0


def test_relock_after_missing_seconds_with_stepped_pps():
    # Locked at 1300, edges stop after 2300, then return 400 cycles later in the second
    clock = make([300, 1300, 2300, 5700, 6700, 7700])
    assert clock.at(5319) == flywheel(5319, 1300, 2)
    status = clock.status(5300 + WINDOW + 1)
    assert status["missing"] == RELOCK
    assert not status["locked"], "the timebase falls back to first lock"
    assert clock.at(5700) == flywheel(5700, 1300, 2), "the flywheel runs while unlocked"
    assert not clock.status(6699)["locked"]

    assert clock.at(6699) == (7, 399)
    assert clock.at(6700) == (8, 0)
    status = clock.status(6700)
    assert status["locked"]
    assert status["steps"] == 1
    assert clock.at(7700) == (9, 0)
    assert clock.status(8000)["spurious"] == 0


def test_block_timestamp_is_the_count_at_block_start():
    clock = make([300, 1300, 2300, 3300])
    for samples in (16, 64):
        for block in range(4):
            assert tuple(clock.block_timestamp(block, samples)) == clock.at(256 * samples * block)


def test_pps_seen_cycle():
    # Driven 5 ns after the reference edge, sampled by the next dp_clk edge, seen three cycles later
    origin = timing.grid_origin(10)
    for edge in (origin + 1, origin + 250, origin + 25_000_000):
        assert timing.pps_seen_cycle(edge, origin) == 4 * (edge - origin) + 1 + 3
