#!/usr/bin/env python3
"""Random ADC samples for the dbfn_rx_link testbench, one line a sample, pair 7 leftmost."""
import sys
import numpy as np

count = 16384
rng = np.random.default_rng(7)
words = rng.integers(0, 1 << 16, size=(count, 8))
with open(sys.argv[1], "w") as out:
    for row in words:
        out.write("".join(f"{int(w):04x}" for w in reversed(row)) + "\n")
