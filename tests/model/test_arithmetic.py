"""Spot checks of the bit-exact arithmetic against the specification."""

import math

import numpy as np
import pytest

import spec_arithmetic as spec
from model import dsp, geometry, prototype


def complex_of(a):
    return a[..., 0] + 1j * a[..., 1]


def exponential(amplitude, step, count):
    phase = step * np.arange(count)
    return np.stack([np.floor(amplitude * np.cos(phase) + 0.5),
                     np.floor(amplitude * np.sin(phase) + 0.5)], axis=-1).astype(np.int64)


# Rounding and saturation

@pytest.mark.parametrize("x, shift, expected", [
    (1, 1, 1), (-1, 1, 0), (3, 1, 2), (-3, 1, -1),
    (2, 2, 1), (-2, 2, 0), (6, 2, 2), (-6, 2, -1),
    (128, 8, 1), (-128, 8, 0), (384, 8, 2), (-384, 8, -1),
    (1 << 14, 15, 1), (-(1 << 14), 15, 0), (511, 10, 0), (512, 10, 1), (-512, 10, 0), (-513, 10, -1),
])
def test_round_half_up_ties(x, shift, expected):
    assert int(dsp.round_shift(np.int64(x), shift)) == expected


def test_round_matches_formula():
    x = np.random.default_rng(1).integers(-(1 << 40), 1 << 40, 5000)
    for shift in (1, 2, 8, 10, 15):
        assert np.array_equal(dsp.round_shift(x, shift), spec.round_shift(x, shift))


@pytest.mark.parametrize("x, width, expected", [
    (32767, 16, 32767), (32768, 16, 32767), (40000, 16, 32767), (-32768, 16, -32768),
    (-32769, 16, -32768), (2047, 12, 2047), (2048, 12, 2047), (-2049, 12, -2048),
])
def test_saturate(x, width, expected):
    assert int(dsp.saturate(np.int64(x), width)) == expected


# Subband FFT

def test_fft64_impulse_full_scale():
    v = np.zeros((64, 2), dtype=np.int64)
    v[0] = (32767, 0)
    spectrum = dsp.fft64(v)
    assert np.array_equal(spectrum, np.tile([512, 0], (64, 1))), "32767 halved six times is 512"

    v[0] = (-32768, -32768)
    assert np.array_equal(dsp.fft64(v), np.tile([-512, -512], (64, 1)))


@pytest.mark.parametrize("position", (1, 5, 17, 40, 63))
def test_fft64_shifted_impulse(position):
    v = np.zeros((64, 2), dtype=np.int64)
    v[position] = (32767, -20000)
    spectrum = dsp.fft64(v)
    assert np.array_equal(spectrum, spec.fft64(v))
    ideal = complex(32767, -20000) * np.exp(-2j * np.pi * np.arange(64) * position / 64) / 64
    assert np.abs(complex_of(spectrum) - ideal).max() < 3


@pytest.mark.parametrize("bin_index", (0, 1, 8, 31, 32, 45, 63))
def test_fft64_bin_centred_exponential(bin_index):
    v = exponential(32767, 2 * np.pi * bin_index / 64, 64)
    spectrum = dsp.fft64(v)
    assert np.array_equal(spectrum, spec.fft64(v))
    assert abs(complex_of(spectrum[bin_index]) - 32767) < 4
    others = np.delete(complex_of(spectrum), bin_index)
    assert np.abs(others).max() < 4
    assert spectrum.max() <= 32767 and spectrum.min() >= -32768


def test_fft64_full_scale_sum_saturates():
    v = np.full((64, 2), 32767, dtype=np.int64)
    spectrum = dsp.fft64(v)
    assert np.array_equal(spectrum, spec.fft64(v))
    assert tuple(spectrum[0]) == (32767, 32767)

    v = np.full((64, 2), -32768, dtype=np.int64)
    assert tuple(dsp.fft64(v)[0]) == (-32768, -32768)


def test_fft64_random_bit_exact():
    v = np.random.default_rng(2).integers(-32768, 32768, (40, 64, 2))
    assert np.array_equal(dsp.fft64(v), spec.fft64(v))
    assert np.abs(complex_of(spec.fft64(v)) - np.fft.fft(complex_of(v), axis=-1) / 64).max() < 4


def test_twiddles():
    for n in (16, 64):
        for r in range(n):
            assert tuple(dsp.twiddle(n, r)) == tuple(spec.twiddle(n, r)), (n, r)
    assert tuple(spec.twiddle(64, 0)) == (32768, 0)
    assert tuple(spec.twiddle(16, 4)) == (0, -32768)


# Filter bank

def test_filter_table_order():
    h = prototype.coefficients()
    table = prototype.filter_table()
    assert len(h) == 512 and h.max() == 2 ** 17 - 1 and h.min() >= -(2 ** 17)
    for t in range(8):
        assert np.array_equal(table[64 * t:64 * t + 64], h[64 * (7 - t):64 * (7 - t) + 64])


def test_prototype_cutoff_at_half_subband():
    h = prototype.coefficients().astype(float)
    n = np.arange(512)
    response = [abs(np.sum(h * np.exp(-2j * np.pi * offset / 64 * n))) / abs(h.sum())
                for offset in (0.25, 0.5, 1.0)]
    assert abs(20 * math.log10(response[1]) + 6.02) < 0.5
    assert 20 * math.log10(response[0]) > -0.5
    assert 20 * math.log10(response[2]) < -50


def test_filter_bank_bit_exact():
    rng = np.random.default_rng(3)
    x = rng.integers(-128, 128, (2, 64 * 12, 2))
    x[1, 200:260] = 127
    branches = dsp.pfb(x)
    table = prototype.filter_table()
    for element in range(2):
        assert np.array_equal(branches[element], spec.filter_bank(x[element], table))


# Weights

def test_weight_products():
    x = np.array([[32767, 0], [-32768, 0], [-32768, -32768], [100, -100]], dtype=np.int64)
    w = np.array([[32767, 0], [-32768, 0], [-32768, 32767], [0, 32767]], dtype=np.int64)
    z = dsp.weight(x, w)
    assert tuple(z[0]) == (32766, 0)
    assert tuple(z[1]) == (32767, 0), "(-1) * (-1) saturates to 32767"
    assert tuple(z[2]) == (32767, 1)
    assert tuple(z[3]) == (100, 100)

    rng = np.random.default_rng(4)
    x = rng.integers(-32768, 32768, (16, 64, 2))
    w = rng.integers(-32768, 32768, (16, 64, 2))
    assert np.array_equal(dsp.weight(x, w), spec.complex_round15(x, w))


# Spatial FFT

@pytest.mark.parametrize("beam", range(16))
def test_spatial_fft_plane_wave_at_beam_centre(beam):
    z = exponential(16000, geometry.beam_psi(beam), 16)
    beams = dsp.spatial_fft(z)
    assert np.array_equal(beams, spec.spatial_fft(z))
    assert abs(complex_of(beams[beam]) - 16000) < 3
    assert np.abs(np.delete(complex_of(beams), beam)).max() < 3


def test_spatial_fft_random_bit_exact():
    z = np.random.default_rng(5).integers(-32768, 32768, (200, 16, 2))
    beams = dsp.spatial_fft(z)
    assert np.array_equal(beams, spec.spatial_fft(z))
    assert np.abs(complex_of(beams) - np.fft.fft(complex_of(z), axis=-1) / 16).max() < 3


# Requantization

@pytest.mark.parametrize("value, gain, expected, clipped", [
    (16, 16, 1, False), (8, 16, 1, False), (-8, 16, 0, False), (24, 16, 2, False), (-24, 16, -1, False),
    (32752, 16, 2047, False), (32767, 16, 2047, True), (-32768, 16, -2048, False),
    (1, 1023, 4, False), (-1, 1023, -4, False), (512, 1023, 2046, False), (513, 1023, 2047, True),
    (-512, 1023, -2046, False), (-513, 1023, -2048, True), (32767, 1023, 2047, True),
])
def test_requantization(value, gain, expected, clipped):
    y, saturated = dsp.requant(np.array([[value, 0]], dtype=np.int64), gain)
    assert (int(y[0, 0]), int(y[0, 1]), bool(saturated[0])) == (expected, 0, clipped)
    y, saturated = dsp.requant(np.array([[0, value]], dtype=np.int64), gain)
    assert (int(y[0, 1]), bool(saturated[0])) == (expected, clipped)


@pytest.mark.parametrize("gain", (16, 1023))
def test_requantization_sweep(gain):
    b = np.random.default_rng(gain).integers(-32768, 32768, (4000, 2))
    y, saturated = dsp.requant(b, gain)
    expected, clipped = spec.requantize(b, gain)
    assert np.array_equal(y, expected)
    assert np.array_equal(np.asarray(saturated, dtype=bool), clipped)
