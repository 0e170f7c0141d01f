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

## Receive link at grade 7: the deskew controller's logic depth

`make ooc` now times the link with fabric stand-ins for the I/O cells, and at
the release it reached 143.04 MHz on `adc_clk` against the 150 MHz that
`flow/ooc.py` sets, at grade 7 on seed 1. We ran the unit alone again
(`flow/ooc.py --units receive`) on seeds 1 and 2 and listed every failing
endpoint with `flow/endpoints.py` on the routed SDF. All of them sit in the
deskew controller and the cause is logic depth (7 or 8 LUT levels, about 5 ns
of routing), in four places:

- the sweep sequencer's next state, from the 13-bit `wait_count` compares
  through the `S_ALIGN` exit and the reset priority (seed 1, -0.324 ns);
- the eye finder's third stage, the width subtract, clamp and range compares
  in front of the ring (seed 1, -0.298 ns);
- `settled_next`, the AND of the nine per-pair tap compares (seed 2,
  -0.505 ns);
- `probe_far`, a compare and a subtract on `probe_low` (seed 2, -0.333 ns).

Worst path before, seed 1, grade 7:

    clk-to-q  0.46  0.46 Source u_deskew.frame_failed_..._TRELLIS_FF_Q.Q
    ...
    setup     0.00  6.99 Source u_deskew.sweep_tap_..._TRELLIS_FF_Q_2.DI
    1.92 ns logic, 5.07 ns routing

We tried, on an uncommitted copy, narrow `wait_count` compares (each state
enters at zero and leaves at its mark, so one bit tells it), the frame and
pattern timers' compares taken a cycle ahead with their counts, the far probe
taps computed beside the near ones, equality as an XOR reduction so that it
does not share the magnitude compare's carry chain, `settled_next` gathered
per target before the choice, and the eye finder's width and range work moved
into its second stage per run kind. Each was written to keep every cycle, and
a simulation check compared the narrow compares with the full ones. None of
it closed the unit, and the worst path moved from one of the four places to
another on every try:

| Run | Seed 1, grade 8 | Seed 1, grade 7 | Seed 2, grade 7 |
| --- | --- | --- | --- |
| release RTL | 163.53 | 143.04 | 139.43 |
| narrow compares, timers, probe taps, XOR equality, eye stages 2 and 3 | 162.23 | 133.01 | not run |
| the same with the eye's pair test from a pass constant | 151.68 | 131.77 | not run |
| widths only in eye stage 2 | 164.80 | 133.58 | 137.29 |
| widths, spans and ranges in eye stage 2, `settled_next` per target | 158.35 | 143.55 | 126.04 |

The last row's worst path at grade 7 on seed 2 ended at the eye finder's
ring again. The changes are not committed, the receive link's out-of-context
miss stays in the known issues, and the deskew top-level cases were not rerun
on any of these copies. What is left is a cut of the eye finder's ring update
and of the sequencer's next-state logic that keeps the training time exact,
which we did not find in the time available.
