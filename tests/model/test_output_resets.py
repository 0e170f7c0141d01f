"""Output-link soft resets in the model, checked against the specification's pin-time rule."""

import copy
import json

import pytest

from model import packets, run, timing

SAMPLES = 16
SLOTS = 2 * SAMPLES
BLOCK_EDGES = 64 * SAMPLES
BLOCK_NS = 256 * SAMPLES * timing.DP_PERIOD_NS
SOFT_RESET = 0x0002
STATUS = 0x0003

# Slot 0 of a block leaves the pins this long after the arrival or later: silent.
# This long or sooner: sent whole, and the next block is silent.
SILENT_AFTER_NS = 147.5
WHOLE_BEFORE_NS = 127.5

BASE = {
    "samples": SAMPLES,
    "sources": [
        {"tone": {"beam": 6, "subband": 9}, "amplitude_dbfs": -12},
        {"tone": {"beam": 10, "subband": 33}, "amplitude_dbfs": -12},
        {"noise": 3.0, "seed": 17},
    ],
    "seed": 18,
    "config": [
        {"write": "GAIN", "value": 48},
        {"change": {"id": 3, "arm": "next",
                    "schedule": {"full": {"seed": 19, "include": [[6, 9], [10, 33]]}}}},
    ],
    "blocks": 13,
}

RESETS = {"out0": ((0,), 1 << 3), "out1": ((1,), 1 << 4), "out_both": ((0, 1), 1 << 3 | 1 << 4)}


def case_with(*steps, **keys):
    spec = copy.deepcopy(BASE)
    spec["config"] += list(steps)
    spec.update(keys)
    return spec


def generate(tmp_path, spec, name="case"):
    path = tmp_path / f"{name}.json"
    path.write_text(json.dumps(spec))
    return run.generate(path, tmp_path / name)


def soft_reset_write(case):
    writes = [e for e in case.events if e[1] == run.SPI_WRITE and e[2] == SOFT_RESET]
    assert len(writes) == 1
    return writes[0]


def arrival_window_ns(edge):
    """The write is whole at its last rising spi_sclk edge and has arrived within REG_LATENCY_MAX of spi_cs_n rising."""
    start = timing.edge_ns(edge) + timing.SPI_START_NS
    last_rise = start + timing.SPI_LEAD_NS + timing.SPI_BIT_NS * (8 + 16 + 32 - 1)
    cs_rise = last_rise + timing.SPI_BIT_NS // 2 + timing.SPI_TRAIL_NS
    return last_rise, cs_rise + timing.REG_LATENCY_MAX


def slot0_pin_ns(case, block):
    return timing.edge_ns(case.origin) + (block + 1) * BLOCK_NS + timing.PIPELINE_PS / 1000


def silent_block(case, arrival_ns):
    """Block silenced by an arrival, from the pin-time rule; None in the undefined gap."""
    block = 0
    while slot0_pin_ns(case, block) - arrival_ns <= WHOLE_BEFORE_NS:
        block += 1
    return block if slot0_pin_ns(case, block) - arrival_ns >= SILENT_AFTER_NS else None


def blocks_of(stream):
    return [packets.decode_packet(words, SAMPLES)["sequence"] for words in stream]


@pytest.fixture(scope="module")
def plain(tmp_path_factory):
    return generate(tmp_path_factory.mktemp("plain"), case_with())


@pytest.mark.parametrize("what", sorted(RESETS))
def test_one_block_silent_on_the_reset_links(tmp_path, plain, what):
    links, bits = RESETS[what]
    case, streams = generate(tmp_path, case_with({"soft_reset": what, "block": 9, "at": 200}))
    write = soft_reset_write(case)
    assert write[3] == bits

    low, high = arrival_window_ns(write[0])
    block = silent_block(case, low)
    assert block is not None and block == silent_block(case, high)
    assert block == 9

    _, plain_streams = plain
    for link in (0, 1):
        if link in links:
            kept = [words for words, number in zip(plain_streams[link], blocks_of(plain_streams[link]))
                    if number != block]
            assert streams[link] == kept
            assert len(streams[link]) == len(plain_streams[link]) - SLOTS
            assert block not in blocks_of(streams[link])
            assert {block - 1, block + 1} <= set(blocks_of(streams[link]))
        else:
            assert streams[link] == plain_streams[link]


@pytest.mark.parametrize("what", sorted(RESETS))
def test_status_shows_the_link_down_for_its_silent_block(tmp_path, what):
    links, _ = RESETS[what]
    case, _ = generate(tmp_path, case_with({"soft_reset": what, "block": 9, "at": 200},
                                           {"read": "STATUS"},
                                           {"read": "STATUS", "block": 10, "at": 512},
                                           {"read": "STATUS", "block": 12, "at": 100}))
    reads = [e for e in case.events if e[1] == run.SPI_READ and e[2] == STATUS]
    up = 1 << 4 | 1 << 5
    down = sum(1 << (4 + link) for link in links)
    assert [(e[3] & up, e[4] & up) for e in reads[-3:]] == [(up, up), (up & ~down, up), (up, up)]


def test_meta_gives_each_link_its_own_packet_count(tmp_path):
    generate(tmp_path, case_with({"soft_reset": "out1", "block": 9, "at": 200}))
    meta = dict(line.split() for line in (tmp_path / "case" / "meta.txt").read_text().splitlines())
    assert int(meta["packets0"]) == int(meta["packets1"]) + SLOTS
    assert int(meta["packets"]) == int(meta["packets0"])


def start_for_arrival(arrival_ns):
    """Edge and start offset of a write whose register file acts on it at arrival_ns."""
    start = timing.spi_start_for_arrival(arrival_ns)
    edge = (start - timing.SPI_START_NS) // timing.REF_PERIOD_NS
    return edge, start - timing.SPI_START_NS - timing.edge_ns(edge)


def undefined_arrival_ns(case, block):
    """Arrival exactly 6 cycles before slot 0 word 0 of `block` reaches the framer."""
    return int(slot0_pin_ns(case, block) - (SILENT_AFTER_NS + WHOLE_BEFORE_NS) / 2)


def test_arrival_follows_the_last_rising_edge(plain):
    case, _ = plain
    edge = case.origin + 5000
    start = timing.edge_ns(edge) + timing.SPI_START_NS
    last_rise = start + timing.SPI_LEAD_NS + timing.SPI_BIT_NS * 55
    # Taken by the next ctl_clk edge and acted on two cycles later
    assert timing.spi_write_arrival_ns(start) == (last_rise // 20 + 1) * 20 + 40
    again, phase = start_for_arrival(timing.spi_write_arrival_ns(start))
    assert timing.spi_write_arrival_ns(timing.edge_ns(again) + timing.SPI_START_NS + phase) \
        == timing.spi_write_arrival_ns(start)
    with pytest.raises(NotImplementedError, match="ctl_clk edge"):
        timing.spi_write_arrival_ns(start + 35)


def test_write_at_the_undefined_cycle_is_refused(tmp_path, plain):
    case, _ = plain
    edge, phase = start_for_arrival(undefined_arrival_ns(case, 9))
    assert phase
    with pytest.raises(run.CaseError, match="not determined"):
        generate(tmp_path, case_with({"soft_reset": "out0", "at": edge - case.origin,
                                      "phase_ns": phase}))


@pytest.mark.parametrize("offset, block", [(-20, 9), (20, 10)])
def test_arrival_either_side_of_the_undefined_cycle(tmp_path, plain, offset, block):
    """8 cycles before word 0 silences its block, 4 cycles before leaves it whole."""
    case, plain_streams = plain
    edge, phase = start_for_arrival(undefined_arrival_ns(case, 9) + offset)
    moved, streams = generate(tmp_path, case_with({"soft_reset": "out1", "at": edge - case.origin,
                                                   "phase_ns": phase}))
    assert moved.silences == [{"links": (1,), "block": block}]
    assert block not in blocks_of(streams[1]) and streams[0] == plain_streams[0]


def test_second_both_links_reset_while_silent_adds_one_block(tmp_path, plain):
    case, plain_streams = plain
    # 960 ns before slot 0 of block 10 reaches the framer, inside block 9's silence
    framer_ns = slot0_pin_ns(case, 10) - timing.TX_PIN_PS / 1000
    edge, phase = start_for_arrival(int(framer_ns - 960))
    second, streams = generate(tmp_path, case_with({"soft_reset": "out_both", "block": 9, "at": 200},
                                                   {"soft_reset": "out_both", "at": edge - case.origin,
                                                    "phase_ns": phase}))
    assert [silence["block"] for silence in second.silences] == [9, 10]
    for link in (0, 1):
        assert streams[link] == [words for words, number in
                                 zip(plain_streams[link], blocks_of(plain_streams[link]))
                                 if number not in (9, 10)]


def test_second_reset_of_other_links_while_silent_is_not_modelled(tmp_path):
    with pytest.raises(NotImplementedError, match="before the link has resumed"):
        generate(tmp_path, case_with({"soft_reset": "out0", "block": 9, "at": 200},
                                     {"soft_reset": "out_both"}))


def test_reset_that_resumes_after_the_end_is_refused(tmp_path):
    with pytest.raises(run.CaseError, match="resumes after the case ends"):
        generate(tmp_path, case_with({"soft_reset": "out1", "block": 12, "at": 200}))
