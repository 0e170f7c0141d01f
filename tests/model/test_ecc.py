"""Scrub counting as the specification states it, and the model's ECC reads."""

import json
import os

import numpy as np
import pytest

from support import CASES, ROOT  # noqa: F401  (ROOT puts the model on the path)

from model import dsp, packets, run, timing

SPI_READ = 2
ECC_COUNTS, ECC_LAST = 0x50, 0x51


def ecc_spec():
    with open(os.path.join(CASES, "ecc_inject.json")) as handle:
        return json.load(handle)


def configured(config):
    spec = dict(ecc_spec(), config=config)
    case = run.Case(spec, 16)
    case.configure()
    return case


def test_map_scrub_visits_every_group_once_a_pass():
    groups = [(timing.MAP_SCRUB_STEP * n) % 256 for n in range(256)]
    assert sorted(groups) == list(range(256))
    assert timing.MAP_SCRUB_CYCLES == 256 * 65


def test_weight_scrub_pass():
    assert timing.WEIGHT_SCRUB_CYCLES == 256 * 16


def test_ecc_inject_reads_are_exact(tmp_path):
    case, _ = run.generate(os.path.join(CASES, "ecc_inject.json"), tmp_path, 16)
    reads = [(address, expect, mask) for _, code, address, expect, mask in case.events
             if code == SPI_READ and address in (ECC_COUNTS, ECC_LAST)]
    assert len(reads) == 6
    assert all(mask == 0xFFFFFFFF for _, _, mask in reads)
    counts = [expect for address, expect, _ in reads if address == ECC_COUNTS]
    last = [expect for address, expect, _ in reads if address == ECC_LAST]

    # nothing before the injections, then one double error and two single errors,
    # each counted once however many scrub passes follow
    assert counts == [0, 0x0001_0002, 0x0001_0002]
    assert last[0] == 0
    assert last[1] == last[2]
    assert last[1] >> 16 == 0x2400 + 64 * 13 + 41
    assert last[1] & 0xFFFF in (0x1000 + 64 * 5 + 8, 0x2400 + 64 * 3 + 8)


def test_later_reads_follow_more_visits(tmp_path):
    # Every injected entry is visited again between the last two reads, so equal
    # counts there show that each error was written back or marked.
    case, _ = run.generate(os.path.join(CASES, "ecc_inject.json"), tmp_path, 16)
    reads = [edge for edge, code, address, _, _ in case.events
             if code == SPI_READ and address == ECC_COUNTS]
    middle, last = ((edge - case.origin) * timing.DP_PER_EDGE for edge in reads[1:])
    for item in case.injections:
        period = timing.WEIGHT_SCRUB_CYCLES if item["table"] == "weights" else timing.MAP_SCRUB_CYCLES
        later = [item["counted"] + k * period for k in range(1, 40)]
        assert item["counted"] < middle
        assert sum(middle < visit < last for visit in later) >= 1


def weight_injection(at):
    return [
        {"write": "GAIN", "value": 64},
        {"change": {"id": 8, "arm": "next", "schedule": {"full": {"seed": 103}}}},
        {"inject": {"table": "weights", "element": 0, "subband": 0, "bits": [1]},
         "block": 8, "at": at},
        {"read": "ECC_COUNTS", "block": 12, "at": 0},
    ]


def test_injection_that_may_meet_its_visit_is_refused():
    # Lane entry 0 is visited at WEIGHT_SCRUB_FIRST + 4096 m, and the write lands
    # within the SPI window after the edge, so some placements near a visit must
    # be refused and the others accepted.
    refused, accepted = [], []
    for at in range(0, 1024, 16):
        try:
            configured(weight_injection(at))
            accepted.append(at)
        except run.CaseError as error:
            assert "not determined" in str(error)
            refused.append(at)
    assert refused and accepted


def test_read_that_may_meet_a_counting_visit_is_refused():
    steps = weight_injection(500)
    visit = configured(steps).injections[0]["counted"]
    block, offset = divmod(visit // timing.DP_PER_EDGE, 64 * 16)
    outcomes = []
    for shift in range(-40, 40, 4):
        try:
            configured(steps[:3] + [{"read": "ECC_COUNTS", "block": block, "at": offset + shift}])
            outcomes.append("accepted")
        except run.CaseError as error:
            assert "meets a scrub visit" in str(error)
            outcomes.append("refused")
    assert "refused" in outcomes and "accepted" in outcomes


# Double errors in a weight and in the read schedule

def weight_read_spec():
    with open(os.path.join(CASES, "ecc_weight_read.json")) as handle:
        return json.load(handle)


def steps_of(config_index, **changes):
    spec = weight_read_spec()
    spec["config"][config_index]["inject"].update(changes)
    return spec


@pytest.mark.parametrize("samples", [16, 64])
def test_weight_read_case_reads_are_exact(tmp_path, samples):
    case, streams = run.generate(os.path.join(CASES, "ecc_weight_read.json"), tmp_path, samples)
    reads = [(address, expect, mask) for _, code, address, expect, mask in case.events
             if code == SPI_READ and address in (ECC_COUNTS, ECC_LAST)]
    assert all(mask == 0xFFFFFFFF for _, _, mask in reads)
    counts = [expect for address, expect, _ in reads if address == ECC_COUNTS]
    last = [expect for address, expect, _ in reads if address == ECC_LAST]

    # the corrected location, then the weight, then the schedule word, each once
    weight, corrected, lost = 0x1000 + 64 * 9 + 8, 0x2000 + 9, 0x2000 + 128 + 5
    assert counts == [0, 0x0001_0001, 0x0002_0001, 0x0002_0001, 0x0002_0001]
    assert last == [0, weight << 16 | corrected] + [lost << 16 | corrected] * 3


@pytest.mark.parametrize("samples", [16, 64])
def test_uncorrectable_schedule_word_is_sent_with_its_stored_bits(tmp_path, samples):
    case, streams = run.generate(os.path.join(CASES, "ecc_weight_read.json"), tmp_path, samples)
    item = next(item for item in case.injections if "header" in item)
    scheduled = case.changes[-1]["schedule"][1][5]
    assert item["header"] == (scheduled[0], scheduled[1] ^ 4)
    slots = 2 * samples
    for block in range(case.blocks):
        packet = packets.decode_packet(streams[1][block * slots + 5], samples)
        if case.changes[-1]["block"] <= block < item["block"]:
            assert packet["kind"] == packets.DATA
        elif block >= item["block"]:
            assert packet["kind"] == packets.LOST
            assert (packet["beam"], packet["subband"]) == item["header"]


def test_bank_location_double_error_loses_only_a_used_slot():
    case = run.Case(steps_of(6, bits=[17, 20]), 16)
    case.configure()
    assert case.injections[-1]["header"] == case.changes[-1]["schedule"][1][5]

    # In an unused slot a broken location changes nothing, a broken schedule word
    # still loses the slot.
    sparse = {"links": [[[3, 8]] + [None] * 31, [[13, 41]] + [None] * 31]}
    spec = steps_of(6, bits=[17, 20])
    spec["config"][1]["change"]["schedule"] = sparse
    case = run.Case(spec, 16)
    case.configure()
    assert "block" not in case.injections[-1]
    spec = steps_of(6, bits=[10, 14])
    spec["config"][1]["change"]["schedule"] = sparse
    case = run.Case(spec, 16)
    case.configure()
    assert case.injections[-1]["header"] == (0, 0) and case.injections[-1]["block"] == 8


def test_double_weight_error_starts_at_the_first_read_after_its_window():
    # The weight is read once a frame, so over two frames of placements some must be
    # refused, and each accepted one zeroes from the first read after its window.
    refused, frames = 0, set()
    for at in range(250, 378):
        spec = weight_read_spec()
        spec["config"][5]["at"] = at
        try:
            case = run.Case(spec, 16)
            case.configure()
        except run.CaseError as error:
            assert "not determined" in str(error) or "overlaps" in str(error)
            refused += 1
            continue
        item = next(item for item in case.injections if "frame" in item)
        read = timing.WEIGHT_SCRUB_FIRST + 4 * 8 + 9 % 4 + 256 * item["frame"]
        assert item["applied"][1] < read <= item["applied"][1] + 256
        frames.add(item["frame"])
    assert refused and len(frames) >= 2


def test_uncorrectable_weight_changes_only_its_subband_from_its_frame():
    rng = np.random.default_rng(5)
    samples, blocks = 4, 3
    x = rng.integers(-60, 60, size=(16, blocks * 64 * samples, 2))
    plain = dsp.channelize(x, None, [], [], [], samples, blocks)
    broken = dsp.channelize(x, None, [], [], [], samples, blocks, [(5, None, 9, 8)])
    differs = (plain["y"] != broken["y"]).any(axis=-1)
    assert differs[..., 8].reshape(blocks * samples, 16)[5:].any()
    assert not differs[..., 8].reshape(blocks * samples, 16)[:5].any()
    assert not np.delete(differs, 8, axis=-1).any()


def test_read_schedule_injection_at_its_lookup_is_refused():
    # Slot 7 of link 1 is looked up 1,728 cycles into every block, and the
    # injection's window is about 220 cycles wide.
    outcomes = set()
    for at in range(350, 420, 2):
        spec = steps_of(6, slot=7)
        spec["config"][6].update(block=8, at=at)
        try:
            run.Case(spec, 16).configure()
            outcomes.add("accepted")
        except run.CaseError as error:
            if "looks up slot 7" in str(error):
                outcomes.add("refused")
    assert outcomes == {"accepted", "refused"}


@pytest.mark.parametrize("samples", [16, 64])
def test_one_flip_in_each_half_is_one_corrected_word(tmp_path, samples):
    case, streams = run.generate(os.path.join(CASES, "ecc_schedule_halves.json"), tmp_path, samples)
    assert [item["double"] for item in case.injections] == [False, False]
    assert not any("block" in item for item in case.injections)
    reads = [(address, expect) for _, code, address, expect, _ in case.events
             if code == SPI_READ and address in (ECC_COUNTS, ECC_LAST)]
    assert [expect for address, expect in reads if address == ECC_COUNTS] == [0, 2, 2]
    assert [expect for address, expect in reads if address == ECC_LAST] == [0, 0x2085, 0x2085]
    lost = [packets.decode_packet(words, samples)["kind"] == packets.LOST
            for stream in streams for words in stream]
    assert not any(lost)


def test_two_flips_in_one_half_stay_uncorrectable():
    spec = weight_read_spec()
    spec["config"][4]["inject"]["bits"] = [17, 20]
    case = run.Case(spec, 16)
    case.configure()
    assert case.injections[0]["double"] and "block" in case.injections[0]
    spec["config"][4]["inject"]["bits"] = [3, 19]
    case = run.Case(spec, 16)
    case.configure()
    assert not case.injections[0]["double"] and "block" not in case.injections[0]


# Table changes after injections

def table_change_spec():
    with open(os.path.join(CASES, "ecc_table_change.json")) as handle:
        return json.load(handle)


@pytest.mark.parametrize("samples", [16, 64])
def test_change_ends_every_injection_at_its_switch(tmp_path, samples):
    case, streams = run.generate(os.path.join(CASES, "ecc_table_change.json"), tmp_path, samples)
    replacing = case.changes[1]["block"]
    slots = 2 * samples
    losing = [item for item in case.injections if "end" in item]
    assert len(losing) == 2 and all(item["end"] == replacing for item in losing)
    for item in losing:
        kinds = [packets.decode_packet(streams[item["link"]][block * slots + item["slot"]],
                                       samples)["kind"] for block in range(case.blocks)]
        assert kinds[item["block"]:replacing] == [packets.LOST] * (replacing - item["block"])
        assert packets.LOST not in kinds[replacing:]
    weight = next(item for item in case.injections if item.get("element") == 9)
    assert weight["end_frame"] == samples * replacing


@pytest.mark.parametrize("samples", [16, 64])
def test_zeroed_weight_is_copied_into_the_shadow_and_kept(tmp_path, samples):
    case, _ = run.generate(os.path.join(CASES, "ecc_table_change.json"), tmp_path, samples)
    kept, restored = case.changes[2], case.changes[3]
    assert tuple(kept["weights"][5, 8]) == (0, 0)
    assert tuple(restored["weights"][5, 8]) == (32767, 0)
    reads = [expect for _, code, address, expect, _ in case.events
             if code == SPI_READ and address == 0x1148]
    assert reads == [0, 0x7FFF0000]
    counts = [expect for _, code, address, expect, _ in case.events
              if code == SPI_READ and address == ECC_COUNTS]
    # one corrected and three uncorrectable before the change, the copied weight once more
    assert counts == [0, 0x0003_0001, 0x0004_0001, 0x0004_0001]


def test_shadow_write_before_the_copy_has_ended_is_refused():
    spec = table_change_spec()
    step = next(step for step in spec["config"] if step.get("read") == "LOST_SLOTS[0]"
                and step.get("block") == 17)
    step["at"] = 0
    with pytest.raises(run.CaseError, match="before the copy into the shadow"):
        run.Case(spec, 16).configure()


def test_weight_injection_visited_after_the_copy_is_refused():
    # Moved a block later the injection lands after the read switch, inside the copy.
    spec = table_change_spec()
    step = next(step for step in spec["config"] if step.get("inject", {}).get("element") == 5)
    step["block"] = 14
    with pytest.raises(run.CaseError, match="may meet the switch of the active copy"):
        run.Case(spec, 16).configure()


def test_switch_that_meets_an_injection_or_its_visit_is_refused():
    spec = table_change_spec()
    index = next(n for n, step in enumerate(spec["config"])
                 if step.get("inject", {}).get("table") == "write_map")
    spec["config"] = spec["config"][:index + 1]

    def ended(pick):
        case = run.Case(spec, 16)
        case.configure()
        item = case.injections[-1]
        case.end_injections(pick((item["applied"][1] - timing.MAP_SWITCH_FIRST) / case.block_cycles))
        return case, item

    # a switch inside the window in which the write-map word may change
    with pytest.raises(run.CaseError, match="after the switch"):
        ended(lambda blocks: int(blocks))
    # the next one, well before the visit: the word is never counted
    case, item = ended(lambda blocks: int(blocks) + 1)
    assert item["counted"] is None and item["end"] > item["block"]
    assert case.ecc_counts(item["applied"][1] + 20000) is not None
