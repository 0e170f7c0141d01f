#!/usr/bin/env python3
"""ADC clock plan and expected lost/steady flags per ctl_clk cycle for dbfn_clock_monitor."""

import argparse

CTL_PERIOD = 20_000   # ps, rising edges at 10 ns + k * 20 ns
CTL_FIRST = 10_000
RESET_RELEASE = CTL_FIRST + 5 * CTL_PERIOD + 1_000
STEPS_MIN, STEPS_MAX, STEADY_WINDOWS = 10, 22, 64

# (start in ps, period in ps or 0 while stopped); locked edges sit 3 ns after the grid
SEGMENTS = [
    (3_000, 10_000),          # exactly frequency locked to ctl_clk
    (110_000_003, 0),         # stopped for 30 us
    (140_000_003, 10_000),    # back, locked again
    (240_000_003, 20_000),    # 50 MHz, too slow
    (250_000_003, 10_000),
    (340_000_003, 6_000),     # 167 MHz, too fast
    (350_002_003, 10_000),
]
END = 365_000_000

# 45 flips, each watched for 70 windows after up to 71 windows of recovery
FLIPS_END = 20_000_000_000


def adc_edges():
    edges = []
    for n, (start, period) in enumerate(SEGMENTS):
        stop = SEGMENTS[n + 1][0] if n + 1 < len(SEGMENTS) else END
        t = start
        while period and t < stop:
            edges.append(t)
            t += period
    return edges


def gray(value):
    return value ^ (value >> 1)


def binary(code):
    value = 0
    for bit in range(3, -1, -1):
        value |= (((value >> (bit + 1)) & 1) ^ ((code >> bit) & 1)) << bit
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    parser.add_argument("--flips", action="store_true", help="locked clock only, for the planted flips")
    args = parser.parse_args()

    if args.flips:
        with open(f"{args.outdir}/segments.txt", "w") as out:
            out.write(f"1 {FLIPS_END} {RESET_RELEASE}\n{SEGMENTS[0][0]} {SEGMENTS[0][1]}\n")
        return

    ctl_edges = list(range(CTL_FIRST, END, CTL_PERIOD))
    events = sorted([(t, "adc") for t in adc_edges()] + [(t, "ctl") for t in ctl_edges])
    times = [t for t, _ in events]
    if len(set(times)) != len(times):
        raise SystemExit("an ADC edge meets a ctl_clk edge")

    # ADC side: reset synchronizer, prescaler, count and the Gray source register
    chain, prescale, count, source = 3, 0, 0, 0
    # control side
    meta = hold = prev = 0
    window_cycle = steps = good_run = 0
    primed = lost = steady = False
    expected = []

    for t, kind in events:
        released = t > RESET_RELEASE
        if kind == "adc":
            if not released:
                chain, prescale, count, source = 3, 0, 0, 0
                continue
            adc_rst = (chain >> 1) & 1
            chain = (chain << 1) & 3
            if adc_rst:
                prescale, count, source = 0, 0, 0
                continue
            source = gray(count)
            if prescale == 7:
                count = (count + 1) % 16
            prescale = (prescale + 1) % 8
            continue

        if not released:
            continue
        now = binary(hold)
        step = (now - prev) % 16
        total = min(steps + step, 63)
        good = STEPS_MIN <= total <= STEPS_MAX
        meta, hold, prev = source, meta, now
        steps = total
        if window_cycle == 63:
            steps = 0
            if primed:
                if good:
                    if good_run == STEADY_WINDOWS - 1:
                        steady, lost = True, False
                    good_run = min(good_run + 1, STEADY_WINDOWS)
                else:
                    good_run, steady, lost = 0, False, True
            primed = True
        window_cycle = (window_cycle + 1) % 64
        expected.append((int(lost), int(steady)))

    if args.corrupt:
        lost, steady = expected[9000]
        expected[9000] = (lost, steady ^ 1)

    with open(f"{args.outdir}/segments.txt", "w") as out:
        out.write(f"{len(SEGMENTS)} {END} {RESET_RELEASE}\n")
        out.writelines(f"{start} {period}\n" for start, period in SEGMENTS)
    with open(f"{args.outdir}/expected.txt", "w") as out:
        out.write(f"{len(expected)}\n")
        out.writelines(f"{lost} {steady}\n" for lost, steady in expected)
    changes = [(n, e) for n, e in enumerate(expected) if n == 0 or e != expected[n - 1]]
    print(f"{len(expected)} ctl_clk cycles, flag changes (cycle, (lost, steady)): {changes}")


if __name__ == "__main__":
    main()
