"""Datapath arithmetic recomputed from the specification, independent of model/."""

import math

import numpy as np


def round_shift(x, shift):
    return (np.asarray(x, dtype=np.int64) + (1 << (shift - 1))) >> shift


def saturate(x, width):
    return np.clip(np.asarray(x, dtype=np.int64), -(1 << (width - 1)), (1 << (width - 1)) - 1)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle(n, r):
    angle = 2 * math.pi * r / n
    return np.array([math.floor(32768 * math.cos(angle) + 0.5),
                     math.floor(-32768 * math.sin(angle) + 0.5)], dtype=np.int64)


def complex_round15(a, w):
    """Exact complex product, then round by 15 and saturate per component."""
    a = np.asarray(a, dtype=np.int64)
    w = np.asarray(w, dtype=np.int64)
    real = a[..., 0] * w[..., 0] - a[..., 1] * w[..., 1]
    imag = a[..., 0] * w[..., 1] + a[..., 1] * w[..., 0]
    return np.stack([saturate(round_shift(real, 15), 16), saturate(round_shift(imag, 15), 16)], axis=-1)


def minus_j(a):
    return np.stack([a[..., 1], -a[..., 0]], axis=-1)


def times_minus_j(a, power):
    for _ in range(power % 4):
        a = minus_j(a)
    return a


def fft64(v):
    """Radix-2^2 subband FFT of (..., 64, 2), returned in natural subband order."""
    a = np.array(v, dtype=np.int64, copy=True)
    for stage, span in enumerate((32, 16, 8, 4, 2, 1), start=1):
        for i in range(64):
            if i % (2 * span) >= span:
                continue
            upper = a[..., i, :].copy()
            lower = a[..., i + span, :].copy()
            if stage % 2 == 0 and (i >> int(math.log2(2 * span))) & 1:
                lower = minus_j(lower)
            a[..., i, :] = saturate(round_shift(upper + lower, 1), 16)
            a[..., i + span, :] = saturate(round_shift(upper - lower, 1), 16)

        # Twiddles between the radix-4 pairs
        if stage == 2:
            for i in range(64):
                r = (i % 16) * bitrev(i // 16, 2)
                if r:
                    a[..., i, :] = complex_round15(a[..., i, :], twiddle(64, r))
        if stage == 4:
            for i in range(64):
                r = (i % 4) * bitrev((i // 4) % 4, 2)
                if r:
                    a[..., i, :] = complex_round15(a[..., i, :], twiddle(16, r))

    spectrum = np.empty_like(a)
    for i in range(64):
        spectrum[..., bitrev(i, 6), :] = a[..., i, :]
    return spectrum


def spatial_fft(z):
    """16 beams from 16 weighted elements along axis -2."""
    z = np.asarray(z, dtype=np.int64)
    partial = np.zeros(z.shape[:-2] + (4, 4, 2), dtype=np.int64)
    for c in range(4):
        for k1 in range(4):
            total = sum(times_minus_j(z[..., c + 4 * lane, :], lane * k1) for lane in range(4))
            value = saturate(round_shift(total, 2), 16)
            if c * k1:
                value = complex_round15(value, twiddle(16, c * k1))
            partial[..., c, k1, :] = value

    beams = np.zeros_like(z)
    for k1 in range(4):
        for k2 in range(4):
            total = sum(times_minus_j(partial[..., c, k1, :], c * k2) for c in range(4))
            beams[..., k1 + 4 * k2, :] = saturate(round_shift(total, 2), 16)
    return beams


def filter_bank(x, table):
    """Branches v[p][m] of one element, x int (N, 2) from the grid origin on."""
    x = np.asarray(x, dtype=np.int64)
    frames = x.shape[0] // 64
    history = np.concatenate([np.zeros((7 * 64, 2), dtype=np.int64), x[:frames * 64]])
    blocks = history.reshape(frames + 7, 64, 2)
    v = np.zeros((frames, 64, 2), dtype=np.int64)
    for m in range(frames):
        total = np.zeros((64, 2), dtype=np.int64)
        for t in range(8):
            total += table[64 * t:64 * t + 64, None] * blocks[m + 7 - t]
        v[m] = saturate(round_shift(total, 10), 16)
    return v


def requantize(b, gain):
    b = np.asarray(b, dtype=np.int64)
    scaled = round_shift(b * gain, 8)
    y = saturate(scaled, 12)
    return y, np.any(y != scaled, axis=-1)
