"""Taps written over SPI, train requests outside a held link and trainings cut by a clock stop."""

import copy
import filecmp
import os

from test_deskew import (BASE, DESKEW_CONTROL, DESKEW_STATUS, FAILED, RESULT_MASK, SAMPLES,
                         SPI_READ, SPI_WRITE, TRAINED, generate, generated, refused, with_leads,
                         zero_flags)

TRAINING = 1
ADC_STOP = 4
DESKEW_TAP = 0x60
OFFSET_MASK = 0xFF0000


def tap_value(offset):
    return (offset & 0xFF) << 16


def reads_of(found, address):
    return [event for event in found["events"] if event[1] == SPI_READ and event[2] == address]


def override_spec(extra=()):
    """Pair 4 of link 0 at 300 ps fails the training, and link 0 joins by override."""
    link0 = [1700] * 9
    link0[4] = 300
    spec = with_leads(link0, blocks=16)
    spec["config"] = spec["config"] + [
        {"write": "DESKEW_TAP[0][4]", "value": tap_value(-56), "block": 9, "at": 0},
        {"write": "DESKEW_CONTROL", "value": 0x100},
        {"read": "DESKEW_TAP[0][4]"},
    ] + list(extra)
    return spec


# Override

def test_override_joins_a_failed_link(tmp_path):
    found = generated(tmp_path, override_spec())
    status = reads_of(found, DESKEW_STATUS[0])
    assert status[0][3:] == (FAILED | 1 << (8 + 4), RESULT_MASK)
    release = [event for event in found["events"]
               if event[1] == SPI_WRITE and event[2] == DESKEW_CONTROL][-1]
    assert release[3] == 0x100
    flags = zero_flags(found, 0)
    assert flags[9] and not flags[-1], "link 0 did not join by override"


def test_override_read_carries_the_written_offset(tmp_path):
    found = generated(tmp_path, override_spec())
    edge, _, _, expected, mask = reads_of(found, DESKEW_TAP + 4)[-1]
    assert mask & OFFSET_MASK == OFFSET_MASK
    assert expected & OFFSET_MASK == tap_value(-56)
    # 1,700 ps less 56 taps is tap 12
    assert expected & mask & 0x7F <= 12 <= (expected & mask & 0x7F) + (~mask & 0x7F)


def test_frame_pair_and_missing_pairs_change_nothing(tmp_path):
    plain = override_spec()
    writes = override_spec([{"write": "DESKEW_TAP[0][8]", "value": tap_value(40), "block": 11,
                             "at": 0},
                            {"write": "0x0069", "value": tap_value(-100)}])
    generate(tmp_path, plain, "plain")
    result, _ = generate(tmp_path, writes, "writes")
    assert result.returncode == 0, result.stdout
    assert "ignored (the frame pair has no offset)" in result.stdout
    assert "ignored (no register)" in result.stdout
    for link in (0, 1):
        name = "link%d.pkt" % link
        assert filecmp.cmp(os.path.join(tmp_path, "plain", name),
                           os.path.join(tmp_path, "writes", name), shallow=False)


def test_offset_past_the_line_end_stops_at_tap_0(tmp_path):
    # Tap 0 is 300 ps from pair 4's lead, so its samples are still predicted.
    spec = override_spec([{"write": "DESKEW_TAP[0][4]", "value": tap_value(-70), "block": 11,
                           "at": 0},
                          {"wait": 100},
                          {"read": "DESKEW_TAP[0][4]"}])
    found = generated(tmp_path, spec)
    _, _, _, expected, mask = reads_of(found, DESKEW_TAP + 4)[-1]
    assert expected & OFFSET_MASK == tap_value(-70)
    assert expected & mask & 0x7F == 0


def test_offset_far_from_the_eye_refused(tmp_path):
    spec = override_spec([{"write": "DESKEW_TAP[0][2]", "value": tap_value(-60), "block": 11,
                           "at": 0}])
    refused(tmp_path, spec, "not predicted")


def test_offset_read_too_soon_refused(tmp_path):
    spec = override_spec([{"write": "DESKEW_TAP[0][2]", "value": tap_value(4), "block": 11,
                           "at": 0},
                          {"read": "DESKEW_TAP[0][2]"}])
    refused(tmp_path, spec, "before its offset write has settled")


# Requests outside a held link

def test_train_with_hold_zero_is_dropped(tmp_path):
    spec = with_leads()
    spec["config"] = spec["config"] + [{"write": "DESKEW_CONTROL", "value": 0x10, "block": 9,
                                        "at": 0},
                                       {"read": "DESKEW_STATUS[0]"}]
    result, outdir = generate(tmp_path, spec)
    assert result.returncode == 0, result.stdout
    assert "train request with hold 0" in result.stdout
    found = generated(tmp_path, spec, "again")
    assert reads_of(found, DESKEW_STATUS[0])[-1][3:] == (TRAINED, RESULT_MASK)
    assert not any(zero_flags(found, 0)[9:]), "a dropped request took link 0 out"


def test_hold_change_by_plain_write_refused(tmp_path):
    spec = with_leads()
    spec["config"] = spec["config"] + [{"write": "DESKEW_CONTROL", "value": 0x1, "block": 9,
                                        "at": 0}]
    refused(tmp_path, spec, "made by a deskew step")


def requests_spec(stop_at):
    """Link 1 trains in mid-traffic and its clock stops at `stop_at` edges into block 10."""
    spec = with_leads(blocks=25)
    spec["events"] = [{"type": "adc_stop", "link": 1, "block": 10, "at": stop_at, "edges": 1500}]
    spec["config"] = spec["config"] + [
        {"deskew": {"link": 1, "train": True, "wait": False}, "block": 9, "at": 300},
        {"read": "DESKEW_STATUS[1]", "block": 10, "at": stop_at + 400},
        {"deskew": {"link": 1, "train": True, "wait": False}},
        {"read": "DESKEW_STATUS[1]"},
        {"deskew": {"link": 1, "release": True}},
    ]
    return spec


def test_stop_in_the_data_sweep_fails_the_training(tmp_path):
    found = generated(tmp_path, requests_spec(4000))
    status = [event[3:] for event in reads_of(found, DESKEW_STATUS[1])]
    # after the board reset, after the stop, at once after the request made while stopped, result
    assert status == [(TRAINED, RESULT_MASK), (FAILED | 0xFF << 8, RESULT_MASK),
                      (TRAINING | 0xFF << 8, RESULT_MASK), (TRAINED, RESULT_MASK)]
    stop = [event[0] for event in found["events"] if event[1] == ADC_STOP][0]
    request = [event for event in found["events"]
               if event[1] == SPI_WRITE and event[2] == DESKEW_CONTROL and event[3] == 0x22][-1]
    assert stop < request[0] < stop + 1500, "the second request is not made with the clock stopped"
    flags = zero_flags(found, 1)
    assert flags[10] and not flags[-1]


def test_stop_in_the_frame_training_refused(tmp_path):
    refused(tmp_path, requests_spec(2500), "outside the data sweep")


def test_status_read_as_a_request_arrives_refused(tmp_path):
    spec = with_leads()
    spec["config"] = spec["config"] + [
        {"deskew": {"link": 1, "train": True, "wait": False}, "block": 9, "at": 300},
        {"read": "DESKEW_STATUS[1]", "block": 10, "at": 5250},
        {"deskew": {"link": 1, "release": True}}]
    spec["blocks"] = 20
    refused(tmp_path, spec, "meets the request or the result")


def test_release_without_a_training_refused(tmp_path):
    spec = copy.deepcopy(BASE)
    spec["config"] = spec["config"] + [{"deskew": {"link": 0, "release": True}, "block": 9, "at": 0}]
    refused(tmp_path, spec, "release step")


# Taps after a board reset

def untrained_spec(count):
    spec = with_leads(deskew_auto=False)
    # Frame pairs first, because the link start moves them long before the data pairs
    reads = [{"read": "DESKEW_TAP[%d][%d]" % (link, pair)} for pair in (8, 0, 1, 2, 3, 4, 5, 6, 7)
             for link in (0, 1)]
    spec["config"] = reads[:count] + [{"deskew": {"link": [0, 1], "train": True}}] + spec["config"]
    return spec


def test_taps_read_64_before_the_training(tmp_path):
    found = generated(tmp_path, untrained_spec(18))
    reads = [event for event in found["events"]
             if event[1] == SPI_READ and DESKEW_TAP <= event[2] < DESKEW_TAP + 32]
    assert len(reads) == 18
    assert all(event[3:] == (64, 0xFF007F) for event in reads)


def test_frame_tap_read_after_the_link_start_refused(tmp_path):
    spec = with_leads(deskew_auto=False)
    spec["config"] = [{"read": "DESKEW_TAP[0][8]", "at": 2000},
                      {"deskew": {"link": [0, 1], "train": True}}] + spec["config"]
    refused(tmp_path, spec, "too long after the board reset")
