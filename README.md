# embrun-dbfn

embrun-dbfn is a digital beamforming channelizer for a 16-element satellite
payload, written in SystemVerilog for an LFE5U-85F in CABGA554. Two ADC boards
send eight elements each of 8-bit I/Q at 25 MS/s over LVDS. Each element gets a
coarse delay of 0 to 255 samples and passes through an eight-tap, 64-subband
critically sampled polyphase filter bank. A per-element, per-subband complex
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
| `tb/` | ECP5 primitive models (`tb/primitives`), cell models for netlist simulation (`tb/netlist`), the top-level testbench (`tb/top`) and unit testbenches (`tb/unit`) |
| `constraints/` | pin, I/O standard and clock constraints, one file per interface |
| `flow/` | synthesis, place-and-route, pin and planted-fault scripts |
| `doc/` | specification, interface, design review, pin and bank plan, clock and reset plan, floorplan, verification |
| `tests/` | pytest suites (`tests/model`, `tests/flow`, `tests/test_top.py`) and the case definitions (`tests/cases`) |
| `runs/` | records of the runs that decided something, with report excerpts |

## Build and test

The one test command is

    make test

which `.ci/run` calls after installing whatever is missing. It lints the RTL
with Verilator and Yosys (`read_slang`), runs the model tests, the 18 unit
testbenches and the top-level testbench at the short-frame build
(`SAMPLES = 16`) against the model, synthesizes the whole product
(`SAMPLES = 64`) with `synth_ecp5`, checks the pin plan against the package
database, packs the design with nextpnr-ecp5, and checks that each planted
fault of `flow/mutations.tsv` is caught. It takes about 7 minutes on this
machine. It skips one model test, the isolation run over all 64 subband
centres at product length, which `python3 -m pytest -m full tests/model`
runs (about a minute), and the three expected failures of known issue 6.

Full-size runs are outside continuous integration:

| Target | What it does |
| --- | --- |
| `make pnr` | place and route on speed grade 8, committed seed 1 and seeds 2 to 4 side by side, bitstream of seed 1, record in `runs/pnr_grade8` (`SPEED=7` for grade 7) |
| `make full-tb` | top-level testbench at `SAMPLES = 64` on every case |
| `make coverage` | line coverage of the RTL by the short-frame cases |
| `make netlist-smoke` | top-level testbench on the synthesized short-frame netlist (about 20 minutes) |
| `make full` | every run above, grade 7, the edge-clock probes and the model's isolation figures, each run even when another fails |

The tools are Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11, Verilator 5.046
and Icarus Verilog 13, Python 3 with NumPy and pytest. `build/` holds every
generated file and is never committed.

## Status

Figures name the commit and make target that made them. Commits are those of
this repository's main branch.

| Item | Target | Result | Run |
| --- | --- | --- | --- |
| Packets against the model, short frames | every packet of both links | all 11 cases match bit for bit (tone and noise, full schedule, both isolation cases, PPS-timed change, PPS faults, partial change, stopped ADC clock, short dropout, board resets, injected errors), and a planted mismatch is caught | `make tb`, commit 6a1c5ac |
| Packets against the model, product size | every packet of both links | the same 11 cases match bit for bit, including 256 slices on both links | `make full-tb`, commit 6a1c5ac |
| Isolation in the model | non-adjacent 50 dB, adjacent 40 dB, other beams 30 dB | 67.45, 71.68, 70.76 dB (worst of four tones, 16 blocks, `SAMPLES = 64`) | `python3 -m model.isolation --samples 64 --blocks 16`, commit 996ca3a |
| Isolation in the RTL, from the packets at the pins | the same | 72.43, 74.02, 72.03 dB at `SAMPLES = 64`; 71.93, 73.09, 72.32 dB at 16 | `make full-tb` and `make tb`, commit 6a1c5ac |
| Tone landing | predicted beam and subband | met in the model (8 tones) and in the RTL (tone cases) | `tests/model/test_landing.py`, `make tb` |
| Latency, slot 127 at the largest coarse delay | below 500 us, the same after every reset | 346.76 us; every packet leaves at the same offset from its slot's grid cycle, on every CLKDIVF start seed; the same after board resets (`tests/cases/reset_pairing.json`) | `make full-tb`, commit 6a1c5ac (P measured 173.88 us) |
| Timing, speed grade 8 | every clock met on the committed seed and at least one of three others | met on all four seeds: `dp_clk` 114.16, 112.61, 112.65, 102.07 MHz, every other clock with 60 % or more to spare; every routed crossing within one destination period; the bitstream packs | `make pnr`, commits 82428ef and 2a78753, `runs/pnr_grade8` |
| Timing, speed grade 7 | the same, for release two | met on seeds 1 and 3 (`dp_clk` 102.73 and 100.42 MHz, every other clock with 10 % or more to spare); seed 2 misses at 99.35 MHz and seed 4 at 89.13 MHz | `make pnr SPEED=7`, commit 82428ef, `runs/pnr_grade7` |
| Resources | the device | 27,457 logic cells (33 %), 119 of 208 DP16KD, 117 of 156 MULT18X18D, 38 I/O, 7 global clocks, 1 PLL, 3 CLKDIVF, 1 ECLKBRIDGECS | `make pnr`, commit 82428ef |
| Line coverage of the RTL by the short-frame cases | 90 % | 93.0 % | `make coverage`, commit 82428ef, `runs/coverage` |
| Smoke test on the synthesized netlist | passes | `tone_noise` passes, 903 checks, as on the RTL | `make netlist-smoke`, RTL of commit 82428ef, `runs/netlist_smoke` |
| Planted faults | each caught | 4 rows drawn by `flow/mutation.py` (one in the constraints), all 4 caught | `make mutation`, commit 6c46e8c |
| CI | about 20 minutes | 6 min 47 s with an empty HOME, exit 0 | `.ci/run` on a clean clone of commit 6c46e8c |


## Known issues

Each item stays here until a run shows it fixed.

1. **Speed grade 7 has under 3 % margin on `dp_clk`.** The grade 8 design
   meets grade 7 on the committed seed and seed 3 but misses on seed 4
   (`runs/pnr_grade7`). The worst grade 8 path is the table-bus address
   decode of the weight lanes (`runs/pnr_grade8`), which can be registered.
   Release two has not been prepared beyond this run.
2. **Hold is not checked.** nextpnr-ecp5 0.11 reports no hold analysis, so the
   release rule "hold too" has no run behind it.
3. **Release run not made:** the four-state Icarus run of the top level
   (Icarus 13 cannot read the unpacked-array coefficient table of
   `rtl/dbfn_pfb_coeffs.svh`); the unit testbenches of the weight lanes and
   the back chain do run under Icarus.
4. **An output-link reset loses two or three slots, depending on the
   transmit divider's start phase.** Both links resume at the same pin time,
   but which slot is the first one sent again depends on whether the phase
   check needed a slip, so no model can predict it and the case is not
   built. The fix is to resume the link at a fixed slot or block boundary. A
   datapath soft reset alone and a control reset alone in mid-traffic are not
   run at the pins either (board resets are, in `tests/cases/reset_pairing.json`),
   and are covered at unit level only (`tb/unit/dbfn_spi_slave`, `dbfn_regs`,
   `dbfn_weight`, `dbfn_front_chain`).
5. **Three dividers instead of four.** nextpnr cannot give each output link
   its own CLKDIVF beside its side's ADC link (`runs/eclk_reach`), so both
   links share one bridged edge clock and one divider. A soft reset of either
   output link pauses both for about 3 us.
6. **Receive lag undefined at the window edge.** Within 3 ns of the read
   point's window edge the lag is not defined and the model refuses the case.
   `tests/model/test_latency.py::test_receive_lag_defined_for_every_read_point`
   asks for delays of 0, 10 and 20 ns at every read point and is an expected
   failure (`xfail`, strict) at read points 0, 2 and 3.
7. **ADC links join about 85 us after a board reset**, after 64 steady
   monitor windows, so the first blocks after a reset carry both zero flags.
8. **Budget lines over:** the reorder buffer uses 52 EBR in 8192 x 2 mode
   where the plan had 64 in 512 x 36 (the plan's figure does not fit the
   router's 66), the four weight lanes take about 3,700 logic cells against
   3,600 for corner turn and weights, and the subband FFT about 2,230 a lane
   against 2,200. The requantizer's 8 multipliers are outside the plan's unit
   table (117 in all, inside its 112 to 124).
9. **SPI read path** is 298 ns in simulation against a 425 ns limit; the
   plan's estimate was 260 ns.
10. **Static placer crash** on a netlist with two ECLKBRIDGECS bound to one bel
    (`runs/pnr_grade8_first/static_placer_crash.txt`); the design now has one.
    Router1 can stall in its last rip-up passes on a congested seed.
11. **Isolation is judged on tones at subband and beam centres**, as the
    specification sets it. A flat or rectangular prototype also passes those
    figures (both have nulls at the other centres), so the model tests also
    check off-centre tones, which only the model runs.
12. **A simulation race in the transmit clock path.** The same RTL and case
    can give a pipeline one cycle longer and the opposite divider slip under a
    different testbench wrapper, which points to events of the transmit clock
    and `dp_clk` in one time step of the primitive models. The committed
    testbench gives the same pin time on every packet and every divider seed.
13. **A lasting uncorrectable entry is counted at every scrub visit**, and
    the scrubber's phase is not known to the model, so
    `tests/cases/ecc_inject.json` checks the uncorrectable count of
    `ECC_COUNTS` as a range (the lowest bit masked), not exactly.
