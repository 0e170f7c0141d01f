#!/usr/bin/env python3
"""Weights, spatial FFT and requantizer in a chain against model.dsp."""
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
from model import dsp  # noqa: E402

LATENCY = 9 + 16 + 3
GRID_START = 2100
FRAMES = 10
FRAMES_PER_BLOCK = 2
SWITCH_FRAME = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--wrong", action="store_true", help="spoil one expected value")
    args = parser.parse_args()
    rng = np.random.default_rng(17)
    length = GRID_START + FRAMES * 256 + LATENCY + 8

    # Stimulus columns: frame, block, switch, zero, gain, tbl_we, tbl_addr,
    # tbl_wdata, then re and im of lanes 0 to 3
    fields = np.zeros((length, 16), dtype=np.int64)
    fields[:, 4] = 16

    # Steered weights with a taper, plus a few full-scale entries
    element = np.arange(16)[:, None]
    subband = np.arange(64)[None, :]
    phase = 2 * np.pi * (0.3 * element + 0.01 * element * subband)
    taper = 0.5 + 0.5 * rng.random((16, 1))
    table = np.stack([np.round(32767 * taper * np.cos(phase)), np.round(32767 * taper * np.sin(phase))],
                     axis=-1).astype(np.int64)
    table[3, 5] = (-32768, -32768)
    table[9, 60] = (32767, -32768)
    for e in range(16):
        for k in range(64):
            cycle = 200 + 64 * e + k
            fields[cycle, 5] = 1
            fields[cycle, 6] = 0x1000 + 64 * e + k
            fields[cycle, 7] = ((table[e, k, 0] & 0xFFFF) << 16) | (table[e, k, 1] & 0xFFFF)

    # Corner-turned samples: lane L holds element 4L + i in cycle 4k + i
    X = rng.integers(-32768, 32768, size=(FRAMES, 16, 64, 2))
    X[:, :, ::9] = rng.integers(-2000, 2000, size=X[:, :, ::9].shape)
    X[5, :, 7] = (32767, 32767)
    gains = [16, 16, 300, 1023, 64, 5]
    for frame in range(FRAMES):
        start = GRID_START + 256 * frame
        fields[start, 0] = 1
        fields[start, 1] = frame % FRAMES_PER_BLOCK == 0
        fields[start, 2] = frame == SWITCH_FRAME
        fields[start:start + 256, 3] = rng.integers(0, 4)
        fields[start + 128:start + 384, 4] = gains[frame // FRAMES_PER_BLOCK + 1]
        for lane in range(4):
            lanes = X[frame, 4 * lane:4 * lane + 4].transpose(1, 0, 2).reshape(256, 2)
            fields[start:start + 256, 8 + lane] = lanes[:, 0]
            fields[start:start + 256, 12 + lane] = lanes[:, 1]

    # Expected: block gain taken at its marker, weights from the switch frame
    out = np.zeros((length, 16), dtype=np.int64)
    out[LATENCY:, 0:4] = fields[:-LATENCY, 0:4]
    unity = np.tile(np.array([dsp.UNITY_WEIGHT, 0]), (16, 64, 1))
    for frame in range(FRAMES):
        weights = table if frame >= SWITCH_FRAME else unity
        z = dsp.weight(X[frame], weights)
        B = dsp.spatial_fft(z.transpose(1, 0, 2))
        gain = gains[frame // FRAMES_PER_BLOCK]
        y, sat = dsp.requant(B, gain)
        start = GRID_START + 256 * frame + LATENCY
        for c in range(4):
            for lane in range(4):
                cycles = start + 4 * np.arange(64) + c
                out[cycles, 4 + lane] = y[:, c + 4 * lane, 0]
                out[cycles, 8 + lane] = y[:, c + 4 * lane, 1]
                out[cycles, 12 + lane] = sat[:, c + 4 * lane]
    if args.wrong:
        out[GRID_START + 256 * 6 + LATENCY + 77, 9] ^= 1

    outdir = pathlib.Path(args.outdir)
    with open(outdir / "stimulus.txt", "w") as handle:
        for row in fields:
            handle.write(" ".join(f"{v & 0xFFFFFFFF:x}" for v in row) + "\n")
    with open(outdir / "expected.txt", "w") as handle:
        for row in out:
            handle.write(" ".join(f"{v & 0xFFF:x}" for v in row) + "\n")


if __name__ == "__main__":
    main()
