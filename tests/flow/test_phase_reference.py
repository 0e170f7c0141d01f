"""Setup and hold of the phase reference capture on the falling dp_clk edge."""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "flow"))

import detector  # noqa: E402

FLOP = "u_timebase.phase_mid_TRELLIS_FF_Q"
CLOCK = "DCCA $gbuf$dp_clk <- EHXPLLL u_clocks.u_pll/CLKOP"
DIRECT = "EHXPLLL u_clocks.u_pll/CLKOS3"
GLOBAL = "DCCA $gbuf$phase_ref <- EHXPLLL u_clocks.u_pll/CLKOS3"


def report(arrival=0.15, reference=1.20, route=DIRECT, clock=True, reference_line=True, cells=True, port="M"):
    lines = []
    if clock:
        lines.append(f"clock arrival phase_capture {FLOP}: {arrival:.3f} ns on $glbnet$dp_clk "
                     "($glbnet$dp_clk <- dp_clk)")
        lines.append(f"clock cells phase_capture {FLOP}: {CLOCK}")
    if reference_line:
        lines.append(f"reference arrival phase_capture {FLOP}.{port}: {reference:.3f} ns on phase_ref (phase_ref)")
    if cells:
        lines.append(f"reference cells phase_capture {FLOP}.{port}: {route}")
    return "\n".join(lines + ["clock arrival: 1 phase reference captures", ""])


# Route of the reference in the SDF, as (source pin, sink pin, least:typical:largest in ps)
ROUTE = [("u_clocks.u_pll/CLKOS3", f"{FLOP}/M", "1000:1100:1200")]
ROUTE_GLOBAL = [("u_clocks.u_pll/CLKOS3", "\\$gbuf\\$phase_ref/CLKI", "400:450:500"),
                ("\\$gbuf\\$phase_ref/CLKO", f"{FLOP}/M", "600:650:700")]


def sdf(route=ROUTE, port="M", setup=0, hold=268):
    nets = "".join(f"        (INTERCONNECT {source} {sink} ({value}) ({value}))\n" for source, sink, value in route)
    return f"""(DELAYFILE
  (SDFVERSION "3.0")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT u_clocks.u_pll/CLKOS3 u_clocks.u_pll/CLKFB (687:726:766) (687:726:766))
{nets}      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE {FLOP})
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge {port}) (negedge CLK) (0:0:{setup}) (215:241:{hold}))
      (SETUPHOLD (negedge {port}) (negedge CLK) (0:0:{setup}) (215:241:{hold}))
    )
  )
)
"""


def run(tmp_path, text=None, sdf_text=None):
    (tmp_path / "nextpnr.out").write_text(report() if text is None else text)
    if sdf_text is not False:
        (tmp_path / "routed.sdf").write_text(sdf() if sdf_text is None else sdf_text)
    return detector.check_reference(str(tmp_path / "nextpnr.out"), str(tmp_path / "routed.sdf"))


def test_direct_route_passes(tmp_path):
    result = run(tmp_path)
    assert result.failures == []

    # Setup against the falling edge 5 ns on with the route's largest delay, hold against
    # the one 5 ns back with its least, the dp_clk DCCA on the capture clock only and the
    # skew between CLKOP and CLKOS3 against both
    skew = detector.PLL_SKEW_NS
    assert result.full_setup == pytest.approx(5.0 + 0.15 - 1.20 - skew, abs=0.005)
    assert result.full_hold == pytest.approx(1.00 + 5.0 - 0.15 - 1.0 - skew - 0.268, abs=0.005)
    assert result.bound == pytest.approx(5.0 + 0.15 - skew)

    # Only the skew eats setup, and setup has less in hand than hold
    assert result.reach == pytest.approx(5.0 + 0.15 - 1.20, abs=0.005)
    assert result.needed == pytest.approx(skew)
    text = "\n".join(result.lines)
    assert f"u_clocks.u_pll/CLKOS3 -> {FLOP}.M: setup bound 4.85 ns, routed max 1.20 ns" in text
    assert "routed min 1.00 ns" in text
    assert "assumed cells on the reference route none (0 to 0 ns), on the capture clock only DCCA (0 to 1 ns)" in text
    assert "PLL skew 0.3 ns" in text
    summary = detector.summary_lines({result.key: result})
    assert summary == ["detector phase_ref -> phase_capture: full ranges setup 3.65 ns, hold 4.28 ns; "
                       "tolerance 3.95 ns against 0.30 ns assumed, target met"]


def test_global_buffer_on_the_route_counts_against_setup(tmp_path):
    result = run(tmp_path, text=report(route=GLOBAL), sdf_text=sdf(ROUTE_GLOBAL))
    assert result.failures == []
    assert result.full_setup == pytest.approx(5.0 + 0.15 - 1.20 - 1.0 - detector.PLL_SKEW_NS, abs=0.005)
    assert result.needed == pytest.approx(1.0 + detector.PLL_SKEW_NS)
    assert "on the reference route DCCA (0 to 1 ns)" in "\n".join(result.lines)


def test_sdf_route_above_the_report_is_taken(tmp_path):
    long_route = [("u_clocks.u_pll/CLKOS3", f"{FLOP}/M", "1000:3000:4900")]
    result = run(tmp_path, sdf_text=sdf(long_route))
    assert result.failures == ["phase_ref -> phase_capture: setup slack -0.05 ns with the DCCAs at zero"]


def test_sdf_route_from_another_driver_fails(tmp_path):
    other = [("u_timebase.other_TRELLIS_FF_Q/Q", f"{FLOP}/M", "1000:1100:1200")]
    result = run(tmp_path, sdf_text=sdf(other))
    assert "is driven by u_timebase.other_TRELLIS_FF_Q.Q, not by EHXPLLL u_clocks.u_pll/CLKOS3" \
        in result.failures[0]


def test_missing_sdf_net_fails(tmp_path):
    result = run(tmp_path, sdf_text=sdf([]))
    assert f"no routed net into {FLOP}.M" in result.failures[0]


def test_global_buffer_missing_from_the_sdf_fails(tmp_path):
    result = run(tmp_path, text=report(route=GLOBAL), sdf_text=sdf(ROUTE_GLOBAL[1:]))
    assert "no routed net into $gbuf$phase_ref.CLKI" in result.failures[0]


def test_route_onto_the_falling_edge_fails(tmp_path):
    # 4.90 ns of route puts the reference's edge on the falling dp_clk edge
    result = run(tmp_path, text=report(reference=4.90))
    assert result.failures == ["phase_ref -> phase_capture: setup slack -0.05 ns with the DCCAs at zero"]
    assert "target missed" in detector.summary_lines({result.key: result})[0]


def test_late_capture_clock_fails_hold(tmp_path):
    # A capture clock 5.2 ns late takes the reference at the falling edge before its launch
    result = run(tmp_path, text=report(arrival=5.40, reference=0.10))
    assert result.failures == ["phase_ref -> phase_capture: hold slack -0.87 ns with the DCCAs at zero"]


def test_setup_time_counts(tmp_path):
    result = run(tmp_path, text=report(reference=4.50), sdf_text=sdf(setup=400))
    assert result.failures == ["phase_ref -> phase_capture: setup slack -0.05 ns with the DCCAs at zero"]


def test_missing_reference_arrival_fails(tmp_path):
    result = run(tmp_path, text=report(reference_line=False, cells=False))
    assert result.failures == [f"phase_ref -> phase_capture: no routed arrival of the phase reference at {FLOP}"]
    assert result.lines == []
    assert detector.summary_lines({result.key: result}) == ["detector phase_ref -> phase_capture: no figures"]


def test_reference_arrival_without_cells_fails(tmp_path):
    result = run(tmp_path, text=report(cells=False))
    assert "has no cells line" in result.failures[0]


def test_missing_clock_arrival_fails(tmp_path):
    result = run(tmp_path, text=report(clock=False))
    assert result.failures == ["phase_ref -> phase_capture: no routed clock arrival for phase_capture"]


def test_missing_report_fails(tmp_path):
    result = detector.check_reference(str(tmp_path / "nextpnr.out"), str(tmp_path / "routed.sdf"))
    assert "no clock arrival report" in result.failures[0]


def test_unknown_cell_on_the_route_fails(tmp_path):
    result = run(tmp_path, text=report(route="TRELLIS_COMB u_clocks.buffer <- " + DIRECT))
    assert result.failures == ["phase_ref -> phase_capture: no delay figure for TRELLIS_COMB on the clock of "
                               "phase_ref"]


def test_unknown_cell_on_the_capture_clock_fails(tmp_path):
    text = report().replace(CLOCK, "CLKDIVF u_other <- " + CLOCK.replace("DCCA", "DCSC"))
    result = run(tmp_path, text=text)
    assert "no delay figure for DCSC" in result.failures[0]


def test_route_not_from_the_pll_fails(tmp_path):
    result = run(tmp_path, text=report(route="TRELLIS_FF u_timebase.other"))
    assert "does not end at a PLL output" in result.failures[0]


def test_missing_sdf_fails(tmp_path):
    result = run(tmp_path, sdf_text=False)
    assert "no routed SDF" in result.failures[0]


def test_missing_setup_check_fails(tmp_path):
    route = [("u_clocks.u_pll/CLKOS3", f"{FLOP}/DI", "1000:1100:1200")]
    result = run(tmp_path, text=report(port="DI"), sdf_text=sdf(route))
    assert f"no SETUPHOLD check of {FLOP} on DI" in result.failures[0]


def record(tmp_path, monkeypatch, text):
    """Record of one seed whose only check that can fail is the phase reference capture."""
    import handover
    import pnr

    monkeypatch.setattr(pnr.detector, "check", lambda *args: {})
    monkeypatch.setattr(pnr.handover, "check", lambda *args: handover.Result([], [], 1.0, 1.0, [], []))
    monkeypatch.setattr(pnr, "hold_result", lambda *args: (True, "hold: none reported"))
    monkeypatch.setattr(pnr, "endpoint_lines", lambda *args: [])
    folder = tmp_path / "grade8_seed1"
    folder.mkdir()
    (folder / "nextpnr.out").write_text(text)
    (folder / "routed.sdf").write_text(sdf())
    (folder / "nextpnr.log").write_text(
        "Info: Max frequency for clock '$glbnet$dp_clk': 120.00 MHz (PASS at 100.00 MHz)\n"
        "Info: Max delay posedge $glbnet$dp_clk -> posedge $glbnet$tx_link_clk: 3.00 ns\n")
    args = type("Args", (), {"speed": 8, "placer": "static", "netlist": "", "record": str(tmp_path / "runs")})
    met, _ = pnr.write_record(args, [(1, str(folder), 0, 60.0)], 0.0, (True, "hold probe: shown"))
    return met, (tmp_path / "runs" / "pnr_grade8.txt").read_text()


def test_record_keeps_the_figures_of_a_good_seed(tmp_path, monkeypatch):
    met, text = record(tmp_path, monkeypatch, report())
    assert met == 1
    assert f"  phase_ref -> phase_capture u_clocks.u_pll/CLKOS3 -> {FLOP}.M: setup bound 4.85 ns" in text
    assert "  detector phase_ref -> phase_capture: full ranges setup 3.65 ns, hold 4.28 ns; " \
           "tolerance 3.95 ns against 0.30 ns assumed, target met" in text


def test_record_fails_a_seed_that_misses(tmp_path, monkeypatch):
    met, text = record(tmp_path, monkeypatch, report(reference=4.90))
    assert met == 0
    assert "  FAIL phase_ref -> phase_capture: setup slack -0.05 ns with the DCCAs at zero" in text
    assert "  detector phase_ref -> phase_capture: full ranges setup -0.05 ns" in text


def test_record_fails_a_seed_without_the_report_lines(tmp_path, monkeypatch):
    met, text = record(tmp_path, monkeypatch, "clock arrival: 0 phase reference captures\n")
    assert met == 0
    assert "  FAIL phase_ref -> phase_capture: no routed clock arrival for phase_capture" in text
    assert "  detector phase_ref -> phase_capture: no figures" in text
