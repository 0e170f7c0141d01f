"""Square table parity in the model: the stored words, the checks, the record mark, IRQ_STATUS
bit 8 and the counters_parity case."""

import json
import os
import re

import numpy as np

import pytest

from support import CASES, ROOT  # noqa: F401  (ROOT puts the model on the path)

from model import counters, run, timing


def fixed(length):
    return lambda cycle: length


def epoch(samples, failures, length=6, end_blocks=40, reset=None, kept=None):
    end = counters.round_start(end_blocks, samples)
    return counters.Epoch(samples, kept or counters.Kept(), [], fixed(length), end, reset,
                          None, failures)


def marks(found):
    return [(kept.record.first, kept.record.parity) for _, kept in found.closes]


# Stored words and checks

def test_every_word_holds_odd_parity():
    for word in range(counters.SQUARE_WORDS):
        stored = counters.stored_square(word)
        assert stored & counters.SQUARE_MASK == word * word
        assert stored >> 23 == 0
        assert bin(stored).count("1") % 2 == 1
        assert not counters.parity_fails(stored)
    # The word of 0, which -2048 also reads, stores a 1 in bit 22
    assert counters.stored_square(0) == 1 << 22


def test_an_even_number_of_flips_passes_the_check():
    stored = counters.stored_square(1000)
    assert counters.parity_fails(stored ^ 1 << 20)
    assert not counters.parity_fails(stored ^ (1 << 20 | 1 << 3))
    assert counters.parity_fails(stored ^ 1 << 22)
    # Bits 26 to 23 are not checked
    assert not counters.parity_fails(stored ^ 1 << 24)
    assert counters.parity_fails(0)


def test_flip_of_bit_20_of_the_square_of_1000():
    """1,000,000 is 0xF4240, so the flip adds 2**20 to each sample of magnitude 1,000."""
    assert 1000 * 1000 == 0xF4240
    flipped = {1000: 1 << 20}
    packet = [(1000, 0), (0, -1000), (999, 1)] + [(0, 0)] * 13
    clean = counters.packet_power(packet, 16, {})
    assert clean == (2 * 1000 ** 2 + 999 ** 2 + 1) // 16
    assert counters.packet_power(packet, 16, flipped) == (2 * (1000 ** 2 + 2 ** 20) + 999 ** 2 + 1) // 16
    assert counters.failing_samples(packet, flipped) == [0]


def test_a_word_read_through_q_alone_is_not_checked():
    """The specification's carrier at (300, 1000): 2,138,576 instead of 1,090,000 a sample, and
    no check fails."""
    packet = [(300, 1000)] * 16
    flipped = {1000: 1 << 20}
    assert counters.packet_power(packet, 16, {}) == 1090000
    assert counters.packet_power(packet, 16, flipped) == 2138576
    assert counters.failing_samples(packet, flipped) == []


def test_minus_2048_reads_word_0_but_is_squared_beside_the_table():
    packet = [(-2048, -2048)] + [(0, 1)] * 15
    flipped = {0: 1 << 5}
    assert counters.packet_power(packet, 16, flipped) == (2 * 2048 ** 2 + 15 * ((1 << 5) + 1)) // 16
    assert counters.failing_samples(packet, flipped) == list(range(16))
    assert counters.failing_samples([(2047, 0)], flipped) == []


# Record mark and the cycle in which a failure is seen

def failing_at(samples, cycles):
    """failures(round) that gives the seen cycles among `cycles` that belong to each round."""
    def failures(block):
        low = counters.round_start(block, samples)
        high = counters.round_start(block + 1, samples)
        return [cycle for cycle in cycles if low <= cycle < high]
    return failures


@pytest.mark.parametrize("samples", (16, 64))
def test_a_failure_marks_the_first_close_at_or_after_it(samples):
    close = counters.close_cycle(5, samples)
    at = epoch(samples, failing_at(samples, [close]))
    after = epoch(samples, failing_at(samples, [close + 1]))
    assert marks(at)[:3] == [(0, True), (6, False), (12, False)]
    assert marks(after)[:3] == [(0, False), (6, True), (12, False)]
    assert at.closes[0][1].record.words()[3] == counters.PARITY_MARK


def test_a_failure_of_the_next_rounds_first_packet_marks_the_closing_period_at_64():
    """At 64 samples C(b) is R(b+1) + 11, so a failing sample read at R(b+1) with K up to 11
    is seen before the close of the period that ends with round b."""
    seen = counters.sample_cycle(6, 0, 0, 0, 64) + counters.K
    assert seen <= counters.close_cycle(5, 64)
    found = epoch(64, failing_at(64, [seen]))
    assert marks(found)[:2] == [(0, True), (6, False)]


def test_the_mark_waits_over_a_datapath_reset_and_a_failure_in_the_reset_is_lost():
    samples = 16
    reset = counters.round_start(9, samples) + 1000
    before = epoch(samples, failing_at(samples, [reset - 500]), reset=(reset, reset + 10))
    assert marks(before) == [(0, False)]
    assert before.end.waiting.parity is True
    after = epoch(samples, failing_at(samples, []), kept=before.end)
    assert marks(after)[0] == (0, True)
    assert after.closes[0][1].record.words()[3] == counters.PARITY_MARK | 1 << 17 | 4

    lost = epoch(samples, failing_at(samples, [reset + 13]), reset=(reset, reset + 10))
    assert lost.seen == [] and lost.end.waiting.parity is False
    with pytest.raises(counters.CounterError, match="meets a failing square table check"):
        epoch(samples, failing_at(samples, [reset + 5]), reset=(reset, reset + 10))


def test_a_mark_that_reads_past_the_case_could_reach_is_not_known():
    samples = 16

    def failures(block):
        return None if block >= 11 else []

    found = epoch(samples, failures)
    assert marks(found)[0] == (0, False)
    assert found.closes[1][1].record.parity is None
    with pytest.raises(counters.CounterError, match="parity mark of period 2"):
        found.closes[1][1].record.words()


# IRQ_STATUS bit 8

def test_bit_8_reads_and_changes():
    sets, clears = [1000, 1020, 5000], [3000]
    assert run.sticky_changes(sets, clears) == [(1000, True), (3000, False), (5000, True)]
    assert run.sticky_bit(sets, clears, 1100, 1200, "read") is True
    assert run.sticky_bit(sets, clears, 3100, 4000, "read") is False
    with pytest.raises(run.CaseError, match="bit 8 at 3000"):
        run.sticky_bit(sets, clears, 2900, 2990, "read")
    with pytest.raises(run.CaseError, match="bit 8 at 1000"):
        run.sticky_bit(sets, clears, 1030, 1200, "read")
    # A failure in the cycle of the clearing write keeps the bit set
    assert run.sticky_changes([1000, 3000], [3000]) == [(1000, True)]


# The counters_parity case

def generate(spec, samples, tmp_path):
    path = tmp_path / "case.json"
    path.write_text(json.dumps(spec))
    case, _ = run.generate(str(path), tmp_path / "out", samples)
    return case


def parity_spec():
    return json.loads(open(os.path.join(CASES, "counters_parity.json")).read())


def record_reads(case):
    return [(timing.edge_ns(edge), words[0][0], words[3][0]) for edge, code, address, _, words
            in sorted(case.events, key=lambda event: event[0])
            if code == run.SPI_BURST_READ and address == counters.RECORD_BASE and len(words) == 4]


def parity_reads(case):
    return [value >> 8 & 1 for _, code, address, value, mask in
            sorted(case.events, key=lambda event: event[0])
            if code == run.SPI_READ and address == 0x0004 and mask == counters.PARITY_IRQ_BIT]


@pytest.mark.parametrize("samples", (16, 64))
def test_parity_case_marks_and_bit_8(samples, tmp_path):
    case = generate(parity_spec(), samples, tmp_path)
    flips = {flip["word"]: flip for flip in case.square_flips}
    assert flips[345]["read"]["i"] == 0 and flips[345]["read"]["q"] > 0
    assert flips[832]["failing"] > 0

    reads = record_reads(case)
    assert [period for _, period, _ in reads] == [1, 2, 3, 4, 5, 6]
    assert [discard >> 18 & 1 for _, _, discard in reads] == [0, 0, 0, 0, 1, 1]
    flip_ns = flips[832]["ns"]
    assert reads[3][0] > flip_ns, "the record read before the mark comes after the flip"
    assert parity_reads(case) == [0, 0, 1, 0, 1]
    pins = [event for event in case.events if event[1] == run.IRQ_PIN]
    assert len(pins) == 6


@pytest.mark.parametrize("samples", (16, 64))
def test_parity_case_power_takes_the_flipped_square(samples, tmp_path):
    """The tone entry of every period after the |Q| flip holds 2**20 more for each sample of
    |Q| 345 and, after the |I| flip, for each sample of |I| 832, before the floor."""
    case = generate(parity_spec(), samples, tmp_path)
    result = case.channelize(case.adc_samples())
    start = case.changes[-1]["block"]
    tone = case.round_counts(result, start + 30)[0][0]
    y = result["y"][start + 30, :, 5, 18].astype(np.int64)
    hits = int(np.sum(np.abs(y[:, 1]) == 345) + np.sum(np.abs(y[:, 0]) == 832))
    assert hits > 0
    assert tone == (int(np.sum(y * y)) + hits * 2 ** 20) // samples
    changed = [block for block in range(start, case.blocks)
               if case.round_counts(result, block)[0][0] != int(np.sum(
                   result["y"][block, :, 5, 18].astype(np.int64) ** 2)) // samples]
    flip_round = min((flip["ns"] - timing.edge_ns(case.origin)) // timing.DP_PERIOD_NS
                     for flip in case.square_flips)
    assert changed and counters.round_start(changed[0], samples) > flip_round


# Refusals

def with_flip(step, index=6):
    spec = parity_spec()
    spec["config"][index] = {"square_flip": step}
    return spec


def test_a_flip_inside_a_packets_reads_is_refused(tmp_path):
    # Cycle 10 of round 20 is inside the reads of link 0 slot 0
    cycle = counters.round_start(20, 16) + 10
    with pytest.raises(run.CaseError, match="inside the reads of link 0 slot 0 of round 20"):
        generate(with_flip({"word": 345, "bits": [20], "through": "q", "cycle": cycle}), 16,
                 tmp_path)


def test_a_flip_never_read_through_i_is_refused(tmp_path):
    with pytest.raises(run.CaseError, match=re.escape("never read through |I|")):
        generate(with_flip({"word": 345, "bits": [20]}), 16, tmp_path)
    # Read through |I|, but two flips in the word pass every check
    with pytest.raises(run.CaseError, match=re.escape("never read through |I|")):
        generate(with_flip({"word": 832, "bits": [3, 20]}, 10), 16, tmp_path)


def test_a_q_flip_read_through_i_is_refused(tmp_path):
    with pytest.raises(run.CaseError, match=re.escape("must be read through |Q| alone")):
        generate(with_flip({"word": 832, "bits": [20], "through": "q"}), 16, tmp_path)


@pytest.mark.parametrize("bits", ([23], [], [5, 5]))
def test_bits_that_no_check_covers_are_refused(bits, tmp_path):
    with pytest.raises(run.CaseError, match="distinct bits 0 to 22"):
        generate(with_flip({"word": 345, "bits": bits, "through": "q"}), 16, tmp_path)


def test_a_flip_beside_a_board_reset_is_not_modelled(tmp_path):
    spec = parity_spec()
    spec["events"] = [{"type": "reset", "block": 30, "at": 100}]
    with pytest.raises(NotImplementedError, match="square table flip beside a board reset"):
        generate(spec, 16, tmp_path)
