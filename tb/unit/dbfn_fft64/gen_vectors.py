#!/usr/bin/env python3
"""Stimulus and expected output of one subband FFT lane, from model.dsp."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from model import dsp  # noqa: E402

ELEMENTS = 4
IDLE = 300
FRAMES = 48


def test_frames(rng):
    """int64 (4, FRAMES, 64, 2) of branch values, element by element."""
    v = rng.integers(-32768, 32768, size=(ELEMENTS, FRAMES, 64, 2))
    p = np.arange(64)

    # Tones at bin centres and between them
    for frame in range(8):
        for element in range(ELEMENTS):
            bin_ = 8 * frame + 3 * element + 0.37 * (frame % 2)
            tone = 30000 * np.exp(2j * np.pi * bin_ * p / 64)
            v[element, frame, :, 0] = np.round(tone.real)
            v[element, frame, :, 1] = np.round(tone.imag)

    # Full-scale corners: halved butterflies that reach +32768 and -j of -32768
    v[:, 8] = -32768
    v[:, 9, :32] = 32767
    v[:, 9, 32:] = -32768
    v[:, 10, :, 0] = np.where(p % 2 == 0, 32767, -32768)
    v[:, 10, :, 1] = np.where(p % 3 == 0, -32768, 32767)
    v[:, 11] = 0
    v[:, 12] = rng.choice([-32768, 32767], size=(ELEMENTS, 64, 2))
    v[:, 13] = rng.choice([-32768, 32767, 0, 1, -1], size=(ELEMENTS, 64, 2))
    v[:, 14:20] = rng.integers(-300, 300, size=(ELEMENTS, 6, 64, 2))
    return v


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus", type=Path)
    parser.add_argument("expected", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the testbench fail")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    v = test_frames(rng)
    a = dsp.fft64_bitrev(v)
    zero = rng.random(FRAMES) < 0.3
    blocks = {0: 0, 5: 1, 10: 0, 11: 1, 30: 1}

    stimulus, expected = [], []
    for cycle in range(IDLE + 256 * FRAMES):
        grid = cycle - IDLE
        if grid < 0:
            stimulus.append("0 0 0 0 0000 0000")
            expected.append("0 0 0 0 0 0000 0000")
            continue
        frame, position = divmod(grid, 256)
        index, element = divmod(position, 4)
        marker = int(position == 0)
        block = int(marker and frame in blocks)
        switch = int(block and blocks[frame] == 1)
        sample = v[element, frame, index]
        stimulus.append(f"{marker} {block} {switch} {int(zero[frame])} "
                        f"{sample[0] & 0xffff:04x} {sample[1] & 0xffff:04x}")
        out = a[element, frame, index]
        expected.append(f"1 {marker} {block} {switch} {int(zero[frame])} "
                        f"{out[0] & 0xffff:04x} {out[1] & 0xffff:04x}")

    print(f"fft64 vectors: {FRAMES} frames, {np.count_nonzero(np.abs(a) >= 32767)} full-scale outputs")
    if args.corrupt:
        line = IDLE + 256 * 21 + 130
        fields = expected[line].split()
        fields[6] = f"{int(fields[6], 16) ^ 0x0001:04x}"
        expected[line] = " ".join(fields)

    args.stimulus.write_text("\n".join(stimulus) + "\n")
    args.expected.write_text("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
