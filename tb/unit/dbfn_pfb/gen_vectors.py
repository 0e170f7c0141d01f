#!/usr/bin/env python3
"""Stimulus and expected output of one filter bank lane, from model.dsp."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from model import dsp  # noqa: E402

ELEMENTS = 4
IDLE = 2100
FRAMES = 40


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus", type=Path)
    parser.add_argument("expected", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the testbench fail")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    # Random samples, and two runs of eight full-scale frames whose signs
    # follow the taps, which give the largest output the coefficients allow
    length = FRAMES * dsp.BRANCHES
    x = rng.integers(-128, 128, size=(ELEMENTS, length, 2))
    taps = dsp.prototype.filter_table().reshape(dsp.TAPS, dsp.BRANCHES)
    for last in (19, 30):
        for t in range(dsp.TAPS):
            span = slice((last - t) * 64, (last - t + 1) * 64)
            x[:, span, 0] = np.where(taps[t] >= 0, 127, -128)
            x[:, span, 1] = np.where(taps[t] >= 0, -128, 127)
    v = dsp.pfb(x)

    # Zero bits in a few frames only, so the taint window shows its edges
    zero = np.zeros((ELEMENTS, length), dtype=bool)
    zero[2, 3 * 64 + 17] = True
    zero[0, 15 * 64 + 63] = True
    zero[3, 16 * 64 + 0] = True
    zero[1, 33 * 64 + 40] = True
    hit = zero.reshape(ELEMENTS, FRAMES, 64).any(axis=(0, 2))
    taint = np.array([hit[max(0, m - 7):m + 1].any() for m in range(FRAMES)])

    blocks = {0: 0, 4: 1, 8: 0, 12: 1, 16: 0, 24: 1, 36: 0}
    stimulus, expected = [], []
    for cycle in range(IDLE + 256 * FRAMES):
        grid = cycle - IDLE
        if grid < 0:
            stimulus.append("0 0 0 0 00 00")
            expected.append("0 0 0 0 0 0000 0000")
            continue
        frame, position = divmod(grid, 256)
        branch, element = divmod(position, 4)
        sample = 64 * frame + branch
        marker = int(position == 0)
        block = int(marker and frame in blocks)
        switch = int(block and blocks[frame] == 1)
        stimulus.append(f"{marker} {block} {switch} {int(zero[element, sample])} "
                        f"{x[element, sample, 0] & 0xff:02x} {x[element, sample, 1] & 0xff:02x}")
        # Output frame m leaves one frame after input frame m
        out = v[element, frame, branch]
        expected.append(f"1 {marker} {block} {switch} {int(taint[frame])} "
                        f"{out[0] & 0xffff:04x} {out[1] & 0xffff:04x}")

    print(f"pfb vectors: {FRAMES} frames, largest output {np.abs(v).max()}, "
          f"{np.count_nonzero(taint)} tainted frames")
    if args.corrupt:
        fields = expected[IDLE + 256 * 9 + 77].split()
        fields[4] = str(1 - int(fields[4]))
        expected[IDLE + 256 * 9 + 77] = " ".join(fields)

    args.stimulus.write_text("\n".join(stimulus) + "\n")
    args.expected.write_text("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
