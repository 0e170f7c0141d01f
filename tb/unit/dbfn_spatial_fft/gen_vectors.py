#!/usr/bin/env python3
"""Stimulus and expected beams for the spatial FFT, from model.dsp."""
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
from model import dsp  # noqa: E402

LATENCY = 16
IDLE = 40
FRAMES = 6
FRAMES_PER_BLOCK = 2


def stimulus(rng):
    """Per-cycle markers and four lanes of 16-bit samples."""
    length = IDLE + FRAMES * 256 + LATENCY + 16
    markers = np.zeros((length, 4), dtype=np.int64)
    data = np.zeros((length, 4, 2), dtype=np.int64)
    grid = np.arange(FRAMES * 256)
    data[IDLE:IDLE + len(grid)] = rng.integers(-32768, 32768, size=(len(grid), 4, 2))
    # Full-scale subbands, where the round2 sums saturate
    for start in range(IDLE, IDLE + len(grid), 64):
        data[start:start + 4] = rng.choice([-32768, 32767], size=(4, 4, 2))
    # Alternating full-scale lanes clip the first stage, equal lanes reach -32768
    patterns = [
        np.array([32767, -32768, 32767, -32768])[None, :, None] * np.ones((4, 1, 2), dtype=np.int64),
        np.full((4, 4, 2), -32768),
        np.array([[32767, -32768], [-32768, 32767], [32767, 32767], [-32768, -32768]])[None, :, :]
        * np.ones((4, 1, 1), dtype=np.int64),
    ]
    for index, pattern in enumerate(patterns):
        start = IDLE + 256 * 3 + 16 * index
        data[start:start + 4] = pattern
    for frame in range(FRAMES):
        start = IDLE + 256 * frame
        markers[start, 0] = 1
        markers[start, 1] = frame % FRAMES_PER_BLOCK == 0
        markers[start, 2] = frame == 2
        markers[start:start + 256, 3] = rng.integers(0, 4)
    return markers, data


def expected(markers, data):
    out_markers = np.zeros_like(markers)
    out_markers[LATENCY:] = markers[:-LATENCY]
    out = np.zeros_like(data)
    for start in range(IDLE, IDLE + FRAMES * 256, 4):
        # element c + 4L is lane L in cycle c
        z = data[start:start + 4].transpose(1, 0, 2).reshape(16, 2)
        beams = dsp.spatial_fft(z).reshape(4, 4, 2)
        # beam c + 4L leaves on lane L in output cycle c
        out[start + LATENCY:start + LATENCY + 4] = beams.transpose(1, 0, 2)
    return out_markers, out


def write(path, markers, data):
    with open(path, "w") as handle:
        for row, sample in zip(markers, data):
            fields = [f"{m:x}" for m in row]
            fields += [f"{v & 0xFFFF:04x}" for v in sample[:, 0]]
            fields += [f"{v & 0xFFFF:04x}" for v in sample[:, 1]]
            handle.write(" ".join(fields) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--wrong", action="store_true", help="spoil one expected value")
    args = parser.parse_args()
    rng = np.random.default_rng(11)
    markers, data = stimulus(rng)
    out_markers, out = expected(markers, data)
    if args.wrong:
        out[IDLE + LATENCY + 300, 2, 1] ^= 1
    outdir = pathlib.Path(args.outdir)
    write(outdir / "stimulus.txt", markers, data)
    write(outdir / "expected.txt", out_markers, out)


if __name__ == "__main__":
    main()
