#!/usr/bin/env python3
"""Random link words for the dbfn_tx_link testbench, one 16-bit word a line."""
import sys
import numpy as np

rng = np.random.default_rng(11)
words = rng.integers(1, 1 << 16, size=4096)
with open(sys.argv[1], "w") as out:
    out.writelines(f"{int(w):04x}\n" for w in words)
