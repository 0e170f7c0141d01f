#!/usr/bin/env python3
"""Stimulus and expected output of one coarse delay lane, from model.dsp."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from model import dsp  # noqa: E402

ELEMENTS = 4
SAMPLES = 4
IDLE = 1100
BLOCKS = 6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus", type=Path)
    parser.add_argument("expected", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the testbench fail")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    block_samples = dsp.BRANCHES * SAMPLES
    length = BLOCKS * block_samples
    x = rng.integers(-128, 128, size=(ELEMENTS, length, 2))
    x[:, rng.random(length) < 0.05] = -128
    zero = rng.random((ELEMENTS, length)) < 0.02

    # Delays per block, with both ends of the range
    delays = rng.integers(0, 256, size=(BLOCKS, ELEMENTS))
    delays[0] = [0, 255, 1, 128]
    delays[2] = [255, 0, 254, 3]
    delays[4] = [0, 0, 255, 255]
    y, y_zero = dsp.coarse_delay(x, delays, SAMPLES, zero)

    # One line a cycle. The delay input changes mid-block too, which the
    # unit must ignore until the next block marker.
    cycles = IDLE + 4 * length
    stimulus, expected = [], []
    for cycle in range(cycles):
        grid = cycle - IDLE
        delay_now = delays[0]
        if grid >= 0:
            block = grid // (4 * block_samples)
            delay_now = delays[block] if grid % (4 * block_samples) < 400 or block + 1 >= BLOCKS \
                else delays[block + 1]
        if grid < 0:
            stimulus.append("0 0 0 0 00 00 " + " ".join(f"{d:02x}" for d in delay_now))
            expected.append("0 0 0 0 0 00 00")
            continue
        n, e = divmod(grid, 4)
        frame = int(grid % 256 == 0)
        block = int(grid % (4 * block_samples) == 0)
        switch = int(block and (grid // (4 * block_samples)) % 2 == 1)
        stimulus.append(f"{frame} {block} {switch} {int(zero[e, n])} "
                        f"{x[e, n, 0] & 0xff:02x} {x[e, n, 1] & 0xff:02x} "
                        + " ".join(f"{d:02x}" for d in delay_now))
        expected.append(f"1 {frame} {block} {switch} {int(y_zero[e, n])} "
                        f"{y[e, n, 0] & 0xff:02x} {y[e, n, 1] & 0xff:02x}")

    if args.corrupt:
        fields = expected[IDLE + 5000].split()
        fields[5] = f"{int(fields[5], 16) ^ 0x10:02x}"
        expected[IDLE + 5000] = " ".join(fields)

    args.stimulus.write_text("\n".join(stimulus) + "\n")
    args.expected.write_text("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
