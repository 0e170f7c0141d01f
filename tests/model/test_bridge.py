"""SPI bursts and register bridge refusals in the model."""

import copy
import json

import pytest

from model import run, timing

SAMPLES = 16
BRIDGE_STATUS = 0x0006
ENTRY = 0x2001

BASE = {
    "samples": SAMPLES,
    "sources": [
        {"tone": {"beam": 5, "subband": 12}, "amplitude_dbfs": -12},
        {"noise": 3.0, "seed": 7},
    ],
    "seed": 8,
    "config": [
        {"write": "GAIN", "value": 48},
        {"change": {"id": 3, "arm": "next", "schedule": {"slices": [[5, 12], [11, 40]]}}},
    ],
    "blocks": 13,
}

RESET = {"soft_reset": "datapath", "block": 9, "at": 279}
# A shadow write waits for the copy after the switch of the change in BASE.
AFTER_COPY = {"block": 9, "at": 0}
VALUES = [1356, 1768, 1155, 1620, 1983, 1441]


def case_with(*steps, **keys):
    spec = copy.deepcopy(BASE)
    spec["config"] += list(steps)
    spec.update(keys)
    return spec


def generate(tmp_path, spec, name="case"):
    path = tmp_path / f"{name}.json"
    path.write_text(json.dumps(spec))
    return run.generate(path, tmp_path / name)


def events(case, code, address=None):
    return [event for event in case.events
            if event[1] == code and (address is None or event[2] == address)]


def start_ns(event):
    return timing.edge_ns(event[0]) + timing.SPI_START_NS + event[3]


# Placement of bursts

def test_burst_write_words_arrive_one_word_apart(tmp_path):
    case, _ = generate(tmp_path, case_with({"burst_write": hex(ENTRY), "values": VALUES[:4], **AFTER_COPY}))
    burst = events(case, run.SPI_BURST_WRITE)
    assert len(burst) == 1 and burst[0][2] == ENTRY and burst[0][4] == tuple(VALUES[:4])
    start = start_ns(burst[0])
    arrivals = [timing.spi_write_arrival_ns(start, word) for word in range(4)]
    assert arrivals[0] == timing.spi_write_arrival_ns(start)
    assert {b - a for a, b in zip(arrivals, arrivals[1:])} == {32 * timing.SPI_BIT_NS}
    # The shadow holds every word, as four single writes would leave it
    assert [case.shadow_schedule[0][slot] for slot in range(1, 5)] == \
        [(5, 12), (11, 40), (2, 3), (9, 20)]


def test_burst_read_checks_every_word_with_its_mask(tmp_path):
    case, _ = generate(tmp_path, case_with({"burst_write": hex(ENTRY), "values": VALUES[:3], **AFTER_COPY},
                                           {"burst_read": hex(ENTRY), "count": 3},
                                           {"burst_read": "GAIN", "count": 2, "expect": [48, 7],
                                            "mask": [0x3FF, 0]}))
    reads = events(case, run.SPI_BURST_READ)
    assert reads[0][4] == tuple((value, 0x7FF) for value in VALUES[:3])
    assert reads[1][2] == 0x0008 and reads[1][4] == ((48, 0x3FF), (0, 0))
    # Each word is sampled one word after the one before
    start = start_ns(reads[0])
    windows = [timing.spi_read_window(start, word) for word in range(3)]
    assert windows[0] == timing.spi_read_window(start)
    assert windows[1][0] == windows[0][1] - timing.SPI_BIT_NS * (timing.SPI_READ_SAMPLE_BITS[1] - 32)
    assert windows[2][0] - windows[1][0] == 32 * timing.SPI_BIT_NS


def test_burst_events_are_written_word_by_word(tmp_path):
    generate(tmp_path, case_with({"burst_write": hex(ENTRY), "values": VALUES[:2], **AFTER_COPY},
                                 {"burst_read": hex(ENTRY), "count": 2}))
    lines = (tmp_path / "case" / "events.txt").read_text().splitlines()
    assert f" 14 2001 0 54c 6e8" in "\n".join(lines)
    assert f" 15 2001 0 54c 7ff 6e8 7ff" in "\n".join(lines)


def test_burst_read_of_an_unknown_register_needs_expect(tmp_path):
    with pytest.raises(run.CaseError, match="give expect"):
        generate(tmp_path, case_with({"burst_read": "CHANGE_STATUS", "count": 1}))


def test_burst_write_outside_the_tables_is_not_modelled(tmp_path):
    with pytest.raises(NotImplementedError, match="bursts write schedule and weight entries"):
        generate(tmp_path, case_with({"burst_write": "GAIN", "values": [1, 2]}))


# Refused writes

@pytest.fixture(scope="module")
def queue_full(tmp_path_factory):
    spec = case_with(RESET,
                     {"burst_write": hex(ENTRY), "values": VALUES[:2]},
                     {"soft_reset": "datapath"},
                     {"burst_write": hex(ENTRY + 2), "values": VALUES[2:]},
                     {"read": "BRIDGE_STATUS"},
                     {"write": "0x2010", "value": 1097},
                     {"read": "BRIDGE_STATUS"},
                     {"burst_read": hex(ENTRY), "count": 6},
                     {"write": "BRIDGE_STATUS", "value": 1},
                     {"read": "BRIDGE_STATUS"},
                     blocks=3)
    return generate(tmp_path_factory.mktemp("queue_full"), spec)


def test_second_reset_before_the_new_grid_cuts_nothing(queue_full):
    case, streams = queue_full
    cuts = events(case, run.CUT_PACKET)
    restarts = events(case, run.GRID_RESTART)
    resets = events(case, run.SPI_WRITE, 0x0002)
    assert len(resets) == 2 and len(cuts) == 2 and len(restarts) == 1
    # Only the second reset's grid starts, and its origin follows its own arrival
    second = timing.spi_write_arrival_ns(start_ns(resets[1]))
    assert restarts[0][0] == resets[1][0] and restarts[0][2] == timing.dp_reset_origin(second)
    fields = [run.packets.decode_packet(words, SAMPLES) for words in streams[0]]
    assert fields[cuts[0][3] + 1]["sequence"] == 0


def test_write_that_finds_five_waiting_is_refused(queue_full):
    case, _ = queue_full
    status = [event[3] for event in events(case, run.SPI_READ, BRIDGE_STATUS)]
    # Bit 0 with the refused address, kept by a later write that is taken
    assert status == [0x2006 << 16 | 1, 0x2006 << 16 | 1, 0]
    readback = events(case, run.SPI_BURST_READ, ENTRY)[0][4]
    assert [value for value, _ in readback] == VALUES[:5] + [0]


def test_writes_waiting_through_a_second_reset_are_counted(tmp_path):
    # Without the second reset the bridge opens first and nothing is refused
    case, _ = generate(tmp_path, case_with(RESET,
                                           {"burst_write": hex(ENTRY), "values": VALUES[:2]},
                                           {"burst_write": hex(ENTRY + 2), "values": VALUES[2:]},
                                           {"read": "BRIDGE_STATUS"},
                                           {"burst_read": hex(ENTRY), "count": 6}, blocks=3))
    assert [event[3] for event in events(case, run.SPI_READ, BRIDGE_STATUS)] == [0]
    assert [value for value, _ in events(case, run.SPI_BURST_READ, ENTRY)[0][4]] == VALUES


def test_full_queue_at_the_bridge_opening_is_refused_by_the_model(tmp_path, monkeypatch):
    # With room for two, the third waiting write comes as the bridge opens
    monkeypatch.setattr(timing, "DP_RESET_WAITING_WRITES", 2)
    with pytest.raises(run.CaseError, match="may find the queue full"):
        generate(tmp_path, case_with(RESET, {"burst_write": hex(ENTRY), "values": VALUES},
                                     blocks=3))


def test_single_write_is_refused_too(tmp_path, monkeypatch):
    monkeypatch.setattr(timing, "DP_RESET_WAITING_WRITES", 1)
    case, _ = generate(tmp_path, case_with(RESET, {"write": hex(ENTRY), "value": 1356},
                                           {"write": hex(ENTRY + 1), "value": 1768},
                                           {"read": "BRIDGE_STATUS"},
                                           {"burst_read": hex(ENTRY), "count": 2}, blocks=3))
    assert [event[3] for event in events(case, run.SPI_READ, BRIDGE_STATUS)] == [0x2002 << 16 | 1]
    assert [value for value, _ in events(case, run.SPI_BURST_READ, ENTRY)[0][4]] == [1356, 0]


def test_refused_command_write_is_not_modelled(tmp_path, monkeypatch):
    monkeypatch.setattr(timing, "DP_RESET_WAITING_WRITES", 1)
    with pytest.raises(NotImplementedError, match="refused write of ECC_INJECT"):
        generate(tmp_path, case_with(RESET, {"write": hex(ENTRY), "value": 1356},
                                     {"inject": {"table": "weights", "element": 1, "subband": 2,
                                                 "bits": [3]}}, blocks=3))


# Refused reads

@pytest.mark.parametrize("after, address", [(2000, "0x2005"), (4060, "CHANGE_STATUS"),
                                            (8600, "ECC_LAST")])
def test_read_before_the_bridge_opens_gets_the_refusal_value(tmp_path, after, address):
    case, _ = generate(tmp_path, case_with(RESET, {"read": address, "after_reset_ns": after},
                                           {"read": "BRIDGE_STATUS"},
                                           {"write": "BRIDGE_STATUS", "value": 2},
                                           {"read": "BRIDGE_STATUS"}, blocks=3))
    read = events(case, run.SPI_BURST_READ, run.register(address))
    assert len(read) == 1 and read[0][4] == ((0xFFFFFFFF, 0xFFFFFFFF),)
    assert timing.spi_read_take_ns(start_ns(read[0])) == case.datapath_reset["arrival"] + after
    assert [event[3] for event in events(case, run.SPI_READ, BRIDGE_STATUS)] == [2, 0]


def test_read_after_the_bridge_opens_is_answered(tmp_path):
    case, _ = generate(tmp_path, case_with(RESET, {"write": "0x2005", "value": 1356},
                                           {"read": "0x2005"},
                                           {"read": "0x2005", "after_reset_ns": 15000},
                                           {"read": "BRIDGE_STATUS"}, blocks=3))
    assert [event[3] for event in events(case, run.SPI_READ, 0x2005)] == [1356]
    assert events(case, run.SPI_BURST_READ, 0x2005)[0][4] == ((1356, 0x7FF),)
    assert [event[3] for event in events(case, run.SPI_READ, BRIDGE_STATUS)] == [0]


def test_read_near_the_bridge_opening_is_refused_by_the_model(tmp_path):
    with pytest.raises(run.CaseError, match="may be answered or refused"):
        generate(tmp_path, case_with(RESET, {"read": "CHANGE_STATUS", "after_reset_ns": 8900},
                                     blocks=3))


def test_fetch_after_a_local_read_can_be_refused(tmp_path):
    # RX_READ_POINT[1] answers at once, and the slave's fetch of RX_STATUS[0] is refused
    case, _ = generate(tmp_path, case_with(RESET, {"read": "RX_READ_POINT[1]", "expect": 2,
                                                   "mask": 3, "after_reset_ns": 2000},
                                           {"read": "BRIDGE_STATUS"}, blocks=3))
    assert events(case, run.SPI_BURST_READ, 0x0021)[0][4] == ((2, 3),)
    assert [event[3] for event in events(case, run.SPI_READ, BRIDGE_STATUS)] == [2]


def test_control_soft_reset_clears_bridge_status(tmp_path):
    case, _ = generate(tmp_path, case_with(RESET, {"read": "0x2005", "after_reset_ns": 2000},
                                           {"read": "BRIDGE_STATUS"},
                                           {"soft_reset": "control"},
                                           {"read": "BRIDGE_STATUS"}, blocks=3))
    assert [event[3] for event in events(case, run.SPI_READ, BRIDGE_STATUS)] == [2, 0]


def test_bridge_status_read_at_a_refusal_is_refused_by_the_model(tmp_path):
    case = run.Case(case_with(), SAMPLES)
    case.bridge_log = [(1000, 1020, "read", 0x2005)]
    assert case.bridge_status(1100, 1200, "late") == 2
    assert case.bridge_status(800, 900, "early") == 0
    with pytest.raises(run.CaseError, match="meets a change"):
        case.bridge_status(1000, 1100, "at once")
