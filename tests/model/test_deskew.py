"""Pair leads, data drift and link training in the case files, read back from the verification document."""

import copy
import json
import math
import os

import pytest

import case_files
import link_format
from support import CASES, run_module

SPI_WRITE, SPI_READ, BOARD_RESET, DESKEW_MODE, PAIR_LEAD = 1, 2, 6, 10, 11
IRQ_STATUS = 0x04
DESKEW_CONTROL = 0x28
DESKEW_STATUS = (0x2A, 0x2B)
TRAINED, FAILED = 2, 3
RESULT_MASK = 0x1FF03
SAMPLES = 16
BLOCK_CYCLES = 256 * SAMPLES
DRIFT_PERIOD = 131072
TAP_PS = 25
TOLERANCE = 2

BASE = {
    "name": "deskew_base",
    "samples": SAMPLES,
    "reset_edge": 10,
    "sources": [{"noise": 3.0, "seed": 5}],
    "config": [{"write": "GAIN", "value": 64},
               {"change": {"id": 2, "arm": "next", "schedule": {"slices": [[1, 1], [2, 2]]}}}],
    "blocks": 14,
}


def generate(tmp_path, spec, name="case"):
    path = tmp_path / (name + ".json")
    path.write_text(json.dumps(spec))
    outdir = tmp_path / name
    result = run_module("model.run", str(path), str(outdir), "--samples", str(SAMPLES))
    return result, str(outdir)


def generated(tmp_path, spec, name="case"):
    result, outdir = generate(tmp_path, spec, name)
    assert result.returncode == 0, result.stdout
    return case_files.check_case(outdir)


def refused(tmp_path, spec, message):
    result, _ = generate(tmp_path, spec)
    assert result.returncode != 0, "the model accepted a case it cannot predict"
    assert message in result.stdout, result.stdout


def with_leads(link0=None, link1=None, **keys):
    spec = copy.deepcopy(BASE)
    spec["skew_ps"] = [link0 or [1600] * 9, link1 or [1600] * 9]
    spec.update(keys)
    return spec


def spi_end_ns(edge, code):
    bits = 8 + 16 + 32 + (8 if code == SPI_READ else 0)
    return 40 * edge + 10 + 25 + 50 * (bits - 1) + 25 + 25


def arrival_cycles(origin, edge):
    """Grid cycles within which an SPI write that starts at `edge` reaches the datapath."""
    last_rise = 40 * edge + 10 + 25 + 50 * 55
    return (last_rise - 40 * origin) // 10, (spi_end_ns(edge, SPI_WRITE) + 2000 - 40 * origin) // 10


def zero_flags(found, link):
    slots = 2 * SAMPLES
    packets = found["links"][link]
    return [packets[block * slots]["zero"][link] for block in range(len(packets) // slots)]


def flagged_blocks(found, link):
    return [block for block, flag in enumerate(zero_flags(found, link)) if flag]


def drift_ps(link, sample, amplitude):
    """Data drift of a link against its clock: a triangle of 131,072 samples, rising first on link 0."""
    quarter = DRIFT_PERIOD // 4
    phase = sample % DRIFT_PERIOD
    shape = phase if phase < quarter else 2 * quarter - phase if phase < 3 * quarter else phase - DRIFT_PERIOD
    value = math.trunc(amplitude * shape / quarter)
    return value if link == 0 else -value


def deskew_events(found):
    return [event for event in found["events"]
            if event[1] in (DESKEW_MODE, PAIR_LEAD)
            or (event[1] in (SPI_WRITE, SPI_READ) and event[2] in (DESKEW_CONTROL,) + DESKEW_STATUS)]


# Files

def test_leads_and_drift_in_meta(tmp_path):
    link0 = [1000, 1100, 1200, 1300, 1400, 1500, 1700, 1800, 1650]
    link1 = [2000, 1900, 1800, 1700, 1500, 1400, 1300, 1200, 1550]
    meta = generated(tmp_path, with_leads(link0, link1, data_drift_ps=[250, 125]))["meta"]
    assert [meta["skew_ps0_%d" % pair] for pair in range(9)] == link0
    assert [meta["skew_ps1_%d" % pair] for pair in range(9)] == link1
    assert (meta["data_drift_ps0"], meta["data_drift_ps1"]) == (250, 125)


def test_leads_default_to_nominal(tmp_path):
    meta = generated(tmp_path, copy.deepcopy(BASE))["meta"]
    assert all(meta["skew_ps%d_%d" % (link, pair)] == 1600 for link in (0, 1) for pair in range(9))
    assert (meta["data_drift_ps0"], meta["data_drift_ps1"]) == (0, 0)


@pytest.mark.parametrize("keys, message", [
    ({"skew_ps": [[1600] * 8, [1600] * 9]}, "nine leads"),
    ({"data_drift_ps": [100]}, "data_drift_ps"),
    ({"deskew_after_reset": False}, "unknown case keys"),
])
def test_malformed_keys_refused(tmp_path, keys, message):
    spec = copy.deepcopy(BASE)
    spec.update(keys)
    refused(tmp_path, spec, message)


def test_skew_event_written_as_code_11(tmp_path):
    spec = with_leads()
    spec["events"] = [{"type": "skew", "link": 1, "pair": 8, "block": 9, "at": 7, "ps": 1900}]
    found = generated(tmp_path, spec)
    origin = found["meta"]["grid_origin"]
    leads = [event for event in found["events"] if event[1] == PAIR_LEAD]
    assert leads == [(origin + 64 * SAMPLES * 9 + 7, PAIR_LEAD, 1, 8, 1900)]


# Training after a board reset

def test_both_links_trained_after_reset(tmp_path):
    found = generated(tmp_path, with_leads())
    events = deskew_events(found)
    reset = [event[0] for event in found["events"] if event[1] == BOARD_RESET][0]
    assert all(event[0] > reset for event in events)

    # deskew mode on, train request with both holds kept, result, data mode, release
    steps = [(code, a, b if code != SPI_READ else (b, c)) for _, code, a, b, c in events]
    assert steps == [
        (DESKEW_MODE, 0, 1), (DESKEW_MODE, 1, 1),
        (SPI_WRITE, DESKEW_CONTROL, 0x33),
        (SPI_READ, DESKEW_STATUS[0], (TRAINED, RESULT_MASK)),
        (SPI_READ, DESKEW_STATUS[1], (TRAINED, RESULT_MASK)),
        (DESKEW_MODE, 0, 0), (DESKEW_MODE, 1, 0),
        (SPI_WRITE, DESKEW_CONTROL, 0x00)]
    train, release = events[2][0], events[-1][0]
    assert events[5][0] >= spi_end_ns(events[4][0], SPI_READ) / 40, "data mode before the result"
    assert release >= events[5][0]
    assert train < release


def test_links_join_at_the_block_after_release(tmp_path):
    found = generated(tmp_path, with_leads())
    origin = found["meta"]["grid_origin"]
    release = [event for event in found["events"]
               if event[1] == SPI_WRITE and event[2] == DESKEW_CONTROL][-1]
    low, high = arrival_cycles(origin, release[0])
    join = -(-high // BLOCK_CYCLES)
    assert join == -(-low // BLOCK_CYCLES), "the release may meet a block boundary"
    # The join block still holds zeros in its filter history, and the next one is clean.
    for link in (0, 1):
        assert flagged_blocks(found, link) == list(range(join + 1))


def test_no_training_without_auto(tmp_path):
    found = generated(tmp_path, with_leads(deskew_auto=False))
    assert deskew_events(found) == []
    for link in (0, 1):
        assert all(zero_flags(found, link))


def test_pair_outside_range_fails_training(tmp_path):
    link0 = [1600] * 9
    link0[5] = 3100
    found = generated(tmp_path, with_leads(link0))
    reads = {event[2]: (event[3], event[4]) for event in found["events"]
             if event[1] == SPI_READ and event[2] in DESKEW_STATUS}
    assert reads[DESKEW_STATUS[0]] == (FAILED | 1 << (8 + 5), RESULT_MASK)
    assert reads[DESKEW_STATUS[1]] == (TRAINED, RESULT_MASK)
    assert all(zero_flags(found, 0)), "a failed link joined"
    assert not zero_flags(found, 1)[-1]


@pytest.mark.parametrize("lead, fails", [(350, True), (425, False), (2750, False), (2825, True)])
def test_range_ends(tmp_path, lead, fails):
    link1 = [1600] * 9
    link1[2] = lead
    found = generated(tmp_path, with_leads(None, link1))
    status = [event for event in found["events"] if event[1] == SPI_READ and event[2] == DESKEW_STATUS[1]]
    expected = FAILED | 1 << 10 if fails else TRAINED
    assert status[0][3:] == (expected, RESULT_MASK)


@pytest.mark.parametrize("lead", [2790, 390])
def test_lead_at_range_end_refused(tmp_path, lead):
    link0 = [1600] * 9
    link0[4] = lead
    refused(tmp_path, with_leads(link0), "too close")


def test_frame_pair_outside_range_refused(tmp_path):
    link1 = [1600] * 9
    link1[8] = 2900
    refused(tmp_path, with_leads(None, link1), "frame pair")


def test_drift_counts_in_training(tmp_path):
    # 2,700 ps is inside the range, but the drift of link 0 adds more than 50 ps by the training.
    link0 = [1600] * 9
    link0[3] = 2700
    refused(tmp_path, with_leads(link0, data_drift_ps=[500, 0]), "too close")
    generated(tmp_path, with_leads(link0, data_drift_ps=[0, 500]), "other_link")


def test_lead_change_past_the_eye_refused(tmp_path):
    spec = with_leads()
    spec["events"] = [{"type": "skew", "link": 0, "pair": 6, "block": 9, "at": 0, "ps": 2900}]
    refused(tmp_path, spec, "not predicted")
    spec["events"][0]["ps"] = 2500
    generated(tmp_path, spec, "inside")


# Training in mid-traffic

def retrain_spec():
    spec = with_leads()
    spec["config"] = spec["config"] + [{"deskew": {"link": 1, "train": True}, "block": 9, "at": 300}]
    spec["blocks"] = 20
    return spec


def test_retrain_leaves_and_rejoins_at_block_boundaries(tmp_path):
    found = generated(tmp_path, retrain_spec())
    origin, lag = found["meta"]["grid_origin"], found["meta"]["rx_lag1"]
    writes = [event for event in found["events"] if event[1] == SPI_WRITE and event[2] == DESKEW_CONTROL]
    hold, train, release = writes[-3:]
    assert (hold[3], train[3], release[3]) == (0x02, 0x22, 0x00)

    low, high = arrival_cycles(origin, hold[0])
    leave = -(-high // BLOCK_CYCLES)
    assert leave == -(-low // BLOCK_CYCLES)
    low, high = arrival_cycles(origin, release[0])
    join = -(-high // BLOCK_CYCLES)
    assert join == -(-low // BLOCK_CYCLES)

    first = flagged_blocks(found, 0)[-1] + 1
    assert flagged_blocks(found, 1) == list(range(first)) + list(range(leave, join + 1))
    assert zero_flags(found, 0)[first:] == [False] * (len(zero_flags(found, 0)) - first)

    # The ADC is in deskew mode only while link 1 is out, and only link 1's.
    modes = [event for event in found["events"] if event[1] == DESKEW_MODE and event[0] > hold[0]]
    assert [(event[2], event[3]) for event in modes] == [(1, 1), (1, 0)]
    assert modes[0][0] >= origin + 64 * SAMPLES * leave - lag
    assert modes[1][0] <= release[0]


def test_retrain_reads_trained(tmp_path):
    found = generated(tmp_path, retrain_spec())
    status = [event for event in found["events"] if event[1] == SPI_READ and event[2] == DESKEW_STATUS[1]]
    assert [event[3:] for event in status] == [(TRAINED, RESULT_MASK)] * 2


# Taps read back

def test_tap_reads_accept_lead_over_tap_step(tmp_path):
    with open(os.path.join(CASES, "deskew_spread.json")) as handle:
        spec = json.load(handle)
    found = generated(tmp_path, spec, "spread")
    trained = {event[2] - DESKEW_STATUS[0]: event[0] for event in found["events"]
               if event[1] == SPI_READ and event[2] in DESKEW_STATUS}
    reads = [event for event in found["events"] if event[1] == SPI_READ and 0x60 <= event[2] < 0x80]
    assert len(reads) >= 4
    for edge, _, address, expected, mask in reads:
        link, pair = divmod(address - 0x60, 16)
        amplitude = spec["data_drift_ps"][link]
        # Every tap from the one trained to the one that the lead asks for now is accepted.
        then = (spec["skew_ps"][link][pair] + drift_ps(link, trained[link], amplitude)) / TAP_PS
        now = (spec["skew_ps"][link][pair] + drift_ps(link, edge, amplitude)) / TAP_PS
        for tap in range(math.ceil(min(then, now) - 1), math.floor(max(then, now) + TOLERANCE) + 1):
            assert tap & mask == expected, "tap %d of link %d pair %d refused" % (tap, link, pair)
        accepted = (~mask & 0x7F) + 1
        assert accepted <= 16, "a read that accepts %d taps" % accepted


def test_model_drift_follows_the_triangle():
    from model import timing
    for link in (0, 1):
        for sample in (0, 1000, 32768, 50000, 65536, 98304, 131071, 131072 + 32768):
            assert timing.data_drift_ps(link, sample, 400) == drift_ps(link, sample, 400), (link, sample)
    assert drift_ps(0, 32768, 400) == 400 and drift_ps(1, 32768, 400) == -400


def test_case_ending_before_a_rejoin_refused(tmp_path):
    spec = retrain_spec()
    spec["blocks"] = 14
    refused(tmp_path, spec, "rejoins after the case ends")


def test_reset_before_the_join_leaves_the_epoch_flagged(tmp_path):
    spec = with_leads()
    spec["blocks"] = 10
    spec["events"] = [{"type": "reset", "block": 8, "at": 505}]
    result, outdir = generate(tmp_path, spec)
    assert result.returncode == 0, result.stdout
    for link in (0, 1):
        words = case_files.lines_of(os.path.join(outdir, "link%d.pkt" % link))
        packets = [link_format.decode([int(word, 16) for word in words[start:start + 128]], SAMPLES)
                   for start in range(0, len(words), 128)]
        restart = next(index for index in range(1, len(packets))
                       if packets[index]["sequence"] < packets[index - 1]["sequence"])
        assert restart >= 8 * 2 * SAMPLES - 2 * SAMPLES
        assert all(fields["zero"][link] for fields in packets[:restart]), \
            "link %d joined before its training could end" % link
        assert not packets[-1]["zero"][link], "link %d never joined after the second reset" % link
