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

## Receive link at grade 7: every seed

At commit 6050f7e the link alone met 150 MHz on `adc_clk` at grade 7 on
seeds 1, 3 and 4 with 0.02, 0.22 and 0.01 ns in hand, and missed on seed 2.
To see more than the one failing endpoint we ran `flow/endpoints.py` on the
routed SDF of each seed at a 5.9 ns period as well, which lists every path
within 0.77 ns of failing at 150 MHz. That gave 25 to 55 endpoints a seed, all
in the deskew controller and its eye finder, in four groups:

    seed 2, 6.667 ns: 1 failing, WNS -0.396 ns
      -0.396  taps -> settled_ahead        7 levels, 1.92 logic, 5.15 routing
    seed 1, 5.9 ns: 25 failing, WNS -0.747 ns
      -0.747  step_phase -> at_target_ahead  7 levels, start fan-out 29
      -0.734  eye ring -> head_tests       8 levels, a subtract and a compare in series
      -0.616  taps -> settled_ahead        7 levels
      -0.513  eye pair test -> judge_stage  5 levels, start fan-out 25, first hop 1.68 ns

Most of these paths have more levels than their logic needs. Yosys maps with
abc9, which times a LUT input at 141 to 379 ps plus 300 ps a wire and maps
every path up to the delay of its slowest one. A chain of LUTs through their
fast inputs costs little in that model, so a cone with room to spare comes out
as a chain of six or seven LUTs, and nextpnr then pays 0.5 to 1.3 ns of routing
a level. Small rewrites of equal logic change what abc9 does with that room,
which fits the spread of up to 9 % between such variants in the sections
above. A rewrite helps only where it takes inputs out of a cone or a high
fan-out flop off a path, so we made these changes, each keeping every output
cycle:

- The step decision (`step_wanted`) is now held for the second cycle of a step
  only. The early at-target test reads it and `delay_direction` without
  `step_phase`, and `settled_next` needs only `step_wanted == 0` for "no step
  under way".
- `settled_next` is the AND of the early tests, or in the cycle after a
  wanted-tap change the AND of the direct compares, instead of a per-pair
  choice between the two.
- `sweeping` is a flop beside the sequencer state. It falls only on the way
  into `S_ALIGN`, `S_IDLE` or a probe, and every way back leads through
  `S_START`. The state decode had put six levels between the sequencer and the
  aligner, the only failing path of seed 2 on one of our copies (145.20 MHz).
- The eye finder's short-run test compares the run start with the end tap and
  with the two taps below it, which are kept in registers, instead of
  subtracting and comparing.
- Stage one of the eye finder picks the kind of judgement (both edges, cut
  high, cut low now or earlier), so stage two reads one flag a kind and the
  pair test no longer fans out to every judged field.

Commits 60094b7 and 205e303 carry these changes. Commit 3d9f33a lets the
simulation checks wait for the first reset, which the top-level testbench
needs because it starts every flop at a random value, and cd4630e moves the
state decode into its check, with the same netlist cells and connections.
The flops and registers that stand for older logic are checked against it in
every cycle in simulation (`ifndef SYNTHESIS`): `sweeping` against the state
decode, the end taps below against a subtract, and the judgement kinds
against the run flags. The step decision and `settled_next` are covered by
the trace compare, whose `TRACE_CHECKS` test `settled_next` against the
at-target compares in every cycle without a target write.

| `adc_clk` in MHz, `flow/ooc.py --units receive --seed N` | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| grade 7, commit 6050f7e | 150.44 | 141.58 | 154.99 | 150.15 |
| grade 7, commit cd4630e | 153.68 | 159.72 | 151.72 | 152.74 |
| grade 8, commit 6050f7e | 171.67 | 176.49 | 181.39 | 174.13 |
| grade 8, commit cd4630e | 180.86 | 181.72 | 172.38 | 184.03 |

Seeds 5 to 8 at grade 7 come from the same nextpnr command on the netlist of
`flow/ooc.py`, as do the grade 8 figures of seeds 2 to 4 at 6050f7e:

| `adc_clk` in MHz, grade 7 | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
| --- | --- | --- | --- | --- |
| commit 6050f7e | 158.40 | 158.86 | 151.49 | 155.04 |
| commit cd4630e | 152.65 | 151.58 | 159.54 | 161.21 |

The release RTL met on seven of these eight seeds and the new one meets on
all eight, but its least slack is still small: 0.160, 0.406, 0.076 and 0.120
ns on seeds 1 to 4. The worst paths are the sequencer's next state, from its state flops
(fan-out 30, seed 1) and from `settled_ahead` (seeds 3 and 4), and the eye
finder's ring into stage one (seed 2):

    seed 1: 0 failing, WNS +0.160 ns, sequencer state -> sequencer
    seed 2: 0 failing, WNS +0.406 ns, eye ring -> run_stage
    seed 3: 0 failing, WNS +0.076 ns, settled_ahead -> sequencer
    seed 4: 0 failing, WNS +0.120 ns, settled_ahead -> sequencer

The link grew from 3,384 to 3,531 LUT4 (each CCU2C counted as two, 4.3 %) and
from 3,154 to 3,187 flip-flops. The new flops are the end taps below, the
judgement kinds and `sweeping`. Most of the new LUTs come from abc9 having
less room for area recovery once its slowest path is shorter, so known issue
9 of the README grows by about 150 LUT4 a link (not measured in the whole
design).

The intermediate commit and the variants on uncommitted copies, with the same
nextpnr command on the netlist of `flow/ooc.py`, did worse or cost more:

| Variant | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 |
| --- | --- | --- | --- | --- | --- |
| deskew changes alone (commit 60094b7) | 139.35 | 142.37 | 136.76 | 156.91 | 3,517 |
| a flop per pair for the step under way, beside the held decision | 154.63 | 156.69 | 156.13 | 158.30 | 3,554 |
| the same, with the step engine's equalities as XOR reductions | 156.89 | 152.70 | 155.28 | 142.37 | 3,583 |
| the sequencer reading settled without `engine_enable` | 150.08 | 154.68 | 159.72 | 162.50 | 3,532 |

The deskew changes alone leave the eye finder's pair test (fan-out 25) as the
worst path on three seeds. The extra step flops met on seeds 1 to 4 but
missed on seed 7 (147.36 MHz), and the last variant missed on seed 7 too
(148.83 MHz).

`runs/ooc_rx_link/trace_compare.sh 6050f7e` traced all 27 `dbfn_rx_link`
unit cases at 6050f7e and in the worktree: all 27 traces (1,272,289 lines)
and testbench logs are identical, and with `--plant` all 27 differ. Each
simulation check was seen to fail once on a planted copy: a `sweeping` flop
left high into `S_IDLE`, an end tap three below instead of two, and a
both-edges judgement without its end test each stopped the unit cases with
their check's message.

On commit cd4630e the receive-link unit testbench gives 23 cases passed, 3
expected failures and 0 failed, the same lines as at 6050f7e, all 49
short-frame top-level tests pass (the nine deskew cases among them, with the
testbench built first as `make tb` does), and `make lint` passes. Not run on
this commit: the whole device at either grade (`make pnr`, `make pnr7`),
`make synth`, `make full`, the top-level cases at `SAMPLES = 64`, the
four-state runs and the other unit testbenches (no other unit testbench reads
the receive link's files).

Commands:

    python3 flow/ooc.py --build build/ooc_sN --units receive --seed N
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/ooc_s1/receive/receive.json \
      --pre-pack build/ooc_s1/receive/clocks.py --seed N --sdf gN.sdf --write gN.json --log gN.log
    python3 flow/endpoints.py --sdf gN.sdf --json gN.json --clock adc_dclk --period 6.6667 --netlist receive.json
    runs/ooc_rx_link/trace_compare.sh 6050f7e
    sh tb/unit/dbfn_rx_link/run.sh
    make --no-print-directory -f tb/top/top.mk tb-top-build TB_TOP_SAMPLES=16 BUILD=build
    python3 -m pytest -q -n 4 -m "not full" tests/test_top.py
