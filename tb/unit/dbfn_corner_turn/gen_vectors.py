#!/usr/bin/env python3
"""Stimulus and expected output of one corner turn lane, from model.dsp."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from model import dsp  # noqa: E402

ELEMENTS = 4
IDLE = 300
FRAMES = 24


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus", type=Path)
    parser.add_argument("expected", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the testbench fail")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    # Subbands in natural order, delivered in the FFT's bit-reversed order
    X = rng.integers(-32768, 32768, size=(ELEMENTS, FRAMES, dsp.SUBBANDS, 2))
    delivered = dsp.to_bitrev(X)
    zero = rng.random(FRAMES) < 0.3
    blocks = {0: 0, 3: 1, 4: 0, 9: 1, 20: 0}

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
        sample = delivered[element, frame, index]
        stimulus.append(f"{marker} {block} {switch} {int(zero[frame])} "
                        f"{sample[0] & 0xffff:04x} {sample[1] & 0xffff:04x}")
        out = X[element, frame, index]
        expected.append(f"1 {marker} {block} {switch} {int(zero[frame])} "
                        f"{out[0] & 0xffff:04x} {out[1] & 0xffff:04x}")

    if args.corrupt:
        line = IDLE + 256 * 7 + 9
        fields = expected[line].split()
        fields[5] = f"{int(fields[5], 16) ^ 0x8000:04x}"
        expected[line] = " ".join(fields)

    args.stimulus.write_text("\n".join(stimulus) + "\n")
    args.expected.write_text("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
