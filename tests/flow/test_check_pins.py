"""Pin plan checks on the committed constraints and on broken copies."""

import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LPF = sorted(glob.glob(os.path.join(ROOT, "constraints", "*.lpf")))


def run(files):
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow", "check_pins.py")] + files,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def broken(tmp_path, name, old, new):
    copies = []
    for path in LPF:
        text = open(path).read()
        if os.path.basename(path) == name:
            assert old in text
            text = text.replace(old, new)
        copy = tmp_path / os.path.basename(path)
        copy.write_text(text)
        copies.append(str(copy))
    return copies


def test_committed_plan_passes():
    result = run(LPF)
    assert result.returncode == 0, result.stdout
    assert "68 pins, 0 errors" in result.stdout


def test_lvds_output_on_complement_pin_fails(tmp_path):
    result = run(broken(tmp_path, "out_link0.lpf", 'SITE "D4"', 'SITE "D3"'))
    assert result.returncode != 0
    assert "not a true pin" in result.stdout


def test_adc_link_in_wrong_bank_fails(tmp_path):
    result = run(broken(tmp_path, "adc_link1.lpf", 'SITE "K24"', 'SITE "C10"'))
    assert result.returncode != 0
    assert "bank 0" in result.stdout


def test_missing_clock_frequency_fails(tmp_path):
    result = run(broken(tmp_path, "clocks.lpf", 'FREQUENCY PORT "adc1_dclk" 200 MHZ;', ""))
    assert result.returncode != 0
    assert "adc1_dclk: no FREQUENCY" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(broken(tmp_path, "control.lpf", 'IOBUF PORT "pps"', 'IOBUFF PORT "pps"'))
    assert result.returncode != 0
    assert "not understood" in result.stdout
