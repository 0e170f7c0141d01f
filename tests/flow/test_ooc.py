"""Summary of the out-of-context runs on made-up logs, good and broken."""

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import ooc  # noqa: E402

PLACED = "Info: Max frequency for clock '{net}': 200.00 MHz (PASS at {mhz:.2f} MHz)\n"
ROUTED = "Info: Max frequency for clock '{net}': {fmax:.2f} MHz ({verdict} at {mhz:.2f} MHz)\n"


def write_unit(build, unit, fmax=None, routed=True, drop=None):
    out = build / unit.name
    out.mkdir(parents=True)
    stat = {"design": {"num_cells_by_type": {"LUT4": 100, "CCU2C": 10, "TRELLIS_FF": 50}}}
    (out / "stat.json").write_text(json.dumps(stat))
    for grade in ooc.GRADES:
        text = "".join(PLACED.format(net=net, mhz=mhz) for net, mhz in unit.clocks.items())
        if routed:
            text += "Info: Routing complete.\n"
            for net, mhz in unit.clocks.items():
                if net == drop:
                    continue
                value = fmax if fmax is not None else mhz + 10
                verdict = "PASS" if value >= mhz else "FAIL"
                text += ROUTED.format(net=net, fmax=value, verdict=verdict, mhz=mhz)
        (out / f"pnr_{grade}.log").write_text(text)


def run(build):
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow", "ooc.py"), "--summary-only",
                           "--build", str(build)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def test_all_units_met_pass(tmp_path):
    for unit in ooc.UNITS:
        write_unit(tmp_path, unit)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "FAIL" not in result.stdout and "missing" not in result.stdout
    assert " 120 " in result.stdout  # LUT4 counts each CCU2C as two


def test_grade7_miss_fails(tmp_path):
    for unit in ooc.UNITS:
        write_unit(tmp_path, unit, fmax=120.0 if unit.name == "router" else None)
    result = run(tmp_path)
    assert result.returncode != 0
    assert "FAIL" in result.stdout


def test_placement_estimate_alone_is_missing(tmp_path):
    for unit in ooc.UNITS:
        write_unit(tmp_path, unit, routed=unit.name != "spatial")
    result = run(tmp_path)
    assert result.returncode != 0
    assert "MISSING" in result.stdout


def test_unreported_clock_is_missing(tmp_path):
    for unit in ooc.UNITS:
        write_unit(tmp_path, unit, drop="spi_sclk" if unit.name == "control" else None)
    result = run(tmp_path)
    assert result.returncode != 0
    assert "MISSING" in result.stdout


def test_no_cell_counts_fails(tmp_path):
    for unit in ooc.UNITS:
        write_unit(tmp_path, unit)
    (tmp_path / "weights" / "stat.json").unlink()
    result = run(tmp_path)
    assert result.returncode != 0
    assert "missing" in result.stdout


def test_empty_build_fails(tmp_path):
    result = run(tmp_path)
    assert result.returncode != 0


def test_sources_follow_instances_and_headers():
    modules, packages = ooc.rtl_index()
    unit = next(unit for unit in ooc.UNITS if unit.name == "filter_bank")
    files, headers = ooc.sources(unit, modules, packages)
    names = {path.name for path in files}
    assert {"dbfn_pfb.sv", "dbfn_coarse_delay.sv", "dbfn_mult18.sv"} <= names
    assert [path.name for path in headers] == ["dbfn_pfb_coeffs.svh"]
