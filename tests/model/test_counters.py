"""Router counters in the model: the specification's worked examples and the counter cases."""

import os

import numpy as np

import pytest

from support import CASES, ROOT  # noqa: F401  (ROOT puts the model on the path)

from model import counters, run, timing

BLOCK_CYCLES = {16: 4096, 64: 16384}


def fixed(length):
    return lambda cycle: length


def epoch(samples, switches=(), length=8, end_blocks=200, reset=None, counts=None, kept=None):
    end = counters.round_start(end_blocks, samples)
    return counters.Epoch(samples, kept or counters.Kept(), list(switches),
                          length if callable(length) else fixed(length), end, reset, counts)


def record_of(found, first):
    return next(kept.record for _, kept in found.closes if kept.record.first == first)


# Counts and fields

def test_power_is_floored_once_per_packet():
    """Two packets whose squares sum to 105 at 16 samples add 6 and 6, so the entry reads 12."""
    packet = [(10, 2), (1, 0)] + [(0, 0)] * 14
    assert counters.packet_counts(packet, [False] * 16, 16) == (6, 0)
    found = epoch(16, length=2, counts=lambda block: {5: counters.packet_counts(packet, [False] * 16, 16)})
    kept = found.closes[0][1]
    assert kept.entries[5] == (12, 0, 2)
    assert kept.word(counters.ENTRY_BASE + 10, 16) == 12
    assert kept.word(counters.ENTRY_BASE + 11, 16) == 2 << 21


def test_full_scale_packet():
    for samples in (16, 64):
        packet = [(-2048, -2048)] * samples
        assert counters.packet_counts(packet, [True] * samples, samples) == (1 << 23, samples)


def test_longest_period_at_full_scale_does_not_wrap():
    words = counters.longest_period_words(64)
    power = words[0] | (words[1] & 3) << 32
    assert power == 2047 << 23
    assert words[1] >> 4 & 0x1FFFF == 2047 * 64
    assert words[1] >> 21 == 2047


@pytest.mark.parametrize("counts, field", [
    ((2048 << 23, 2047 * 64, 2047), "power 17179869184"),
    ((2047 << 23, 2048 * 64, 2047), "clipped samples 131072"),
    ((2047 << 23, 2047 * 64, 2048), "data packets 2048"),
])
def test_a_count_past_its_field_is_refused(counts, field):
    """One block more than the longest period at full scale overflows each field."""
    with pytest.raises(counters.CounterError, match=field):
        counters.entry_words(counts)


def test_entries_without_a_slot_and_before_the_first_close_read_zero():
    kept = counters.Kept()
    assert all(kept.word(address, 64) == 0 for address in
               list(range(0x35, 0x39)) + list(range(counters.ENTRY_BASE, counters.ENTRY_BASE + 512)))
    found = epoch(16, length=1, counts=lambda block: {32: (99, 1), 31: (7, 0), 160: (5, 0)})
    closed = found.closes[0][1]
    assert closed.word(counters.ENTRY_BASE + 2 * 31, 16) == 7
    assert closed.word(counters.ENTRY_BASE + 2 * 32, 16) == 0
    assert closed.word(counters.ENTRY_BASE + 2 * 160, 16) == 0


def test_the_period_number_wraps_and_its_entries_still_read():
    kept = counters.Kept()
    kept.record.period = 0xFFFF
    kept.closed = True
    found = epoch(16, length=1, kept=kept, counts=lambda block: {0: (3, 0)})
    closed = found.closes[0][1]
    assert closed.word(counters.RECORD_BASE, 16) == 0
    assert closed.word(counters.ENTRY_BASE, 16) == 3


# Timing

def test_close_cycle_against_the_next_round():
    for samples, offset in ((64, counters.D), (16, counters.D - 96)):
        for block in (0, 7, 100):
            assert counters.close_cycle(block, samples) == counters.round_start(block + 1, samples) + offset
    # With D at its intended value, the specification's R(b+1) + 11 and R(b+1) - 85
    if counters.D == 11:
        assert counters.close_cycle(3, 64) - counters.round_start(4, 64) == 11
        assert counters.close_cycle(3, 16) - counters.round_start(4, 16) == -85


def test_close_follows_the_last_update():
    for samples in (16, 64):
        last = counters.update_cycle(5, 1, 2 * samples - 1, samples)
        assert counters.close_cycle(5, samples) == last + 1
        assert counters.update_cycle(6, 0, 0, samples) > counters.close_cycle(5, samples)


def test_irq_bit_rounds_up_to_a_ctl_clk_edge():
    for close in (1000, 1001):
        cycle = counters.irq_cycle(close)
        assert cycle % 2 == 0 and close + counters.E <= cycle <= close + counters.E + 1


def test_shortest_period_holds_a_whole_read():
    """The interface's derivation: 835.8 us and 223.2 us, so 6 blocks at both sizes."""
    assert counters.whole_read_ns(64) == 835800
    assert counters.whole_read_ns(16) == 223200
    assert counters.shortest_period(64) == 6
    assert counters.shortest_period(16) == 6


# Periods and discards

def test_discard_example_switch_one_block_after_a_close():
    """COUNT_BLOCKS 8 at 16 samples: 100 to 107 close, the switch at 109 discards 108."""
    found = epoch(16, switches=[(100, 7), (109, 9)], end_blocks=130)
    assert record_of(found, 100).blocks == 8
    record = record_of(found, 109)
    assert (record.blocks, record.ident, record.discarded, record.switch, record.reset) == \
        (8, 9, 1, True, False)


def test_discard_example_switch_at_a_period_start():
    found = epoch(16, switches=[(100, 7), (108, 9)], end_blocks=130)
    record = record_of(found, 108)
    assert (record.discarded, record.switch, record.reset) == (0, False, False)


def test_discard_example_with_a_datapath_reset():
    """After the switch at 109, a reset in round 111 discards 109 to 111 as well, and the
    first period of the new grid gives 4 discarded blocks and both flags."""
    reset = counters.round_start(111, 16) + 1000
    before = epoch(16, switches=[(100, 7), (109, 9)], reset=(reset, reset + 10), end_blocks=400)
    assert before.end.record.first == 100
    after = epoch(16, kept=before.end, end_blocks=20)
    record = record_of(after, 0)
    assert (record.first, record.blocks, record.ident, record.discarded, record.switch,
            record.reset) == (0, 8, 0, 4, True, True)
    assert record.words()[3] == 4 | 1 << 16 | 1 << 17


def test_reset_after_the_last_round_began_discards_the_period_at_64():
    """At 64 samples the close comes 11 cycles into the next round, so a reset between the
    two discards the period and both rounds."""
    close = counters.close_cycle(7, 64)
    reset = close - 6
    assert reset > counters.round_start(8, 64)
    found = epoch(64, reset=(reset, reset + 2), end_blocks=400)
    assert found.closes == []
    assert found.end.waiting.discarded == 9 and found.end.waiting.reset


def test_a_reset_on_a_close_is_not_decided():
    close = counters.close_cycle(7, 64)
    with pytest.raises(counters.CounterError, match="meets the close"):
        epoch(64, reset=(close - 1, close + 5), end_blocks=400)


def test_count_blocks_takes_effect_when_the_running_period_ends():
    # Lowered to 6 in the middle of the first period, and raised to 11 in the middle of the third
    lower = counters.round_start(3, 16)
    higher = counters.round_start(20, 16)

    def length(cycle):
        return 8 if cycle < lower else 6 if cycle < higher else 11

    found = epoch(16, length=length, end_blocks=60)
    assert [(kept.record.first, kept.record.blocks) for _, kept in found.closes][:5] == \
        [(0, 8), (8, 6), (14, 6), (20, 11), (31, 11)]


def test_update_and_close_order_within_a_period():
    """Each close sits between the last update of its period and the first of the next."""
    found = epoch(64, length=3, end_blocks=20)
    for close, kept in found.closes:
        last = kept.record.first + kept.record.blocks - 1
        assert counters.update_cycle(last, 1, 127, 64) < close < counters.update_cycle(last + 1, 0, 0, 64)


# The counter cases

def case_events(name, samples, tmp_path):
    case, _ = run.generate(os.path.join(CASES, name + ".json"), tmp_path, samples)
    return case


def record_reads(case):
    """(edge, period, first, record, discard) of every whole record burst the case reads."""
    found = []
    for edge, code, address, _, words in case.events:
        if code == run.SPI_BURST_READ and address == counters.RECORD_BASE and len(words) == 4:
            found.append((edge,) + tuple(value for value, _ in words))
    return found


@pytest.mark.parametrize("samples", (16, 64))
def test_switch_case_reads_across_the_switch(samples, tmp_path):
    case = case_events("counters_switch", samples, tmp_path)
    switch = case.changes[-1]["block"]
    switch_ns = timing.edge_ns(case.origin) + timing.DP_PERIOD_NS * counters.round_start(switch, samples)
    reads = record_reads(case)
    ends = [edge for edge, code, address, _, words in case.events
            if code == run.SPI_BURST_READ and address == counters.RECORD_BASE and len(words) == 1]
    crossing = [(start, end) for (start, *_), end in zip(reads, ends)
                if timing.edge_ns(start) < switch_ns < timing.edge_ns(end)]
    assert len(crossing) == 1, "no read of the closed period runs across the second switch"
    after = [read for read in reads if timing.edge_ns(read[0]) > switch_ns]
    assert after and after[-1][4] == 1 | 1 << 16 and after[-1][2] == switch
    assert after[-1][3] >> 16 == case.changes[-1]["id"]


def test_reset_case_first_record_after_the_reset(tmp_path):
    case = case_events("counters_reset", 16, tmp_path)
    refused = [words for _, code, address, _, words in case.events
               if code == run.SPI_BURST_READ and address == counters.RECORD_BASE and len(words) == 4
               and words[0][0] == timing.BRIDGE_REFUSAL_VALUE]
    assert refused, "no record read is refused during the datapath reset"
    # The switch's discards went into the record before the reset, so this one gives the six
    # rounds that the reset discarded and its flag alone.
    reads = [read for read in record_reads(case) if read[1] != timing.BRIDGE_REFUSAL_VALUE]
    flagged = [read for read in reads if read[4] >> 17 & 1]
    assert flagged and flagged[0][4] == 6 | 1 << 17
    assert flagged[0][1] == reads[0][1] + 1


def test_events_case_reads_zero_before_the_first_close(tmp_path):
    case = case_events("counters_events", 16, tmp_path)
    first = next(index for index, event in enumerate(case.events)
                 if event[1] == run.SPI_BURST_READ and event[2] == counters.RECORD_BASE)
    words = [value for event in case.events[first:first + 3] for value, _ in event[4]]
    assert len(words) == 4 + 64 + 64 and not any(words)


def test_a_read_placed_across_a_close_is_refused(tmp_path):
    """A burst placed so that a word is taken in the cycle of a close cannot be predicted."""
    spec = {"name": "bad", "samples": 16, "sources": [], "blocks": 12, "deskew_auto": False,
            "config": [{"write": "COUNT_BLOCKS", "value": 1}]}
    case = run.Case(spec, 16)
    case.configure()
    close = counters.close_cycle(4, 16)
    take = timing.edge_ns(case.origin) + timing.DP_PERIOD_NS * close - 100
    start = timing.spi_start_for_take(take - take % timing.CTL_PERIOD_NS)
    edge = (start - timing.SPI_START_NS) // timing.REF_PERIOD_NS
    with pytest.raises(run.CaseError, match="holds the close"):
        case.step_burst_read(counters.RECORD_BASE, 1, None, 0xFFFFFFFF, {"at": edge})


def test_full_case_tones_and_clipping(tmp_path):
    """At GAIN 40 the two tones' entries stand 8 dB apart, as their input levels do, and far
    above every other entry. At GAIN 1023 every sample of both tone slices clips, and some
    reach full scale."""
    case = case_events("counters_full", 16, tmp_path)
    result = case.channelize(case.adc_samples())
    plan = case.changes[-1]["schedule"]
    where = {entry: 128 * link + slot for link in (0, 1) for slot, entry in enumerate(plan[link])
             if entry}
    tones = (where[(3, 9)], where[(12, 40)])
    start = case.changes[-1]["block"]
    power = {}
    for block in range(start, start + 6):
        for entry, (value, clipped) in case.round_counts(result, block).items():
            power[entry] = power.get(entry, 0) + value
            assert clipped == 0
    ratio = 10 * np.log10(power[tones[0]] / power[tones[1]])
    assert 7.5 < ratio < 8.5
    assert min(power[tone] for tone in tones) > 100 * max(value for entry, value in power.items()
                                                          if entry not in tones)

    loud = max(block for block, _ in case.gains)
    clipped = {entry: clipped for block in range(loud, case.blocks)
               for entry, (_, clipped) in case.round_counts(result, block).items() if clipped}
    assert sorted(clipped) == sorted(tones)
    assert result["sat"][loud:, :, 3, 9].all() and result["sat"][loud:, :, 12, 40].all()
    assert np.all(result["y"][loud:, :, 3, 9] == -2048, axis=-1).any()
