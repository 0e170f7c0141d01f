#!/usr/bin/env python3
"""Records, samples and expected packets for the framer testbench."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import packets  # noqa: E402

FIRST_SLOT = 200   # cycle of the first fetch start
LATENCY = 136      # fetch start to word 0 of the same packet


def fields(value, width, shift):
    return (int(value) & ((1 << width) - 1)) << shift


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("samples", type=int)
    parser.add_argument("link", type=int, choices=(0, 1))
    parser.add_argument("out")
    parser.add_argument("--packets", type=int, default=40)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--broken", action="store_true",
                        help="flip one expected CRC bit, to see the testbench fail")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed + args.link)
    samples, link, count = args.samples, args.link, args.packets
    length = FIRST_SLOT + 128 * (count + 1) + LATENCY + 20
    lines = [0] * length
    expected, starts = [], []

    for number in range(count):
        fetch = FIRST_SLOT + 128 * number
        kind = rng.choice([packets.DATA, packets.DATA, packets.IDLE, packets.LOST])
        beam, subband = int(rng.integers(16)), int(rng.integers(64))
        slot = number % (2 * samples)
        zero = (bool(rng.random() < 0.3), bool(rng.random() < 0.3))
        ident, seq = int(rng.integers(256)), int(rng.integers(1 << 24))
        seconds, ticks = int(rng.integers(1 << 32)), int(rng.integers(1 << 32))
        payload = rng.integers(-2048, 2048, (samples, 2))
        sat = rng.random(samples) < 0.05

        # the record of this link, then its samples and the other link's on the bus
        record = (1 << 150 | fields(kind == packets.DATA, 1, 149) | fields(kind == packets.LOST, 1, 148)
                  | fields(beam if kind != packets.IDLE else 0, 4, 144)
                  | fields(subband if kind != packets.IDLE else 0, 6, 138)
                  | fields(slot, 7, 131) | fields(zero[0], 1, 129) | fields(zero[1], 1, 130)
                  | fields(ident, 8, 121) | fields(seq, 24, 97) | fields(seconds, 32, 65)
                  | fields(ticks, 32, 33))
        lines[fetch + 3 + link] |= record
        for index in range(samples):
            for bus_link in range(2):
                value = payload[index] if bus_link == link else rng.integers(-2048, 2048, 2)
                word = (1 << 32 | fields(bus_link, 1, 31) | fields(index, 6, 25)
                        | fields(value[0], 12, 13) | fields(value[1], 12, 1)
                        | fields(sat[index] if bus_link == link else 1, 1, 0))
                lines[fetch + 2 * index + bus_link + 4] |= word

        words = packets.build_packet(samples, link, slot, kind, beam=beam, subband=subband,
                                     payload=payload, zero=zero,
                                     saturated=bool(sat.any()), schedule_id=ident,
                                     sequence=seq, seconds=seconds, ticks=ticks)
        expected.append(words)
        starts.append(fetch + LATENCY)

    # the last record only starts the packet before it
    expected.pop()
    starts.pop()
    if args.broken:
        expected[len(expected) // 2][16 + 3 * samples // 2] ^= 0x0100

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stim.hex"), "w") as handle:
        handle.write("".join(f"{line:038x}\n" for line in lines))
    packets.write_packets(os.path.join(args.out, "expected.pkt"), expected)
    with open(os.path.join(args.out, "starts.txt"), "w") as handle:
        handle.write("".join(f"{s}\n" for s in starts))


if __name__ == "__main__":
    main()
