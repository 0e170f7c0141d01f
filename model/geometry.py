"""Beam and subband geometry, and the element weights that steer them."""

import math

import numpy as np

from model.dsp import ELEMENTS, SUBBANDS, UNITY_WEIGHT, saturate


def round_half_up(value):
    return int(math.floor(value + 0.5))


def predict_slice(f_cycles_per_sample, psi_rad_per_element):
    """(beam, subband) that a plane wave lands in with uniform weights."""
    beam = round_half_up(16 * psi_rad_per_element / (2 * math.pi)) % 16
    subband = round_half_up(64 * f_cycles_per_sample) % 64
    return beam, subband


def subband_centre(k):
    """Centre of subband k in cycles per sample, in -1/2 .. 1/2."""
    return (k if k < 32 else k - 64) / SUBBANDS


def beam_psi(beam):
    """Phase step per element at the centre of a beam, in radians."""
    return 2 * math.pi * (beam if beam < 8 else beam - 16) / 16


def beam_sin_theta(beam):
    """Pointing of a beam for half-wavelength spacing."""
    return (beam if beam < 8 else beam - 16) / 8


def beam_weights_uniform():
    weights = np.zeros((ELEMENTS, SUBBANDS, 2), dtype=np.int64)
    weights[..., 0] = UNITY_WEIGHT
    return weights


def delay_weights(tau, phi, taper):
    """Q15 weights A exp(-2j pi f_k tau + j phi) per element and subband.

    tau is in samples, phi in radians and taper is the linear amplitude A,
    each one value per element. Components are rounded half up and saturated
    to 16 bits, so an amplitude of one gives 32767.
    """
    tau = np.asarray(tau, dtype=float).reshape(ELEMENTS, 1)
    phi = np.asarray(phi, dtype=float).reshape(ELEMENTS, 1)
    taper = np.asarray(taper, dtype=float).reshape(ELEMENTS, 1)
    centres = np.array([subband_centre(k) for k in range(SUBBANDS)])[None, :]

    value = taper * np.exp(-2j * np.pi * centres * tau + 1j * phi)
    weights = np.stack([value.real, value.imag], axis=-1)
    return saturate(np.floor(32768 * weights + 0.5).astype(np.int64), 16)
