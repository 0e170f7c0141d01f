"""Routed clock-crossing bound of the place-and-route record."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "flow"))

import pnr  # noqa: E402


def test_crossings_within_destination_period_pass():
    crossings = {("posedge $glbnet$adc_clk[0]", "posedge $glbnet$dp_clk"): 2.5,
                 ("posedge $glbnet$dp_clk", "posedge $glbnet$ctl_clk"): 19.0,
                 ("<async>", "posedge $glbnet$dp_clk"): 40.0}
    assert pnr.crossing_violations(crossings) == []


def test_crossing_over_destination_period_fails():
    crossings = {("posedge $glbnet$ctl_clk", "posedge $glbnet$dp_clk"): 10.5}
    violations = pnr.crossing_violations(crossings)
    assert len(violations) == 1 and "bound 10.0 ns" in violations[0]


def test_crossing_into_unknown_clock_fails():
    crossings = {("posedge $glbnet$dp_clk", "posedge $glbnet$mystery"): 1.0}
    assert pnr.crossing_violations(crossings)


# Phase detector captures, with the routed clock arrival of each flop as
# clock_arrival.py prints it
DETECTOR_FALL = ("posedge $glbnet$dp_clk", "negedge $glbnet$link_eclk")
DETECTOR_LINK = ("posedge $glbnet$tx_link_clk", "posedge $glbnet$link_eclk")
ARRIVALS = {"dp_toggle": [1.2], "dp_toggle_capture": [1.2], "link_toggle": [1.2],
            "link_toggle_capture": [1.2, 1.3]}


def test_falling_edge_capture_has_half_a_period():
    assert pnr.crossing_violations({DETECTOR_FALL: 2.0}, ARRIVALS) == []
    violations = pnr.crossing_violations({DETECTOR_FALL: 3.0}, ARRIVALS)
    assert len(violations) == 1 and "bound 2.5 ns" in violations[0]


def test_falling_edge_capture_takes_the_clock_skew():
    late_launch = dict(ARRIVALS, dp_toggle=[1.7])
    violations = pnr.crossing_violations({DETECTOR_FALL: 2.2}, late_launch)
    assert len(violations) == 1 and "bound 2.0 ns" in violations[0]


def test_link_clock_capture_loses_the_divider_delay():
    divided = dict(ARRIVALS, link_toggle=[3.2])
    assert pnr.crossing_violations({DETECTOR_LINK: 2.9}, divided) == []
    violations = pnr.crossing_violations({DETECTOR_LINK: 3.1}, divided)
    assert len(violations) == 1 and "bound 3.0 ns" in violations[0]


def test_detector_crossing_without_clock_arrival_fails():
    violations = pnr.crossing_violations({DETECTOR_FALL: 1.0})
    assert len(violations) == 1 and "no routed clock arrival" in violations[0]


def test_arrival_lines_are_read(tmp_path):
    out = tmp_path / "nextpnr.out"
    out.write_text("clock arrival dp_toggle $glbnet$dp_clk: 1.100 ns ($glbnet$dp_clk <- dp_clk)\n"
                   "clock arrival dp_toggle_capture $glbnet$link_eclk: 1.250 ns ($glbnet$link_eclk <- link_eclk)\n"
                   "clock arrival: 1 detector toggles\n")
    arrivals = pnr.parse_arrivals(str(out))
    assert arrivals == {"dp_toggle": [1.1], "dp_toggle_capture": [1.25]}
    assert pnr.crossing_violations({DETECTOR_FALL: 2.6}, arrivals) == []
    assert pnr.crossing_violations({DETECTOR_FALL: 2.7}, arrivals)


def test_divider_clock_has_a_period():
    crossings = {("posedge $glbnet$dp_clk", "posedge $glbnet$tx_link_clk"): 9.5}
    assert pnr.crossing_violations(crossings) == []
