"""Hold verdict of the place-and-route record."""

import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "flow"))

import pnr  # noqa: E402

PLACED = """Info: Max frequency for clock '$glbnet$dp_clk': 91.18 MHz (FAIL at 100.00 MHz)
Info: Routing..
"""

ROUTED = """Info: Routing complete.
Info: Router1 time 645.71s
Info: Checksum: 0x1234

Info: Critical path report for clock '$glbnet$dp_clk' (posedge -> posedge):
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source u_spi.hold_TRELLIS_FF_Q.Q
Info:    routing  0.96  1.36 Net u_spi.hold (62,39) -> (57,36)
Info:                          Sink u_regs.sync_hold_LUT4_D.C
Info:      setup  0.00  1.36 Source u_regs.sync_hold_LUT4_D.C
Info: 0.40 ns logic, 0.96 ns routing
"""

VIOLATIONS = """
Info: 3 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for clock 'posedge $glbnet$dp_clk':
Info:       type curr  total name
Info:   clk-skew -0.60 -0.60 Net $glbnet$dp_clk (10,10) -> (11,10)
Info:       hold -0.23 -0.83 Source a.M
"""

ALLOWED = VIOLATIONS.replace("ERROR:", "Warning:")

FINISHED = """
Info: Max frequency for clock '$glbnet$dp_clk': 114.16 MHz (PASS at 100.00 MHz)
Info: Program finished normally.
"""

PROBE_LOG = """Info: Routing complete.
Info: Router1 time 0.01s

Info: Critical path report for cross-domain path 'posedge clk_near' -> 'posedge clk_far':
Info:   clk-skew -3.86 -3.86 Net  (60,30) -> (60,31)

Info: 1 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for path 'posedge clk_near' -> 'posedge clk_far':
Info:       hold -0.23 -3.25 Source u_capture.M
"""


def test_counted_violations_fail():
    passed, line = pnr.hold_result(PLACED + ROUTED + VIOLATIONS + FINISHED, True, [])
    assert not passed
    assert "3 violations" in line


def test_violations_with_allow_fail_still_fail():
    passed, line = pnr.hold_result(PLACED + ROUTED + ALLOWED + FINISHED, True, [])
    assert not passed
    assert "3 violations" in line


def test_missing_line_passes_only_with_probe_evidence():
    passed, line = pnr.hold_result(PLACED + ROUTED + FINISHED, True, [])
    assert passed
    assert line == "hold: none reported, check shown to run by runs/hold_probe"


def test_missing_line_without_probe_evidence_fails():
    passed, line = pnr.hold_result(PLACED + ROUTED + FINISHED, False, [])
    assert not passed
    assert "none reported" not in line


def test_net_names_with_hold_are_not_hold_lines():
    assert pnr.hold_count(PLACED + ROUTED + FINISHED) is None


def test_log_without_routing_fails():
    passed, line = pnr.hold_result(PLACED, True, [])
    assert not passed
    assert "no routed timing report" in line


def test_routed_log_without_path_report_fails():
    passed, _ = pnr.hold_result(PLACED + "Info: Router1 time 1.00s\n" + FINISHED, True, [])
    assert not passed


def test_empty_log_fails():
    assert not pnr.hold_result("", True, [])[0]


def test_count_taken_after_routing_only():
    text = "Info: 7 Hold/min time violations (showing 10 worst paths):\n" + ROUTED + VIOLATIONS
    assert pnr.hold_count(text) == 3


def test_fabric_clock_fails_even_with_no_hold_line():
    passed, line = pnr.hold_result(PLACED + ROUTED + FINISHED, True, ["late[8]"])
    assert not passed
    assert "late[8]" in line


def test_unchecked_clock_sources_fail():
    assert not pnr.hold_result(PLACED + ROUTED + FINISHED, True, None)[0]


def test_probe_evidence_needs_the_violation_and_a_failing_exit():
    assert pnr.probe_shows_hold(PROBE_LOG, 1)
    assert not pnr.probe_shows_hold(PROBE_LOG, 0)
    assert not pnr.probe_shows_hold(ROUTED, 1)
    assert not pnr.probe_shows_hold("", 1)


def routed_netlist(tmp_path, clock_driver, clock_net="clk_buffered"):
    cells = {
        "driver": {"type": clock_driver, "port_directions": {"Z": "output"}, "connections": {"Z": [5]}},
        "gnd": {"type": "TRELLIS_COMB", "port_directions": {"F": "output"}, "connections": {"F": [6]}},
        "flop": {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "Q": "output"},
                 "connections": {"CLK": [5], "Q": [7]}},
        "mult": {"type": "MULT18X18D", "port_directions": {"CLK1": "input"}, "connections": {"CLK1": [6]}},
    }
    nets = {clock_net: {"bits": [5]}, "$PACKER_GND_NET": {"bits": [6]}, "q": {"bits": [7]}}
    path = tmp_path / "routed.json"
    path.write_text(json.dumps({"modules": {"top": {"cells": cells, "netnames": nets}}}))
    return str(path)


def test_clock_from_lut_is_found(tmp_path):
    assert pnr.fabric_clocks(routed_netlist(tmp_path, "TRELLIS_COMB", "late[8]")) == ["late[8]"]


def test_clock_from_flop_is_found(tmp_path):
    assert pnr.fabric_clocks(routed_netlist(tmp_path, "TRELLIS_FF")) == ["clk_buffered"]


def test_global_clock_and_tied_pin_pass(tmp_path):
    assert pnr.fabric_clocks(routed_netlist(tmp_path, "DCCA")) == []


def test_missing_netlist_is_not_a_pass(tmp_path):
    assert pnr.fabric_clocks(str(tmp_path / "routed.json")) is None


def buffered_netlist(tmp_path, load_port):
    """A flop driving a DCCA whose output reaches one flop pin."""
    cells = {
        "source": {"type": "TRELLIS_FF", "port_directions": {"Q": "output"}, "connections": {"Q": [5]}},
        "buffer": {"type": "DCCA", "port_directions": {"CLKI": "input", "CLKO": "output"},
                   "connections": {"CLKI": [5], "CLKO": [6]}},
        "flop": {"type": "TRELLIS_FF", "port_directions": {load_port: "input", "Q": "output"},
                 "connections": {load_port: [6], "Q": [7]}},
    }
    nets = {"rst": {"bits": [5]}, "rst_glb": {"bits": [6]}, "q": {"bits": [7]}}
    path = tmp_path / "routed.json"
    path.write_text(json.dumps({"modules": {"top": {"cells": cells, "netnames": nets}}}))
    return str(path)


def test_reset_on_a_global_is_not_a_clock(tmp_path):
    assert pnr.fabric_clocks(buffered_netlist(tmp_path, "LSR")) == []


def test_fabric_signal_clocking_through_a_global_is_found(tmp_path):
    assert pnr.fabric_clocks(buffered_netlist(tmp_path, "CLK")) == ["rst"]
