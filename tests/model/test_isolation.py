"""Isolation run of the model against the targets of the specification."""

import json
import math
import re

import numpy as np
import pytest

from model import dsp, geometry, isolation, stimulus
from support import run_code, run_module

TARGETS = {"non-adjacent": 50.0, "adjacent": 40.0, "other-beam": 30.0}
VERDICT = re.compile(r"worst (\S+) rejection (-?[\d.]+|inf) dB \(target ([\d.]+) dB[^)]*\): (PASS|MISS)")


def verdicts(text):
    found = {}
    for line in text.splitlines():
        match = VERDICT.search(line)
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    return found


def blocks_averaged(text):
    match = re.search(r"blocks (\d+)", text)
    assert match, "no block count in the report"
    return int(match.group(1))


@pytest.fixture(scope="module")
def product_run(tmp_path_factory):
    path = tmp_path_factory.mktemp("isolation") / "figures.json"
    result = run_module("model.isolation", "--json", str(path))
    return result, json.loads(path.read_text()) if path.exists() else None


def test_run_reports_every_figure_and_passes(product_run):
    result, _ = product_run
    found = verdicts(result.stdout)
    assert set(found) == set(TARGETS), result.stdout
    for name, (worst, target, word) in found.items():
        assert target == TARGETS[name], "%s target %g dB" % (name, target)
        assert word == ("PASS" if worst >= target else "MISS"), name
        assert word == "PASS", "%s rejection %.2f dB misses %g dB" % (name, worst, target)
    assert blocks_averaged(result.stdout) >= 16
    assert result.returncode == 0, result.stdout


def test_json_figures_meet_targets(product_run):
    _, figures = product_run
    assert figures is not None, "no JSON written"
    assert figures["blocks"] >= 16
    assert len(figures["tones"]) >= 1
    for tone in figures["tones"]:
        assert tone["non_adjacent"] >= 50 and tone["adjacent"] >= 40 and tone["other_beam"] >= 30, tone
        assert tone["saturated_samples"] == 0


def test_targets_are_the_specification_figures():
    assert isolation.TARGETS_DB == {"non_adjacent": 50.0, "adjacent": 40.0, "other_beam": 30.0}
    assert isolation.MINIMUM_BLOCKS >= 16


def test_judge_boundary():
    tone = {"beam": 3, "subband": 8, "own_dbfs": -3.0,
            "non_adjacent": 50.0, "adjacent": 40.0, "other_beam": 30.0, "saturated_samples": 0}
    assert all(v["result"] == "PASS" for v in isolation.judge([tone]))
    for name in ("non_adjacent", "adjacent", "other_beam"):
        low = dict(tone, **{name: tone[name] - 0.01})
        results = {v["figure"]: v["result"] for v in isolation.judge([low])}
        assert results[name] == "MISS" and list(results.values()).count("MISS") == 1


# Independent figures of one tone

def slice_power(x, weights, gain=isolation.ISOLATION_GAIN, blocks=17, samples=16):
    zero = np.zeros(x.shape[:2], dtype=bool)
    result = dsp.channelize(x, zero, [], [(0, weights)], [(0, gain)], samples, blocks)
    y = np.asarray(result["y"])[1:].astype(float)
    return np.mean(y[..., 0] ** 2 + y[..., 1] ** 2, axis=(0, 1))


def rejections(power, beam, subband):
    own = power[beam, subband]

    def ratio(other):
        return 10 * math.log10(own / max(other, 1e-3))

    neighbours = [(subband - 1) % 64, (subband + 1) % 64]
    far = [k for k in range(64) if k not in neighbours and k != subband]
    return {"adjacent": ratio(power[beam, neighbours].max()),
            "non-adjacent": ratio(power[beam, far].max()),
            "other-beam": ratio(np.delete(power[:, subband], beam).max())}


def centre_tone(beam, subband, blocks=17, samples=16, seed=0):
    return stimulus.tone(blocks * 64 * samples, geometry.subband_centre(subband),
                         geometry.beam_psi(beam), -3.0, dither=True, seed=seed)


@pytest.mark.parametrize("beam, subband", [(3, 8), (14, 40)])
def test_own_figures_meet_targets(beam, subband):
    power = slice_power(centre_tone(beam, subband, seed=beam), geometry.beam_weights_uniform())
    for name, value in rejections(power, beam, subband).items():
        assert value >= TARGETS[name], "%s %.1f dB" % (name, value)


# Broken inputs

def scrambled_weights(seed=3):
    phase = np.random.default_rng(seed).uniform(0, 2 * math.pi, 16)
    weights = np.zeros((16, 64, 2), dtype=np.int64)
    weights[..., 0] = np.round(32767 * np.cos(phase))[:, None]
    weights[..., 1] = np.round(32767 * np.sin(phase))[:, None]
    return weights


def test_scrambled_weights_miss_through_figures():
    power = slice_power(centre_tone(3, 8), scrambled_weights())
    assert rejections(power, 3, 8)["other-beam"] < 30
    figures = isolation.isolation_figures(power, 3, 8, 16 * 16)
    results = {v["figure"]: v["result"] for v in isolation.judge([dict(figures, saturated_samples=0)])}
    assert results["other_beam"] == "MISS"


BROKEN_RUN = """
import math, sys
import numpy as np
from model import dsp, geometry, isolation, stimulus

phase = np.random.default_rng(3).uniform(0, 2 * math.pi, 16)
weights = np.zeros((16, 64, 2), dtype=np.int64)
weights[..., 0] = np.round(32767 * np.cos(phase))[:, None]
weights[..., 1] = np.round(32767 * np.sin(phase))[:, None]

def scrambled_tone(subband, beam, samples, blocks, seed):
    total = blocks + isolation.WARMUP_BLOCKS
    x = stimulus.tone(total * 64 * samples, geometry.subband_centre(subband),
                      geometry.beam_psi(beam), -3.0, dither=True, seed=seed)
    zero = np.zeros((16, x.shape[1]), dtype=bool)
    result = dsp.channelize(x, zero, [], [(0, weights)], [(0, isolation.ISOLATION_GAIN)], samples, total)
    y = np.asarray(result["y"])[isolation.WARMUP_BLOCKS:]
    figures = isolation.isolation_figures(isolation.power_from_samples(y), beam, subband, y.shape[0] * y.shape[1])
    figures["saturated_samples"] = int(np.sum(np.asarray(result["sat"])[isolation.WARMUP_BLOCKS:]))
    return figures

isolation.run_tone = scrambled_tone
sys.exit(isolation.main(["--samples", "16", "--blocks", "16"]))
"""


def test_main_reports_miss_and_fails_on_scrambled_weights():
    result = run_code(BROKEN_RUN)
    found = verdicts(result.stdout)
    assert set(found) == set(TARGETS), result.stdout
    assert found["other-beam"][2] == "MISS", result.stdout
    assert result.returncode != 0, "a missed target must fail the run"


def test_flat_prototype_saturates_and_misses():
    x = centre_tone(3, 8, blocks=3)
    flat = np.full(512, 2 ** 17 - 1, dtype=np.int64)
    branches = dsp.pfb(x, flat)
    assert np.any(np.abs(branches) == 32767) or np.any(branches == -32768)
    spectrum = np.moveaxis(dsp.fft64(branches), 0, 1)
    beams = dsp.spatial_fft(np.moveaxis(dsp.weight(spectrum, geometry.beam_weights_uniform()), 1, 2))
    y, _ = dsp.requant(np.moveaxis(beams, 1, 2), isolation.ISOLATION_GAIN)
    y = y[16:]
    figures = isolation.isolation_figures(isolation.power_from_samples(y), 3, 8, y.shape[0])
    results = {v["figure"]: v["result"] for v in isolation.judge([dict(figures, saturated_samples=0)])}
    assert "MISS" in results.values()


@pytest.mark.full
def test_every_subband_centre_meets_targets():
    per_tone = [isolation.run_tone(subband, (5 * subband) % 16, 64, 16, subband) for subband in range(64)]
    misses = [v for v in isolation.judge(per_tone) if v["result"] != "PASS"]
    assert not misses, misses
