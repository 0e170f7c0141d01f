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


def test_divider_clock_has_a_period():
    crossings = {("posedge $glbnet$dp_clk", "posedge $glbnet$tx_link_clk"): 9.5}
    assert pnr.crossing_violations(crossings) == []
