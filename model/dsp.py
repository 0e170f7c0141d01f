"""Bit-exact datapath arithmetic, from the coarse delay to the requantizer.

Complex samples are int64 arrays with a trailing axis of 2 (I, Q).
"""

import numpy as np

from model import prototype

ELEMENTS = 16
BEAMS = 16
BRANCHES = 64
SUBBANDS = 64
TAPS = 8
LINKS = 2
ELEMENTS_PER_LINK = 8

RESET_DELAY = 0
RESET_GAIN = 16
UNITY_WEIGHT = 32767


# Integer helpers

def round_shift(x, shift):
    return (x + (1 << (shift - 1))) >> shift


def saturate(x, width):
    return np.clip(x, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def multiply_j(x, power):
    """Multiply by (-j) ** power exactly."""
    re, im = x[..., 0], x[..., 1]
    power %= 4
    if power == 0:
        return x
    if power == 1:
        return np.stack([im, -re], axis=-1)
    if power == 2:
        return -x
    return np.stack([-im, re], axis=-1)


def complex_round15(x, w):
    """Exact complex product, rounded by 15 and saturated to 16 bits."""
    re = x[..., 0] * w[..., 0] - x[..., 1] * w[..., 1]
    im = x[..., 0] * w[..., 1] + x[..., 1] * w[..., 0]
    return saturate(round_shift(np.stack([re, im], axis=-1), 15), 16)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Twiddle tables

def twiddle(n, r):
    """W_n ** r stored as (round(32768 cos), round(-32768 sin)), half up."""
    angle = 2 * np.pi * (r % n) / n
    return (int(np.floor(32768 * np.cos(angle) + 0.5)),
            int(np.floor(-32768 * np.sin(angle) + 0.5)))


def twiddle_table(n):
    """int64 (n, 2): W_n ** r for r = 0 .. n-1."""
    return np.array([twiddle(n, r) for r in range(n)], dtype=np.int64)


def fft64_stage2_exponents():
    """Exponent r of W64 ** r applied to a[i] after stage 2."""
    return np.array([(i % 16) * bitrev(i // 16, 2) for i in range(64)], dtype=np.int64)


def fft64_stage4_exponents():
    """Exponent r of W16 ** r applied to a[i] after stage 4."""
    return np.array([(i % 4) * bitrev((i // 4) % 4, 2) for i in range(64)], dtype=np.int64)


def fft64_twiddles(stage):
    """int64 (64, 2) twiddle applied to a[i] after stage 2 or 4.

    Positions with exponent 0 hold (32768, 0) and are skipped in the FFT.
    """
    if stage == 2:
        return twiddle_table(64)[fft64_stage2_exponents()]
    if stage == 4:
        return twiddle_table(16)[fft64_stage4_exponents()]
    raise ValueError("twiddles follow stages 2 and 4 only")


def spatial_exponents():
    """Exponent c * k1 of W16 between the spatial stages, indexed [c][k1]."""
    return np.array([[c * k1 for k1 in range(4)] for c in range(4)], dtype=np.int64)


def bitrev6_order():
    """Position i of the FFT output holds subband bitrev6_order()[i]."""
    return np.array([bitrev(i, 6) for i in range(64)], dtype=np.int64)


# Parameter schedules

def per_block(schedule, nblocks, default):
    """Expand [(first_block, value), ...] into one value per block."""
    values = [np.asarray(default, dtype=np.int64)] * nblocks
    for first, value in sorted(schedule, key=lambda entry: entry[0]):
        for block in range(max(first, 0), nblocks):
            values[block] = np.asarray(value, dtype=np.int64)
    return np.stack(values)


# Coarse delay

def coarse_delay(x, delays_by_block, samples, zero=None):
    """Delay every element by its block's delay.

    x is (16, N, 2). delays_by_block is int (nblocks, 16) or a schedule of
    (first_block, int[16]). Returns the delayed samples and the zero bits.
    Samples before the grid origin are zero with the zero bit clear.
    """
    x = np.asarray(x, dtype=np.int64)
    elements, length = x.shape[0], x.shape[1]
    block_length = BRANCHES * samples
    nblocks = -(-length // block_length)
    if zero is None:
        zero = np.zeros((elements, length), dtype=bool)

    if isinstance(delays_by_block, np.ndarray) and delays_by_block.ndim == 2:
        delays = delays_by_block.astype(np.int64)
    else:
        delays = per_block(delays_by_block, nblocks, np.full(elements, RESET_DELAY))
    if delays.shape[0] < nblocks:
        raise ValueError("delay table shorter than the input")
    if np.any(delays < 0) or np.any(delays > 255):
        raise ValueError("coarse delay out of range 0..255")

    grid = np.arange(length)
    source = grid[None, :] - delays[grid // block_length].T
    valid = source >= 0
    source = np.where(valid, source, 0)
    rows = np.arange(elements)[:, None]

    y = np.where(valid[..., None], x[rows, source], 0)
    zero_out = valid & zero[rows, source]
    return y, zero_out


# Filter bank

def pfb(x, h=None):
    """Filter bank of one or more elements: (..., N, 2) -> (..., N/64, 64, 2)."""
    if h is None:
        h = prototype.filter_table()
    x = np.asarray(x, dtype=np.int64)
    if x.shape[-2] % BRANCHES:
        raise ValueError("input length is not a whole number of frames")
    frames = x.reshape(x.shape[:-2] + (x.shape[-2] // BRANCHES, BRANCHES, 2))
    count = frames.shape[-3]

    # Seven frames of zero history before the grid origin
    history = np.zeros(frames.shape[:-3] + (TAPS - 1, BRANCHES, 2), dtype=np.int64)
    padded = np.concatenate([history, frames], axis=-3)

    taps = h.reshape(TAPS, BRANCHES)
    total = np.zeros(frames.shape, dtype=np.int64)
    for t in range(TAPS):
        delayed = padded[..., TAPS - 1 - t:TAPS - 1 - t + count, :, :]
        total += taps[t][:, None] * delayed
    return saturate(round_shift(total, 10), 16)


# Subband FFT

def fft64_bitrev(v):
    """Radix-2^2 FFT of (..., 64, 2) in natural order, output in bit-reversed order.

    A butterfly result of +32768 is saturated to +32767. It can only arise
    from operands at full scale and keeps every stage output in 16 bits.
    """
    a = np.asarray(v, dtype=np.int64).copy()
    lead = a.shape[:-2]
    exponents = {2: fft64_stage2_exponents(), 4: fft64_stage4_exponents()}

    for stage in range(1, 7):
        span = 64 >> stage
        grouped = a.reshape(lead + (64 // (2 * span), 2, span, 2))
        u = grouped[..., 0, :, :]
        w = grouped[..., 1, :, :]
        if stage % 2 == 0:
            # -j on the odd groups, where bit log2(2s) of i is set
            w = w.copy()
            odd = w[..., 1::2, :, :]
            w[..., 1::2, :, :] = np.stack([odd[..., 1], -odd[..., 0]], axis=-1)
        upper = saturate(round_shift(u + w, 1), 16)
        lower = saturate(round_shift(u - w, 1), 16)
        a = np.stack([upper, lower], axis=-3).reshape(lead + (64, 2))

        if stage in exponents:
            skip = (exponents[stage] == 0)[:, None]
            a = np.where(skip, a, complex_round15(a, fft64_twiddles(stage)))
    return a


def fft64(v):
    """Subband FFT of (..., 64, 2), output X[k] in natural order."""
    a = fft64_bitrev(v)
    reordered = np.empty_like(a)
    reordered[..., bitrev6_order(), :] = a
    return reordered


def to_bitrev(X):
    """Natural subband order to the order the FFT delivers."""
    return np.asarray(X)[..., bitrev6_order(), :]


# Weights and beams

def weight(X, w):
    """z = sat16(round15(X * w)), with w broadcast against X (e.g. (16, 64, 2))."""
    return complex_round15(np.asarray(X, dtype=np.int64), np.asarray(w, dtype=np.int64))


def spatial_fft(z):
    """16 beams from 16 elements along axis -2: (..., 16, 2) -> (..., 16, 2).

    Each round2 sum is saturated to 16 bits, for the same reason as in the
    subband FFT.
    """
    z = np.asarray(z, dtype=np.int64)
    lead = z.shape[:-2]
    grouped = z.reshape(lead + (4, 4, 2))
    W16 = twiddle_table(16)
    exponents = spatial_exponents()

    # First radix-4 stage and twiddle, A[c][k1]
    first = np.empty(lead + (4, 4, 2), dtype=np.int64)
    for k1 in range(4):
        total = sum(multiply_j(grouped[..., L, :, :], L * k1) for L in range(4))
        A = saturate(round_shift(total, 2), 16)
        for c in range(4):
            if exponents[c][k1]:
                A[..., c, :] = complex_round15(A[..., c, :], W16[exponents[c][k1]])
        first[..., :, k1, :] = A

    # Second radix-4 stage, beam k1 + 4 k2
    beams = np.empty(lead + (4, 4, 2), dtype=np.int64)
    for k2 in range(4):
        total = sum(multiply_j(first[..., c, :, :], c * k2) for c in range(4))
        beams[..., k2, :, :] = saturate(round_shift(total, 2), 16)
    return beams.reshape(lead + (16, 2))


def requant(B, gain):
    """y = sat12(round8(B * gain)) and the per-sample saturation bit."""
    gain = np.asarray(gain, dtype=np.int64)
    if np.any(gain < 0) or np.any(gain > 1023):
        raise ValueError("gain out of range 0..1023")
    scaled = round_shift(np.asarray(B, dtype=np.int64) * gain, 8)
    y = saturate(scaled, 12)
    return y, np.any(y != scaled, axis=-1)


# Whole chain

def link_taint(zero, samples, nblocks):
    """Zero bits (16, N) after the delay -> bool (nblocks, 2) block flags."""
    frames = nblocks * samples
    hit = zero[:, :frames * BRANCHES].reshape(LINKS, ELEMENTS_PER_LINK, frames, BRANCHES)
    hit = hit.any(axis=(1, 3))

    # A zero sample in frame m reaches frames m .. m+7
    tainted = hit.copy()
    for t in range(1, TAPS):
        tainted[:, t:] |= hit[:, :-t]
    return tainted.reshape(LINKS, nblocks, samples).any(axis=2).T


def channelize(x, zero, delays, weights, gains, samples, nblocks, broken=()):
    """Grid samples of 16 elements to beams and subbands, block by block.

    x is int (16, N, 2) with N = nblocks * 64 * samples and zero is bool
    (16, N). delays, weights and gains are schedules of (first_block, value)
    with value int[16], int[16, 64, 2] and int. Blocks before the first entry
    use the reset values. broken lists (first_frame, end_frame, element, subband)
    of uncorrectable weights, which read as zero from the first grid frame up to
    the end frame (None for no end).
    """
    length = nblocks * BRANCHES * samples
    x = np.asarray(x, dtype=np.int64)[:, :length]
    zero = np.zeros((ELEMENTS, length), dtype=bool) if zero is None else np.asarray(zero, dtype=bool)[:, :length]
    if x.shape != (ELEMENTS, length, 2):
        raise ValueError(f"expected x of shape {(ELEMENTS, length, 2)}, got {x.shape}")

    delay_table = per_block(delays, nblocks, np.full(ELEMENTS, RESET_DELAY))
    weight_table = per_block(weights, nblocks, np.tile(np.array([UNITY_WEIGHT, 0]), (ELEMENTS, SUBBANDS, 1)))
    gain_table = per_block(gains, nblocks, RESET_GAIN)

    delayed, delayed_zero = coarse_delay(x, delay_table, samples, zero)
    X = fft64(pfb(delayed))
    X = X.reshape(ELEMENTS, nblocks, samples, SUBBANDS, 2).transpose(1, 2, 0, 3, 4)

    # Weights switch per block, so run the block-dependent stages per block
    y = np.empty((nblocks, samples, BEAMS, SUBBANDS, 2), dtype=np.int64)
    sat = np.empty((nblocks, samples, BEAMS, SUBBANDS), dtype=bool)
    for block in range(nblocks):
        w = np.broadcast_to(weight_table[block], (samples,) + weight_table[block].shape)
        for frame, end, element, subband in broken:
            first = max(0, frame - block * samples)
            last = samples if end is None else min(samples, end - block * samples)
            if first < last:
                w = w.copy()
                w[first:last, element, subband] = 0
        z = weight(X[block], w)
        B = spatial_fft(z.transpose(0, 2, 1, 3)).transpose(0, 2, 1, 3)
        y[block], sat[block] = requant(B, gain_table[block])

    return {"y": y, "sat": sat, "taint": link_taint(delayed_zero, samples, nblocks)}
