"""Clock dropouts of one and two edge-clock cycles, as the model places them."""

import json
from pathlib import Path

import pytest

from model import run, timing

CASE = Path(__file__).resolve().parents[2] / "tests" / "cases" / "adc_glitch_probe.json"


def configured(**event):
    spec = json.loads(CASE.read_text())
    spec["events"] = [dict(spec["events"][0], **event)]
    case = run.Case(spec, 16)
    case.configure()
    return case


@pytest.mark.parametrize("size", sorted(timing.ADC_GLITCH_FIRST_ZERO))
def test_dropout_steps_the_board_delay_by_its_size(size):
    case = configured(ps=size)
    steps = [event for event in case.events if event[1] == run.ADC_DELAY]
    assert steps == [(11802, run.ADC_DELAY, 0, 16750 - size, 1)]
    stop, = case.stops
    # Zeros from the grid sample that carries the first cut sample
    assert stop["first"] == 11802 - case.origin + case.lag[0] + timing.ADC_GLITCH_FIRST_ZERO[size]
    low, high = stop["ready"]
    assert (low, high) == tuple(timing.edge_ns(11802) + bound for bound in timing.ADC_GLITCH_REJOIN_NS[size])


def test_dropout_outside_a_probe_has_no_probe_check():
    case = configured(in_probe=False)
    assert [event[4] for event in case.events if event[1] == run.ADC_DELAY] == [0]


def test_dropout_of_another_size_is_not_modelled():
    with pytest.raises(NotImplementedError, match="2500 ps is not modelled"):
        configured(ps=2500)
