# embrun-dbfn

embrun-dbfn is a digital beamforming channelizer for a 16-element satellite
payload, written in SystemVerilog for an LFE5U-85F in CABGA554. Two ADC boards
send eight elements each of 8-bit I/Q at 25 MS/s over LVDS. Each element gets a
coarse delay of 0 to 255 samples and passes through an eight-tap, 64-subband
critically sampled polyphase filter bank, after a per-pair input delay that the
receiver trains to the centre of each pair's eye. A per-element, per-subband complex
weight applies the fractional delay and phase offset, and a 16-point spatial
FFT forms 16 beams in every subband. A router keeps up to 256 of the 1,024
beam-subband slices in a ping-pong reorder buffer and sends them as
timestamped, CRC-checked packets of 64 samples of 12-bit I/Q on two LVDS links
of four 400 Mb/s pairs. The payload computer loads delays, weights and
schedules over SPI, and a PPS input times schedule changes. Everything between
the receive and transmit FIFOs runs on one 100 MHz clock in four lanes.

## Layout

| Folder | Content |
| --- | --- |
| `rtl/` | the design; `dbfn_top` is the top level |
| `model/` | bit-exact reference model in Python and NumPy, the prototype filter design and the isolation run |
| `tb/` | ECP5 primitive models (`tb/primitives`, the DP16KD model that the RTL and the netlist simulation share), cell models for netlist simulation (`tb/netlist`), the top-level testbench (`tb/top`), the four-state run (`tb/fourstate`) and unit testbenches (`tb/unit`) |
| `constraints/` | pin, I/O standard and clock constraints, one file per interface |
| `flow/` | synthesis, floorplan, place-and-route, endpoint, phase-detector and hand-over timing, out-of-context, pin, unit-usage and planted-fault scripts |
| `doc/` | specification, interface, design review, pin and bank plan, clock and reset plan, I/O timing budgets, floorplan, verification |
| `tests/` | pytest suites (`tests/model`, `tests/flow`, `tests/test_top.py`) and the case definitions (`tests/cases`) |
| `runs/` | records of the runs that decided something, with report excerpts |

## Build and test

The one test command is

    make test

which `.ci/run` calls after installing whatever is missing. It lints the RTL
with Verilator and Yosys (`read_slang`), runs the model and flow tests, the 20
unit testbenches with their planted upsets, the top-level testbench on all 60 cases at the short-frame
build (`SAMPLES = 16`) against the model (the four output-link reset cases at
two transmit divider seeds), the short four-state run under Icarus 13,
synthesizes the whole product (`SAMPLES = 64`) with `synth_ecp5`, checks the
pin plan against the package database, packs the design with nextpnr-ecp5,
and checks that each planted fault of `flow/mutations.tsv` is caught. It took
12 min 58 s on a clean clone of commit bba2849 with an empty HOME, while
`make full-tb` ran on the same machine, with three
jobs and the short cases eight at a time. It skips one model test, the isolation
run over all 64 subband centres at product length, which
`python3 -m pytest -m full tests/model` runs, and it counts the three strict
expected failures of known issue 6 and the three expected failures of the
receive-link unit testbench (known issue 7) as expected. The synthesis step
also checks that every voted register keeps three copies
(`flow/voter_check.py`).

Full-size runs are outside continuous integration:

| Target | What it does |
| --- | --- |
| `make pnr` | place and route on speed grade 8 with the datapath reset on a global (`flow/reset_global.py`) and the regions of `flow/floorplan.py`, committed seed 1 and seeds 2 to 4 side by side, hold, the phase detector's captures and the grid's capture of the phase reference on the falling `dp_clk` edge, with each capture's tolerance (`flow/detector.py`), every `dp_clk` to `tx_link_clk` path against the hand-over band (`flow/handover.py`) and the routed crossing bounds of every seed, every failing `dp_clk` endpoint (`flow/endpoints.py`), bitstream of seed 1, record in `runs/pnr_grade8` (`SPEED=7` for grade 7); a seed still unfinished after 75 minutes (`PNR_LIMIT_MIN`) is stopped and counts as failed |
| `make full-tb` | top-level testbench at `SAMPLES = 64` on every case, with the isolation figures and the payload, wire and ADC rates from the pins |
| `make coverage` | line coverage of the RTL by the short-frame cases, failing below 90 % (`flow/coverage_summary.py`) |
| `make netlist-smoke` | top-level testbench on the synthesized short-frame netlist |
| `make ooc` | each top-level unit alone, out of context, at grades 8 and 7 against a third over each clock (150 MHz for `adc_clk` and `tx_link_clk`), then the router and the receive link again on seed 3 and the router on seed 2, tables in `build/ooc/summary.txt`, `build/ooc_seed3/summary.txt` and `build/ooc_seed2/summary.txt`, fails on a grade 7 miss (`runs/ooc_grade7`, `runs/ooc_link_clocks`, `runs/ooc_router_grade7`) |
| `make fourstate` | short four-state run of the top level under Icarus 13, after a run with planted unknowns that must fail (also in `make test`) |
| `make fourstate-long` | the same with both ADC links trained and joined, the ADC link resets, a stopped ADC clock and a board reset in data traffic |
| `make full` | synthesis and the pin check first, then every run above, grade 7, the edge-clock probes, the soft-error detector probe (`make sedga`) and the model's isolation figures side by side (`make -j10 full`), each in its own make process with its log and exit status in `build/full`, each run even when another fails; it ends with a summary that names every part that failed or never ran, and exits non-zero if one did |

The tools are Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11, Verilator 5.046
and Icarus Verilog 13, Python 3 with NumPy and pytest. `build/` holds every
generated file and is never committed.

## Status

Release 3.4 repairs five defects and is laid out again at both grades. A
datapath read whose address crosses while the control soft reset is held is
refused in the first cycle after it with `0xFFFF_FFFF` and `BRIDGE_STATUS`
bit 1, where it used to shift out the reset value. The bridge's held write
flag, address and data, and the datapath end's answer, no longer clear with
the control soft reset or the datapath reset, and change only after the
other end has seen the handshake level fall, so a transfer is made whole or
not at all. During a deskew probe the frame check and the FIFO write gate take
the side of the centre the frame pair is on, so a clock dropout of one or two
edge-clock cycles inside a probe is zeroed and flagged from the first sample
not delivered whole, and a joined link drops at its first dry read rather
than on the aligner's flag, which at some board delays zeroed the last good
sample. The grid's capture of the phase reference on the falling `dp_clk`
edge is a row of the crossing table and is bounded on every seed like the
detector's captures, with the capture held beside the PLL. The coverage run
fails below 90 %. The specification and interface document state the
outcomes that a reader had to guess, and the receive lag rule and the
alarm-free board delays, measured to the clock-centred position of the bits,
are given from a sweep on the RTL
(`runs/receive_lag_sweep`), with the model's window edge moved to match.

Release 3.4 was made from commit aae7fc4: `make synth`, then `make -j10 full`
on a clean clone (`runs/release_3_4`). Every part passed except `full-tb`,
where the three dropout-in-probe cases placed their dropout from a block start
and so missed the probe at `SAMPLES = 64`. They now place it from the grid
origin (commit bba2849), and `make full-tb` on a clean clone of bba2849 passed all 60 cases (11 min 38 s).
Between aae7fc4 and bba2849 only case files and documents changed. The
short-frame figures come from `.ci/run` on a clean clone of bba2849 with an
empty HOME. Release 3.3 was made from commit 67e72ae and its figures stay in
the last column. Commits are those of this repository's main branch.

No rate, pin, packet, packet cycle, latency or register answer changes in
normal operation. Every case matches the model at both sizes with every word
at its old pin time.

| Item | Target | Release 3.4, commit aae7fc4 | Release 3.3, commit 67e72ae |
| --- | --- | --- | --- |
| Packets against the model, short frames | every packet of both links | all 60 cases match bit for bit, among them `reset_control_reads` (datapath reads crossing the control soft reset's hold refused with bit 1, a read in the first cycle after it answered), `bridge_control_reset` (the hold starting on the third edge of a drained write's request, the write whole or absent), the five dropout cases (`adc_glitch`, `adc_glitch_near_read`, `adc_glitch_probe`, `adc_glitch_probe_short`, `adc_glitch_probe_late`) and `drift_arrival_edge` on an arrival-phase edge; each new case fails on release 3.3's RTL or with the repair taken out; the bridge monitor runs in every case (`.ci/run`) | all 54 cases match bit for bit, among them `upset_tx_fill` (a transmit pointer a word ahead mid-traffic, one restart, the other link untouched) and the six upset cases of release 3.2, the four output-link reset cases at two transmit divider seeds, and a planted mismatch and a planted rate shortfall are caught (`.ci/run`) |
| Packets against the model, product size | every packet of both links | all 60 cases match bit for bit, including 256 slices on both links and the five dropout cases at `SAMPLES = 64` (`make full-tb` on a clean clone of commit bba2849; at aae7fc4 the three in-probe cases missed their probe, see above) | the same 54 cases match bit for bit, including 256 slices on both links (`make full`, `full-tb`) |
| Upset protection at the pins | one flip in one copy of every voted register mid-traffic with every packet equal to the model; one case per watchdog and fill check | as at release 3.3, at both sizes (`make full-tb` at bba2849) | as at release 3.2, and `upset_tx_fill` restarts output link 0 once at the model's block with `UPSET_STATUS` bit 6 and `IRQ_STATUS` bit 9 after one-read flips on link 1 that restart nothing; the output-link reset cases at two divider seeds, `reset_out_both` (the clock sequence) and the drifting cases read `UPSET_STATUS` 0 with the check on; all at both sizes (`make full`, `full-tb`) |
| Upset protection in the units | a planted flip for each protected state at its worst cycle, each watchdog at its longest legal run without tripping | as at release 3.3 (`make unit`) | as at release 3.2, and the transmit fill plan: a pointer a word ahead and behind at four detector window phases (one restart at 37 + j cycles), every synchronizer flop flipped for one read, also at the bits that show the FIFO empty or full, the failure flag flipped, slips with the clock up, restarts overtaken by a slip and by a clock sequence, and a soft reset with a restart pending, none of which restarts a link; the receive two-read rule at both leads; the bridge record; the register file and timebase testbenches at both sizes with a time-out; each plan seen to fail on a planted fault (`make unit`, `doc/verification.rst`) |
| Transmit hand-over, routed | every Gray bit of both transmit FIFOs inside the 5 ns band, setup and hold, over the assumed clock cell ranges and PLL skew, seeds 1 to 4 of both grades | met on all eight seeds: least setup slack 0.71 ns and least hold slack 0.59 ns at grade 7, 1.25 and 0.40 ns at grade 8; the flush at most 4.44 ns against its 14.10 ns release bound (`flow/handover.py` in `make pnr`) | met on all eight seeds: least setup slack 0.93 ns and least hold slack 0.51 ns at grade 7, 1.14 and 0.52 ns at grade 8; the flush at most 4.46 ns against its 14.10 ns release bound (`flow/handover.py` in `make pnr`, clock and reset plan) |
| Phase detector captures | setup and hold over the assumed ranges with the PLL skew; each capture's tolerance covers its assumed total | `dp_half`: tolerance 1.32 to 1.65 ns against 1.3 ns, met; `link_seen[0]`: MISSED, tolerance 3.29 to 3.54 ns at grade 7 and 3.66 to 3.84 ns at grade 8 against 4.0 ns, full-range setup slack -0.71 to -0.16 ns; the phase reference capture on the falling `dp_clk` edge: setup slack 3.55 to 3.90 ns and hold slack 4.05 to 4.43 ns over the full ranges, tolerance 3.85 to 4.20 ns against 0.3 ns, met on all eight seeds (`flow/detector.py` in `make pnr`) | `dp_half`: tolerance 1.37 to 1.73 ns against 1.3 ns, met; `link_seen[0]`: MISSED, tolerance 3.52 to 3.71 ns at grade 7 and 3.47 to 3.84 ns at grade 8 against 4.0 ns, full-range setup slack -0.53 to -0.16 ns (`flow/detector.py` in `make pnr`) |
| Voted copies in the netlist | three flops for every voted bit | 28 voted registers, 795 copy flops, 0 failures (`flow/voter_check.py` in `make synth`) | 28 voted registers, 795 copy flops, 0 failures (`flow/voter_check.py` in `make synth`) |
| Router counters against the model | every closed entry and record read over SPI equal to the model | as at release 3.3, at both sizes (`make full-tb` at bba2849) | as at release 3.2, at both sizes (`make full`) |
| Counter unit testbench | exact counts | as at release 3.3 (`make unit`) | passes at `SAMPLES` 16 and 64 with the RAMs' own output registers (`make unit`) |
| Counter budget | under 303 LUT4 (each CCU2C as two), at most 5 DP16KD, no MULT18X18D | 300 LUT4 (142 LUT4 and 79 CCU2C), 837 flip-flops, 5 DP16KD, no MULT18X18D by the unit script (`make full`) | 297 LUT4 (139 LUT4 and 79 CCU2C), 829 flip-flops, 5 DP16KD, no MULT18X18D by the unit script (`make full`); the counters alone 293 LUT4; the unit script's count moves with cell names, and read 312 on the netlist of commit 3a860e3 |
| Rates at the pins, 256 slices | 2.4 Gb/s of samples on 3.2 Gb/s of wire, 6.4 Gb/s of ADC input | 2.4000, 3.2000 and 6.4000 Gb/s (`full_schedule`, `make full-tb` at bba2849) | 2.4000, 3.2000 and 6.4000 Gb/s (`full_schedule`, `make full`) |
| Isolation in the model | non-adjacent 50 dB, adjacent 40 dB, other beams 30 dB | 67.45, 71.68, 70.76 dB (`make full`, `isolation`) | 67.45, 71.68, 70.76 dB (`make full`, `isolation`) |
| Isolation in the RTL, from the packets at the pins | the same | 72.54, 74.53, 72.46 dB at `SAMPLES = 64` (`make full-tb` at bba2849) | 72.54, 74.53, 72.46 dB at `SAMPLES = 64` (`make full`) |
| Latency, slot 127 at the largest coarse delay | below 500 us, the same after every reset | 346.76 us, every packet of every case at the model's offset after every reset (`make full-tb` at bba2849) | 346.76 us, every packet of every case at the model's offset after every reset; the transmit write register is offset by a read side that starts a word lower (`make full`) |
| Each domain reset alone in mid-traffic | the specification's behaviour, other domains untouched | as at release 3.3, and a read in the control soft reset's hold and in the first cycle after it, at both sizes | as at release 3.2, at both sizes |
| Timing, speed grade 7 | every clock and hold met on the committed seed and at least one of three others, 5 % on `dp_clk` on the committed seed | met on all four seeds: `dp_clk` 106.55, 113.70, 112.98, 109.76 MHz (6.6 % on the committed seed); worst paths: seeds 1 and 4 a weight lane's clearing vote into its port B address (9.38 and 9.11 ns), seeds 2 and 3 router paths (8.79 and 8.85 ns); every other clock met; no hold violation; every routed crossing within its bound; the hand-over and the phase reference met on every seed; each seed in 24.3 minutes; the bitstream packs (`make full`, `pnr7`, `runs/pnr_grade7`) | MISSED on seeds 2 and 3: `dp_clk` 109.43, 96.09, 98.79, 113.51 MHz (9.4 % on the committed seed); worst paths: seeds 1 and 2 a weight lane's clearing vote into its port B address (9.14 and 10.41 ns), seed 3 the router's cleared-flag vote (10.12 ns), seed 4 the router's injection request into the scrubber's write data (8.81 ns); every other clock met on every seed; no hold violation; every routed crossing within its bound; the hand-over met on every seed; each seed in under 19 minutes; the bitstream packs; `make pnr7` passes on the committed seed and one other (`make full`, `pnr7`, `runs/pnr_grade7`) |
| Timing, speed grade 8 | the same | met on all four seeds: `dp_clk` 126.90, 126.82, 127.39, 121.80 MHz; worst paths: a weight lane's bus read or clearing vote into its port B address (7.86 to 8.22 ns); no hold violation; every routed crossing within its bound; the hand-over and the phase reference met on every seed; the bitstream packs (`make full`, `pnr`, `runs/pnr_grade8`) | met on all four seeds: `dp_clk` 115.81, 126.52, 122.06, 122.84 MHz; worst paths: seeds 1 to 3 a weight lane's clearing vote into its port B address, seed 4 output link 1's request synchronizer into its write register; no hold violation; every routed crossing within its bound; the hand-over met on every seed; the bitstream packs (`make full`, `pnr`, `runs/pnr_grade8`) |
| Every failing `dp_clk` endpoint | none | none on any seed of either grade; least slack 0.615 ns at grade 7 (seed 1) and 1.790 ns at grade 8 (seed 4) (`flow/endpoints.py` in `make pnr`) | none on seeds 1 and 4 of grade 7 and on any seed of grade 8; 3 on grade 7 seed 2 (worst -0.407 ns) and 4 on seed 3 (-0.122 ns); least slack otherwise 0.862 ns at grade 7 and 1.365 ns at grade 8 (`flow/endpoints.py` in `make pnr`) |
| Units out of context | a third over each clock at grade 7 | every unit at both grades on seed 1, the router on seeds 2 and 3 (144.30 and 133.55 MHz) and the receive link on seed 3; least margins the receive link's `adc_clk` at 151.52 and 150.17 MHz on seeds 1 and 3 against 150, the router on seed 3 and the weights on seed 1 (134.72 MHz) (`make ooc`) | every unit at both grades on seed 1, the router on seeds 2 and 3 (144.30 and 133.55 MHz) and the receive link on seed 3 (153.52 MHz on `adc_clk`); least margin the router on seed 3 and the weights on seed 1 (134.72 MHz); the transmit unit 266.45 MHz on `tx_link_clk` (`make ooc`, `runs/ooc_router_grade7`) |
| Resources | the device | 21,622 LUT4 and 5,318 CCU2C (32,258 LUT4 with each CCU2C as two), 32,492 flip-flops, 124 of 208 DP16KD, 117 of 156 MULT18X18D, 38 I/O, 8 DCCA, 1 PLL, 3 CLKDIVF, 1 ECLKBRIDGECS (`make full`) | 21,660 LUT4 and 5,325 CCU2C (32,310 LUT4 with each CCU2C as two), 32,476 flip-flops, 124 of 208 DP16KD, 117 of 156 MULT18X18D, 38 I/O, 8 DCCA, 1 PLL, 3 CLKDIVF, 1 ECLKBRIDGECS (`make full`) |
| Line coverage of the RTL by the short-frame cases | 90 % | 96.4 %, 3,998 of 4,148 lines, and the run now fails below 90 % (`make full`, `coverage`; `tests/flow/test_coverage_summary.py` plants 60 % and 89.9 %) | 96.4 %, 3,972 of 4,122 lines (`make full`, `coverage`) |
| Smoke test on the synthesized netlist | passes | `tone_noise` passes, 969 checks (`make full`, `netlist-smoke`) | `tone_noise` passes, 969 checks (`make full`, `netlist-smoke`) |
| Four-state run | no unknown control output after reset | 221,805 checks (`make fourstate`) and 671,547 checks (`make fourstate-long` in `make full`), no unknown value; every planted unknown reported | 221,805 checks (`make fourstate`) and 671,547 checks (`make fourstate-long` in `make full`), no unknown value; every planted unknown reported |
| Planted faults | each caught | the same 9 rows, all 9 caught (`.ci/run`) | 9 rows drawn by `flow/mutation.py` (one in the constraints, one in the parity logic, one in the voter, one in a timebase watchdog, one in the hand-over check's settings and one in the transmit fill check, after two draws there that did not build left the table), all 9 caught (`.ci/run`) |
| CI | about 20 minutes | 12 min 58 s with an empty HOME, exit 0 (`.ci/run` on a clean clone of commit bba2849 with `make full-tb` beside it; 23 min 10 s on aae7fc4 with `make full` beside it) | 19 min 2 s with an empty HOME, exit 0 (`.ci/run` on a clean clone of commit 67e72ae with `make full` beside it) |

The protection costs 606 LUT4 (each CCU2C as two) and 719 flip-flops over
release 3.1 in the whole design (`make full` at commits 2b15fee and 4f154b1).
The unit script assigns cells by their synthesized names and moves hundreds
of cells between the register file, the timebase and the router from one
netlist to the next, so the figures by unit come from each unit synthesized
alone, before and after its change:

| Unit | Protection | LUT4 added | Flip-flops added | Run |
| --- | --- | --- | --- | --- |
| register file | 225 configuration bits voted, bridge states, qualified handshakes, two watchdogs, `UPSET_STATUS` | 635 | 567 | whole design before and after (`runs/ooc_control_protection`) |
| timebase | running flag and position voted, commit and switching watchdogs | 89, then 160 fewer with the control unit's cones flattened | 60 | whole design before and after; control unit alone 4,123 to 3,963 LUT4 (`runs/ooc_timebase`, `runs/ooc_control_protection`) |
| weight lanes, four | select, clear and switch-wait flags voted | 39 a lane alone, 138 in the whole design | 10 a lane, 40 in all | `runs/weight_votes` |
| router | selects, change flags and cleared flag voted, engine watchdog, address select flops | 59 | 28 | whole design before and after (`runs/ooc_router_protection`) |
| receive links | fill check, read point restart, DELAYF load | 27 | 7 | receive unit alone (`make ooc`) |
| clock monitors | flags voted, run count stopped at 64 | in the control unit | 4 a monitor | `runs/ooc_control_protection` |
| router counters | separate carry chains for clips and packets | 0 (one CCU2C more, two LUT4 fewer) | 0 | counters alone |

Cell counts of the top-level units after synthesis (`build/synth/units.txt`,
`make full` at commit aae7fc4). The LUT column counts each CCU2C as two LUT4,
as the plan's figures do:

| Unit | LUT4 with carry | LUT4 | CCU2C | Flip-flops | DP16KD | MULT18X18D | Plan LUTs |
| --- | --- | --- | --- | --- | --- | --- | --- |
| receive links with deskew (`g_rx`) and coarse delay | 7,539 + 356 | 5,809 + 252 | 865 + 52 | 6,110 + 433 | 0 + 4 | 0 | 2,600 |
| filter bank (`u_pfb`, four lanes) | 3,218 | 1,378 | 920 | 3,124 | 32 | 64 | 11,200 |
| subband FFT (`u_fft`, four lanes) | 6,731 | 3,483 | 1,624 | 8,212 | 8 | 24 | 8,800 |
| corner turn and weights | 80 + 3,643 | 48 + 2,623 | 16 + 510 | 480 + 3,512 | 4 + 12 | 12 | 3,600 |
| spatial FFT and requantizer | 2,128 + 307 | 1,028 + 147 | 550 + 80 | 2,167 + 122 | 0 | 9 + 8 | 5,200 |
| router and reorder buffer, without its counters | 3,212 | 3,012 | 100 | 3,004 | 57 | 0 | 7,200 |
| router counters (`u_router.u_counters`) | 300 | 142 | 79 | 837 | 5 | 0 | bar: under 303 LUT4, at most 5 DP16KD, no MULT18X18D |
| framers, transmit links and transmit clock | 623 + 313 + 63 | 587 + 289 + 45 | 18 + 12 + 9 | 994 + 237 + 59 | 2 | 0 | 3,600 |
| registers, timebase, monitors, resets, SPI | 1,881 + 1,257 + 162 + 165 + 4 | 1,667 + 723 + 106 + 99 + 4 | 107 + 267 + 28 + 33 + 0 | 1,959 + 746 + 107 + 81 + 113 | 0 | 0 | 3,000 |
| top level and unattributed | 276 | 180 | 48 | 195 | 0 | 0 | |
| total | 32,258 | 21,622 | 5,318 | 32,492 | 124 | 117 | 45,200 |

The unit script assigns cells by their synthesized names, so a few hundred
cells move between the register file, the timebase, the receive links and
the framers from one netlist to the next. At release 3.1 (commit 4f154b1) the
whole design took 31,631 LUT4 and 31,812 flip-flops.

## Known issues

Each item stays here until a run shows it fixed.

1. **Thin margins out of context.** In `make ooc` at commit aae7fc4 every
   unit meets its target at both grades, the router on seeds 1 to 3 and the
   receive link on seed 3 too, but the receive link makes 151.52 and
   150.17 MHz on `adc_clk` at grade 7 on seeds 1 and 3 (target 150 MHz,
   161.26 and 153.52 MHz at release 3.3, before the probe's side-aware frame
   compare), the weights 134.72 MHz on seed 1 and the router 133.55 MHz on
   seed 3 (target 133 MHz). The router's thinnest path is the table engine's
   logic behind the `switch_pending` vote; the schedule table, the scratch and
   the write map still take their block RAM outputs unregistered (0.32 to
   1.31 ns in hand, `runs/ooc_router_grade7`). Taking the clear vote off the
   weight lane's port B cone gave 141.88 MHz on seed 1 but let one flip move
   a copy write past a switch, and was not kept (`runs/weight_votes`).
2. **Grade 7 closure rests on placement.** At commit aae7fc4 (`make full`)
   grade 7 meets `dp_clk` on all four seeds (106.55 to 113.70 MHz), where
   release 3.3 missed seeds 2 and 3 at 96.09 and 98.79 MHz on the same kind
   of path: a weight lane's clearing vote into its port B address and the
   router's votes. No change of this release touches those paths, and the
   committed seed keeps 6.6 % against 9.4 % before, so the all-seed result is
   one run of one netlist, not a margin that was worked for. Closure still
   rests on the datapath reset on a global network, ten router RAMs in the
   router region, a region for the spatial FFT and one for the phase
   reference's capture. Without the reset global two of four grade 7 seeds
   stalled in router1 on one netlist, and a one-line RTL change has moved a
   seed by 17 MHz before (`runs/floorplan`). nextpnr takes the global
   network's delay as zero, for the reset as for the clocks, so the reset's
   release is timed without the global's own delay (clock and reset plan).
   The weight lanes and receive links still have no region.
3. **The hand-off rests on assumed clock cell delays.** nextpnr-ecp5
   reports hold violations and fails the run (`runs/hold_probe`), but it does
   not analyse hold between clocks it takes as unrelated or between the two
   edges of one clock, and it times a clock derived through fabric logic
   wrongly, so `flow/pnr.py` refuses such a design. The phase detector's
   captures and the transmit hand-over are checked by `flow/detector.py` and
   `flow/handover.py` with every clock cell on one path only at 0 to 1.0 ns
   (ECLKBRIDGECS, ECLKSYNCB, CLKDIVF and both DCCAs) and a PLL output skew of
   0.3 ns, all assumed, because neither nextpnr nor the prjtrellis database
   has them. The hand-over holds over those ranges on every seed, but the
   detector's `link_clk` capture does not: its four launch-only cells may add
   up to 4.0 ns, and it holds only while they stay below its tolerance of
   3.29 to 3.54 ns at grade 7 and 3.66 to 3.84 ns at grade 8 (release 3.4 seeds). A capture
   in I/O logic on the bridged edge clock does not pack, and a region that
   holds the detector's flops together did not raise the tolerance and cost
   `dp_clk` 3 to 9 MHz (`runs/detector_tolerance`). The figure that would
   settle it is a data sheet delay from the edge-clock input of ECLKBRIDGECS
   through ECLKSYNCB and CLKDIVF to the primary clock network at speed grade
   7. A device outside the assumed ranges would see every transmit refill
   fail, and the links would restart at every block (specification,
   Transmit fill check). `spi_cs_n` clocks one flop straight from its pin on
   fabric routing.
4. **Three dividers instead of four.** nextpnr cannot give each output link
   its own CLKDIVF beside its side's ADC link (`runs/eclk_reach`), so both
   links share one bridged edge clock and one divider. A soft reset of one
   output link leaves the other link and the shared clock untouched; a reset
   of both in one write silences both for one block while the shared
   sequence reruns.
5. **ADC links join about 308 us after a board reset.** Both links are held
   from the board reset until a pattern training has succeeded, so at
   `SAMPLES = 16` the first seven or eight blocks carry both zero flags. Every
   link start now runs a 72 us frame-pair training, so a returned clock, a
   dropout, an ADC link soft reset and a datapath soft reset rejoin about
   73 us later than before.
6. **Receive lag undefined at the window edge.** Within 3 ns of the read
   point's window edge the lag is not defined and the model refuses the case.
   `tests/model/test_latency.py::test_receive_lag_defined_for_every_read_point`
   asks for delays of 0, 10 and 20 ns at every read point and is an expected
   failure (`xfail`, strict) at read points 0, 2 and 3.
7. **Three receive-link unit cases are expected failures**
   (`tb/unit/dbfn_rx_link/check.sh` reports XFAIL and fails if one passes or
   fails differently). The unit testbench's delay counts the ADC's 7 ns, so
   its delays of 0 and 35 ns are board delays of -7 and 28 ns. There the
   arrival is at phase 2, within one cycle of the read point, and the alarm
   is raised. The lags read, 2 and 3, are the ones the specification's lag
   rule gives, and the cases still expect the 3 and 4 they read before
   deskew. With 375 ps of jitter the cut-eye case measures pair 5 at 76 taps
   against 70 +- 4, because the eye finder checks 8 samples a tap (design
   review row DR-21).
8. **Deskew limits.** Tracking follows the frame pair only; a data pair that
   drifts against the frame pair is not seen, and `DESKEW_STATUS` bit 5 asks
   for a retrain when the frame tap has moved 16 taps. The DELAYF tap of
   25 ps is assumed, and the covered range shrinks with a smaller tap (the
   static skew margin is gone below 23 ps a tap). The model refuses leads
   within a tap of the range ends, so the exact ends (400 and 2,775 ps) run
   at unit level only. Pattern training has no fixed length, and the model
   polls its result after a measured window. It models a clock stop during a
   training only inside the data sweep, and a link soft reset during a
   training runs at unit level only. A loss of PLL lock runs at the pins
   with the PLL clocks running (`pll_lock_loss`); with the clocks stopped it
   runs only in the four-state runs, which check that values are known, not
   that they are right. The model does not place the tracking probes. The
   frame pair's tap reads as its tracked centre during a probe, which
   `deskew_probe_read` shows on three reads of each link at both sizes, and
   the testbench does not follow reads inside SPI bursts. An offset written
   while its link trains, override cleared on a link that joined by it, and
   an override join of a link whose data drifts are not modelled, and the
   outcome of the first is taken from the RTL only.
9. **Budget lines over:** counting each CCU2C as two LUT4, the receive links
   with deskew and the coarse delay take 8,004 LUT4 against the plan's 2,600 (commit 4f154b1)
   (the deskew controller alone was 1,556 LUT4 a link without its carry
   cells before the registers that closed the link alone added about 550 a
   link, `runs/ooc_rx_deskew`, `runs/ooc_rx_link`), and the corner turn and
   weights take 3,871 against 3,600. The reorder buffer uses 52 EBR in 8192 x 2 mode where the
   plan had 64 in 512 x 36 (the plan's figure does not fit the router's 66).
   The requantizer's 8 multipliers are outside the plan's unit table (117 in
   all, inside its 112 to 124). Keeping every lane flop in its lane for the
   floorplan costs about 1,400 flip-flops.
10. **Limits of the datapath reset tests.** An ADC link request written
    during the datapath hold restarts the link start that the datapath reset
    has just begun, and both end in the same rejoin block at either size, so
    at the pins a lost request would look the same (`tb/unit/dbfn_tx_link`
    sees it taken once). The model refuses a datapath soft reset with link bits in the
    same write. At 20 MHz one datapath reset lets at most four words wait, so
    the full queue needs a second reset inside the window of the first, which
    `bridge_queue_full` runs at the pins, and the interface asks for 12 us
    between datapath resets to keep it from happening. The model bounds the bridge at 320 ns a
    waiting write once it opens, with room over the RTL's handshake, and
    refuses a case with a read or write whose outcome that bound leaves open,
    so a read refused because it waits behind writes still being made after
    the opening is not run at the pins. The late answer of a refused read
    that had entered the bridge is dropped in `tb/unit/dbfn_regs` only. A
    control soft reset that meets waiting writes leaves each entry at its new
    word or its old one in the model, so `bridge_control_reset` accepts either
    and checks only that no third value appears, although the first of its
    writes is always made on the RTL. The bridge
    opens 5.14 us after the release, a figure measured on the RTL that must
    be measured again when the router's table clearing changes.
11. **Error injection limits.** The cases `ecc_inject`, `ecc_weight_read`,
    `ecc_schedule_halves` and `ecc_table_change` put single and double errors
    into all three tables, with one flip in each half of a read-schedule word
    and table changes after injections, and match the model at both sizes.
    Copying a bad schedule word into the shadow needs an injection within 32
    cycles before the copy, while the model places an `ECC_INJECT` write only
    to about 220 cycles, so it runs in `tb/unit/dbfn_router` only. An
    injection whose scrub visit falls after a later switch, and a double
    error in the bank location of a slot, run in the model tests only. The
    model refuses two counting visits within 32 cycles of each other, because
    the specification leaves their order, and so `ECC_LAST`, free. The
    counting of a weight-lane event and a router event that meet in one cycle
    is therefore not tested.
12. **The four-state run in CI leaves out the ADC links.** `make fourstate`
    keeps both ADC links held and untrained, so its packets carry zero
    samples, and it does not run the ADC link soft resets, a stopped ADC
    clock, a loss of PLL lock with the clocks running or a board reset in
    data traffic. Those run in `make fourstate-long` (in `make full`), which
    also trains and joins both links again after each loss of lock and would
    add over ten minutes to CI (20 min 34 s on a busy machine at commit
    07a46e9). Neither run makes two resets at once, a PPS relock or an error
    injection. Icarus 12 cannot elaborate the design, so `.ci/run` stops if
    the Icarus on the path is older than 13.
13. **I/O timing budgets rest on assumed figures** for the ADCs, the board,
    the SPI master and the oscillator, marked in the I/O timing budgets
    document.
14. **Static placer crash** on a netlist with two ECLKBRIDGECS bound to one bel
    (`runs/pnr_grade8_first/static_placer_crash.txt`); the design now has one.
    Router1 can stall in its last rip-up passes on a congested seed.
15. **Isolation is judged on tones at subband and beam centres**, as the
    specification sets it. A flat or rectangular prototype also passes those
    figures (both have nulls at the other centres), so the model tests also
    check off-centre tones, which only the model runs.
16. **The later grade 7 changes rest on reading and unit comparisons.** The
    router's scrubbers and commit engine, the timebase's armed-second
    compares, the weight lanes' registered address and the receive core's
    zero-frame record were reviewed after their RTL was written and compared
    cycle for cycle with the old logic in their unit testbenches (design
    review). The memories marked `no_rw_check` are shown free of read-write
    collisions only by simulation checks that run in every test (an
    `$error` beside each memory). The timebase unit testbench arms changes
    in the cycles around a seconds step, including tick 0 and steps at a
    block start.
17. **Router counter limits.** The counters meet the specification in their
    unit testbench (`tb/unit/dbfn_router_counters`, written from the
    specification, at both sizes, with the longest period at full scale,
    `COUNT_FIRST` through the sequence wrap and the discarded-block count
    saturating at 2,047) and in the six `counters_*` cases at both sizes. The
    sequence wrap and the saturated count run in the unit testbench only. It
    sets the fetch's sequence number to `2**24 - 7`, because the pins would
    need `2**24` blocks (about 46 minutes of device time at `SAMPLES = 64`),
    and a top-level case would need over 2,048 blocks of discards, where the
    counter cases run 14 to 50 blocks after their schedule change. Answers
    held back exactly 15, 16 and 17 `ctl_clk` cycles run in
    `tb/unit/dbfn_regs` only, with the bridge acknowledge forced low in the
    control domain, because a live datapath answers every read within about 11
    cycles (7 for a status register and 9 to 11 for a table word since the
    bridge's handshakes are qualified). The reader's refusal value is checked at the pins only for reads
    made during a datapath reset (`counters_reset`).
18. **Configuration upsets are not detected on chip**, because nextpnr-ecp5
    0.11.1 places the soft-error detector (SEDGA) and routes it, and then
    stops in its bitstream writer on an unsupported cell type (`make sedga`,
    `runs/sedga`). A flip in a LUT, a route or a coefficient or twiddle ROM
    stays until the device is configured again. The payload computer
    configures the device at intervals of its choosing and reloads every
    table and register (specification, Configuration upsets). From the
    release of the board reset the first good packet leaves after 440.19 us
    at `SAMPLES = 16` and 685.95 us at 64 (`deskew_board_reset`,
    `pll_lock_loss`), and timestamps are right only after the PPS has locked
    and `SECONDS` has been written (`pps_board_reset`). The configuration
    time itself is an assumed figure.
19. **The square table's parity sees only what `|I|` reads.** Port B
    (`|Q|`) is not checked, to keep the counters under their bar, so a flip
    in a word that only `|Q|` reads is not seen (`counters_parity` plants one
    and checks that the power changes with no mark), and two flips in one
    word pass the check (`tb/unit/dbfn_router_counters`, DR-68). The counts
    are not corrected; a marked period is not to be trusted, and the remedy
    is a configuration of the device.
20. **Upsets the protection leaves** (found by reading the RTL, not run
    unless named): a flip of the SPI write toggle or its edge detector
    repeats the last write, which the payload computer's closing write of
    `IRQ_ENABLE` makes harmless; `seconds_upcoming`, the block and frame
    numbers keep a flip until a `SECONDS` write or a datapath reset; a flip
    of a watchdog's expiry flop ends a legal commit or switch early, with
    refusal 8 or the state idle; the router's address select flops and the
    weight lanes' `half_active`, `clear_end` and `shadow_end` are plain flops
    whose flip spoils one read or ends the clear after a reset early; before
    the grid starts, a flip of the timebase's `wrap_due` gives one spurious
    second event, which can take a waiting `SECONDS` write early; a flip in a
    clock monitor's window counters can still make one false bad window and
    one link restart; a clock glitch that writes an extra word into a
    receive FIFO sets `UPSET_STATUS` bit 4 or 5 like an upset. A bridge
    watchdog that gives up a transfer now records it in `BRIDGE_STATUS` bits
    2 and 3 and `BRIDGE_LOST`, but only the first one since bit 2 was
    cleared, and a given-up write may still have been made (specification,
    Status of the protection).
21. **Receive fill check limits** (design review rows DR-81 and DR-83, open).
    A one-read flip of a receive synchronizer stage that shows the FIFO
    empty gives a dry read, which restarts the link at once (a quarter of
    the flips), and a read with the read point alarm raised clears a first
    failure, so on a board whose arrival alternates across the lead 1 and
    lead 0 boundary a FIFO left a sample fuller is not caught. The proposed
    fixes, a dry read under the two-read rule and an alarm read that neither
    counts nor clears, move the restart of `upset_rx_fill` and were left for
    a later release. On the transmit side the check is built with no
    tolerance and shown on every seed (`make pnr`); the simulation takes
    every Gray bit exactly, so the failing reads that a divider slip gives in
    the device are made by the unit testbench, and no slip is run at the
    pins, and in simulation no detector pulse falls inside a slip's failure,
    so a pulse count kept at 1 is not caught (DR-79).
22. **Limits of the upset tests.** A single flip cannot leave a bridge end
    waiting, since the states are two flips apart, so the bridge watchdogs
    and the `BRIDGE_STATUS` record run only at unit level, with a handshake
    held high. The plants name internal flops and state codes, so a rename
    fails their build. What becomes of writes queued behind a transfer that a
    watchdog gives up is checked only as at most once and in order. The
    timebase keeps its in-order change decision as reference logic beside
    the flat one that drives the state, proved equal by a SAT proof and
    `equiv_induct` outside CI (`runs/ooc_control_protection`) and by
    simulation checks in every run. A one-read receive flip raises the read
    point alarm and `IRQ_STATUS` bit 5 for a moment, which no plant checks.
23. **Limits of the repairs of release 3.4** (by reasoning, not run unless
    named). A datapath read whose address reaches the control domain in the
    last cycle of the control soft reset's hold is refused although it could
    have been answered in time. Two read toggles inside one hold would
    cancel, which cannot happen at 20 MHz or slower. The dropout cases cut
    the stream at a sample boundary only; a dropout inside a sample is not
    run. The probe's side-aware frame compare assumes that a probe moves the
    frame pair by less than a bit and a half, which holds for 127 taps of the
    assumed 25 ps; a larger tap would let the far probe shift the frame word by
    two bits and drop the link. `drift_arrival_edge` keeps a link on an
    arrival-phase edge for the divider starts that seeds 1 and 2 give, but
    with link 0's offset ending in 3 and link 1's in 1 neither link would sit
    on an edge. The cut packet's first zero word at 47.5 ns after a datapath
    soft reset's arrival assumes that the asynchronous datapath reset reaches
    the transmit read side within 5 ns, which no routed check bounds, and the
    model's bound on it (35 to 80 ns) is looser than that figure.
