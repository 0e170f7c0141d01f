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
| `tb/` | ECP5 primitive models (`tb/primitives`), cell models for netlist simulation (`tb/netlist`), the top-level testbench (`tb/top`), the four-state run (`tb/fourstate`) and unit testbenches (`tb/unit`) |
| `constraints/` | pin, I/O standard and clock constraints, one file per interface |
| `flow/` | synthesis, place-and-route, out-of-context, pin, unit-usage and planted-fault scripts |
| `doc/` | specification, interface, design review, pin and bank plan, clock and reset plan, I/O timing budgets, floorplan, verification |
| `tests/` | pytest suites (`tests/model`, `tests/flow`, `tests/test_top.py`) and the case definitions (`tests/cases`) |
| `runs/` | records of the runs that decided something, with report excerpts |

## Build and test

The one test command is

    make test

which `.ci/run` calls after installing whatever is missing. It lints the RTL
with Verilator and Yosys (`read_slang`), runs the model and flow tests, the 19
unit testbenches, the top-level testbench on all 27 cases at the short-frame
build (`SAMPLES = 16`) against the model (the three output-link reset cases at
two transmit divider seeds), the short four-state run under Icarus 13,
synthesizes the whole product (`SAMPLES = 64`) with `synth_ecp5`, checks the
pin plan against the package database, packs the design with nextpnr-ecp5,
and checks that each planted fault of `flow/mutations.tsv` is caught. It took
16 min 7 s at commit 31ab7f8. The four-state run has since grown from about
1 min 40 s to about 4 min 9 s on this machine, so about 18 to 19 minutes are
expected, but the whole target has not been timed again. It skips one model
test, the isolation run over all 64 subband centres at product length, which
`python3 -m pytest -m full tests/model` runs, and it counts the three strict
expected failures of known issue 6 and the three expected failures of the receive-link unit testbench
(known issue 7) as expected.

Full-size runs are outside continuous integration:

| Target | What it does |
| --- | --- |
| `make pnr` | place and route on speed grade 8, committed seed 1 and seeds 2 to 4 side by side, hold and routed crossing bounds of every seed, bitstream of seed 1, record in `runs/pnr_grade8` (`SPEED=7` for grade 7) |
| `make full-tb` | top-level testbench at `SAMPLES = 64` on every case, with the isolation figures and the payload, wire and ADC rates from the pins |
| `make coverage` | line coverage of the RTL by the short-frame cases |
| `make netlist-smoke` | top-level testbench on the synthesized short-frame netlist |
| `make ooc` | each top-level unit alone, out of context, at grades 8 and 7 against a third over each clock (150 MHz for `adc_clk` and `tx_link_clk`), table in `build/ooc/summary.txt`, fails on a grade 7 miss (`runs/ooc_grade7`, `runs/ooc_link_clocks`) |
| `make fourstate` | short four-state run of the top level under Icarus 13, after a run with planted unknowns that must fail (also in `make test`) |
| `make fourstate-long` | the same with both ADC links trained and joined, the ADC link resets, a stopped ADC clock and a board reset in data traffic |
| `make full` | every run above, grade 7, the edge-clock probes and the model's isolation figures, each run even when another fails |

The tools are Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11, Verilator 5.046
and Icarus Verilog 13, Python 3 with NumPy and pytest. `build/` holds every
generated file and is never committed.

## Status

Release 1.0, the complete grade 8 product, was made from commit d77bea0: its
full-size runs come from `make full` on a clean clone of that commit, and its
short-frame runs from `make test` at the same commit. Later commits add
documents, run records, the tests of `tests/cases/deskew_offset_range.json`
and `tb/unit/dbfn_delayf`, the top-level deskew cases `deskew_override`,
`deskew_requests` and `deskew_board_reset` with the model's support for them,
and one RTL change: each deskew alarm now sets `IRQ_STATUS` bit 6 on its own
rise (design review row DR-23). The release figures below were not run again
after it, except where a row names a later commit.Commit 3ba3890 changes the register bridge, so that a write made during a
datapath reset waits until the tables are cleared and then lands. Commits are
those of this repository's main branch. `make full` exits non-zero only
because grade 7 misses (known issue 1).

| Item | Target | Result | Run |
| --- | --- | --- | --- |
| Packets against the model, short frames | every packet of both links | all 23 cases match bit for bit, the three output-link reset cases at two transmit divider seeds (one needing a divider slip, one not), and a planted mismatch and a planted rate shortfall are caught | `make test`, commit d77bea0 (`deskew_offset_range` at a later commit) |
| Packets against the model, product size | every packet of both links | the same 23 cases match bit for bit, including 256 slices on both links | `make full`, commit d77bea0 |
| Rates at the pins, 256 slices | 2.4 Gb/s of samples on 3.2 Gb/s of wire, 6.4 Gb/s of ADC input | 2.4000, 3.2000 and 6.4000 Gb/s (`full_schedule`) | `make full`, commit d77bea0 |
| Isolation in the model | non-adjacent 50 dB, adjacent 40 dB, other beams 30 dB | 67.45, 71.68, 70.76 dB (worst of four tones, 16 blocks, `SAMPLES = 64`) | `make full` (`isolation`), commit d77bea0 |
| Isolation in the RTL, from the packets at the pins | the same | 72.54, 74.53, 72.46 dB at `SAMPLES = 64`; 71.80, 73.82, 72.32 dB at 16 | `make full` and `make test`, commit d77bea0 |
| Tone landing | predicted beam and subband | met in the model (8 tones) and in the RTL (tone cases) | `tests/model/test_landing.py`, `make test` |
| Latency, slot 127 at the largest coarse delay | below 500 us, the same after every reset | 346.76 us (`P` = 173.8775 us measured on every packet); every packet of every case leaves at the same offset from its slot's grid cycle, after board, datapath, ADC link and output-link resets and on both divider phases | `make full`, commit d77bea0 |
| Per-pair deskew | leads of 400 to 2,775 ps per pair covered, an alarm and the link kept out beyond it | leads spread across the range on every pair with drift, a retrain in mid-traffic, tracking of a 16-tap drift and a lead outside the range (alarm, link out and flagged) match the model at both sizes; unit tests of the review rows DR-16 to DR-30 pass but for one cut-eye width (known issue 7); offsets written over SPI with override, train requests with hold 0, during a link start and with the clock stopped, a clock stop in the data sweep, and a board reset after the taps have moved match at both sizes | `make full` and `make test`, commit d77bea0; `deskew_override`, `deskew_requests` and `deskew_board_reset` at commit 05c0373 (verification document, section on offsets written over SPI) |
| Each domain reset alone in mid-traffic | the specification's behaviour, other domains untouched | control, datapath, ADC link 0 and 1, output link 0 and 1, both output links and SPI: each matches the model, with an access right after the reset | `make test` and `make full`, commit d77bea0 |
| Datapath resets with other requests | the specification's behaviour | datapath resets at three SPI phases (one moving the new origin by a reference edge), with the control bit in the same write or in the hold, with output-link, both-links and ADC requests in the hold, shadow writes arriving in the last cycles of the hold, in its first cycle after and while the tables are cleared, and a second both-links reset while both links are silent: each matches the model at both sizes, with every new origin and the clock pairs checked at the pins | `python3 -m pytest tests/test_top.py`, with and without `-m full`, commit 3ba3890 |
| Timing, speed grade 8 | every clock and hold met on the committed seed and at least one of three others | met on all four seeds: `dp_clk` 100.80, 104.07, 107.56, 103.03 MHz, every other clock with 30 % or more to spare; no hold violation reported (the hold probe shows the check runs); every routed crossing within its bound; the bitstream packs | `make full` (`pnr`), commit d77bea0, `runs/pnr_grade8` |
| Timing, speed grade 7 | the same, for release two | missed: `dp_clk` 89.48, 95.92, 91.31, 93.84 MHz | `make full` (`pnr7`), commit d77bea0, `runs/pnr_grade7` |
| Resources | the device | 33,063 logic cells (40 %), 19,419 LUT4, 29,675 flip-flops, 119 of 208 DP16KD, 117 of 156 MULT18X18D, 38 I/O, 7 global clocks, 1 PLL, 3 CLKDIVF, 1 ECLKBRIDGECS | `make full`, commit d77bea0 |
| Line coverage of the RTL by the short-frame cases | 90 % | 95.0 % | `make full` (`coverage`), commit d77bea0, `runs/coverage` |
| Smoke test on the synthesized netlist | passes | `tone_noise` passes, 969 checks, as on the RTL | `make full` (`netlist-smoke`), commit d77bea0, `runs/netlist_smoke` |
| Four-state run | no unknown control output after reset | no unknown value through and after the board, output-link, both-links, control, SPI, datapath and loss-of-lock resets, with PPS edges and data packets (221,805 checks over 557.4 us), nor with the ADC link resets, a stopped ADC clock and joined links added (462,805 checks over 1,161.2 us); every planted unknown reported | `make fourstate` (in `make test`) and `make fourstate-long` (in `make full`), commit 492393d |
| Planted faults | each caught | 4 rows drawn by `flow/mutation.py` (one in the constraints), all 4 caught | `make test`, commit d77bea0 |
| CI | about 20 minutes | 16 min 7 s with an empty HOME, exit 0 | `.ci/run` on a clean clone of commit 31ab7f8 |

Cell counts of the top-level units after synthesis (`build/synth/units.txt`,
`make full` at commit d77bea0), against the plan's LUT figures:

| Unit | LUT4 | Flip-flops | DP16KD | MULT18X18D | Plan LUTs |
| --- | --- | --- | --- | --- | --- |
| receive links with deskew (`g_rx`) and coarse delay | 4,513 + 285 | 4,991 + 581 | 0 + 4 | 0 | 2,600 |
| filter bank (`u_pfb`, four lanes) | 772 | 4,017 | 32 | 64 | 11,200 |
| subband FFT (`u_fft`, four lanes) | 4,105 | 7,555 | 8 | 24 | 8,800 |
| corner turn and weights | 39 + 2,499 | 444 + 2,875 | 4 + 12 | 12 | 3,600 |
| spatial FFT and requantizer | 1,028 + 142 | 2,167 + 132 | 0 | 9 + 8 | 5,200 |
| router and reorder buffer | 2,923 | 3,038 | 57 | 0 | 7,200 |
| framers and transmit links | 494 + 410 + 44 | 984 + 273 + 54 | 2 | 0 | 3,600 |
| registers, timebase, monitors, resets, SPI | 417 + 949 + 112 + 99 + 4 | 862 + 848 + 122 + 79 + 113 | 0 | 0 | 3,000 |
| top level and unattributed | 584 | 540 | 0 | 0 | |

## Known issues

Each item stays here until a run shows it fixed.

1. **Speed grade 7 misses `dp_clk` on all four seeds** (89.48 to 95.92 MHz,
   `runs/pnr_grade7`). The first grade 7 run met on two seeds before the
   per-pair deskew added about 4,500 LUT4. Alone and out of context
   (`make ooc` at commit 6ed78b5, `runs/ooc_grade7`), three units miss 133 MHz on `dp_clk` at
   grade 7: the router (117.54 MHz) and the framers (128.70 MHz), where each
   EBR read has no register of its own and a read-write bypass LUT follows
   it, and the timebase (113.21 MHz), whose PPS window check is too deep.
   With a plain register after every router memory, its table and map
   write ports registered and both scrubbers' decodes made shallow, the
   router reaches 129.38, 136.18 and 135.35 MHz at grade 7 on seeds 1 to 3
   and 135.61 MHz at grade 8 (`make ooc`, router only, and nextpnr on
   seeds 2 and 3, commit 9dc1fd7, `runs/ooc_router`). It still misses
   133 MHz at grade 7 on seed 1, on the route from a table EBR output to its
   register, which awaits the floorplan.
   With the bypass removed and the window check kept a cycle ahead
   (`make ooc` at commit cccdaeb, `runs/ooc_transmit_control`), the framers
   reach 142.03 MHz. With every compare of an armed second registered, the
   control unit reaches 135.24 MHz (`python3 flow/ooc.py --units control` at
   commit fcbdb56, same record). The full device has not been placed again
   since.
2. **Thin `dp_clk` margin at grade 8**: 0.8 % on the committed seed
   (100.80 MHz). The worst paths start at a block-marker flop that synthesis
   shares between the four weight lanes and at a receive FIFO level feeding
   the join decision (`doc/floorplan.rst`). A copy of the marker flops in each
   lane and a registered FIFO level are the next steps.
3. **Hold is checked by nextpnr with limits.** nextpnr-ecp5 reports hold
   violations and fails the run (`runs/hold_probe`), but it does not analyse
   hold between clocks it takes as unrelated or between the two edges of one
   clock, and it times a clock derived through fabric logic wrongly, so
   `flow/pnr.py` refuses such a design. The phase detector's two captures
   are checked for setup and hold by `flow/detector.py`, but the delays of
   ECLKBRIDGECS, ECLKSYNCB, CLKDIVF and DCCA are assumed figures, because
   neither nextpnr nor the prjtrellis database has them.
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
   training runs at unit level only. A loss of PLL lock, which resets the taps
   as the board reset does, is not run at any level. The model does not place
   the tracking probes, which move the frame pair half its eye away for
   3.8 us in every 44.8 us, so a read of the frame pair's tap on a tracking
   link (`DESKEW_TAP[l][8]`, `DESKEW_STATUS` bits 30 to 24) passes only when
   it misses a probe. `deskew_spread`, `deskew_tracking` and
   `deskew_offset_range` hold seven such reads, which miss the probes at both
   sizes as the cases stand. An offset written while its link trains,
   override cleared on a link that joined by it, and an override join of a
   link whose data drifts are not modelled, and the outcome of the first is
   taken from the RTL only.
9. **Budget lines over:** the receive links with deskew take 4,513 LUT4
   against the plan's 2,600 for receive, deskew and coarse delay of both
   links (the deskew controller alone is 1,556 LUT4 a link,
   `runs/ooc_rx_deskew`). The reorder buffer uses 52 EBR in 8192 x 2 mode
   where the plan had 64 in 512 x 36 (the plan's figure does not fit the
   router's 66). The requantizer's 8 multipliers are outside the plan's unit
   table (117 in all, inside its 112 to 124).
10. **Limits of the datapath reset tests.** An ADC link request written
    during the datapath hold restarts the link start that the datapath reset
    has just begun, and both end in the same rejoin block at either size, so
    at the pins a lost request would look the same (`tb/unit/dbfn_tx_link`
    sees it taken once). Output link 1 alone in the hold is not run at the
    pins, and the model refuses a datapath soft reset with link bits in the
    same write. The testbench sends one word per SPI transaction, so no more
    than two writes wait at the pins, and the full queue (five waiting
    writes) runs in `tb/unit/dbfn_regs` only. A datapath soft reset written while writes still
    wait from an earlier one can drop a write without a flag, which is why
    the interface asks for 12 us between datapath resets. A read of the
    datapath before the tables are cleared returns the previous read's data.
    The bridge opens 5.14 us after the release, a figure measured on the RTL
    that must be measured again when the router's table clearing changes.
11. **Error injection limits.** The cases `ecc_inject` and `ecc_weight_read`
    put single and double errors into all three tables and match the model
    at both sizes. A table change after an injection (the commit that
    replaces a bad entry, and the copy of a zeroed weight or a bad schedule
    word into the shadow) and one flip in each half of a read-schedule word
    are not run at any level. A double error in the bank location of a slot
    runs in the model tests only. The model refuses two counting visits
    within 32 cycles of each other, because the specification leaves their
    order, and so `ECC_LAST`, free. The counting of a weight-lane event and a
    router event that meet in one cycle is therefore not tested.
12. **The four-state run in CI leaves out the ADC links.** `make fourstate`
    keeps both ADC links held and untrained, so its packets carry zero
    samples, and it does not run the ADC link soft resets, a stopped ADC
    clock or a board reset in data traffic. Those run in
    `make fourstate-long` (in `make full`), which would add about four and a
    half minutes to CI. Neither run makes two resets at once, a PPS relock or
    an error injection. Icarus 12 cannot elaborate the design, so `.ci/run`
    stops if the Icarus on the path is older than 13.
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
16. **`adc_clk` and `link_eclk` miss out of context at grade 7**
    (`runs/ooc_link_clocks`, commit eb7e082, seed 1). The receive unit reaches
    138.60 MHz on `adc_clk` against 150, because the deskew sweep sequencer and
    the receive core's frame aligner still have 7 LUT levels. The transmit
    unit's fabric phase detector reaches 264.34 MHz on `link_eclk` against 266
    after the transmit FIFO change moved its placement. `tx_link_clk` meets
    150 MHz (199.72).
