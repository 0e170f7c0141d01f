"""Unit cell counts from a synthesized netlist."""

import pytest

from flow import unit_usage


def netlist(cells):
    return {"modules": {"dbfn_top": {"cells": {name: {"type": kind} for name, kind in cells}}}}


def test_cells_grouped_by_top_level_unit():
    counts = unit_usage.usage(netlist([
        ("u_router.u_writer.flag_TRELLIS_FF_Q", "TRELLIS_FF"),
        ("u_router.bank_LUT4_Z", "LUT4"),
        ("g_front[2].u_pfb.sum_CCU2C_S0", "CCU2C"),
        ("g_front[0].u_pfb.tap_MULT18X18D_P", "MULT18X18D"),
        ("dp_rst_TRELLIS_FF_Q", "TRELLIS_FF"),
        ("u_router.bank_PFUMX_Z", "PFUMX"),
    ]))
    assert counts["u_router"]["TRELLIS_FF"] == 1
    assert counts["u_router"]["LUT4"] == 1
    assert counts["g_front[].u_pfb"]["CCU2C"] == 1
    assert counts["g_front[].u_pfb"]["MULT18X18D"] == 1
    assert counts["top level"]["TRELLIS_FF"] == 1
    assert sum(sum(c.values()) for c in counts.values()) == 5


def test_router_counters_have_their_own_row():
    counts = unit_usage.usage(netlist([
        ("u_router.u_counters.u_power.g_pair[3].u_cell", "CCU2C"),
        ("u_router.u_counters.cnt_rdata_TRELLIS_FF_Q_4", "TRELLIS_FF"),
        ("u_router.u_counters.g_bank[1].u_ram", "DP16KD"),
        ("u_router.u_sched.table_mem.0.1", "DP16KD"),
        ("u_router.tbl_rdata_LUT4_Z_3", "LUT4"),
    ]))
    assert counts["u_router.u_counters"]["CCU2C"] == 1
    assert counts["u_router.u_counters"]["TRELLIS_FF"] == 1
    assert counts["u_router.u_counters"]["DP16KD"] == 1
    assert counts["u_router"]["DP16KD"] == 1
    assert counts["u_router"]["LUT4"] == 1


def test_netlist_without_top_is_refused():
    with pytest.raises(ValueError):
        unit_usage.usage({"modules": {"other": {"cells": {}}}})
