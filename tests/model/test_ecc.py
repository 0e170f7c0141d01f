"""Scrub counting as the specification states it, and the model's ECC reads."""

import json
import os

import pytest

from support import CASES, ROOT  # noqa: F401  (ROOT puts the model on the path)

from model import run, timing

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
