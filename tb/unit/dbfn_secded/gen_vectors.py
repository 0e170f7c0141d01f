#!/usr/bin/env python3
"""SECDED vectors for the 32-bit and 11-bit codes, computed from the specification."""
import argparse
import random


def positions(data_bits):
    result = []
    pos = 1
    while len(result) < data_bits:
        if pos & (pos - 1):
            result.append(pos)
        pos += 1
    return result


def encode(data, data_bits, check_bits):
    check = 0
    for d, pos in enumerate(positions(data_bits)):
        if (data >> d) & 1:
            check ^= pos
    word = data | (check << data_bits)
    parity = bin(word).count("1") & 1
    return word | (parity << (data_bits + check_bits))


def decode(word, data_bits, check_bits):
    data = word & ((1 << data_bits) - 1)
    check = (word >> data_bits) & ((1 << check_bits) - 1)
    syndrome = check ^ ((encode(data, data_bits, check_bits) >> data_bits) & ((1 << check_bits) - 1))
    odd = bin(word).count("1") & 1
    pos = positions(data_bits)
    if odd:
        if syndrome in pos:
            return data ^ (1 << pos.index(syndrome)), 1, 0
        if syndrome == 0 or (syndrome & (syndrome - 1)) == 0:
            return data, 1, 0
        return data, 0, 1
    if syndrome:
        return data, 0, 1
    return data, 0, 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--wrong", action="store_true", help="spoil one expected value")
    args = parser.parse_args()
    rng = random.Random(7)
    lines = []
    for data_bits, check_bits in ((32, 6), (11, 4)):
        width = data_bits + check_bits + 1
        cases = [0, (1 << data_bits) - 1, 0x7FFF0000 & ((1 << data_bits) - 1)]
        cases += [rng.getrandbits(data_bits) for _ in range(400)]
        for data in cases:
            word = encode(data, data_bits, check_bits)
            flips = [[]] + [[b] for b in range(width)]
            flips += [rng.sample(range(width), 2) for _ in range(6)]
            flips += [rng.sample(range(width), 3) for _ in range(2)]
            for flip in flips:
                bad = word
                for b in flip:
                    bad ^= 1 << b
                got, single, double = decode(bad, data_bits, check_bits)
                if len(flip) <= 1:
                    assert got == data and single == len(flip) and not double
                if len(flip) == 2:
                    assert double and not single
                lines.append(f"{data_bits:d} {data:08x} {word:010x} {bad:010x} {got:08x} {single} {double}")
    if args.wrong:
        fields = lines[5].split()
        fields[4] = f"{int(fields[4], 16) ^ 1:08x}"
        lines[5] = " ".join(fields)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
