"""Soft resets and cut SPI writes in the model, checked against the specification's rules."""

import copy

import pytest

from model import packets, run, timing

SAMPLES = 16
SLOTS = 2 * SAMPLES
BLOCK_EDGES = 64 * SAMPLES
SOFT_RESET = 0x0002
GAIN = 0x0008
IRQ_ENABLE = 0x0005
SCHEDULE_ENTRY = 0x2005

BASE = {
    "samples": SAMPLES,
    "sources": [
        {"tone": {"beam": 5, "subband": 12}, "amplitude_dbfs": -12},
        {"tone": {"beam": 11, "subband": 40}, "amplitude_dbfs": -12},
        {"noise": 3.0, "seed": 7},
    ],
    "seed": 8,
    "config": [
        {"write": "GAIN", "value": 48},
        {"write": "IRQ_ENABLE", "value": 63},
        {"change": {"id": 3, "arm": "next",
                    "schedule": {"full": {"seed": 9, "include": [[5, 12], [11, 40]]}}}},
    ],
    "blocks": 13,
}


def case_with(*steps, **keys):
    spec = copy.deepcopy(BASE)
    spec["config"] += list(steps)
    spec.update(keys)
    return spec


def generate(tmp_path, spec, name="case"):
    path = tmp_path / f"{name}.json"
    path.write_text(__import__("json").dumps(spec))
    return run.generate(path, tmp_path / name)


def decoded(stream):
    return [packets.decode_packet(words, SAMPLES) for words in stream]


def spi_events(case, code=None):
    return [event for event in case.events if event[1] in (run.SPI_WRITE, run.SPI_READ, run.SPI_CUT)
            and (code is None or event[1] == code)]


def cs_rise_ns(event):
    """spi_cs_n rising edge of a transaction as the testbench drives it."""
    edge, code, _, _, bits = event
    start = timing.edge_ns(edge) + timing.SPI_START_NS
    if code == run.SPI_CUT:
        return start + timing.SPI_LEAD_NS + timing.SPI_BIT_NS * bits
    return start + timing.spi_duration_ns(read=code == run.SPI_READ)


# Control

def test_control_reset_leaves_packets_and_clears_irq_enable(tmp_path):
    plain, plain_streams = generate(tmp_path, case_with({"wait": 4000}, {"read": "IRQ_ENABLE"}), "plain")
    reset, reset_streams = generate(
        tmp_path, case_with({"wait": 4000}, {"soft_reset": "control"}, {"read": "IRQ_ENABLE"}), "reset")
    assert reset_streams == plain_streams
    writes = [e for e in spi_events(reset, run.SPI_WRITE) if e[2] == SOFT_RESET]
    assert [e[3] for e in writes] == [1 << 5]
    reads = [e for e in spi_events(reset, run.SPI_READ) if e[2] == IRQ_ENABLE]
    assert reads[-1][3] == 0
    reads = [e for e in spi_events(plain, run.SPI_READ) if e[2] == IRQ_ENABLE]
    assert reads[-1][3] == 63


def test_control_reset_read_follows_at_once(tmp_path):
    case, _ = generate(tmp_path, case_with({"soft_reset": "control"}, {"read": "IRQ_STATUS"}))
    events = spi_events(case)
    index = next(n for n, e in enumerate(events) if e[2] == SOFT_RESET)
    gap = timing.edge_ns(events[index + 1][0]) + timing.SPI_START_NS - cs_rise_ns(events[index])
    assert timing.SPI_GAP_NS <= gap < timing.SPI_GAP_NS + timing.REF_PERIOD_NS
    assert events[index + 1][2:] == (0x0004, 0, 0x3F)


# ADC links

@pytest.mark.parametrize("link", [0, 1])
def test_adc_reset_zeroes_one_link_from_a_block_boundary(tmp_path, link):
    # Block 10, since the first packets after the join at block 8 still carry the flag
    case, streams = generate(tmp_path, case_with({"soft_reset": f"adc{link}", "block": 10, "at": 200},
                                                 blocks=15))
    write = next(e for e in spi_events(case, run.SPI_WRITE) if e[2] == SOFT_RESET)
    assert write[3] == 1 << (1 + link)
    stop = case.stops[-1]
    assert stop["link"] == link
    assert stop["first"] % BLOCK_EDGES == 0 and stop["join"] % BLOCK_EDGES == 0
    # It rejoins at the first block boundary after its link start has run again
    ready = [timing.edge_ns(case.origin + stop["first"]) + bound for bound in timing.ADC_SOFT_REJOIN_NS]
    join_ns = timing.edge_ns(case.origin + stop["join"])
    assert join_ns > ready[1] and join_ns - timing.edge_ns(BLOCK_EDGES) + timing.edge_ns(0) < ready[0]

    # The write reaches the datapath before the first zeroed block starts
    write_end = cs_rise_ns(write)
    first_ns = timing.edge_ns(case.origin + stop["first"])
    assert 0 < first_ns - write_end <= timing.REG_LATENCY_MAX + 256 * SAMPLES * timing.DP_PERIOD_NS

    first_block = stop["first"] // BLOCK_EDGES
    for stream_link in (0, 1):
        fields = decoded(streams[stream_link])
        for block in range(first_block - 2, first_block + 1):
            flags = {f["zero"] for f in fields[SLOTS * block:SLOTS * block + SLOTS]}
            if block < first_block:
                assert flags == {(False, False)}
            else:
                assert flags == {tuple(other == link for other in (0, 1))}


def test_adc_reset_before_the_link_joined_is_refused(tmp_path):
    # Without training the links stay held after the board reset and never join
    spec = case_with({"soft_reset": "adc0"}, deskew_auto=False)
    spec["config"] = [spec["config"][-1]]
    with pytest.raises(run.CaseError, match="before it has joined"):
        generate(tmp_path, spec)


# SPI

def test_cut_write_leaves_no_trace_and_the_next_transfer_follows(tmp_path):
    plain, plain_streams = generate(tmp_path, case_with({"wait": 4000}, {"read": "GAIN"}), "plain")
    cut, cut_streams = generate(
        tmp_path, case_with({"wait": 4000}, {"spi_cut": {"write": "GAIN", "value": 1023, "bits": 55}},
                            {"read": "GAIN"}), "cut")
    assert cut_streams == plain_streams
    events = spi_events(cut)
    index = next(n for n, e in enumerate(events) if e[1] == run.SPI_CUT)
    assert events[index][2:] == (GAIN, 1023, 55)
    gap = timing.edge_ns(events[index + 1][0]) + timing.SPI_START_NS - cs_rise_ns(events[index])
    assert timing.SPI_GAP_NS <= gap < timing.SPI_GAP_NS + timing.REF_PERIOD_NS
    assert events[index + 1][2:] == (GAIN, 48, 0x3FF)


@pytest.mark.parametrize("bits", [0, 56])
def test_cut_outside_the_write_is_refused(tmp_path, bits):
    with pytest.raises(run.CaseError, match="cut write"):
        generate(tmp_path, case_with({"spi_cut": {"write": "GAIN", "value": 1, "bits": bits}}))


def test_unknown_soft_reset_is_refused(tmp_path):
    with pytest.raises(run.CaseError, match="unknown soft reset"):
        generate(tmp_path, case_with({"soft_reset": "output0"}))


# Datapath

def write_start_ns(event):
    return timing.edge_ns(event[0]) + timing.SPI_START_NS + (event[4] if event[1] == run.SPI_WRITE else 0)


@pytest.fixture(scope="module")
def datapath(tmp_path_factory):
    spec = case_with({"soft_reset": "datapath", "block": 9, "at": 279},
                     {"write": hex(SCHEDULE_ENTRY), "value": 1356},
                     {"read": hex(SCHEDULE_ENTRY)},
                     {"read": "GAIN"},
                     blocks=3)
    return generate(tmp_path_factory.mktemp("datapath"), spec)


def test_datapath_reset_cuts_one_packet_a_link(datapath):
    case, streams = datapath
    write = next(e for e in spi_events(case, run.SPI_WRITE) if e[2] == SOFT_RESET)
    assert write[3] == 1
    cuts = sorted(e for e in case.events if e[1] == run.CUT_PACKET)
    assert [e[2] for e in cuts] == [0, 1] and cuts[0][3] == cuts[1][3]
    assert all(e[0] == write[0] for e in cuts)

    # The pins fall quiet inside the cut packet, past its first words
    number = cuts[0][3]
    block, slot = divmod(number, SLOTS)
    start_ns = (timing.edge_ns(case.origin) + (256 * SAMPLES * (block + 1) + 128 * slot) * timing.DP_PERIOD_NS
                + timing.PIPELINE_PS / 1000)
    arrival = timing.spi_write_arrival_ns(write_start_ns(write))
    for bound in timing.DP_RESET_PIN_STOP_NS:
        into = arrival + bound - start_ns
        assert timing.DP_RESET_CUT_MIN_WORDS * timing.DP_PERIOD_NS <= into < 128 * timing.DP_PERIOD_NS

    # Nothing of the old grid follows the cut packet, and blocks count from 0 again
    fields = decoded(streams[0])
    assert fields[number]["sequence"] == block
    assert [f["sequence"] for f in fields[number + 1:number + 1 + SLOTS]] == [0] * SLOTS
    assert [f["slot"] for f in fields[number + 1:number + 1 + SLOTS]] == list(range(SLOTS))


def test_datapath_reset_grid_origin(datapath):
    case, _ = datapath
    write = next(e for e in spi_events(case, run.SPI_WRITE) if e[2] == SOFT_RESET)
    arrival = timing.spi_write_arrival_ns(write_start_ns(write))
    origin = case.datapath_reset["origin"]
    # The first reference edge at least 2,048 cycles after the release
    release = arrival + timing.DP_RESET_RELEASE_NS
    assert 0 <= timing.edge_ns(origin) - release - 2048 * timing.DP_PERIOD_NS < timing.REF_PERIOD_NS
    restarts = [e for e in case.events if e[1] == run.GRID_RESTART]
    assert restarts == [(write[0], run.GRID_RESTART, origin, 0, 0)]


def test_datapath_reset_shadow_write_waits_and_lands(datapath):
    case, _ = datapath
    reset_edge = case.datapath_reset["edge"]
    arrival = case.datapath_reset["arrival"]
    entries = [e for e in spi_events(case) if e[2] == SCHEDULE_ENTRY and e[0] > reset_edge]
    assert [e[1] for e in entries] == [run.SPI_WRITE, run.SPI_READ]
    # The write arrives while the datapath is held and lands once the tables are cleared
    assert timing.spi_write_arrival_ns(write_start_ns(entries[0])) \
        < arrival + timing.DP_RESET_RELEASE_NS
    assert entries[1][3:] == (1356, 0x7FF)
    # The read of the entry waits for the bridge, the local GAIN read does not
    opened = arrival + timing.DP_RESET_RELEASE_NS + timing.DP_RESET_OPEN_NS
    assert opened <= write_start_ns(entries[1]) < opened + timing.REF_PERIOD_NS
    gain = next(e for e in spi_events(case, run.SPI_READ) if e[2] == GAIN and e[0] > reset_edge)
    assert gain[0] > entries[1][0]
    assert timing.edge_ns(gain[0]) + timing.SPI_START_NS - cs_rise_ns(entries[1]) \
        < timing.SPI_GAP_NS + timing.REF_PERIOD_NS


def test_datapath_reset_restarts_both_adc_links(datapath):
    case, streams = datapath
    arrival = case.datapath_reset["arrival"]
    origin_ns = timing.edge_ns(case.datapath_reset["origin"])
    block_ns = 256 * SAMPLES * timing.DP_PERIOD_NS
    ready = [arrival + bound for bound in timing.DP_RESET_ADC_READY_NS]

    # Both links rerun their link start and join at the first block boundary after it
    join = next(block for block in range(8) if origin_ns + block * block_ns > ready[1])
    assert join > 0 and origin_ns + (join - 1) * block_ns < ready[0]
    cut = case.datapath_reset["slot"]
    for link in (0, 1):
        fields = decoded(streams[link])[cut + 1:]
        for block in range(join):
            assert {f["zero"] for f in fields[SLOTS * block:SLOTS * block + SLOTS]} == {(True, True)}


@pytest.mark.parametrize("phase, later", [(0, 0), (20, 0), (38, 1)])
def test_write_phase_moves_the_origin_by_whole_edges(tmp_path, phase, later):
    case, _ = generate(tmp_path, case_with({"soft_reset": "datapath", "block": 9, "at": 279,
                                            "phase_ns": phase}, blocks=3))
    write = next(e for e in spi_events(case, run.SPI_WRITE) if e[2] == SOFT_RESET)
    assert write[4] == phase
    # Phase 0 arrives on a reference edge, 20 half-way between two, and 38 one ctl_clk cycle later
    arrival = timing.spi_write_arrival_ns(timing.edge_ns(write[0]) + timing.SPI_START_NS)
    assert case.datapath_reset["arrival"] - arrival == {0: 0, 20: 20, 38: 40}[phase]
    base = timing.dp_reset_origin(arrival)
    assert case.datapath_reset["origin"] == base + later


def test_write_at_a_ctl_edge_is_refused(tmp_path):
    # The last rising spi_sclk edge lands on a ctl_clk edge half-way between reference edges
    with pytest.raises(NotImplementedError, match="ctl_clk edge"):
        generate(tmp_path, case_with({"soft_reset": "datapath", "block": 9, "at": 279,
                                      "phase_ns": 35}, blocks=3))


def test_after_reset_ns_places_the_arrival(tmp_path):
    case, _ = generate(tmp_path, case_with({"soft_reset": "datapath", "block": 9, "at": 279},
                                           {"write": hex(SCHEDULE_ENTRY), "value": 1356,
                                            "after_reset_ns": 4020},
                                           {"write": hex(SCHEDULE_ENTRY + 1), "value": 1357,
                                            "after_reset_ns": 7060},
                                           blocks=3))
    arrival = case.datapath_reset["arrival"]
    for offset, address in ((4020, SCHEDULE_ENTRY), (7060, SCHEDULE_ENTRY + 1)):
        write = next(e for e in spi_events(case, run.SPI_WRITE)
                     if e[2] == address and e[0] > case.datapath_reset["edge"])
        assert timing.spi_write_arrival_ns(write_start_ns(write)) == arrival + offset


def test_after_reset_ns_without_a_datapath_reset_is_refused(tmp_path):
    with pytest.raises(run.CaseError, match="after_reset_ns"):
        generate(tmp_path, case_with({"write": hex(SCHEDULE_ENTRY), "value": 1, "after_reset_ns": 4020}))


def test_datapath_read_before_the_bridge_opens_gets_the_refusal_value(tmp_path):
    # About 7 us after the SOFT_RESET write, counted back from the new grid origin
    case, _ = generate(tmp_path, case_with({"soft_reset": "datapath", "block": 9, "at": 279},
                                           {"read": "CHANGE_STATUS", "expect": 0, "mask": 0,
                                            "at": -500},
                                           blocks=3))
    read = [e for e in spi_events(case, run.SPI_READ) if e[2] == 0x0033][-1]
    assert read[0] > case.datapath_reset["edge"] and read[3:] == (0xFFFFFFFF, 0xFFFFFFFF)


def test_waiting_writes_beyond_the_queue_are_refused(tmp_path, monkeypatch):
    monkeypatch.setattr(timing, "DP_RESET_WAITING_WRITES", 1)
    case, _ = generate(tmp_path, case_with({"soft_reset": "datapath", "block": 9, "at": 279},
                                           {"write": hex(SCHEDULE_ENTRY), "value": 1356},
                                           {"write": hex(SCHEDULE_ENTRY + 1), "value": 1357},
                                           {"read": "BRIDGE_STATUS"},
                                           blocks=3))
    status = [e[3] for e in spi_events(case, run.SPI_READ) if e[2] == 0x0006]
    assert status == [(SCHEDULE_ENTRY + 1) << 16 | 1]


def test_control_reset_while_writes_wait_leaves_either_word(tmp_path):
    """A shadow write that a control soft reset meets in the bridge is made whole or dropped,
    so its entry reads one of two words, and a change may not follow until it is written."""
    steps = [{"soft_reset": "datapath", "block": 9, "at": 279},
             {"write": hex(SCHEDULE_ENTRY), "value": 1356},
             {"soft_reset": "control"},
             {"read": hex(SCHEDULE_ENTRY)}]
    case, _ = generate(tmp_path, case_with(*steps, blocks=3))
    either = [event[2:] for event in case.events if event[1] == run.SPI_READ_EITHER]
    assert either == [(SCHEDULE_ENTRY, 0, 1356)]
    with pytest.raises(run.CaseError, match="either word"):
        generate(tmp_path, case_with(*steps, {"change": {"id": 4, "arm": "next"}}, blocks=3),
                 "change")
    rewritten, _ = generate(tmp_path, case_with(*steps, {"write": hex(SCHEDULE_ENTRY), "value": 1357},
                                                {"read": hex(SCHEDULE_ENTRY)}, blocks=3), "rewritten")
    reads = [event for event in spi_events(rewritten, run.SPI_READ) if event[2] == SCHEDULE_ENTRY]
    assert reads[-1][3:] == (1357, 0x7FF)


def test_datapath_read_in_the_control_hold_is_refused(tmp_path):
    """A datapath read that crosses during the control soft reset's hold is refused in the
    first cycle after it with BRIDGE_STATUS bit 1, and one that crosses in that cycle, or a
    control-domain read, is answered."""
    steps = [{"soft_reset": "control", "block": 9, "at": 300},
             {"read": hex(SCHEDULE_ENTRY)},
             {"read": "BRIDGE_STATUS"},
             {"write": "BRIDGE_STATUS", "value": 2},
             {"soft_reset": "control"},
             {"read": "GAIN"},
             {"soft_reset": "control"},
             {"read": hex(SCHEDULE_ENTRY), "after_control_ns": timing.CONTROL_HOLD_NS[1] + 20},
             {"read": "BRIDGE_STATUS"}]
    case, _ = generate(tmp_path, case_with(*steps))
    reads = [(event[2], event[3] if event[1] == run.SPI_READ else event[4][0][0])
             for event in case.events if event[1] in (run.SPI_READ, run.SPI_BURST_READ)
             and event[2] in (SCHEDULE_ENTRY, GAIN, 0x0006)]
    entry = run.schedule.entry_word(case.shadow_schedule[0][SCHEDULE_ENTRY & 0x7F])
    assert entry != 0
    assert reads[-5:] == [(SCHEDULE_ENTRY, timing.BRIDGE_REFUSAL_VALUE), (0x0006, 2), (GAIN, 48),
                          (SCHEDULE_ENTRY, entry), (0x0006, 0)]
    with pytest.raises(run.CaseError, match="after_control_ns counts from a control soft reset"):
        generate(tmp_path, case_with({"read": "GAIN", "after_control_ns": 1640}), "early")


def test_datapath_and_control_in_one_write(tmp_path):
    plain, _ = generate(tmp_path, case_with({"soft_reset": "datapath", "block": 9, "at": 279},
                                            {"read": "IRQ_ENABLE"}, blocks=3), "plain")
    both, _ = generate(tmp_path, case_with({"soft_reset": ["datapath", "control"], "block": 9, "at": 279},
                                           {"read": "IRQ_ENABLE"}, blocks=3), "both")
    write = next(e for e in spi_events(both, run.SPI_WRITE) if e[2] == SOFT_RESET)
    assert write[3] == 0x21
    # The control bit leaves the hold and the new origin alone
    assert both.datapath_reset["origin"] == plain.datapath_reset["origin"]
    reads = [e for e in spi_events(both, run.SPI_READ) if e[2] == IRQ_ENABLE]
    assert reads[-1][3] == 0
    reads = [e for e in spi_events(plain, run.SPI_READ) if e[2] == IRQ_ENABLE]
    assert reads[-1][3] == 63


def test_requests_in_the_hold_act_at_block_0(tmp_path):
    steps = [{"soft_reset": "datapath", "block": 9, "at": 279}]
    plain, plain_streams = generate(tmp_path, case_with(*steps, blocks=4), "plain")
    held, streams = generate(tmp_path, case_with(*steps, {"soft_reset": ["out0", "adc1"]}, blocks=4),
                             "held")
    write = [e for e in spi_events(held, run.SPI_WRITE) if e[2] == SOFT_RESET][-1]
    assert write[3] == 1 << 3 | 1 << 2
    assert timing.spi_write_arrival_ns(write_start_ns(write)) \
        < held.datapath_reset["arrival"] + timing.DP_RESET_RELEASE_NS
    cut = held.datapath_reset["slot"]
    # Output link 0 loses block 0 of the new grid, and link 1 sends it
    assert streams[0] == plain_streams[0][:cut + 1] + plain_streams[0][cut + 1 + SLOTS:]
    assert streams[1] == plain_streams[1]
    cuts = sorted(e for e in held.events if e[1] == run.CUT_PACKET)
    assert [e[3] for e in cuts] == [cut, cut]


def test_soft_resets_in_one_write_outside_the_hold_are_not_modelled(tmp_path):
    with pytest.raises(NotImplementedError, match="in one write"):
        generate(tmp_path, case_with({"soft_reset": ["out0", "adc1"], "block": 10, "at": 200}))


def test_two_datapath_resets_chain_their_epochs(tmp_path):
    case, streams = generate(tmp_path, case_with({"soft_reset": "datapath", "block": 9, "at": 279},
                                                 {"soft_reset": "datapath", "block": 3, "at": 300},
                                                 blocks=3))
    restarts = sorted(e for e in case.events if e[1] == run.GRID_RESTART)
    cuts = sorted(e for e in case.events if e[1] == run.CUT_PACKET)
    assert len(restarts) == 2 and len(cuts) == 4
    first, second = cuts[0][3], cuts[2][3]
    assert cuts[1][3] == first and cuts[3][3] == second
    # The second cut counts the packets of the first epoch too
    fields = decoded(streams[0])
    assert fields[first + 1]["sequence"] == 0 and fields[second + 1]["sequence"] == 0
    assert second - first - 1 == SLOTS * fields[second]["sequence"] + fields[second]["slot"]
    assert len(streams[0]) == second + 1 + 3 * SLOTS
