"""Line coverage summary: the target is judged, and an unreadable file fails."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "flow" / "coverage_summary.py"


def info(tmp_path, hit, total, extra=""):
    lines = ["TN:", "SF:rtl/dbfn_example.sv"]
    lines += [f"DA:{number},{1 if number <= hit else 0}" for number in range(1, total + 1)]
    lines += ["end_of_record", "SF:tb/top/tb_top.sv", "DA:1,0", "DA:2,0", "end_of_record"]
    path = tmp_path / "coverage.info"
    path.write_text("\n".join(lines) + "\n" + extra)
    return path


def run(path, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(path), "rtl", *options],
                          capture_output=True, text=True)


def test_above_target_passes(tmp_path):
    result = run(info(tmp_path, 95, 100))
    assert result.returncode == 0, result.stdout
    assert "total 95 / 100 lines, 95.0 %, target 90 % met" in result.stdout


def test_below_target_fails(tmp_path):
    result = run(info(tmp_path, 60, 100))
    assert result.returncode == 1
    assert "60.0 %, target 90 % MISSED" in result.stdout


def test_just_below_target_fails(tmp_path):
    assert run(info(tmp_path, 899, 1000)).returncode == 1
    assert run(info(tmp_path, 900, 1000)).returncode == 0


def test_unreadable_line_fails(tmp_path):
    result = run(info(tmp_path, 95, 100, "DA:x,1\n"))
    assert result.returncode == 1
    assert "cannot read DA:x,1" in result.stdout


def test_missing_file_fails(tmp_path):
    assert run(tmp_path / "none.info").returncode == 1


def test_no_rtl_lines_fails(tmp_path):
    path = tmp_path / "coverage.info"
    path.write_text("SF:tb/top/tb_top.sv\nDA:1,1\nend_of_record\n")
    assert run(path).returncode == 1
