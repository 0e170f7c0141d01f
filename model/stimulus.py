"""Element samples as the ADC boards deliver them: int (16, K, 2), 8-bit."""

import numpy as np

from model.dsp import ELEMENTS

FULL_SCALE = 127
ADC_MIN = -128
ADC_MAX = 127


def amplitude(dbfs):
    return FULL_SCALE * 10 ** (dbfs / 20)


def tone_field(K, f, psi, amplitude_dbfs=-3.0, start=0):
    """A exp(j(2 pi f n + psi e)) for n = start .. start+K-1, complex (16, K)."""
    n = np.arange(start, start + K, dtype=np.float64)
    e = np.arange(ELEMENTS, dtype=np.float64)[:, None]
    phase = 2 * np.pi * np.mod(f * n, 1.0)[None, :] + psi * e
    return amplitude(amplitude_dbfs) * np.exp(1j * phase)


def noise_field(K, rms, seed):
    """Complex Gaussian noise of rms LSB per component, complex (16, K)."""
    rng = np.random.default_rng(seed)
    values = rng.standard_normal((2, ELEMENTS, K)) * rms
    return values[0] + 1j * values[1]


def quantize(field, dither=True, seed=0):
    """Round each component to 8 bits and clip.

    The dither is triangular of one LSB per component (the sum of two uniform
    values in -1/2 .. 1/2), drawn from its own generator so that a source
    keeps its samples when dither is switched.
    """
    field = np.asarray(field)
    parts = np.stack([field.real, field.imag], axis=-1)
    if dither:
        rng = np.random.default_rng(seed)
        parts = parts + rng.uniform(-0.5, 0.5, parts.shape) + rng.uniform(-0.5, 0.5, parts.shape)
    return np.clip(np.floor(parts + 0.5), ADC_MIN, ADC_MAX).astype(np.int64)


def tone(K, f, psi, amplitude_dbfs=-3.0, dither=True, seed=0, start=0):
    return quantize(tone_field(K, f, psi, amplitude_dbfs, start), dither, seed)


def noise(K, rms, seed=0):
    return quantize(noise_field(K, rms, seed), dither=False)


def mix(fields, dither=True, seed=0):
    """Sum of complex fields, quantized once with clipping."""
    return quantize(sum(fields), dither, seed)
