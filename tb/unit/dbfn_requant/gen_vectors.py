#!/usr/bin/env python3
"""Stimulus and expected 12-bit samples for the requantizer, from model.dsp."""
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
from model import dsp  # noqa: E402

LATENCY = 3
IDLE = 20
FRAMES = 8


def stimulus(rng):
    """Per-cycle markers, cfg_gain and four lanes of 16-bit beams."""
    length = IDLE + FRAMES * 256 + LATENCY + 8
    markers = np.zeros((length, 4), dtype=np.int64)
    gain = np.zeros(length, dtype=np.int64)
    data = np.zeros((length, 4, 2), dtype=np.int64)
    cycles = FRAMES * 256
    small = rng.integers(-2048, 2048, size=(cycles, 4, 2))
    large = rng.integers(-32768, 32768, size=(cycles, 4, 2))
    data[IDLE:IDLE + cycles] = np.where(rng.random((cycles, 4, 1)) < 0.7, small, large)
    data[IDLE + 5] = [[-32768, 32767]] * 4
    # cfg_gain moves mid-block, and only the value at a block marker counts
    values = [16, 1023, 0, 255, 16, 1, 700, 64]
    for frame in range(FRAMES):
        start = IDLE + 256 * frame
        markers[start, 0] = 1
        markers[start, 1] = frame % 2 == 0
        markers[start, 2] = frame == 4
        markers[start:start + 256, 3] = rng.integers(0, 4)
        gain[start - 100:start + 156] = values[frame]
    gain[:IDLE] = 500
    return markers, gain, data


def expected(markers, gain, data):
    out_markers = np.zeros_like(markers)
    out_markers[LATENCY:] = markers[:-LATENCY]
    active = dsp.RESET_GAIN
    taken = np.zeros(len(gain), dtype=np.int64)
    for cycle in range(len(gain)):
        if markers[cycle, 1]:
            active = gain[cycle]
        taken[cycle] = active
    y, sat = dsp.requant(data, taken[:, None, None])
    out = np.zeros_like(data)
    out_sat = np.zeros(sat.shape, dtype=np.int64)
    out[LATENCY:] = y[:-LATENCY]
    out_sat[LATENCY:] = sat[:-LATENCY]
    return out_markers, out, out_sat


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--wrong", action="store_true", help="spoil one expected value")
    args = parser.parse_args()
    rng = np.random.default_rng(5)
    markers, gain, data = stimulus(rng)
    out_markers, out, out_sat = expected(markers, gain, data)
    if args.wrong:
        out_sat[IDLE + LATENCY + 700, 1] ^= 1
    outdir = pathlib.Path(args.outdir)
    with open(outdir / "stimulus.txt", "w") as handle:
        for row, value, sample in zip(markers, gain, data):
            fields = [f"{m:x}" for m in row] + [f"{value:03x}"]
            fields += [f"{v & 0xFFFF:04x}" for v in sample.reshape(-1)]
            handle.write(" ".join(fields) + "\n")
    with open(outdir / "expected.txt", "w") as handle:
        for row, sample, sat in zip(out_markers, out, out_sat):
            fields = [f"{m:x}" for m in row]
            fields += [f"{v & 0xFFF:03x}" for v in sample.reshape(-1)]
            fields += [f"{s:x}" for s in sat]
            handle.write(" ".join(fields) + "\n")


if __name__ == "__main__":
    main()
