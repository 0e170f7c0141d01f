#!/usr/bin/env python3
"""Transactions, expected writes and read requests for the dbfn_spi_slave testbench."""

import argparse
import random

WRITE, READ = 0x02, 0x03
NONE, RESET_BEFORE, RESET_DURING = range(3)


def bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    args = parser.parse_args()
    rng = random.Random(7)

    transactions = []   # (reset mode, mosi bits, expected miso bits)
    writes = []         # (address, data)
    reads = []          # (address, data returned by the control side)

    def word():
        return rng.getrandbits(32)

    def write(address, count, mode=NONE, extra_bits=0, command=WRITE):
        data = [word() for _ in range(count)]
        mosi = bits(command, 8) + bits(address, 16)
        for d in data:
            mosi += bits(d, 32)
        mosi += [rng.getrandbits(1) for _ in range(extra_bits)]
        taken = command == WRITE and mode != RESET_DURING
        if taken:
            writes.extend(((address + i) & 0xFFFF, d) for i, d in enumerate(data))
        transactions.append((mode, mosi, [0] * len(mosi)))

    def read(address, count, mode=NONE):
        mosi = bits(READ, 8) + bits(address, 16) + [rng.getrandbits(1) for _ in range(8 + 32 * count)]
        miso = [0] * 32
        # one request per word plus the one fetched ahead while the last word leaves
        for i in range(count + 1):
            d = word()
            reads.append(((address + i) & 0xFFFF, d))
            if i < count:
                miso += bits(d, 32)
        transactions.append((mode, mosi, miso))

    write(0x0005, 3, mode=RESET_BEFORE)
    read(0x1000, 3)
    write(0x2001, 1)
    read(0x0033, 1, mode=RESET_BEFORE)
    write(0x0008, 1, mode=RESET_DURING)
    write(0x0010, 2, command=0x0B)
    write(0x0042, 1, extra_bits=20)
    read(0xFFFE, 4)
    write(0x13FF, 2)
    read(0x0040, 2)
    write(0x0002, 1, mode=RESET_BEFORE)
    read(0x2000, 1)

    if args.corrupt:
        mode, mosi, miso = transactions[1]
        miso[40] ^= 1

    with open(f"{args.outdir}/transactions.txt", "w") as out:
        out.write(f"{len(transactions)}\n")
        for mode, mosi, miso in transactions:
            out.write(f"{mode} {len(mosi)} {''.join(map(str, mosi))} {''.join(map(str, miso))}\n")
    with open(f"{args.outdir}/writes.txt", "w") as out:
        out.write(f"{len(writes)}\n")
        out.writelines(f"{a:04x} {d:08x}\n" for a, d in writes)
    with open(f"{args.outdir}/reads.txt", "w") as out:
        out.write(f"{len(reads)}\n")
        out.writelines(f"{a:04x} {d:08x}\n" for a, d in reads)
    print(f"{len(transactions)} transactions, {len(writes)} writes, {len(reads)} read requests")


if __name__ == "__main__":
    main()
