"""Top-level testbench runs against the bit-exact model, one per case."""

import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "tb"
CASE_FILES = ROOT / "tests" / "cases"

# tone_noise is always listed, so a missing definition fails instead of vanishing
CASES = sorted({"tone_noise"} | {path.stem for path in CASE_FILES.glob("*.json")})

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)
BUILD_TIMEOUT = 3600
RUN_TIMEOUT = {16: 1800, 64: 4 * 3600}
RUN_ARGS = ["+verilator+rand+reset+2", "+verilator+seed+1"]

_binaries = {}


def build_testbench(samples):
    """Build the testbench once per SAMPLES value and return its binary."""
    if samples not in _binaries:
        start = time.monotonic()
        result = subprocess.run(
            ["make", "--no-print-directory", "-f", "tb/top/top.mk", "tb-top-build",
             f"TB_TOP_SAMPLES={samples}", "BUILD=build"],
            cwd=ROOT, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
        assert result.returncode == 0, f"testbench build failed:\n{result.stdout}\n{result.stderr}"
        print(f"testbench SAMPLES={samples} built in {time.monotonic() - start:.0f} s")
        _binaries[samples] = BUILD / f"obj_{samples}" / "Vtb_top"
    return _binaries[samples]


def model_case(case, samples):
    out = BUILD / ("cases" if samples == 16 else f"cases_{samples}") / case
    result = subprocess.run(
        [sys.executable, "-m", "model.run", f"tests/cases/{case}.json", str(out),
         "--samples", str(samples)],
        cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT[samples])
    assert result.returncode == 0, f"model.run failed for {case}:\n{result.stdout}\n{result.stderr}"
    return out


def simulate(binary, case_dir, samples, *plusargs):
    start = time.monotonic()
    result = subprocess.run(
        [str(binary), f"+case={case_dir}", *RUN_ARGS, *plusargs],
        cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT[samples])
    log = result.stdout + result.stderr
    (case_dir / "tb.log").write_text(log)
    print(f"{case_dir.name}: simulated in {time.monotonic() - start:.0f} s")
    return result.returncode, log


def closing_counts(log):
    lines = CLOSING.findall(log)
    assert len(lines) == 1, f"expected one closing line, found {len(lines)}:\n{log[-3000:]}"
    return int(lines[0][0]), int(lines[0][1])


def run_case(case, samples):
    binary = build_testbench(samples)
    case_dir = model_case(case, samples)
    status, log = simulate(binary, case_dir, samples)
    passed, failed = closing_counts(log)
    assert status == 0 and failed == 0 and passed > 0, \
        f"{case} at SAMPLES={samples}: exit {status}, {passed} passed, {failed} failed\n{log[-3000:]}"


@pytest.mark.parametrize("case", CASES)
def test_short(case):
    run_case(case, 16)


@pytest.mark.full
@pytest.mark.parametrize("case", CASES)
def test_full(case):
    run_case(case, 64)


def test_mismatch_is_caught():
    """One payload word changed in the expected file must fail the run."""
    source = model_case("tone_noise", 16)
    case_dir = BUILD / "cases" / "tone_noise_bad"
    shutil.rmtree(case_dir, ignore_errors=True)
    shutil.copytree(source, case_dir)
    packets = (case_dir / "link0.pkt").read_text().split()
    assert len(packets) >= 128, "tone_noise has no packet on link 0"
    word = 16 + 5
    packets[word] = f"{int(packets[word], 16) ^ 0x0010:04x}"
    (case_dir / "link0.pkt").write_text("\n".join(packets) + "\n")

    status, log = simulate(build_testbench(16), case_dir, 16)
    passed, failed = closing_counts(log)
    assert status != 0 and failed > 0, f"a changed packet word went unnoticed:\n{log[-3000:]}"
    assert "link 0 packet 0 word 21" in log
