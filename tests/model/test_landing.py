"""Dithered tones through the channelizer land in the predicted beam and subband."""

import math

import numpy as np
import pytest

import spec_arithmetic
from model import dsp, geometry, isolation, prototype, stimulus

SAMPLES = 16
BLOCKS = 3
GAIN = 32
AMPLITUDE_DBFS = -6.0

# (subband, beam) positions in subband and beam spacings
TONES = [
    (8.0, 3.0),
    (21.25, 9.0),
    (40.0, 14.0),
    (59.0, 0.25),
    (0.0, 8.0),
    (31.75, 15.0),
    (44.7, 5.0),
    (12.0, 6.75),
]


def frequency(position):
    return (position if position < 32 else position - 64) / 64


def phase_step(position):
    return 2 * math.pi * (position if position < 8 else position - 16) / 16


def channel_power(f, psi, seed):
    count = BLOCKS * 64 * SAMPLES
    x = stimulus.tone(count, f, psi, AMPLITUDE_DBFS, dither=True, seed=seed)
    zero = np.zeros((16, count), dtype=bool)
    result = dsp.channelize(x, zero, [], [(0, geometry.beam_weights_uniform())], [(0, GAIN)],
                            SAMPLES, BLOCKS)

    # First block carries the filter start-up
    y = np.asarray(result["y"])[1:]
    assert y.shape == (BLOCKS - 1, SAMPLES, 16, 64, 2)
    assert not np.any(result["sat"])
    power = np.mean(y[..., 0].astype(float) ** 2 + y[..., 1].astype(float) ** 2, axis=(0, 1))
    assert np.allclose(power, isolation.power_from_samples(y))
    return power


def array_factor_db(offset):
    """Power of a uniform 16-element line, offset beams away from its peak."""
    if abs(offset) < 1e-9:
        return 0.0
    value = math.sin(math.pi * offset) / (16 * math.sin(math.pi * offset / 16))
    return 20 * math.log10(max(abs(value), 1e-12))


@pytest.mark.parametrize("subband_position, beam_position", TONES)
def test_prediction_follows_specification(subband_position, beam_position):
    f = frequency(subband_position)
    psi = phase_step(beam_position)
    expected = (math.floor(16 * psi / (2 * math.pi) + 0.5) % 16, math.floor(64 * f + 0.5) % 64)
    assert tuple(geometry.predict_slice(f, psi)) == expected


@pytest.mark.parametrize("subband_position, beam_position", TONES)
def test_tone_lands_in_predicted_slice(subband_position, beam_position):
    f = frequency(subband_position)
    psi = phase_step(beam_position)
    beam, subband = geometry.predict_slice(f, psi)
    power = channel_power(f, psi, seed=int(subband_position * 100 + beam_position * 10))
    own = power[beam, subband]

    assert np.unravel_index(np.argmax(power), power.shape) == (beam, subband)

    # Every other subband, all beams
    others = np.delete(power, subband, axis=1)
    rejection = 10 * math.log10(own / max(others.max(), 1e-3))
    assert rejection >= 30, "%.1f dB to the strongest slice of another subband" % rejection

    beam_offset = beam_position - round(beam_position)
    if abs(beam_offset) < 1e-9:
        same_subband = np.delete(power[:, subband], beam)
        rejection = 10 * math.log10(own / max(same_subband.max(), 1e-3))
        assert rejection >= 30, "%.1f dB to the strongest other beam" % rejection
    else:
        # Off a beam centre, the other beams follow the array factor of a uniform line
        for other in range(16):
            offset = (beam_position - other + 8) % 16 - 8
            expected = array_factor_db(offset) - array_factor_db(beam_offset)
            if expected > -25:
                measured = 10 * math.log10(power[other, subband] / own)
                assert abs(measured - expected) < 1.0, (other, measured, expected)


def test_quarter_offset_tone_needs_time_ordered_window():
    """Pairing h[64t + p] with the frame t frames old puts the neighbour about 4 dB below a centred tone."""
    count = 24 * 64
    x = stimulus.tone(count, frequency(20.25), 0.0, -3.0, dither=True, seed=9)[0]
    own = []
    neighbour = []
    for table in (prototype.filter_table(), prototype.coefficients()):
        spectrum = dsp.fft64(spec_arithmetic.filter_bank(x, table))[8:].astype(float)
        power = np.mean(spectrum[..., 0] ** 2 + spectrum[..., 1] ** 2, axis=0)
        own.append(power[20])
        neighbour.append(power[21])
    assert 10 * math.log10(neighbour[0] / own[0]) < -40
    assert -5 < 10 * math.log10(neighbour[1] / own[0]) < -3
    assert -5 < 10 * math.log10(own[1] / own[0]) < -3
