"""Every failing endpoint of a clock, on a hand-written SDF and routed JSON."""

import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "flow"))

import endpoints  # noqa: E402
import pnr  # noqa: E402

CLOCK = "$glbnet$dp_clk"


def cell(kind, bel, connections, parameters=None, directions=None, src=None):
    attributes = {"NEXTPNR_BEL": bel}
    if src:
        attributes["src"] = src
    return {"type": kind, "parameters": parameters or {}, "attributes": attributes,
            "port_directions": directions or {}, "connections": connections}


def ff(bel, clk, q, d, inverted=False, src=None):
    return cell("TRELLIS_FF", bel, {"CLK": [clk], "Q": [q], "DI": [d], "CE": [], "LSR": []},
                {"CLKMUX": "INV" if inverted else "CLK"},
                {"CLK": "input", "Q": "output", "DI": "input", "CE": "input", "LSR": "input"}, src)


def lut(bel, inputs, out):
    return cell("TRELLIS_COMB", bel, dict({"F": [out]}, **{p: [b] for p, b in inputs.items()}),
                {"MODE": "LOGIC"}, dict({"F": "output"}, **{p: "input" for p in inputs}))


# A flop through one LUT to a flop (short), a block RAM without its output
# register through one LUT to a flop (long), a falling-edge flop to a
# rising-edge flop (half a period), and a flop on another clock into the
# long path's LUT, which must not count.
def design():
    cells = {
        "g_rx[0].u_rx.a_TRELLIS_FF_Q": ff("X10/Y10/SLICEA.FF0", 1, 10, 11, src="rtl/dbfn_x.sv:5.3"),
        "g_rx[0].u_rx.l1": lut("X10/Y10/SLICEA.K0", {"A": 10}, 11),
        "u_router.b_TRELLIS_FF_Q": ff("X11/Y10/SLICEB.FF0", 1, 12, 11),
        "g_weight[1].u_weight.table_mem.0.0": cell(
            "DP16KD", "X40/Y60/EBR0", {"CLKB": [1], "DOB0": [20]},
            {"REGMODE_A": "NOREG", "REGMODE_B": "NOREG", "CLKBMUX": "CLKB"},
            {"CLKB": "input", "DOB0": "output"}),
        "g_weight[1].u_weight.l2": lut("X40/Y20/SLICEC.K1", {"B": 20, "A": 30}, 21),
        "g_weight[1].u_weight.d_TRELLIS_FF_Q": ff("X41/Y20/SLICEC.FF1", 1, 22, 21),
        "u_spi.c_TRELLIS_FF_Q": ff("X5/Y5/SLICEA.FF1", 1, 40, 41, inverted=True),
        "u_spi.e_TRELLIS_FF_Q": ff("X6/Y5/SLICEB.FF1", 1, 42, 40),
        "u_spi.x_TRELLIS_FF_Q": ff("X7/Y5/SLICED.FF1", 2, 30, 43),
    }
    netnames = {CLOCK: {"bits": [1]}, "$glbnet$other": {"bits": [2]}}
    return {"creator": "test", "modules": {"top": {"attributes": {"top": "1"}, "cells": cells,
                                                   "netnames": netnames}}}


def sdf_name(name):
    return "".join("\\" + c if c in "[]$" else c for c in name)


def sdf():
    a, b = sdf_name("g_rx[0].u_rx.a_TRELLIS_FF_Q"), sdf_name("u_router.b_TRELLIS_FF_Q")
    l1 = sdf_name("g_rx[0].u_rx.l1")
    ram, l2 = sdf_name("g_weight[1].u_weight.table_mem.0.0"), sdf_name("g_weight[1].u_weight.l2")
    d = sdf_name("g_weight[1].u_weight.d_TRELLIS_FF_Q")
    c, e, x = sdf_name("u_spi.c_TRELLIS_FF_Q"), sdf_name("u_spi.e_TRELLIS_FF_Q"), sdf_name("u_spi.x_TRELLIS_FF_Q")

    def delay(ps):
        return f"({ps // 2}:{ps * 3 // 4}:{ps}) ({ps // 2}:{ps * 3 // 4}:{ps})"

    def flop(name, edge="posedge"):
        return [f'  (CELL', f'    (CELLTYPE "TRELLIS_FF")', f'    (INSTANCE {name})',
                f'    (DELAY', f'      (ABSOLUTE', f'        (IOPATH CLK Q {delay(460)})', f'      )', f'    )',
                f'    (TIMINGCHECK',
                f'      (SETUPHOLD (posedge DI) ({edge} CLK) (0:0:0) (240:254:268))',
                f'      (SETUPHOLD (negedge DI) ({edge} CLK) (0:0:0) (240:254:268))',
                f'      (SETUPHOLD (posedge CE) ({edge} CLK) (0:0:0) (129:130:132))',
                f'    )', f'    )']

    def comb(name, arcs):
        return ([f'  (CELL', f'    (CELLTYPE "TRELLIS_COMB")', f'    (INSTANCE {name})', f'    (DELAY',
                 f'      (ABSOLUTE'] + [f'        (IOPATH {p} F {delay(208)})' for p in arcs]
                + [f'      )', f'    )', f'    )'])

    lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
             '  (PROGRAM "nextpnr")', '  (DIVIDER /)', '  (TIMESCALE 1ps)',
             '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE',
             f'        (INTERCONNECT {a}/Q {l1}/A {delay(500)})',
             f'        (INTERCONNECT {l1}/F {b}/DI {delay(300)})',
             f'        (INTERCONNECT {ram}/DOB0 {l2}/B {delay(400)})',
             f'        (INTERCONNECT {x}/Q {l2}/A {delay(9000)})',
             f'        (INTERCONNECT {l2}/F {d}/DI {delay(350)})',
             f'        (INTERCONNECT {c}/Q {e}/DI {delay(1000)})',
             '      )', '    )', '  )']
    lines += flop(a) + flop(b) + flop(d) + flop(c, "negedge") + flop(e) + flop(x)
    lines += comb(l1, ["A"]) + comb(l2, ["A", "B"])
    lines += ['  (CELL', '    (CELLTYPE "DP16KD")', f'    (INSTANCE {ram})', '    (DELAY', '      (ABSOLUTE',
              f'        (IOPATH CLKB DOB0 {delay(5046)})', '      )', '    )', '    (TIMINGCHECK',
              '      (SETUPHOLD (posedge ADB5) (posedge CLKB) (189:189:189) (93:93:93))', '    )', '    )']
    return "\n".join(lines + [")"]) + "\n"


LOG = """Info: Critical path report for clock '$glbnet$dp_clk' (posedge -> posedge):
Info:       type curr  total name
Info:   clk-to-q  5.05  5.05 Source g_weight[1].u_weight.table_mem.0.0.DOB0
Info:    routing  0.40  5.45 Net w (40,60) -> (40,20)
Info:                          Sink g_weight[1].u_weight.l2.B
Info:      logic  0.21  5.65 Source g_weight[1].u_weight.l2.F
Info:    routing  0.35  {total} Net v (40,20) -> (41,20)
Info:                          Sink g_weight[1].u_weight.d_TRELLIS_FF_Q.DI
Info:      setup  0.00  {total} Source g_weight[1].u_weight.d_TRELLIS_FF_Q.DI
Info: 0.60 ns logic, 5.40 ns routing

Info: Max frequency for clock '$glbnet$dp_clk': 166.56 MHz (FAIL at 200.00 MHz)
"""


def write(tmp_path, sdf_text=None, log_total="6.00"):
    (tmp_path / "routed.json").write_text(json.dumps(design()))
    (tmp_path / "routed.sdf").write_text(sdf() if sdf_text is None else sdf_text)
    (tmp_path / "nextpnr.log").write_text(LOG.format(total=log_total))
    return [str(tmp_path / "routed.sdf"), str(tmp_path / "routed.json"), str(tmp_path / "nextpnr.log")]


def run(capsys, sdf_path, json_path, *extra):
    status = endpoints.main(["--sdf", sdf_path, "--json", json_path, "--clock", CLOCK, "--period", "5",
                             *extra])
    captured = capsys.readouterr()
    return status, captured.out, captured.err


def test_every_endpoint_is_timed_and_grouped(tmp_path, capsys):
    sdf_path, json_path, log = write(tmp_path)
    status, out, err = run(capsys, sdf_path, json_path, "--log", log, "--margin", "4")
    assert status == 0, err
    assert "11 inputs with a setup check on the clock, 3 of them reached from a launch on it (timed), 1 of these" in out
    assert "difference +0.004 ns" in out
    assert "failing endpoints: 1 (on 1 cells, 0 on half-cycle paths), TNS -1.004 ns, WNS -1.004 ns" in out
    # the other clock's 9 ns into the same LUT does not count
    assert "g_weight[] -> g_weight[]  [memory or multiplier output without its own register]" in out
    assert "ends: g_weight[1].u_weight.table_mem ADB" not in out
    assert "3.532" in out and "1.040" in out  # the short path and the half-cycle one, under the margin
    assert "g_rx[].u_rx -> u_router" in out
    for threshold in ("24 sinks", "20 tiles", "7 levels"):
        assert threshold in out


def test_log_mismatch_fails(tmp_path, capsys):
    sdf_path, json_path, log = write(tmp_path, log_total="6.50")
    status, _, err = run(capsys, sdf_path, json_path, "--log", log)
    assert status == 3 and "differs from the nextpnr log" in err


def test_truncated_sdf_fails(tmp_path, capsys):
    text = sdf()
    sdf_path, json_path, _ = write(tmp_path, sdf_text=text[:len(text) * 2 // 3].rsplit("\n", 1)[0] + "\n")
    status, _, err = run(capsys, sdf_path, json_path)
    assert status == 2 and "truncated" in err


def test_line_cut_short_fails(tmp_path, capsys):
    text = sdf().replace("(INTERCONNECT g_rx", "(INTERCONNECT g_rx\n", 1)
    sdf_path, json_path, _ = write(tmp_path, sdf_text=text)
    status, _, err = run(capsys, sdf_path, json_path)
    assert status == 2 and "cannot parse SDF line" in err


def test_missing_file_fails(tmp_path, capsys):
    sdf_path, json_path, _ = write(tmp_path)
    status, _, err = run(capsys, sdf_path, str(tmp_path / "absent.json"))
    assert status == 2 and "routed JSON not found" in err


def test_unknown_cell_type_fails(tmp_path, capsys):
    sdf_path, json_path, _ = write(tmp_path, sdf_text=sdf().replace('"DP16KD"', '"ALU54B"'))
    status, _, err = run(capsys, sdf_path, json_path)
    assert status == 2 and "ALU54B" in err and "no known timing arcs" in err


def test_unknown_arc_fails(tmp_path, capsys):
    sdf_path, json_path, _ = write(tmp_path, sdf_text=sdf().replace("(IOPATH A F", "(IOPATH WRE F", 1))
    status, _, err = run(capsys, sdf_path, json_path)
    assert status == 2 and "no known timing arc WRE -> F" in err


def test_clock_without_endpoints_fails(tmp_path, capsys):
    sdf_path, json_path, _ = write(tmp_path)
    status = endpoints.main(["--sdf", sdf_path, "--json", json_path, "--clock", "$glbnet$other"])
    err = capsys.readouterr().err
    assert status == 2 and "no endpoint" in err


def test_union_of_saved_runs(tmp_path, capsys):
    sdf_path, json_path, _ = write(tmp_path)
    for label in ("s1", "s2"):
        assert run(capsys, sdf_path, json_path, "--save", str(tmp_path / f"{label}.json"), "--label", label)[0] == 0
    status = endpoints.main(["--union", str(tmp_path / "s1.json"), str(tmp_path / "s2.json")])
    out = capsys.readouterr().out
    assert status == 0
    assert "2/2             1/1  -1.004  g_weight[] -> g_weight[]" in out


def test_carry_halves_of_a_reloaded_design_are_corrected(tmp_path, monkeypatch):
    db = tmp_path / "db" / "ECP5" / "timing" / "speed_7"
    db.mkdir(parents=True)
    arcs = {("FCI", "FCO"): 63, ("FCI", "F0"): 385, ("FCI", "F1"): 412}
    for pin in "ABCD":
        arcs.update({(pin + "0", "F0"): 208, (pin + "1", "F1"): 208, (pin + "0", "FCO"): 401,
                     (pin + "1", "FCO"): 401})
    (db / "cells.json").write_text(json.dumps({"SCCU2C": [
        {"type": "IOPath", "from_pin": f, "to_pin": t, "rising": [0, 0, v], "falling": [0, 0, v]}
        for (f, t), v in arcs.items()]}))
    monkeypatch.setattr(endpoints, "TRELLIS_DB", [str(tmp_path / "db")])
    cells = {name: {"type": "TRELLIS_COMB", "parameters": {"MODE": "CCU2"},
                    "attributes": {"NEXTPNR_BEL": f"X1/Y1/SLICEA.{half}"}}
             for name, half in (("c0", "K0"), ("c1", "K1"))}
    reloaded = [(c, "FCI", "FCO", 0.063) for c in cells] + [(c, "FCI", "F", 0.385) for c in cells]
    fixed, note = endpoints.correct_carry(cells, reloaded)
    assert "speed grade 7" in note
    assert sorted(fixed) == sorted([("c0", "FCI", "FCO", 0.063), ("c0", "FCI", "F", 0.385),
                                    ("c1", "FCI", "FCO", 0.0), ("c1", "FCI", "F", 0.349)])
    routed = [(c, s, t, 0.0 if (c, s, t) == ("c1", "FCI", "FCO") else v) for c, s, t, v in fixed]
    assert endpoints.correct_carry(cells, routed)[0] == routed


def test_place_and_route_record_has_the_endpoint_lines(tmp_path):
    write(tmp_path)
    lines = pnr.endpoint_lines(str(tmp_path), None)
    assert lines[0].startswith("  endpoints $glbnet$dp_clk: 0 failing on 0 cells, TNS 0.000 ns, WNS 3.540 ns at 10 ns")
    assert "difference +0.004 ns" in lines[1]
    assert (tmp_path / "endpoints.json").exists()
    write(tmp_path, log_total="6.50")
    assert pnr.endpoint_lines(str(tmp_path), None)[-1].startswith("  endpoints: exit 3, endpoints: ERROR: worst path")
    (tmp_path / "routed.sdf").unlink()
    assert "SDF file not found" in pnr.endpoint_lines(str(tmp_path), None)[-1]
