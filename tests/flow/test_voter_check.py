"""Voted copies in the synthesized netlist."""

import json
import os
import subprocess

import pytest

from flow import voter_check
from tests.flow.test_netlist_smoke import SYNTH, synth_commands

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
VOTE = os.path.join(ROOT, "rtl", "dbfn_vote.sv")

# A toggling select and a counter, each voted, under the top name of the design
EXAMPLE = """
module dbfn_top #(parameter int SAMPLES = 16) (
  input  logic       clk,
  input  logic       rst,
  input  logic       toggle,
  output logic       select,
  output logic [2:0] count
);
  dbfn_vote #(.WIDTH(1)) u_select_vote (.clk, .rst, .d (select ^ toggle), .q (select));
  dbfn_vote #(.WIDTH(3), .RESET_VALUE(3'd5)) u_count_vote (.clk, .rst, .d (count + 3'd1), .q (count));
endmodule
"""

TABLE = """
u_select_vote   1  1  1  yes
u_count_vote    3  3  1  yes
u_later_vote    8  9  1  no
"""


def rows(text=TABLE, tmp_path=None):
    path = tmp_path / "voters.tsv"
    path.write_text(text)
    return voter_check.read_table(str(path))


def failed(lines):
    return "\n".join(line for line in lines if line.startswith("FAIL"))


# Hand-made netlists
def netlist(instances, shared=()):
    """Netlist with one flop a copy bit, except the (copy, index) pairs in shared,
    which reuse copy_a's flop."""
    netnames, cells, bit = {}, {}, 10
    for name, width in instances.items():
        first = []
        for copy in voter_check.COPIES:
            bits = []
            for index in range(width):
                if (copy, index) in shared:
                    bits.append(first[index])
                    continue
                cells[f"{name}.{copy}_TRELLIS_FF_Q_{index}"] = {"type": "TRELLIS_FF",
                                                                "connections": {"Q": [bit]}}
                bits.append(bit)
                bit += 1
            if copy == "copy_a":
                first = bits
            netnames[f"{name}.{copy}"] = {"bits": bits}
    return {"modules": {"dbfn_top": {"attributes": {"top": "1"}, "netnames": netnames, "cells": cells}}}


def test_every_copy_its_own_flop_passes(tmp_path):
    lines, failures = voter_check.check(netlist({"u_select_vote": 1, "u_count_vote": 3}),
                                        rows(tmp_path=tmp_path), 16)
    assert failures == 0, lines
    assert any(line.startswith("absent u_later_vote") for line in lines)


def test_merged_copy_fails(tmp_path):
    merged = netlist({"u_select_vote": 1, "u_count_vote": 3}, shared={("copy_c", 2)})
    lines, failures = voter_check.check(merged, rows(tmp_path=tmp_path), 16)
    assert failures == 1
    assert "u_count_vote: copy_c[2] shares its flop with copy_a[2]" in failed(lines)


def test_copy_driven_by_logic_fails(tmp_path):
    design = netlist({"u_select_vote": 1, "u_count_vote": 3})
    design["modules"]["dbfn_top"]["cells"]["u_select_vote.copy_b_TRELLIS_FF_Q_0"]["type"] = "LUT4"
    lines, failures = voter_check.check(design, rows(tmp_path=tmp_path), 16)
    assert failures == 1 and "copy_b[0] is not driven by a flop" in failed(lines)


def test_missing_copy_fails(tmp_path):
    design = netlist({"u_select_vote": 1, "u_count_vote": 3})
    del design["modules"]["dbfn_top"]["netnames"]["u_count_vote.copy_b"]
    _, failures = voter_check.check(design, rows(tmp_path=tmp_path), 16)
    assert failures == 1


def test_no_voted_register_fails(tmp_path):
    table = "u_later_vote 8 9 1 no\n"
    lines, failures = voter_check.check(netlist({}), rows(table, tmp_path), 16)
    assert failures == 1 and "no voted register" in failed(lines)


def test_required_row_absent_fails(tmp_path):
    _, failures = voter_check.check(netlist({"u_select_vote": 1}), rows(tmp_path=tmp_path), 16)
    assert failures == 1


def test_width_follows_samples(tmp_path):
    design = netlist({"u_select_vote": 1, "u_count_vote": 3, "u_later_vote": 9})
    table = TABLE.replace("u_later_vote    8  9  1  no", "u_later_vote    8  9  1  yes")
    assert voter_check.check(design, rows(table, tmp_path), 64)[1] == 0
    assert voter_check.check(design, rows(table, tmp_path), 16)[1] == 1


def test_row_marked_absent_but_present_fails(tmp_path):
    design = netlist({"u_select_vote": 1, "u_count_vote": 3, "u_later_vote": 8})
    lines, failures = voter_check.check(design, rows(tmp_path=tmp_path), 16)
    assert failures == 1 and "not yet in the RTL" in failed(lines)


def test_unlisted_register_fails(tmp_path):
    design = netlist({"u_select_vote": 1, "u_count_vote": 3, "u_other_vote": 2})
    lines, failures = voter_check.check(design, rows(tmp_path=tmp_path), 16)
    assert failures == 1 and "u_other_vote: voted register missing from the table" in failed(lines)


def test_committed_table_reads():
    table = voter_check.read_table(voter_check.TABLE)
    assert any(row.in_rtl for row in table)


# Synthesized example, through the keep steps of flow/synth.tcl
def synthesize(tmp_path, vote_source):
    (tmp_path / "dbfn_vote.sv").write_text(vote_source)
    (tmp_path / "example.sv").write_text(EXAMPLE)
    out = tmp_path / "example.json"
    steps = "; ".join(synth_commands(open(SYNTH).read()))
    script = (f"read_slang {tmp_path / 'dbfn_vote.sv'} {tmp_path / 'example.sv'} --top dbfn_top; "
              f"{steps}; synth_ecp5 -top dbfn_top -nowidelut -json {out}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=tmp_path)
    return json.loads(out.read_text())


def test_synthesized_copies_pass(tmp_path):
    design = synthesize(tmp_path, open(VOTE).read())
    lines, failures = voter_check.check(design, rows(tmp_path=tmp_path), 16)
    assert failures == 0, lines
    assert lines[-1].startswith("2 voted registers, 12 copy flops")


def test_synthesized_copies_without_keep_fail(tmp_path):
    source = open(VOTE).read()
    assert source.count("(* keep *)") == 3
    design = synthesize(tmp_path, source.replace("(* keep *)", ""))
    lines, failures = voter_check.check(design, rows(tmp_path=tmp_path), 16)
    assert failures >= 4, lines


@pytest.mark.parametrize("text", ["u_select_vote 1 1 1\n", "u_select_vote 1 x 1 yes\n", "# empty\n"])
def test_bad_table_refused(tmp_path, text):
    with pytest.raises(voter_check.TableError):
        rows(text, tmp_path)
