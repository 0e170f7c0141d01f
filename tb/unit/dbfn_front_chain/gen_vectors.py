#!/usr/bin/env python3
"""Stimulus and expected output of one lane from the coarse delay to the corner turn."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from model import dsp  # noqa: E402

ELEMENTS = 4
SAMPLES = 4
IDLE = 2100
BLOCKS = 10


def segment(rng):
    """Stimulus and expected lines of one grid run, idle cycles first."""
    frames = BLOCKS * SAMPLES
    length = frames * dsp.BRANCHES
    n = np.arange(length)

    # A tone per element on top of noise, with a loud stretch and zeroed samples
    x = np.empty((ELEMENTS, length, 2), dtype=np.int64)
    for element in range(ELEMENTS):
        frequency = rng.uniform(-0.5, 0.5)
        tone = 90 * np.exp(2j * np.pi * frequency * n)
        x[element, :, 0] = np.clip(np.round(tone.real) + rng.integers(-30, 31, length), -128, 127)
        x[element, :, 1] = np.clip(np.round(tone.imag) + rng.integers(-30, 31, length), -128, 127)
    x[:, 5 * 256:6 * 256] = rng.integers(-128, 128, size=(ELEMENTS, 256, 2))
    zero = np.zeros((ELEMENTS, length), dtype=bool)
    first = int(rng.integers(0, length - 100))
    zero[1, first:first + 60] = True
    x[1, first:first + 60] = 0
    zero[3, 1900] = True
    x[3, 1900] = 0

    delays = rng.integers(0, 256, size=(BLOCKS, ELEMENTS))
    delays[0] = [0, 3, 255, 17]
    delays[3] = [255, 255, 0, 0]
    delayed, delayed_zero = dsp.coarse_delay(x, delays, SAMPLES, zero)
    X = dsp.fft64(dsp.pfb(delayed))
    hit = delayed_zero.reshape(ELEMENTS, frames, 64).any(axis=(0, 2))
    taint = np.array([hit[max(0, m - 7):m + 1].any() for m in range(frames)])

    block_cycles = 256 * SAMPLES
    stimulus, expected = [], []
    for cycle in range(IDLE + 4 * length):
        grid = cycle - IDLE
        if grid < 0:
            stimulus.append("0 0 0 0 0 00 00 " + " ".join(f"{d:02x}" for d in delays[0]))
            expected.append("0 0 0 0 0 0000 0000")
            continue
        block_index = grid // block_cycles
        sample, element = divmod(grid, 4)
        frame, position = divmod(grid, 256)
        marker = int(position == 0)
        block = int(grid % block_cycles == 0)
        switch = int(block and block_index % 3 == 2)
        stimulus.append(f"0 {marker} {block} {switch} {int(zero[element, sample])} "
                        f"{x[element, sample, 0] & 0xff:02x} {x[element, sample, 1] & 0xff:02x} "
                        + " ".join(f"{d:02x}" for d in delays[block_index]))
        subband = position // 4
        out = X[element, frame, subband]
        expected.append(f"1 {marker} {block} {switch} {int(taint[frame])} "
                        f"{out[0] & 0xffff:04x} {out[1] & 0xffff:04x}")

    print(f"chain segment: {frames} frames, {np.count_nonzero(taint)} tainted, "
          f"largest subband {np.abs(X).max()}")
    return stimulus, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus", type=Path)
    parser.add_argument("expected", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the testbench fail")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    # Two grid runs with a reset in the middle of the first one's traffic
    stimulus, expected = segment(rng)
    cut = len(stimulus) - 3000
    stimulus, expected = stimulus[:cut], expected[:cut]
    stimulus += ["1 0 0 0 0 00 00 00 00 00 00"] * 5
    expected += ["0 0 0 0 0 0000 0000"] * 5
    second_stimulus, second_expected = segment(rng)
    stimulus += second_stimulus
    expected += second_expected

    if args.corrupt:
        line = IDLE + 256 * 20 + 50
        fields = expected[line].split()
        fields[5] = f"{int(fields[5], 16) ^ 0x0004:04x}"
        expected[line] = " ".join(fields)

    args.stimulus.write_text("\n".join(stimulus) + "\n")
    args.expected.write_text("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
