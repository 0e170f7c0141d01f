"""Setup and hold of the dp_clk to tx_link_clk hand-over paths."""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "flow"))

import detector  # noqa: E402
import handover  # noqa: E402

PAIR = ("posedge $glbnet$dp_clk", "posedge $glbnet$tx_link_clk")
DP = "DCCA $gbuf$dp_clk <- EHXPLLL u_clocks.u_pll/CLKOP"
LINK = ("DCCA $gbuf$tx_link_clk <- CLKDIVF u_tx_clock.u_clkdiv <- TRELLIS_ECLKBUF tx_eclk$buffer <- "
        "ECLKSYNCB u_tx_clock.u_eclksync <- ECLKBRIDGECS u_clocks.u_bridge <- DCCA $gbuf$link_eclk <- "
        "EHXPLLL u_clocks.u_pll/CLKOS")
FLOPS = {("handover", "gray_ff"): (0.15, DP), ("handover_capture", "meta_ff"): (0.55, LINK)}

# One launch cell of dp_clk and one capture of tx_link_clk, through one LUT
CHAIN = [("gray_ff/Q", "lut/A", "200:250:300"), ("lut/F", "meta_ff/M", "300:350:400")]
DIRECT = [("gray_ff/Q", "meta_ff/M", "471:531:592")]


def report(flops=FLOPS):
    lines = []
    for (role, name), (arrival, chain) in flops.items():
        lines.append(f"clock arrival {role} {name}: {arrival:.3f} ns on $glbnet$clock ($glbnet$clock <- clock)")
        lines.append(f"clock cells {role} {name}: {chain}")
    return "\n".join(lines + [""])


def cell(kind, name, body):
    return f"  (CELL\n    (CELLTYPE \"{kind}\")\n    (INSTANCE {name})\n{body}  )\n"


def flop(name):
    return cell("TRELLIS_FF", name, """    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (posedge LSR) (posedge CLK) (229:292:356) (0:0:0))
    )
""")


def sdf(nets, extra=""):
    lines = [f"        (INTERCONNECT $gbuf$dp_clk/CLKO {name}/CLK (0:0:0) (0:0:0))\n" for name in ("gray_ff",)]
    lines += [f"        (INTERCONNECT $gbuf$tx_link_clk/CLKO meta_ff/CLK (0:0:0) (0:0:0))\n"]
    lines += [f"        (INTERCONNECT {source} {sink} ({value}) ({value}))\n" for source, sink, value in nets]
    lut = cell("TRELLIS_COMB", "lut", """    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
""")
    return ("(DELAYFILE\n  (SDFVERSION \"3.0\")\n  (DIVIDER /)\n  (TIMESCALE 1ps)\n"
            + cell("top", "", "    (DELAY\n      (ABSOLUTE\n" + "".join(lines) + "      )\n    )\n")
            + flop("gray_ff") + flop("meta_ff") + lut + extra + ")\n")


def run(tmp_path, nets=CHAIN, routed=1.37, text=None, sdf_text=None):
    (tmp_path / "nextpnr.out").write_text(report() if text is None else text)
    if sdf_text is not False:
        (tmp_path / "routed.sdf").write_text(sdf(nets) if sdf_text is None else sdf_text)
    crossings = {PAIR: routed} if routed is not None else {}
    return handover.check(crossings, str(tmp_path / "nextpnr.out"), str(tmp_path / "routed.sdf"))


def test_path_in_the_band_passes(tmp_path):
    result = run(tmp_path)
    assert result.failures == []

    # Setup against the edge 5 ns on, with the dp_clk DCCA and the skew at their largest;
    # hold against the edge 5 ns back, with the five link clock cells and the skew
    setup_bound = 5.0 + 0.55 - 0.15 - 1.0 - detector.PLL_SKEW_NS
    hold_need = -5.0 + 0.55 + 5.0 - 0.15 + detector.PLL_SKEW_NS + 0.268
    assert result.setup == pytest.approx(setup_bound - (0.460 + 0.300 + 0.208 + 0.400))
    assert result.hold == pytest.approx((0.379 + 0.200 + 0.176 + 0.300) - hold_need)
    assert "setup bound 4.10 ns" in result.lines[0] and "hold need 0.97 ns" in result.lines[0]
    assert handover.summary_line(result).endswith("met")


def test_direct_route_outside_the_band_fails_hold(tmp_path):
    result = run(tmp_path, nets=DIRECT, routed=1.06)
    assert result.failures == ["hand-over gray_ff -> meta_ff.M: hold slack -0.12 ns"]
    assert handover.summary_line(result).endswith("FAILED")


def test_long_route_fails_setup(tmp_path):
    nets = [("gray_ff/Q", "lut/A", "200:250:300"), ("lut/F", "meta_ff/M", "300:2000:3200")]
    result = run(tmp_path, nets=nets, routed=4.17)
    assert result.failures == ["hand-over gray_ff -> meta_ff.M: setup slack -0.07 ns"]


def test_log_path_not_found_fails(tmp_path):
    result = run(tmp_path, routed=2.0)
    assert "exceeds every path found" in result.failures[0]


def test_missing_log_figure_fails(tmp_path):
    result = run(tmp_path, routed=None)
    assert result.failures == ["hand-over: no dp_clk to tx_link_clk delay in the log"]


def test_missing_sdf_fails(tmp_path):
    result = run(tmp_path, sdf_text=False)
    assert "no routed SDF" in result.failures[0]


def test_missing_report_fails(tmp_path):
    result = run(tmp_path, text="clock arrival: 2 detector toggles\n")
    assert "no hand-over flops" in result.failures[0]


def test_launch_without_a_path_fails(tmp_path):
    flops = dict(FLOPS)
    flops[("handover", "other_ff")] = (0.15, DP)
    result = run(tmp_path, text=report(flops))
    assert "no SDF path from other_ff" in result.failures[0]


def test_clock_cell_without_a_figure_fails(tmp_path):
    flops = dict(FLOPS)
    flops[("handover_capture", "meta_ff")] = (0.55, "TRELLIS_COMB clock_lut <- " + LINK)
    result = run(tmp_path, text=report(flops))
    assert "no delay figure for TRELLIS_COMB" in result.failures[0]


def test_ram_read_and_reset_are_listed_apart(tmp_path):
    flops = dict(FLOPS)
    flops[("handover", "mem$DPRAM_COMB0")] = (0.15, DP)
    flops[("handover", "reset_ff")] = (0.15, DP)
    ram = cell("TRELLIS_COMB", "mem$DPRAM_COMB0", """    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
""")
    extra = ram + flop("reset_ff")
    nets = CHAIN + [("mem$DPRAM_COMB0/F", "meta_ff/DI", "100:150:200"),
                    ("$gbuf$dp_clk/CLKO", "mem$DPRAM_COMB0/WCK", "0:0:0"),
                    ("$gbuf$dp_clk/CLKO", "reset_ff/CLK", "0:0:0"),
                    ("reset_ff/Q", "meta_ff/LSR", "1000:1500:2000")]
    text = sdf(nets, extra).replace("(SETUPHOLD (posedge M)", "(SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) "
                                    "(215:241:268))\n      (SETUPHOLD (posedge M)", 1)
    result = run(tmp_path, text=report(flops), sdf_text=text, routed=2.82)
    assert result.failures == []
    assert [path.launch for path in result.order] == ["mem$DPRAM_COMB0"]
    assert [path.launch for path in result.reset] == ["reset_ff"]
    assert any(line.startswith("FIFO order: 1 distributed RAM") for line in result.lines)


def test_flush_into_the_read_reset_has_a_looser_bound(tmp_path):
    flops = {("handover", "gray_ff"): (0.15, DP), ("handover_capture", "u_link_reset.sync_meta_ff"): (0.55, LINK)}
    nets = [("gray_ff/Q", "u_link_reset.sync_meta_ff/M", "4000:5000:6000")]
    text = sdf(nets).replace("meta_ff/CLK", "u_link_reset.sync_meta_ff/CLK").replace(
        "(INSTANCE meta_ff)", "(INSTANCE u_link_reset.sync_meta_ff)")
    result = run(tmp_path, text=report(flops), sdf_text=text, routed=6.46)
    # A seed always has Gray bits in the band, and one without any fails
    assert result.failures == ["hand-over: no flop-to-flop path found"]
    assert result.lines[0].startswith("release gray_ff -> u_link_reset.sync_meta_ff.M: setup bound 14.10 ns")

    # Past the edge one period after the nominal one it fails
    text = text.replace("4000:5000:6000", "4000:10000:14000")
    result = run(tmp_path, text=report(flops), sdf_text=text, routed=14.46)
    assert result.failures[0] == "release gray_ff -> u_link_reset.sync_meta_ff.M: setup slack -0.36 ns"
