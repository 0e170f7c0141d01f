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
| tests registered a cycle early (commit 578b5ad, below) | 171.67 | 150.44 | 141.58 |

The last row's worst path at grade 7 on seed 2 ended at the eye finder's
ring again. The changes are not committed, the receive link's out-of-context
miss stays in the known issues, and the deskew top-level cases were not rerun
on any of these copies. What is left is a cut of the eye finder's ring update
and of the sequencer's next-state logic that keeps the training time exact,
which we did not find in the time available.

## Receive link at grade 7: tests registered a cycle early

At commit 5892261 the link alone reached 137.34 MHz on `adc_clk` at grade 7
seed 1 (`python3 flow/ooc.py --units receive`) and 145.56, 144.09 and 137.34
MHz on seeds 2 to 4. `flow/endpoints.py` found 11 failing endpoints on seed 1
and 4 on seed 2, all in the deskew controller and all 7 LUT levels with about
5 ns of routing:

    seed 1: 11 failing, WNS -0.614 ns, TNS -2.091 ns
      -0.614  taps -> settled_next                 7 levels, 1.92 logic, 5.37 routing
      -0.243  sequencer state -> sequencer         8 endpoints, frame timer compare at S_PAD
      -0.053  eye ring[0] -> run stage             eye finder stage one
    seed 2: 4 failing, WNS -0.203 ns
      -0.203  frame timer compare -> frame_centre enable
      -0.117  taps -> settled_next

This time we kept the logic and moved it a cycle earlier into registers, and
made every moved result equal to the one it replaces in every cycle:

- Each pair's at-target test is registered a cycle early on the next tap. A
  stepping pair is compared with its tap one above or below, which are kept in
  registers beside each tap counter, so no adder comes before the compare. The
  early test is wrong only in the cycle after a target write, which `retarget`
  already blocks. The wanted taps of the data pairs change a cycle after their
  write, so in that cycle they are compared directly, against an inverted copy
  of the wanted taps so that synthesis cannot share the compare with the step
  engine's subtractor.
- The `wait_count`, frame timer and pattern timer compares are flags kept
  beside their counters. Every clear and every count sets them as the compare
  of the new value would.
- The probe taps take four cycles instead of three, which is safe because a
  probe starts at least `PROBE_SAMPLES` samples after the centre or width moves.
- The eye finder registers its acceptance and width in a stage of their own
  and writes them into a ring one entry shorter, so the loop stays 11 cycles
  and `busy` falls in the same cycle. Pair 8 rests in the new stage. The head
  entry's tests are taken a cycle early on the entry behind it.
- The aligner in `dbfn_rx_core` registers its frame word matches on the
  incoming history, as the deskew controller already did.

`runs/ooc_rx_link/trace_compare.sh 5892261` traces the deskew controller and
the aligner in every cycle of all 27 `dbfn_rx_link` unit cases at that commit
and at commit 0e28f81, and checks the new flags and the early test against
the compares they replace. All 27 traces (1,272,289 lines) and testbench logs
are identical. With `--plant`, a flush flag set one count late, all 27 differ.
Taking out the direct compare in the cycle after a wanted-tap change also
changed the traces of several cases, so that cycle is exercised.

| `adc_clk` in MHz, `flow/ooc.py --units receive --seed N` | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| grade 7, commit 5892261 | 137.34 | 145.56 | 144.09 | 137.34 |
| grade 7, commit 578b5ad | 150.44 | 141.58 | 154.99 | 150.15 |
| grade 8, commit 578b5ad | 171.67 | 176.49 | 181.39 | 174.13 |

Grade 8 seed 1 was 166.31 MHz before. The before figures for seeds 2 to 4 and
the endpoint lists come from the same nextpnr command on the netlist of
`flow/ooc.py`, with `--sdf` and `--write` added for `flow/endpoints.py`. After
the change the unit meets 150 MHz at grade 7 on seeds 1, 3 and 4, with 0.020
ns left on seed 1 and 0.007 ns on seed 4, and misses on seed 2:

    seed 1: 0 failing, WNS +0.020 ns, step_phase -> registered at-target test
    seed 2: 1 failing, WNS -0.396 ns
      -0.396  taps -> settled_ahead                7 levels, 1.92 logic, 5.15 routing
            through the direct compare after a wanted-tap change

The link grew from 2,832 to 3,384 LUT4 (each CCU2C counted as two) and from
2,897 to 3,154 flip-flops. The additions are the taps kept above and below
each counter, the three compares behind each early test, the counter flags and
the new eye finder and probe stages.

Two variants on the way, on uncommitted copies with the same command, did
worse. Comparing the early test against the next wanted taps, with the adder
and clamp in front of the compare, reached 128.65 MHz at grade 7 seed 1 with
an adder for the next tap as well, and 119.50 MHz with the taps kept above and
below. Variants that differed from each other only by small rewrites of equal
logic moved the grade 7 figure of one seed by up to 9 %, so the remaining
paths, all of about 7 levels, decide each seed by their placement.

On commit 578b5ad `make lint` and `make unit` (19 testbenches) pass, and so
do the 16 deskew top-level cases at both sizes (`pytest -n 3 -k deskew
tests/test_top.py`). Not run on this commit: the whole device at either grade
(`make pnr`, `make pnr7`), `make full` and the other top-level cases.
