"""Planted upsets in the model: the target table shared with the testbench, UPSET_STATUS and
IRQ_STATUS bit 9, the watchdog cases, the GAIN control copy, the bridge ends and a fill
restart."""

import os
import re

import pytest

from support import CASES, ROOT

from model import run, timing

TESTBENCH = os.path.join(ROOT, "tb", "top", "tb_top.sv")


def table_in(text):
    """Target names by number from plant_name, and the number of each action in plant."""
    names = dict((int(number), name) for number, name in
                 re.findall(r'^\s*(\d+): return "([^"]+)";', text, re.MULTILINE))
    body = text[text.index("task automatic plant("):text.index("endtask", text.index("task automatic plant("))]
    actions = sorted(int(number) for number in re.findall(r"^\s*(\d+): (?:begin|`TB_)", body, re.MULTILINE))
    count = int(re.search(r"localparam int PLANT_TARGETS = (\d+);", text).group(1))
    return names, actions, count


def check_table(text):
    names, actions, count = table_in(text)
    expected = dict(enumerate(run.PLANT_TARGETS))
    assert names == expected, f"plant_name gives {names}, the model numbers {expected}"
    assert actions == list(range(len(run.PLANT_TARGETS))), f"plant acts on targets {actions}"
    assert count == len(run.PLANT_TARGETS), f"PLANT_TARGETS is {count}"


def test_target_table_matches_the_testbench():
    with open(TESTBENCH) as handle:
        check_table(handle.read())


def test_target_table_check_fails_on_a_swapped_name():
    with open(TESTBENCH) as handle:
        text = handle.read()
    swapped = text.replace('5: return "act_sel";', '5: return "map_sel";', 1)
    assert swapped != text
    with pytest.raises(AssertionError, match="plant_name gives"):
        check_table(swapped)


def test_voted_targets_are_those_of_the_protection_plan():
    voted = set(run.VOTED_WIDTHS) | {"position"}
    assert voted == {"cfg", "half[0]", "half[1]", "half[2]", "half[3]", "act_sel", "map_sel",
                     "running", "position"}
    # [9:0] gain, 16 delays of 8, 2 read points of 2, period and window of 32, relock of 8
    # and COUNT_BLOCKS of 11
    assert run.VOTED_WIDTHS["cfg"] == 10 + 16 * 8 + 2 * 2 + 32 + 32 + 8 + 11 == 225


# UPSET_STATUS and IRQ_STATUS bit 9

def bare_case():
    return run.Case({"samples": 16, "blocks": 12})


def test_a_second_event_of_a_set_bit_does_not_raise_bit_9_again():
    case = bare_case()
    case.upset_events = [(1000, 1100, 0), (5000, 5100, 0), (9000, 9100, 4)]
    case.irq_upset_clears = [3000, 7000]
    assert case.upset_state(2000, 2100, "read") == (1, True)
    assert case.upset_state(4000, 4100, "read") == (1, False)
    # Bit 0 was still set, so its second event is no rise
    assert case.upset_state(6000, 6100, "read") == (1, False)
    assert case.upset_state(9500, 9600, "read") == (0x11, True)
    case.upset_clears = [(8000, 1)]
    assert case.upset_state(8500, 8600, "read") == (0, False)
    assert case.upset_state(9500, 9600, "read") == (0x10, True)


def test_a_read_meeting_an_event_is_refused():
    case = bare_case()
    case.upset_events = [(1000, 1400, 1)]
    with pytest.raises(run.CaseError, match="meets a change of UPSET_STATUS"):
        case.upset_state(1380, 1420, "read")


# Cases

def generate(name, tmp_path, samples=16):
    case, streams = run.generate(os.path.join(CASES, f"{name}.json"), tmp_path, samples)
    return case, streams


def reads(case, name):
    """Expected words and masks of the single reads of one register, in time order."""
    address = run.REGISTERS[name]
    return [(value, mask) for _, code, a, value, mask in sorted(case.events, key=lambda e: e[0])
            if code == run.SPI_READ and a == address]


def plants(case):
    return [(edge, a // 4, a % 4, b) for edge, code, a, b, _ in case.events if code == run.PLANT]


def test_commit_busy_refuses_then_expires(tmp_path):
    case, _ = generate("upset_commit_busy", tmp_path)
    status = [(value >> 8 & 15, value & 3) for value, mask in reads(case, "CHANGE_STATUS")
              if mask == 0x00FF0F03]
    assert status[:2] == [(run.REFUSAL_IN_FLIGHT, 0), (run.REFUSAL_WATCHDOG, 0)]
    assert reads(case, "UPSET_STATUS") == [(0, 0x3FF), (1, 0x3FF), (0, 0x3FF)]
    irq = [value for value, mask in reads(case, "IRQ_STATUS") if mask == run.UPSET_IRQ_BIT]
    assert irq == [run.UPSET_IRQ_BIT, 0]
    dog = case.watchdogs["commit_busy"]
    assert dog["low"] - dog["plant"] == timing.COMMIT_WATCHDOG_CYCLES + timing.WATCHDOG_SPREAD_CYCLES[0]
    assert [change["id"] for change in case.changes] == [31, 33]


def test_switching_state_expires_after_four_blocks(tmp_path):
    case, _ = generate("upset_switching", tmp_path)
    status = [(value >> 8 & 15, value & 3) for value, mask in reads(case, "CHANGE_STATUS")
              if mask in (0x0F03, 0x00FF0F03)]
    assert status[:3] == [(0, 3), (run.REFUSAL_IN_FLIGHT, 3), (run.REFUSAL_IN_FLIGHT, 0)]
    assert (2, 0x3FF) in reads(case, "UPSET_STATUS")
    dog = case.watchdogs["switching"]
    assert dog["low"] - dog["plant"] == 1024 * 16 + timing.WATCHDOG_SPREAD_CYCLES[0]


def test_switching_plant_needs_a_committed_state(tmp_path):
    case = run.Case({"samples": 16, "blocks": 12, "config": []})
    case.spi_end_ns = timing.edge_ns(case.origin) + 100000
    with pytest.raises(run.CaseError, match="settled committed state"):
        case.step_plant({"target": "change_state", "bit": 1}, {})


def test_gain_control_flip_reaches_the_datapath_with_the_next_write(tmp_path):
    case, _ = generate("upset_votes", tmp_path)
    gains = [value for value, mask in reads(case, "GAIN")]
    assert gains == [40, 40 ^ 32, 40]
    carried = [(block, value) for block, value in case.gains if value == 40 ^ 32]
    assert len(carried) == 1
    restored = [block for block, value in case.gains if block > carried[0][0]]
    assert restored and case.gains[-1][1] == 40
    # Every voted register has its plant, each in one copy
    planted = {run.PLANT_TARGETS[target] for _, target, copy, _ in plants(case) if copy < 3}
    assert planted == set(run.VOTED_WIDTHS) | {"position"}


def test_fill_plant_restarts_one_link_once(tmp_path):
    case, _ = generate("upset_rx_fill", tmp_path)
    stops = [stop for stop in case.stops if stop["first"] > 0]
    assert len(stops) == 1 and stops[0]["link"] == 0
    assert stops[0]["join"] % (64 * 16) == 0
    rejoin_ns = (stops[0]["join"] - stops[0]["first"]) * timing.REF_PERIOD_NS
    assert rejoin_ns >= timing.ADC_SOFT_REJOIN_NS[1]
    assert (16, 0x3FF) in reads(case, "UPSET_STATUS")
    assert reads(case, "UPSET_STATUS")[-1] == (0, 0x3FF)


def test_fill_plant_before_the_join_is_refused():
    case = run.Case({"samples": 16, "blocks": 12, "config": []})
    case.spi_end_ns = timing.edge_ns(case.origin) + 100000
    with pytest.raises(run.CaseError, match="not joined"):
        case.step_plant({"target": "rx_fill[1]"}, {})


def test_transmit_fill_plant_restarts_one_link_once(tmp_path):
    case, _ = generate("upset_tx_fill", tmp_path)
    planted = [(run.PLANT_TARGETS[target], bit) for _, target, _, bit in plants(case)]
    assert planted == [("tx_stage2[1]", 0), ("tx_return[1]", 2), ("tx_fuller[0]", 0)]
    moved = [(a, b, c) for _, code, a, b, c in case.events if code == run.TX_SHIFT]
    assert len(moved) == 1 and moved[0][0] == 0
    assert reads(case, "UPSET_STATUS") == [(0, 0x3FF), (0x40, 0x3FF), (0, 0x3FF)]
    irq = [value for value, mask in reads(case, "IRQ_STATUS") if mask == run.UPSET_IRQ_BIT]
    assert irq == [run.UPSET_IRQ_BIT, 0]


# Cases with flushes, clock sequences or drift, which must end with no fill restart
QUIET_CASES = ("drift_arrival_edge", "reset_pairing", "reset_out0", "reset_out1", "reset_out_both",
               "reset_datapath_out1", "deskew_tracking", "deskew_spread", "deskew_retrain")


def test_drift_and_reset_cases_read_upset_status_clear(tmp_path):
    for name in QUIET_CASES:
        case, _ = generate(name, tmp_path / name)
        found = reads(case, "UPSET_STATUS")
        assert found and all(value == 0 for value, _ in found), (name, found)


def test_bridge_flips_set_their_end_bits(tmp_path):
    case, _ = generate("upset_bridge", tmp_path)
    planted = [(run.PLANT_TARGETS[target], bit) for _, target, _, bit in plants(case)]
    assert ("bridge_state", 0) in planted and ("dp_state", 0) in planted
    status = [value for value, _ in reads(case, "UPSET_STATUS")]
    assert 1 << run.UPSET_BRIDGE_CONTROL in status and 1 << run.UPSET_BRIDGE_DATAPATH in status
    # A second ARM would leave refusal 4 or 7
    refusals = [value >> 8 & 15 for value, mask in reads(case, "CHANGE_STATUS") if mask & 0xF00]
    assert refusals and not any(refusals)
