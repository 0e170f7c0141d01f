# Out-of-context run of dbfn_rx_link

We wanted the receive link alone, with its deskew controller, timed at 133 MHz
out of context on grade 8 and grade 7, to leave its logic about a third faster
than its clocks. `run.sh` synthesizes `dbfn_rx_link` with `synth_ecp5 -nowidelut`
and runs `nextpnr-ecp5 --85k --package CABGA554 --out-of-context --freq 133` at
speeds 8 and 7.

Synthesis ran. Place and route did not: in out-of-context mode the ports are not
I/O cells, and nextpnr refuses the input delays.

    ERROR: DELAYF 'g_pair[8].u_delay' must be connected directly to top level input or output
    ERROR: Packing design failed.

| Item | Before deskew | With deskew |
| --- | --- | --- |
| LUT4, one link | 643 | 3,127 |
| TRELLIS_FF, one link | 754 | 2,219 |
| Fmax, grade 8 | not run | not run |
| Fmax, grade 7 | not run | not run |

The timing of the link is therefore unchecked. A wrapper that keeps the I/O
primitives at real ports, or a run of the fabric without them, is needed for the
figures. The cell count is about four times the link's share of the plan's
receive budget, mostly the nine eye finders and the per-pair bit-position
search, and is listed in the known issues.
