"""Setup and hold of the phase detector captures."""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "flow"))

import detector  # noqa: E402
import pnr  # noqa: E402

FALL = ("posedge $glbnet$dp_clk", "negedge $glbnet$link_eclk")
LINK = ("posedge $glbnet$tx_link_clk", "posedge $glbnet$link_eclk")
FALL_KEY = ("dp_clk", "negedge", "link_eclk")
LINK_KEY = ("tx_link_clk", "posedge", "link_eclk")

PLL = "EHXPLLL u_clocks.u_pll/CLKOS"
BRIDGED = ("DCCA $gbuf$tx_link_clk <- CLKDIVF u_tx_clock.u_clkdiv <- TRELLIS_ECLKBUF tx_eclk$buffer <- "
           "ECLKSYNCB u_tx_clock.u_eclksync <- ECLKBRIDGECS u_clocks.u_bridge <- DCCA $gbuf$link_eclk <- " + PLL)
FLOPS = {
    ("dp_toggle", "dp_toggle_ff"): (0.15, "DCCA $gbuf$dp_clk <- EHXPLLL u_clocks.u_pll/CLKOP"),
    ("dp_toggle_capture", "dp_half_ff"): (0.15, "DCCA $gbuf$link_eclk <- " + PLL),
    ("link_toggle", "link_toggle_ff"): (0.55, BRIDGED),
    ("link_toggle_capture", "link_seen_ff"): (0.15, "DCCA $gbuf$link_eclk <- " + PLL),
}


def report(flops=FLOPS, cells=True):
    lines = []
    for (role, name), (arrival, chain) in flops.items():
        lines.append(f"clock arrival {role} {name}: {arrival:.3f} ns on $glbnet$clock ($glbnet$clock <- clock)")
        if cells:
            lines.append(f"clock cells {role} {name}: {chain}")
    return "\n".join(lines + ["clock arrival: 2 detector toggles", ""])


def flop(name, hold=268):
    return f"""  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:{hold}))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:{hold}))
    )
  )
"""


def sdf(nets=None):
    nets = nets if nets is not None else {("dp_toggle_ff", "dp_half_ff"): "327:376:425",
                                          ("link_toggle_ff", "link_seen_ff"): "471:531:592"}
    interconnects = "".join(f"        (INTERCONNECT {launch}/Q {capture}/M ({value}) ({value}))\n"
                            for (launch, capture), value in nets.items())
    return ("(DELAYFILE\n  (SDFVERSION \"3.0\")\n  (DIVIDER /)\n  (TIMESCALE 1ps)\n  (CELL\n    (CELLTYPE \"top\")\n"
            "    (INSTANCE )\n    (DELAY\n      (ABSOLUTE\n" + interconnects + "      )\n    )\n  )\n"
            + "".join(flop(name) for _, name in FLOPS) + ")\n")


def run(tmp_path, routed=None, text=None, sdf_text=None):
    routed = routed if routed is not None else {FALL: 0.88, LINK: 1.05}
    (tmp_path / "nextpnr.out").write_text(report() if text is None else text)
    if sdf_text is not False:
        (tmp_path / "routed.sdf").write_text(sdf() if sdf_text is None else sdf_text)
    captures = detector.check(routed, str(tmp_path / "nextpnr.out"), str(tmp_path / "routed.sdf"), 5.0)
    return captures, pnr.crossing_violations(routed, captures)


def test_routed_seed_passes(tmp_path):
    captures, violations = run(tmp_path)
    assert violations == []
    assert captures[FALL_KEY].failures == [] and captures[LINK_KEY].failures == []

    # The verdict takes the DCCAs at zero; the PLL skew comes off the falling-edge capture
    # only, whose clocks leave the PLL on two outputs
    assert captures[FALL_KEY].bound == pytest.approx(2.5 - detector.PLL_SKEW_NS)
    assert captures[LINK_KEY].bound == pytest.approx(5.0 + 0.15 - 0.55 - 3.0)
    text = "\n".join(captures[LINK_KEY].lines)
    assert "with the DCCAs at zero: setup slack 0.55 ns, hold slack 0.98 ns" in text
    assert "DCCA CLKDIVF TRELLIS_ECLKBUF ECLKSYNCB ECLKBRIDGECS (0 to 4 ns)" in text

    # Over the full ranges the four launch-only cells leave the link_clk capture short
    assert captures[LINK_KEY].full_setup == pytest.approx(5.0 + 0.15 - 0.55 - 4.0 - 1.05, abs=0.005)
    assert captures[LINK_KEY].reach == pytest.approx(5.0 + 0.15 - 0.55 - 1.05, abs=0.005)
    assert captures[LINK_KEY].needed == pytest.approx(4.0)
    assert captures[FALL_KEY].needed == pytest.approx(1.0 + detector.PLL_SKEW_NS)
    summary = "\n".join(detector.summary_lines(captures))
    assert "link_toggle -> link_toggle_capture: full ranges setup -0.45 ns" in summary
    assert "tolerance 3.55 ns against 4.00 ns assumed, target missed" in summary
    assert "dp_toggle -> dp_toggle_capture" in summary and "target met" in summary


def test_skew_counted_only_between_two_outputs(tmp_path):
    same = dict(FLOPS)
    same[("dp_toggle", "dp_toggle_ff")] = (0.15, "DCCA $gbuf$dp_clk <- " + PLL)
    captures, _ = run(tmp_path, text=report(same))
    assert captures[FALL_KEY].bound == pytest.approx(2.5)


def test_setup_over_the_bound_fails(tmp_path):
    captures, violations = run(tmp_path, routed={FALL: 0.88, LINK: 1.65})
    assert captures[LINK_KEY].failures == ["link_toggle -> link_toggle_capture: setup slack -0.05 ns "
                                           "with the DCCAs at zero"]
    assert len(violations) == 1 and "setup slack" in violations[0]


def test_sdf_path_above_the_log_is_taken(tmp_path):
    nets = {("dp_toggle_ff", "dp_half_ff"): "327:376:2200", ("link_toggle_ff", "link_seen_ff"): "471:531:592"}
    captures, violations = run(tmp_path, sdf_text=sdf(nets))
    assert captures[FALL_KEY].failures and violations


def test_late_capture_clock_fails_hold(tmp_path):
    late = dict(FLOPS)
    late[("link_toggle_capture", "link_seen_ff")] = (1.5, "DCCA $gbuf$link_eclk <- " + PLL)
    captures, violations = run(tmp_path, text=report(late))
    assert captures[LINK_KEY].failures == ["link_toggle -> link_toggle_capture: hold slack -0.37 ns "
                                           "with the DCCAs at zero"]
    assert violations


def test_capture_only_cell_takes_its_largest_delay_for_hold(tmp_path):
    divided = dict(FLOPS)
    divided[("dp_toggle_capture", "dp_half_ff")] = (1.8, "CLKDIVF u_other <- DCCA $gbuf$link_eclk <- " + PLL)
    nets = {("dp_toggle_ff", "dp_half_ff"): "0:376:425", ("link_toggle_ff", "link_seen_ff"): "471:531:592"}
    captures, _ = run(tmp_path, text=report(divided), sdf_text=sdf(nets))
    # 0.30 ns of the shortfall is the PLL skew
    assert captures[FALL_KEY].failures == ["dp_toggle -> dp_toggle_capture: hold slack -0.34 ns "
                                           "with the DCCAs at zero"]


def test_missing_arrival_line_fails(tmp_path):
    missing = {key: value for key, value in FLOPS.items() if key[0] != "dp_toggle_capture"}
    captures, violations = run(tmp_path, text=report(missing))
    assert "no routed clock arrival" in captures[FALL_KEY].failures[0]
    assert captures[LINK_KEY].failures == []
    assert len(violations) == 1


def test_arrival_without_clock_cells_fails(tmp_path):
    captures, violations = run(tmp_path, text=report(cells=False))
    assert captures[FALL_KEY].failures and captures[LINK_KEY].failures
    assert len(violations) == 2


def test_missing_sdf_fails(tmp_path):
    captures, violations = run(tmp_path, sdf_text=False)
    assert "no routed SDF" in captures[FALL_KEY].failures[0]
    assert len(violations) == 2


def test_missing_data_path_fails(tmp_path):
    captures, violations = run(tmp_path, sdf_text=sdf({("dp_toggle_ff", "dp_half_ff"): "327:376:425"}))
    assert "no path from link_toggle_ff.Q to link_seen_ff" in captures[LINK_KEY].failures[0]
    assert len(violations) == 1


def test_missing_crossing_in_the_log_fails(tmp_path):
    captures, violations = run(tmp_path, routed={FALL: 0.88})
    assert violations == ["link_toggle -> link_toggle_capture: no routed delay in the log"]


def test_clock_cell_without_a_figure_fails(tmp_path):
    fabric = dict(FLOPS)
    fabric[("link_toggle", "link_toggle_ff")] = (0.55, "TRELLIS_COMB clock_lut <- DCCA $gbuf$link_eclk <- " + PLL)
    captures, _ = run(tmp_path, text=report(fabric))
    assert "no delay figure for TRELLIS_COMB" in captures[LINK_KEY].failures[0]


def test_clocks_from_two_sources_fail(tmp_path):
    other = dict(FLOPS)
    other[("dp_toggle", "dp_toggle_ff")] = (0.15, "DCCA $gbuf$dp_clk <- EHXPLLL u_other_pll/CLKOP")
    captures, _ = run(tmp_path, text=report(other))
    assert "different sources" in captures[FALL_KEY].failures[0]


def test_path_through_one_lut(tmp_path):
    text = sdf({("link_toggle_ff", "link_seen_ff"): "471:531:592"}).replace(
        "        (INTERCONNECT link_toggle_ff/Q",
        "        (INTERCONNECT dp_toggle_ff/Q lut/A (100:110:120) (100:110:120))\n"
        "        (INTERCONNECT lut/F dp_half_ff/DI (50:60:70) (50:60:70))\n"
        "        (INTERCONNECT link_toggle_ff/Q")
    text = text.replace("  (CELL\n    (CELLTYPE \"TRELLIS_FF\")",
                        "  (CELL\n    (CELLTYPE \"TRELLIS_COMB\")\n    (INSTANCE lut)\n    (DELAY\n      (ABSOLUTE\n"
                        "        (IOPATH A F (200:210:220) (200:210:220))\n      )\n    )\n  )\n"
                        "  (CELL\n    (CELLTYPE \"TRELLIS_FF\")", 1)
    text = text.replace("(posedge M) (posedge CLK) (0:0:0) (215:241:268))\n      (SETUPHOLD (negedge M)",
                        "(posedge DI) (posedge CLK) (0:0:0) (215:241:268))\n      (SETUPHOLD (negedge M)", 2)
    captures, violations = run(tmp_path, sdf_text=text)
    assert violations == []
    assert "data min 0.73 ns" in "\n".join(captures[FALL_KEY].lines)
