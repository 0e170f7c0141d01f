"""The summary of make full fails on a failed, missing or unreadable part."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "flow"))

import full_summary  # noqa: E402


def write(folder, **statuses):
    for part, text in statuses.items():
        (folder / f"{part}.status").write_text(text)


def test_all_passed(tmp_path, capsys):
    write(tmp_path, pnr="0\n", ooc="0\n")
    assert full_summary.main([str(tmp_path), "pnr", "ooc"]) == 0
    assert "2 passed, 0 failed" in capsys.readouterr().out


def test_failed_part(tmp_path, capsys):
    write(tmp_path, pnr="0\n", ooc="2\n")
    assert full_summary.main([str(tmp_path), "pnr", "ooc"]) == 1
    out = capsys.readouterr().out
    assert "ooc" in out and "exit 2" in out and "1 passed, 1 failed" in out


def test_part_that_never_ran(tmp_path, capsys):
    write(tmp_path, pnr="0\n")
    assert full_summary.main([str(tmp_path), "pnr", "pnr7"]) == 1
    assert "did not run" in capsys.readouterr().out


def test_unreadable_status(tmp_path):
    write(tmp_path, pnr="killed\n")
    assert full_summary.main([str(tmp_path), "pnr"]) == 1
