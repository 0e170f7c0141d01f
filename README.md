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
| `flow/` | synthesis, floorplan, place-and-route, endpoint and phase-detector timing, out-of-context, pin, unit-usage and planted-fault scripts |
| `doc/` | specification, interface, design review, pin and bank plan, clock and reset plan, I/O timing budgets, floorplan, verification |
| `tests/` | pytest suites (`tests/model`, `tests/flow`, `tests/test_top.py`) and the case definitions (`tests/cases`) |
| `runs/` | records of the runs that decided something, with report excerpts |

## Build and test

The one test command is

    make test

which `.ci/run` calls after installing whatever is missing. It lints the RTL
with Verilator and Yosys (`read_slang`), runs the model and flow tests, the 20
unit testbenches, the top-level testbench on all 47 cases at the short-frame
build (`SAMPLES = 16`) against the model (the four output-link reset cases at
two transmit divider seeds), the short four-state run under Icarus 13,
synthesizes the whole product (`SAMPLES = 64`) with `synth_ecp5`, checks the
pin plan against the package database, packs the design with nextpnr-ecp5,
and checks that each planted fault of `flow/mutations.tsv` is caught. It took
10 min 48 s on a clean clone of commit 4f154b1 with an empty HOME, with three
jobs and the short cases eight at a time. It skips one model test, the isolation
run over all 64 subband centres at product length, which
`python3 -m pytest -m full tests/model` runs, and it counts the three strict
expected failures of known issue 6 and the three expected failures of the
receive-link unit testbench (known issue 7) and the one strict known miss of the counters unit testbench (known issue 19) as expected.

Full-size runs are outside continuous integration:

| Target | What it does |
| --- | --- |
| `make pnr` | place and route on speed grade 8 with the datapath reset on a global (`flow/reset_global.py`) and the regions of `flow/floorplan.py`, committed seed 1 and seeds 2 to 4 side by side, hold, the phase detector's captures and the routed crossing bounds of every seed, every failing `dp_clk` endpoint (`flow/endpoints.py`), bitstream of seed 1, record in `runs/pnr_grade8` (`SPEED=7` for grade 7); a seed still unfinished after 75 minutes (`PNR_LIMIT_MIN`) is stopped and counts as failed |
| `make full-tb` | top-level testbench at `SAMPLES = 64` on every case, with the isolation figures and the payload, wire and ADC rates from the pins |
| `make coverage` | line coverage of the RTL by the short-frame cases |
| `make netlist-smoke` | top-level testbench on the synthesized short-frame netlist |
| `make ooc` | each top-level unit alone, out of context, at grades 8 and 7 against a third over each clock (150 MHz for `adc_clk` and `tx_link_clk`), then the router and the receive link again on seed 3, tables in `build/ooc/summary.txt` and `build/ooc_seed3/summary.txt`, fails on a grade 7 miss (`runs/ooc_grade7`, `runs/ooc_link_clocks`) |
| `make fourstate` | short four-state run of the top level under Icarus 13, after a run with planted unknowns that must fail (also in `make test`) |
| `make fourstate-long` | the same with both ADC links trained and joined, the ADC link resets, a stopped ADC clock and a board reset in data traffic |
| `make full` | synthesis and the pin check first, then every run above, grade 7, the edge-clock probes, the soft-error detector probe (`make sedga`) and the model's isolation figures side by side (`make -j10 full`), each in its own make process with its log and exit status in `build/full`, each run even when another fails; it ends with a summary that names every part that failed or never ran, and exits non-zero if one did |

The tools are Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11, Verilator 5.046
and Icarus Verilog 13, Python 3 with NumPy and pytest. `build/` holds every
generated file and is never committed.

## Status

Release 3.1 closes both speed grades on all four seeds again, puts every
unit alone at its target, checks the counters' square table with a parity
bit and gives the specification an account of upsets. It was made from
commit 4f154b1: `make synth`, then `make -j10 full` on a clean clone, 28
minutes, every part passed and `make full` exited 0. Its short-frame runs come
from `.ci/run` on a clean clone of the same commit with an empty HOME. Later
commits change documents and run records only. Release 3.0 was made from
commit 0234bfc and its figures stay in the last column. Commits are those of
this repository's main branch.

Grade 7 closes because the datapath reset now runs on a spare global network
(`flow/reset_global.py`), ten of the router's block RAMs sit in its region
with the flops that take RAM outputs left beside their RAMs, and the spatial
FFT has a region in the top band (`runs/floorplan`). The RTL changes since
release 3.0 (the commit engine's check flags, the writer map behind its own
register, the weight lanes' port B from flops, the receive link's deskew and
eye finder, the timebase's lock flag, the parity check) keep every packet and
register answer at its cycle, each compared cycle for cycle with the logic it
replaces, so the latency and the pin time of every slot are those of release
3.0.

| Item | Target | Release 3.1, commit 4f154b1 | Release 3.0, commit 0234bfc |
| --- | --- | --- | --- |
| Packets against the model, short frames | every packet of both links | all 47 cases match bit for bit, the four output-link reset cases at two transmit divider seeds, and a planted mismatch and a planted rate shortfall are caught (`.ci/run`) | all 44 cases match bit for bit, the four output-link reset cases at two transmit divider seeds, and a planted mismatch and a planted rate shortfall are caught (`.ci/run`) |
| Packets against the model, product size | every packet of both links | the same 47 cases match bit for bit, including 256 slices on both links (`make full`, `full-tb`) | the same 44 cases match bit for bit, including 256 slices on both links (`make full`, `full-tb`) |
| Router counters against the model | every closed entry and record read over SPI equal to the model | the seven `counters_*` cases and `counters_back_to_back` at both sizes, every existing entry of the closed bank read and compared (11,952 to 15,162 checks a case at 64, `make full`); `irq_n` checked at every close; a flip planted in the square table flagged in the right record and `IRQ_STATUS` bit 8 (`counters_parity`) | six `counters_*` cases at both sizes, every existing entry of the closed bank read and compared, a full bank of 256 slices read at the shortest period of 6 blocks at `SAMPLES = 64` (12,610 to 19,041 checks a case at 64, `make full`); `irq_n` checked at every close |
| Counter unit testbench | exact counts, the longest period at full scale without wrapping | passes at `SAMPLES` 16 and 64 as at release 3.0, and `COUNT_FIRST` through its wrap, the discard count saturating at 64, failures around a datapath reset and two flips in one word; one strict known miss (known issue 19) (`make unit`) | passes at `SAMPLES` 16 and 64, 2,047 blocks of full-scale packets read `2047 * 2**23`, `2047 * SAMPLES` and 2,047 (`make unit`) |
| Counter budget | under 303 LUT4 (each CCU2C as two), at most 5 DP16KD, no MULT18X18D | 293 LUT4 (137 LUT4 and 78 CCU2C), 937 flip-flops, 5 DP16KD, no MULT18X18D, with the square table's parity check (`u_router.u_counters`, `make full`) | 283 LUT4, 933 flip-flops, 5 DP16KD, no MULT18X18D (`u_router.u_counters`, `make full`); the plan's router row would allow 720 LUTs and 6 RAMs |
| Rates at the pins, 256 slices | 2.4 Gb/s of samples on 3.2 Gb/s of wire, 6.4 Gb/s of ADC input | 2.4000, 3.2000 and 6.4000 Gb/s (`full_schedule`, `make full`) | 2.4000, 3.2000 and 6.4000 Gb/s (`full_schedule`, `make full`) |
| Isolation in the model | non-adjacent 50 dB, adjacent 40 dB, other beams 30 dB | 67.45, 71.68, 70.76 dB (`make full`, `isolation`) | 67.45, 71.68, 70.76 dB (worst of four tones, 16 blocks, `SAMPLES = 64`, `make full`) |
| Isolation in the RTL, from the packets at the pins | the same | 72.54, 74.53, 72.46 dB at `SAMPLES = 64` (`make full`) | 72.54, 74.53, 72.46 dB at `SAMPLES = 64` (`make full`) |
| Tone landing | predicted beam and subband | met in the model (8 tones) and in the RTL (tone cases) | met in the model (8 tones) and in the RTL (tone cases) |
| Latency, slot 127 at the largest coarse delay | below 500 us, the same after every reset | 346.76 us, every packet of every case at the model's offset after every reset (`make full`) | 346.76 us; every packet of every case leaves at the model's offset from its slot's grid cycle, after every reset including a loss of PLL lock, and on both divider phases (`make full`) |
| Per-pair deskew | leads of 400 to 2,775 ps per pair covered, an alarm and the link kept out beyond it | as at release 3.0; the receive link's changes keep every training trace of the 27 unit cases (`runs/ooc_rx_link`) | as at release 2.0, and the frame pair's tap read during a tracking probe (`deskew_probe_read`); unit tests of DR-16 to DR-30 pass but for one cut-eye width (known issue 7) |
| Each domain reset alone in mid-traffic | the specification's behaviour, other domains untouched | as at release 3.0, at both sizes | control, datapath, ADC link 0 and 1, output link 0 and 1, both output links, SPI and a loss of PLL lock: each matches the model at both sizes, with an access right after the reset |
| Register access during a datapath reset | no transfer accepted while the logic behind it is in reset | as at release 3.0, and answers held back 15, 16 and 17 `ctl_clk` cycles at unit level (`tb/unit/dbfn_regs`) | a write that finds five waiting is refused and flagged with its address, the longest burst the hold admits lands whole, and reads in the hold, in its first cycle after and while the tables are cleared are refused with `0xFFFF_FFFF` and a flag (`bridge_queue_full`, `bridge_burst_hold`, `bridge_read_refusal`, both sizes) |
| Datapath resets with other requests | the specification's behaviour | as at release 3.0 | as at release 2.0, and output link 1 alone in the hold (`reset_datapath_out1`, two divider seeds) |
| Errors | each counted and flagged as specified | as at release 3.0, and the square table's parity (`counters_parity`, `counters_back_to_back`) | single and double errors in all three tables, one flip in each half of a read-schedule word, and table changes after injections, at both sizes (`ecc_inject`, `ecc_weight_read`, `ecc_schedule_halves`, `ecc_table_change`) |
| Timing, speed grade 7 | every clock and hold met on the committed seed and at least one of three others | met on all four seeds: `dp_clk` 110.57, 110.53, 112.04, 110.52 MHz (10.6 % on the committed seed), every other clock with 24 % or more (`adc_clk[1]` 124.91 MHz on seed 2); each seed routed in under 5 minutes of router1 (16.8 min a seed in all); no hold violation reported; every routed crossing within its bound; the bitstream packs (`make full`, `pnr7`, `runs/pnr_grade7`) | met on the committed seed and seed 3: `dp_clk` 109.78 and 104.80 MHz (9.8 % and 4.8 %), every other clock with 45 % or more; no hold violation reported; the phase detector's captures meet setup and hold with the clock cells' assumed delays; every routed crossing within its bound; the bitstream packs. Seed 2 missed at 99.75 MHz and seed 4 was stopped unrouted at the 75-minute limit (known issue 2) (`make full`, `pnr7`, `runs/pnr_grade7`) |
| Timing, speed grade 8 | the same | met on all four seeds: `dp_clk` 119.50, 123.40, 123.87, 123.99 MHz, every other clock with 42 % or more; no hold violation reported; every routed crossing within its bound; the bitstream packs (`make full`, `pnr`, `runs/pnr_grade8`) | met on all four seeds: `dp_clk` 119.12, 113.21, 117.29, 119.89 MHz, every other clock with 60 % or more; no hold violation reported; every routed crossing within its bound; the bitstream packs (`make full`, `pnr`, `runs/pnr_grade8`) |
| Every failing `dp_clk` endpoint | none | none on any seed of either grade; least slack 0.952 ns at grade 7 (seed 4) and 1.632 ns at grade 8 (seed 1) (`flow/endpoints.py` in `make pnr`) | none on the six seeds that met; three on grade 7 seed 2 (-0.025 ns, the router's commit engine); least slack 0.89 ns on the committed grade 7 seed and 1.17 ns at grade 8 (seed 2) (`flow/endpoints.py` in `make pnr`) |
| Units out of context | a third over each clock at grade 7 | every unit at both grades on seed 1, and the router (133.08 MHz) and the receive link (153.12 MHz on `adc_clk`) on seed 3; the router on seed 1 at 133.16 MHz, with 0.01 ns in hand (`make ooc`, `runs/ooc_grade7`) | every unit at grade 8; at grade 7 every unit but the router with its counters (120.55 MHz against 133, known issue 1); the receive link's `adc_clk` at 150.44 MHz (`make ooc`, `runs/ooc_grade7`) |
| Resources | the device | 36,001 logic cells (43 %), 21,025 LUT4 and 5,303 CCU2C (31,631 LUT4 with each CCU2C as two), 31,812 flip-flops, 124 of 208 DP16KD, 117 of 156 MULT18X18D, 38 I/O, 8 DCCA (7 clocks and the datapath reset), 1 PLL, 3 CLKDIVF, 1 ECLKBRIDGECS | 35,534 logic cells (42 %), 20,572 LUT4 and 5,299 CCU2C (31,170 LUT4 with each CCU2C as two), 31,552 flip-flops, 124 of 208 DP16KD, 117 of 156 MULT18X18D, 38 I/O, 7 global clocks, 1 PLL, 3 CLKDIVF, 1 ECLKBRIDGECS |
| Line coverage of the RTL by the short-frame cases | 90 % | 96.9 % (`make full`, `coverage`) | 96.8 % (`make full`, `coverage`) |
| Smoke test on the synthesized netlist | passes | `tone_noise` passes, 969 checks (`make full`, `netlist-smoke`) | `tone_noise` passes, 969 checks (`make full`, `netlist-smoke`) |
| Four-state run | no unknown control output after reset | 221,805 checks (`make fourstate`) and 671,547 checks (`make fourstate-long` in `make full`), no unknown value; every planted unknown reported | no unknown value through and after every reset including two losses of PLL lock (221,805 checks over 557.4 us, `make fourstate` in `.ci/run`), nor with the ADC link resets, a stopped ADC clock and both links trained and joined again after each loss of lock (671,547 checks over 1,685.0 us, `make fourstate-long` in `make full`); every planted unknown reported |
| Planted faults | each caught | 5 rows drawn by `flow/mutation.py` (one in the constraints, one in the parity logic), all 5 caught (`.ci/run`) | 4 rows drawn by `flow/mutation.py` (one in the constraints), all 4 caught (`.ci/run`) |
| CI | about 20 minutes | 10 min 48 s with an empty HOME, exit 0 (`.ci/run` on a clean clone of commit 4f154b1) | 10 min 10 s with an empty HOME, exit 0 (`.ci/run` on a clean clone of commit 07960f5) |

Cell counts of the top-level units after synthesis (`build/synth/units.txt`,
`make full` at commit 4f154b1), against the plan's LUT figures. The LUT column
counts each CCU2C as two LUT4, as the plan's figures do:

| Unit | LUT4 with carry | LUT4 | CCU2C | Flip-flops | DP16KD | MULT18X18D | Plan LUTs |
| --- | --- | --- | --- | --- | --- | --- | --- |
| receive links with deskew (`g_rx`) and coarse delay | 7,648 + 356 | 5,996 + 252 | 826 + 52 | 6,229 + 433 | 0 + 4 | 0 | 2,600 |
| filter bank (`u_pfb`, four lanes) | 2,834 | 994 | 920 | 3,124 | 32 | 64 | 11,200 |
| subband FFT (`u_fft`, four lanes) | 7,129 | 3,881 | 1,624 | 8,212 | 8 | 24 | 8,800 |
| corner turn and weights | 80 + 3,791 | 48 + 2,767 | 16 + 512 | 480 + 3,545 | 4 + 12 | 12 | 3,600 |
| spatial FFT and requantizer | 2,128 + 302 | 1,028 + 142 | 550 + 80 | 2,167 + 132 | 0 | 9 + 8 | 5,200 |
| router and reorder buffer, without its counters | 3,018 | 2,822 | 98 | 2,905 | 57 | 0 | 7,200 |
| router counters (`u_router.u_counters`) | 293 | 137 | 78 | 937 | 5 | 0 | bar: under 303 LUT4, at most 5 DP16KD, no MULT18X18D (the plan's router row would allow 720 LUTs and 6 RAMs) |
| framers and transmit links | 588 + 357 + 57 | 552 + 309 + 39 | 18 + 24 + 9 | 958 + 247 + 53 | 2 | 0 | 3,600 |
| registers, timebase, monitors, resets, SPI | 772 + 1,691 + 164 + 166 + 4 | 616 + 1,077 + 104 + 100 + 4 | 78 + 307 + 30 + 33 + 0 | 1,005 + 912 + 98 + 81 + 113 | 0 | 0 | 3,000 |
| top level and unattributed | 253 | 157 | 48 | 165 | 0 | 0 | |
| total | 31,631 | 21,025 | 5,303 | 31,812 | 124 | 117 | 45,200 |

The unit script assigns cells by their synthesized names, so a few hundred cells move between the register file, the timebase and the framers from one netlist to the next. At release 3.0 (commit 0234bfc) the counters took 283 LUT4 and 933 flip-flops, the receive links 7,473 + 356, and the whole design 31,170 LUT4 and 31,552 flip-flops. At release 2.0 (commit 1a72af8) the router took 3,028 LUT4 counted the same
way, 2,913 flip-flops and 57 DP16KD, the receive links 6,244 and 5,717, and
the whole design 29,461 LUT4, 30,071 flip-flops and 119 DP16KD.

## Known issues

Each item stays here until a run shows it fixed.

1. **Thin margins out of context.** In `make ooc` at commit 4f154b1 every
   unit meets its target at both grades, but the router makes 133.16 MHz at
   grade 7 on seed 1 and 133.08 on seed 3, with 0.01 ns in hand, and misses on
   seed 2 (115.27 MHz at commit 29adac0), where the placer puts the schedule
   table's block RAM 4 ns of routing from its read address. Reading the table
   a cycle ahead behind its own register met all four seeds alone (133.30 to
   136.69 MHz) but became the worst path of the whole device at grade 7 and
   was taken back (`runs/ooc_router`). The receive link meets on seeds 1 to 4
   with 0.08 ns in hand at the least (`runs/ooc_rx_link`).
2. **Closure rests on the floorplan and on a reset on a global network.**
   Grade 7 meets on all four seeds (110.52 to 112.04 MHz) and grade 8 too, but
   only with the datapath reset on a global network, ten router RAMs in the
   router region and a region for the spatial FFT. Without the reset global,
   two of four grade 7 seeds stalled in router1 on the same netlist, and a
   one-line RTL change has moved a seed by 17 MHz before (`runs/floorplan`).
   nextpnr takes the global network's delay as zero, for the reset as for the
   clocks, so the reset's release is timed without the global's own delay
   (clock and reset plan). The weight lanes and receive links still have no
   region; the weight lanes' port B and the output link's write-open logic
   are the worst paths of most seeds.
3. **Hold is checked by nextpnr with limits.** nextpnr-ecp5 reports hold
   violations and fails the run (`runs/hold_probe`), but it does not analyse
   hold between clocks it takes as unrelated or between the two edges of one
   clock, and it times a clock derived through fabric logic wrongly, so
   `flow/pnr.py` refuses such a design. The phase detector's two captures
   are checked for setup and hold by `flow/detector.py`, but the delays of
   ECLKBRIDGECS, ECLKSYNCB and CLKDIVF are assumed figures (0 to 1.0 ns each)
   and the DCCA is taken as 0 ns, because neither nextpnr nor the prjtrellis
   database has them. With them at their largest the `tx_link_clk` capture
   keeps 0.52 to 0.55 ns of setup slack on the grade 7 seeds, and a DCCA of
   more than that would fail it.
   `spi_cs_n` clocks one flop straight from its pin on fabric routing.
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
   fails differently). At delays of 0 and 35 ns the arrival is within one
   cycle of the read point, where the alarm is raised and the lag is not
   defined, and since deskew they read one sample less (2 and 3 against 3
   and 4). With 375 ps of jitter the cut-eye case measures pair 5 at 76 taps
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
    that had entered the bridge is dropped in `tb/unit/dbfn_regs` only, and
    the model refuses a control soft reset while writes wait. The bridge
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
    control domain, because a live datapath answers every read within about 10
    cycles. The reader's refusal value is checked at the pins only for reads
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
19. **A period length flipped to 0 does not read as empty at `SAMPLES = 64`.**
    With bit 2 of the counters' `length_delay` flipped as a period begins at
    `COUNT_BLOCKS` 4, the period lasts 2,048 rounds and its record gives 0
    blocks, as the specification's upset table says. The table also says that
    2,048 full-scale packets read 0 in all three fields at `SAMPLES = 64`, but
    word 1 of every entry reads `0x00200000`, which is one packet and no
    clipped samples. The clip count and the packet count share one carry
    chain, so the clip count's carry out of its 17 bits lands in the packet
    count (2,049 packets, read as 1). The counters unit testbench keeps the
    check as a known miss that must fail with exactly those reads
    (`make unit` at commit 05342d3, `run_64_zero.log`), and it passes at `SAMPLES = 16`, where the clip
    count does not wrap. The record check of the upset table still rejects
    the period, since its record gives 0 blocks against a `COUNT_BLOCKS` of
    4.
20. **The square table's parity sees only what `|I|` reads.** Port B
    (`|Q|`) is not checked, to keep the counters under their bar, so a flip
    in a word that only `|Q|` reads is not seen (`counters_parity` plants one
    and checks that the power changes with no mark), and two flips in one
    word pass the check (`tb/unit/dbfn_router_counters`, DR-68). The counts
    are not corrected; a marked period is not to be trusted, and the remedy
    is a configuration of the device.
21. **Interrupt bits lost at a datapath reset.** When `dp_rst` rises in
    cycle `t`, a close made from `t - 3` to `t + 1` and a parity failure seen
    from `t - 3` to `t` do not set `IRQ_STATUS` bits 7 and 8, because the
    register file's event registers sit on the datapath reset. The record,
    `COUNT_PERIOD` and bit 18 are kept. The `dbfn_regs` unit testbench checks
    the window for bit 8; for bit 7 it was read from the RTL and tried once
    in a copy of that testbench, and no committed test runs it.
22. **Upsets that only a reset or a rewrite clears** (found by reading the
    RTL for the upset account in the specification, not run): a flip of a
    clock monitor's `steady` or `lost` once its run count has saturated keeps
    that ADC link out until a board reset or loss of lock; a stuck
    `commit_busy` or switching state refuses every commit until a datapath
    reset; a flip in the register bridge's handshake hangs it until a
    datapath or control soft reset; a flip of the SPI write toggle repeats
    the last write; the grid position and `seconds_upcoming` keep a flip until
    a datapath reset or a `SECONDS` write; a deskew tap counter and its
    DELAYF agree again only at a board reset. The interface gives the
    payload computer's checks and steps for each.
