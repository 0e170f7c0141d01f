Design review
=============

The plan was reviewed against the requirements before design work began, and
again later by reading the plan alone (rows DR-1 to DR-15). Two later changes
of the architecture were reviewed the same way: the per-pair deskew of the ADC
links before its RTL was written (rows DR-16 to DR-30), and the reset and
transmit-clock changes after their first build (rows DR-31 to DR-36). The
speed grade 7 timing changes (the waived collision checks of the router
memories, the framer buffer, the coarse delay and the filter bank history, the
retimed router scrubbers and fetch, the timebase window and relock flags kept
a cycle ahead, the receive FIFO's empty flag from the Gray codes and the
registered deskew matches, eye results and alarm edges) were reviewed after
their RTL was written. That review found no fault that it could show with a
failing case, so it added no row. The later grade 7 changes were also
reviewed after their RTL: the router's second and third passes on its
scrubbers and commit engine, the registered armed-second compares of the
timebase, the weight lanes' own position and half registers, the receive
core's registered zero-frame record and the kept flops of the synthesis
script. Each was worked through against the logic it replaced, including a
SECONDS write or a PPS in the cycle of an arm, a refused arm followed by a
good one, a disarm and a commit while armed, the seconds wrap at 2**32 and a
flag write landing during a scrub visit. In every case the new logic gives the
outputs of the logic it replaced, cycle for cycle, and the one fault found is
in the netlist check (row DR-37). The router's power and overflow counters
were reviewed before their RTL was written, first as planned (rows RC-1 to
RC-5) and then as specified, with cases worked cycle by cycle through the
slot grid, the bank swap, the discards and the SPI reads at both sizes (rows
RC-6 to RC-12). Rows RC-13 to RC-16 come from the counters as built: one
change of the specification that the RTL needed, and three faults that the
unit testbench and the counter cases showed. Each fault below was shown with
a worked case. The table gives the case, its severity, the fix taken into the
specification, and the test or run that covers it. The status column says
whether that test exists and passes at the commit named in the README. A row
that is not built is also in the README's known issues.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - Each link's FIFO read phase was measured again after every reset and
       the grid phase came from the PPS. With link 1 half a cycle behind
       link 0, about one reset in eight put elements 8 to 15 one sample late,
       which raises beam 1 to 3.9 dB under beam 0 in subband 16 and moves the
       latency by 40 ns.
     - high
     - The grid phase comes from the PLL's feedback output in phase with the
       reference. Each link is read at its own ``RX_READ_POINT``, kept
       across resets, with an alarm within one cycle of the arrival.
     - ``tests/cases/reset_pairing.json``: board resets in mid-traffic with
       link 1's board delay changed between them, ``tests/cases/adc_clock_stop.json``
       and ``tests/cases/reset_datapath.json``
     - passes at ``SAMPLES`` 16 and 64
   * - DR-2
     - CLKDIVF starts on either edge, so after a link reset ``link_clk`` is
       0 or 5 ns from ``dp_clk`` and packets leave 5 to 15 ns early or late.
     - high
     - The CLKDIVF phase is checked against ``dp_clk`` after each edge-clock
       sequence and slipped by one edge-clock cycle when wrong, so the
       hand-over is at a fixed offset.
     - ``tb/unit/dbfn_tx_link``: twelve divider start seeds, both phases seen, same pin time;
       ``tests/cases/reset_out0.json``, ``reset_out1.json`` and ``reset_out_both.json``
       at two divider seeds, one needing a slip and one not
     - passes at unit level and at the pins, ``SAMPLES`` 16 and 64
   * - DR-3
     - A 100 MHz ADC clock toggle sampled by the 50 MHz control clock, which
       is frequency locked to it, is seen at one phase every time, so a
       healthy link reads as lost.
     - high
     - Each ADC clock is divided by 16 in its own domain, and its Gray count
       is compared per window with the expected step count.
     - ``tb/unit/dbfn_clock_monitor`` with the clocks exactly locked and with
       the clock stopped
     - passes
   * - DR-4
     - An undithered tone at the centre of subband 8 repeats its
       quantization error every 8 samples and puts subband 40 at -45.1 dBc,
       so the 50 dB figure would measure the ADC.
     - high
     - The test tone is quantized with triangular dither of one LSB and
       power is averaged over at least 16 blocks. The targets are unchanged.
     - ``python3 -m model.isolation`` and the isolation cases of ``tests/test_top.py``, judged from the packets at the pins
     - passes in the model and the RTL
   * - DR-5
     - Slot 0 of the first block of a new schedule is fetched while slot 127
       of the old block is on the wire, so it would read with the old
       addresses.
     - medium
     - The read tables switch when the fetch of the new block's slot 0
       begins, and header fields are latched with the fetch.
     - ``tests/cases/pps_change.json`` at ``SAMPLES`` 16 and 64
     - passes
   * - DR-6
     - After a lost clock, the coarse delay and the filter bank's seven frames
       of history carry zeros into blocks after the rejoin with no flag.
     - medium
     - The zero bit travels with each sample through the coarse delay, and a
       zeroed sample taints eight filter bank frames of its link. Every block
       holding a tainted frame carries the flag, in the model too.
     - ``tests/cases/adc_clock_stop.json``: link 1 stopped for 40 us with
       the delays at 255, ``LOST_FRAMES`` and ``STATUS`` read back
     - passes
   * - DR-7
     - With no GPS fix the grid never started, and a 200 ns noise pulse 0.4 s
       into a second advanced the seconds count.
     - medium
     - The grid starts a fixed count after reset. PPS edges are qualified by
       a window, missing ones replaced by the flywheel and spurious ones
       counted and ignored.
     - ``tb/unit/dbfn_timebase``, ``tests/model`` PPS tests, ``tests/cases/pps_faults.json``
     - passes
   * - DR-8
     - A reset released in step with ``spi_sclk``, which only runs during a
       transfer, swallows the first two edges of the next transfer.
     - medium
     - The SPI shift register and bit counter are held in reset while
       ``spi_cs_n`` is high and released when it falls.
     - ``tb/unit/dbfn_spi_slave``: an access at the first edge after each
       reset
     - passes
   * - DR-9
     - An uncorrectable write-map entry stops a slice being written, but its
       slot still sends two-block-old samples with a fresh header.
     - medium
     - A written flag per half, bank and slot, set by the slot's last sample.
       A slot without it is sent as a lost packet and counted.
     - ``tb/unit/dbfn_router`` and ``tests/cases/ecc_inject.json``: a
       double-bit error in a write-map entry through ``ECC_INJECT``
     - passes
   * - DR-10
     - The weight multiplier sits 6 to 10 cycles ahead of the buffer writer,
       so switching both on one grid cycle puts up to 48 slices one sample
       under the old weights.
     - low
     - A block marker travels with the data, and each unit switches when it
       arrives.
     - ``tests/cases/pps_faults.json``: a PPS-timed weight and schedule change
     - passes
   * - DR-11
     - The transmit edge-clock sequence runs from ``ctl_clk``, four edge-clock
       cycles a period, so repeating it after a wrong CLKDIVF phase always
       gives the same wrong phase and the link never comes up.
     - high
     - A wrong phase is corrected by slipping the divider one edge-clock
       cycle and checking again, which reaches the wanted phase from either
       start.
     - ``tb/unit/dbfn_tx_link`` from both start phases
     - passes
   * - DR-12
     - A forwarded-clock dropout of two 200 MHz cycles shifts every later
       word by four bits without starving the FIFO or showing in the monitor
       window, so all beams go wrong with good CRCs.
     - high
     - The frame pair is checked on every sample after alignment, and a
       mismatch is handled as a lost clock (zeroed, flagged, realigned,
       rejoined at a block boundary).
     - ``tb/unit/dbfn_rx_link`` (a 6-bit dropout) and ``tests/cases/adc_glitch.json``
       (4 bits lost at the pins), caught by the frame check, zeroed and rejoined at a block boundary
     - passes
   * - DR-13
     - A change armed for a second already reached stays pending for ever and
       locks out every later commit, since there was no cancel.
     - medium
     - An arm for a second already reached is refused with its own code, and
       ``DISARM`` withdraws an armed change until its block marker is issued.
       If both meet, the marker wins.
     - ``tb/unit/dbfn_timebase``: refusal codes 1 to 7, disarm before and in the marker cycle
     - passes
   * - DR-14
     - After a PPS outage longer than the window allows for, or a PPS step,
       every edge is outside the window and is ignored for good.
     - medium
     - After ``PPS_RELOCK`` missing seconds in a row the timebase requalifies
       on two edges while the flywheel runs, then steps and flags the step.
     - ``tb/unit/dbfn_timebase`` and ``tests/model`` with a 5 s outage and a stepped relock
     - passes
   * - DR-15
     - With one shadow copy, a schedule-only change after a switch activates
       the weights of two changes back.
     - medium
     - After each switch the active tables are copied into the shadow before
       it accepts writes, so unwritten entries keep their current values.
     - ``tests/cases/partial_change.json``: a full change with weights, then one schedule entry and no weight
     - passes
   * - DR-16
     - Frame training runs before the aligner confirms, so the link-start
       holdoff ends and the sequencer restarts the link mid-sweep, and in
       pattern training the aligner fails at the first edge of the frame
       sweep.
     - high
     - The controller drives a sweeping level that holds the aligner (no
       hunt, no leaving ALIGNED) and a training level that gates the restart
       on a missing alignment. A watchdog ends a pattern training after 6,000
       samples as failed.
     - ``tb/unit/dbfn_rx_link``: every case counts one edge-clock sequence at
       link start, and a pattern training on a held, aligned link ends
       trained
     - passes
   * - DR-17
     - A train request outside a held link has no defined outcome: with hold
       0 it corrupts a joined link, right after hold 1 it sweeps while still
       joined, and with the clock stopped the pulse is lost.
     - medium
     - A train write is taken only while hold is 1, reads as state 1 at once,
       and starts once the link has left and is aligned.
     - ``tb/unit/dbfn_rx_link``: train with hold 0 dropped, train issued
       during the link start; ``deskew_requests``: both links trained by a
       request inside their link start, a request with hold 0 on a joined
       link, and a request on a held link whose clock is stopped, each read
       back in ``DESKEW_STATUS``
     - passes, the top-level case at ``SAMPLES`` 16 and 64
   * - DR-18
     - The DELAYFs keep their taps across a board reset while the counters go
       back to 64, so a later sweep saturates and centres a pair 38 taps off
       with the frame word checking.
     - high
     - DEL_VALUE is 64, the tap counters and trained values are reset only by
       the board reset and PLL lock loss, and that reset holds LOADN low.
     - ``tb/unit/dbfn_rx_link``: every counter equals its DELAYF step count
       at every ADC clock cycle in every case, and a planted off-by-one is
       caught; ``deskew_board_reset``: pairs trained to taps 26 to 108, then
       a board reset, after which every counter reads 64 over SPI, every
       DELAYF and counter is at 64 in the testbench, and the next training
       centres every pair on its lead
     - passes, the top-level case at ``SAMPLES`` 16 and 64; with ``LOADN``
       never pulled low it fails, two pairs reading 38 and 43 taps off
   * - DR-19
     - A clock stop or link reset during a training leaves the state at 1 for
       ever, and the link never joins with no interrupt.
     - medium
     - A loss, an ADC domain reset or the watchdog ends a training as failed
       (state 3, unfinished pairs flagged, IRQ bit 6), with the kept offsets
       unchanged.
     - ``tb/unit/dbfn_rx_link``: a clock stop (with the clock monitor) and a
       link soft reset at data tap 40 of a pattern training each end in state
       3 with pairs 0x0FF flagged and an interrupt, the released link stays
       out with every offset 0, and a second training passes and joins;
       ``deskew_requests``: link 1's clock stops 15 us into the data sweep,
       the training ends in state 3 with 0x0FF and IRQ bit 6, the offsets are
       kept, and a training requested while the clock is stopped passes and
       joins
     - passes, the top-level case at ``SAMPLES`` 16 and 64; a link soft reset
       in the data sweep is tested at unit level only
   * - DR-20
     - A short glitch during frame training is taken as an eye edge, so the
       link fails for good or joins 16 taps off centre with nothing flagged.
     - high
     - A frame training needs exactly one run with a centre in range spanning
       40 taps or more and a 32-sample check at the chosen tap. Otherwise the
       link start reruns on its own, with the frame pair flagged and the
       interrupt raised.
     - ``tb/unit/dbfn_rx_link``: a 6-bit clock dropout at tap 60 of the frame
       sweep, the link retrains and joins one training later with the frame
       tap within 2 of its lead, at centres 64 and 100
     - passes at both centres (frame tap 100 at a 2,500 ps lead)
   * - DR-21
     - A cut eye is centred on a nominal 50-tap half width, which misplaces
       narrow eyes by up to 15 taps and leaves the width undefined.
     - medium
     - A cut eye is centred 50 taps from the middle of its crossing with the
       neighbouring bit's eye, and its width is twice the distance from the
       seen edge to the centre.
     - ``tb/unit/dbfn_rx_link``: edges jittered by up to 375 ps (W = 70),
       leads 600 to 2,775 ps train to lead/25 within 2 taps, widths within 4
       of 70
     - taps pass; one cut eye reads width 76 against 70 +- 4, fails
   * - DR-22
     - A 7-bit offset wraps for pairs more than 63 taps from the frame pair.
     - medium
     - The offset field is bits 23 to 16, 8 bits two's complement, in the
       register and the controller.
     - ``deskew_offset_range``: frame pair at 2,700 ps and pair 0 at 475 ps,
       ``DESKEW_TAP[0][0]`` bits 23 to 16 read against 0xA0 to 0xAF
     - passes at ``SAMPLES = 16`` (offset -89, every packet matches); the unit
       spread case trains offsets from -41 to +50
   * - DR-23
     - A data pair runs off the line while the frame pair is still inside, so
       its samples go bad with no alarm.
     - medium
     - Status bit 4 and IRQ bit 6 are raised when any wanted tap leaves 0 to
       127, and no MOVE is issued past an end.
     - ``tb/unit/dbfn_rx_link``: pair 2 at 2,775 ps and the link's lead
       ramped by 700 ps, the alarm rises with the frame at 81; pair 2 of a
       link that failed its training, joined by override and written past
       tap 0; ``deskew_override``: the same at the pins
     - passes; the interrupt of a link that had failed its training was
       missing, because the failure held the alarm high, and each alarm now
       interrupts on its own rise
   * - DR-24
     - The frame match gates the FIFO write, so a failing probe drops samples
       and can lose the link or move its lag.
     - high
     - From the first move out to three samples after the last move back, the
       check and the write gate leave out the bit on the probe's side of each
       of the frame word's transitions, so a failing probe keeps its samples
       and a dropout during it still drops the link.
     - ``tb/unit/dbfn_rx_link``: frame lead stepped 800 ps after joining,
       every sample matches and no zero appears; cases ``adc_glitch_probe``,
       ``adc_glitch_probe_short`` and ``adc_glitch_probe_late``: dropouts of
       10 and 5 ns inside probes are zeroed from the first sample not
       delivered whole
     - passes
   * - DR-25
     - Probe taps beyond the line are clamped in the DELAYF but not in the
       counter, and tracking then walks the link down 16 taps with no drift.
     - medium
     - Probe taps are clamped, and near a line end both probes go to the
       other side (near must pass, far must fail).
     - ``tb/unit/dbfn_rx_link``: frame at 400 ps for about 50 probe periods,
       the frame tap stays within 1 of 16 and the counters match the DELAYFs
     - passes
   * - DR-26
     - Drift of a data pair against the frame pair cannot be tracked, and a
       large frame-only move takes every data pair off centre unseen.
     - medium
     - Tracking follows the frame pair only, as the specification states.
       Status bit 5 and IRQ bit 6 warn when the frame tap has moved more than
       16 taps since the last pattern training.
     - ``tb/unit/dbfn_rx_link``: frame lead stepped 800 ps, bit 5 rises
     - passes; a 500 ps step is followed to within the 10-tap guard and does
       not reach 16
   * - DR-27
     - The probe period is unstated, so the testbench drift cannot show
       whether tracking works.
     - low
     - ``PROBE_SAMPLES`` is a build parameter (1,024 in the product, 128 in
       the unit testbench), and the drift used stays below 25 ps a period.
     - ``tb/unit/dbfn_rx_link``: 500 ps triangular drift, the frame tap stays
       within guard + 1 taps of its lead
     - passes (worst 11 taps)
   * - DR-28
     - Training time depends on the eye, so the model cannot place joins
       after a link start.
     - medium
     - The link-start training lasts exactly 1,800 samples, padded by a
       timer.
     - ``tb/unit/dbfn_rx_link``: every case measures 7,198 or 7,199
       ``adc_clk`` cycles and joins at the predicted block
     - passes
   * - DR-29
     - The ADC link soft reset acts at once, zeroing the link mid-block.
     - medium
     - The request is taken into ``dp_clk`` and the link leaves at the next
       block boundary, as for hold.
     - ``tb/unit/dbfn_rx_link``: link soft reset at two read points, zeros
       from the next block start
     - passes
   * - DR-30
     - DIRECTION and MOVE from one clock edge make the step direction depend
       on the simulator's event order.
     - low
     - DIRECTION is set a cycle before MOVE rises, MOVE is high one cycle,
       and the DELAYF model reads DIRECTION as it stood before the MOVE edge
       and counts any change within 1 ns as an error.
     - ``tb/unit/dbfn_rx_link``: no setup error, counters equal the DELAYF in
       every case; ``tb/unit/dbfn_delayf``: a walk from 64 to 127, 0 and back
       to 64 with reversals, the counter equal to the step count after every
       step
     - passes in Verilator and Icarus 13, and DIRECTION set with MOVE fails in
       both
   * - DR-31
     - A second both-links write late in the block that the first one
       silences started the clock sequence at once, because both links were
       already quiet, so the FIFOs were still shut at the next block start
       and both links lost a third block (32 packets a link at
       ``SAMPLES = 16``).
     - medium
     - The sequence is asked for only when the links' common quiet flag
       rises, which happens 17 cycles after the block start that mutes both,
       so the second write silences exactly one more block.
     - ``tb/unit/dbfn_tx_link``: a both-links write, then a second one 960 ns
       before the end of the silent block, at every ``+pll_late`` setting and
       both divider seeds; ``tests/cases/reset_out_both.json``: the same
       second write at the pins, at both divider seeds
     - passes at unit level and at the pins, ``SAMPLES`` 16 and 64 (blocks
       9 and 10 silent, block 11 sent); with the sequence asked for on the
       quiet level the case loses block 11 on both links at both seeds
   * - DR-32
     - A control soft reset cleared every soft-reset stretcher, so 0x21
       released ``dp_rst`` 80 ns after the write instead of 4 us, and a bit-5
       write after a datapath write cut its hold by 1 us, which moves the new
       grid origin.
     - medium
     - The control soft reset leaves the stretchers alone, and the
       specification and the clock and reset plan no longer list them.
     - ``tb/unit/dbfn_tx_link`` (``tb_dbfn_tx_reset``): 0x21, and bit 0 then
       bit 5 150 ``ctl_clk`` cycles later, each holding ``dp_rst`` 4 us;
       ``tests/cases/reset_datapath_requests.json``: 0x21, and bit 5 arriving
       during the hold of a datapath write, with the new grid origin checked
       at the pins
     - passes at unit level and at the pins, ``SAMPLES`` 16 and 64; with the
       stretchers cleared again the grid restarts 100 and 24 edges early
   * - DR-33
     - An output-link or ADC link request written within about 3.7 us of a
       datapath write was a 16-cycle level that ended before its
       synchronizer left ``dp_rst``, so it was lost, while one written later
       was taken.
     - medium
     - Link, ADC and both-links levels stand still while the datapath
       request is high, and a request written during the hold takes effect at
       block 0 of the new grid.
     - ``tb/unit/dbfn_tx_link`` (``tb_dbfn_tx_reset``): output link 0 with ADC
       link 1, and both output links, 150 cycles after a datapath write;
       ``tests/cases/reset_datapath_requests.json``: the same two writes
       arriving during the hold
     - passes at unit level and at the pins, ``SAMPLES`` 16 and 64; with the
       levels counting down during the hold, link 0 sends block 0 and no
       clock sequence runs
   * - DR-34
     - ``flow/pnr.py`` bounded the falling-edge capture of the ``dp_clk``
       toggle by a whole ``link_eclk`` period, so a 3.0 ns route passed while
       the device would accept the wrong divider phase and hand over 5 ns
       early. The divider clock net had no period.
     - medium
     - Opposite-edge crossings between PLL clocks get half the destination
       period, the detector captures add the routed clock arrivals from
       ``flow/clock_arrival.py`` (with the divider's insertion on the
       ``link_clk`` capture), and ``tx_link_clk`` has 10 ns.
     - ``tests/flow/test_detector.py``: a route over either capture's
       setup bound, or a capture that does not hold, fails; ``make pnr`` on
       the current RTL
     - flow tests pass; every crossing meets its bound on all four seeds of
       the release 1.0 grade 8 run (``runs/pnr_grade8``, 0.92 ns against
       2.5 ns and 0.85 ns against 4.6 ns on seed 1); the clock cells on one
       path only now enter with assumed delays (clock and reset plan,
       Crossings)
   * - DR-35
     - The detector's ``dp_clk`` toggle was held by ``dp_rst``, so every
       datapath soft reset lost the divider phase and stopped both clock
       pairs for 4 to 10 us, which no rule of the specification allows.
     - low
     - The toggle is reset by a ``dp_clk`` copy of the control reset, so the
       link clock stays up through a datapath reset.
     - ``tb/unit/dbfn_tx_link`` (``tb_dbfn_tx_reset``): clock pairs toggling,
       both links up and no clock sequence through four datapath resets; every
       top-level case with a datapath reset watches both clock pins from the
       write to the new origin
     - passes at unit level and at the pins, ``SAMPLES`` 16 and 64; with the
       toggle held by ``dp_rst`` again, ``reset_datapath`` finds both clock
       pairs still 0.78 us after the arrival, although every packet matches
   * - DR-36
     - The ADC soft reset had no rule for a write that meets the block
       boundary, and the crossings table lacked the ADC leave request and the
       phase result, both carried by two-flop synchronizers.
     - low
     - The ADC soft reset has the output-link arrival rule (7 cycles zeroes
       the block, 5 or fewer keeps it, 6 undefined), the interface has its
       row, and both crossings are in the table with one destination period.
     - ``tb/unit/dbfn_rx_link``: requests arriving 7 and 5 cycles before the
       read of block 10's first sample
     - passes at unit level (block 10 zeroed at 7, block 11 at 5)
   * - DR-37
     - ``flow/netlist_smoke.sh`` runs its own ``synth_ecp5`` without the two
       keep steps of ``flow/synth.tcl``, so the smoke test simulates a
       netlist other than the one that is placed and routed. At
       ``SAMPLES = 16`` the keep steps mark 1,144 flop cells of the RTL
       (every flop of the front and weight lanes and every flop driving a
       ``keep`` wire), and the netlist has 30,052 flops with them against
       28,621 without.
     - low
     - The smoke script synthesizes with ``flow/synth.tcl`` itself, which
       writes a Verilog netlist beside the JSON when asked.
     - ``tests/flow/test_netlist_smoke.py``: the smoke script against the
       steps of ``flow/synth.tcl``, with a copy that runs its own yosys and
       misses a step, which fails
     - passes; the smoke run on the kept netlist is in the README
   * - RC-1
     - At full scale (``I = Q = -2048``) a sample's power is ``2**23`` and a
       64-sample packet's exactly ``2**29``, which needs 30 bits, and a
       4,096-block period of such packets sums to ``2**41`` in a 41-bit field,
       which reads 0 for the most clipped carrier. A ``COUNT_BLOCKS`` lowered
       from 10,000 to 8,000 at block 9,000 ran the period through the
       counter's wrap.
     - high
     - Periods are at most 2,047 blocks. The power adds each packet's mean
       sample power, so 34 bits of power, 17 of clipped samples and 11 of
       packets hold the longest period. A ``COUNT_BLOCKS`` write takes effect
       at the next period.
     - ``tb/unit/dbfn_router_counters``: 2,047 blocks of full-scale packets,
       every field at its largest and none wrapped; ``counters_length``: a
       write mid-period, lower and higher, with each period's length in its
       record
     - passes at ``SAMPLES`` 16 and 64 (power ``2047 * 2**23``, clips
       ``2047 * SAMPLES``, 2,047 packets, nothing wrapped)
   * - RC-2
     - At ``SAMPLES = 64`` and ``COUNT_BLOCKS`` 8, a PPS-timed schedule switch
       one block after a close forced a swap, so the bank being read became
       active and was cleared, and the reread returned a one-block period.
     - medium
     - A read-side switch discards the running period. The closed bank and
       record stay, the block count restarts, and the next record gives the
       discarded blocks and the switch flag.
     - ``counters_switch``: a switch one block after a close with a burst read
       across it, the read passing its check and matching the model, and the
       next record's count and flag
     - passes at ``SAMPLES`` 16 and 64
   * - RC-3
     - A datapath reset cleared both banks and the period number, so a reader
       holding period ``n`` saw ``n`` again ``n`` periods later and accepted a
       mix of old entries, zeros and new ones. No record could show the
       reset, and a read within about 9 us of the reset returned the previous
       read's data.
     - medium
     - The bank select, closed record and period number are cleared only by
       the resets of every domain. A datapath reset discards the running
       period and sets the reset flag of the next record, and datapath reads
       during the reset are refused and flagged.
     - ``counters_reset``: a burst read of the closed bank across a datapath
       reset, refused words flagged, the reread matching the model, and the
       first record after the reset
     - passes at ``SAMPLES`` 16 and 64
   * - RC-4
     - Counted part by part with each CCU2C as two LUT4, three-word entries
       take about 290 LUT4 at best and about 350 as plain RTL maps, against a
       bar of under 303. LUT squarers take over 100 LUT4 each, and the
       utilisation script could not measure a module inside the router.
     - high
     - Two-word entries, no clearing pass, one accumulator shared by both
       links, the squares in three DP16KD, and a unit table row of its own
       for ``dbfn_router_counters``, with the count by part in the
       specification.
     - the ``dbfn_router_counters`` row of the unit table from ``make full``:
       under 303 LUT4, at most 5 DP16KD, no MULT18X18D
     - met: 283 LUT4 (127 LUT4 and 78 CCU2C), 933 flip-flops, 5 DP16KD,
       no MULT18X18D (``make full`` at commit 1e96063)
   * - RC-5
     - At ``SAMPLES = 16`` a read of all 256 three-word entries takes
       1.23 ms, 30 blocks, against 328 us for an eight-block period, so the
       period-number check never passes.
     - low
     - The reader reads only the entries that exist, one burst per link, and
       the interface derives the shortest period that holds a whole read
       (6 blocks at both sizes).
     - ``counters_swap`` at ``SAMPLES = 16`` reading every existing entry
       inside one period, and at 64 in the full-length run
     - passes at ``SAMPLES`` 16 and 64
   * - RC-6
     - A period took the bank not holding the last closed period. At
       ``SAMPLES = 64`` the period before closes 11 cycles after the new one
       begins, so the first period after a board reset (bank 0) is followed
       by a second one in bank 0 too. Its first round overwrites period 1
       from ``R(2047) + 137`` on, after period 1 has closed into bank 0 at
       ``R(2047) + 11``, while the payload computer reads it.
     - high
     - A period takes the bank that does not hold the last period to end
       without a discard, closed or still waiting for its close.
     - ``tb/unit/dbfn_router_counters`` at ``SAMPLES = 64`` with
       ``COUNT_BLOCKS`` 1, 2 and 2,047, an assertion that the closed bank is
       never written, and a datapath reset between a period's end and its
       close; ``counters_swap`` at 64
     - passes at ``SAMPLES`` 64 (the periods after the 2,047-block one
       with ``COUNT_BLOCKS`` 1 and 2, after a datapath reset two cycles before
       a close and after a switch discard, every closed bank read whole);
       ``counters_swap`` passes at 64
   * - RC-7
     - Each bank was one DP16KD in 512 x 36 mode with an entry in two words.
       That RAM has one write port, so the update of link 0's slot ``j``
       needs two write cycles while link 1's update of slot ``j`` lands one
       cycle later, three writes in two cycles at any size.
     - high
     - Word 0 of every entry of both banks is in one RAM and word 1 in the
       other, addressed by ``{bank, e}``, so an update writes both words in
       its cycle. An SPI read of an entry shares the read port and waits up
       to two cycles while an update reads. The count by part gains 12 LUT4
       for this and 13 for the discard count, 267 in all.
     - ``tb/unit/dbfn_router_counters``: data packets on both links in every
       slot, with an entry read presented in every cycle of a round and
       checked against the model
     - passes at ``SAMPLES`` 16 and 64 (entry reads presented from 8 cycles
       before an update write to 2 after it, every update checked in both
       RAMs)
   * - RC-8
     - Entries were forced to zero while ``COUNT_PERIOD`` reads 0, which it
       does again at every 65,536th close. At ``SAMPLES = 16`` with
       ``COUNT_BLOCKS`` 1 that is 2.7 s after the first close, and that
       period's record gives one block and the schedule while every entry
       reads zero packets although every slot carried data.
     - medium
     - The gate is a flag set by the first close and cleared only with the
       record.
     - ``tb/unit/dbfn_router_counters``: 65,537 one-block periods at
       ``SAMPLES = 16``, the entries of period 0 after the wrap matching the
       model
     - passes (65,537 one-block periods at ``SAMPLES = 16``, the 128 entry
       words of period 0 read as counted)
   * - RC-9
     - The read steps and the reset row relied on a refusal word and
       ``BRIDGE_STATUS`` bit 1, but the interface had neither, and its own
       row said a read during a datapath reset shifts out the previous read's
       answer. A record burst begun 1 us after a datapath ``SOFT_RESET``
       returns four copies of the reader's previous answer, the
       ``COUNT_PERIOD`` that ended its last set, so the period number matches
       before and after and a stale record is taken.
     - medium
     - ``BRIDGE_STATUS`` is at 0x0006. A datapath read not answered 16
       ``ctl_clk`` cycles (320 ns) after it is taken returns
       ``0xFFFF_FFFF``, sets bit 1 and drops any late answer, and the
       refusal is in place 25 ns before the first data bit is loaded. The
       reader reads ``BRIDGE_STATUS`` after the set, which the read time
       table now counts (still 6 blocks at both sizes).
     - ``tb/unit/dbfn_regs``: a datapath answer held back 15 and 17 cycles,
       the first word of a read at 20 MHz; ``counters_reset``
     - passes; the unit test refuses reads made while the datapath end is in
       reset and drops their late answers, and answers held back exactly
       15, 16 and 17 cycles give the interface's outcomes (DR-52)
   * - RC-10
     - ``COUNT_BLOCKS`` had no address and ``IRQ_STATUS`` had no bit 7 in the
       register table, whose rule ignores unlisted bits on write. A payload
       computer that sets bit 7 of ``IRQ_ENABLE`` never gets the interrupt,
       and the period stays at 2,047 blocks (0.335 s at ``SAMPLES = 64``).
     - medium
     - ``COUNT_BLOCKS`` is at 0x0034 (bits 10 to 0, 2,047 after reset, a
       write of 0 ignored), and bit 7 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is
       the period close.
     - ``counters_length`` and ``counters_events``, with ``irq_n`` checked
       at each close
     - passes at ``SAMPLES`` 16 and 64, ``irq_n`` checked at every close of
       the six counter cases
   * - RC-11
     - The interface said a reread after a burst across a close passes
       because the new period stays closed for ``COUNT_BLOCKS`` blocks. At
       ``SAMPLES = 64`` and ``COUNT_BLOCKS`` 6 (983 us), a close 10 us into
       the entry burst ends the first try about 818 us after the close, and
       the reread meets the next close at 983 us and fails as well.
     - low
     - After a moved period number the reader clears ``IRQ_STATUS`` bit 7 and
       reads again once the next close sets it. A reread passes only if it
       begins within 147.2 us of the close at that size and length.
     - ``counters_swap`` at ``SAMPLES = 64``: a close 10 us into the entry
       burst, the reader waiting for bit 7, the reread passing
     - passes at ``SAMPLES`` 16 and 64
   * - RC-12
     - ``dp_rst`` is asserted without regard to ``dp_clk``, and the close is
       taken by registers that it does not reset from logic that it does. A
       reset landing a few ns before the edge that ends ``C(b)`` clears the
       close while some of those registers still take it, so the bank select
       can swap while ``COUNT_PERIOD`` stays, and a reader checks period
       ``n`` and reads the entries of ``n + 1``.
     - low
     - The counters use a copy of ``dp_rst`` registered in ``dp_clk``, so a
       close is made whole or not at all.
     - ``tb/unit/dbfn_router_counters``: the reset asserted in ``C(b)`` and
       one cycle before it, bank select, number and record changing together
       or not at all
     - passes at ``SAMPLES`` 16 and 64 (the reset rising in ``C(b) - 2``,
       ``C(b) - 1`` and ``C(b)``: the close is discarded from ``C(b) - 2``
       and made whole from ``C(b) - 1`` on, since the counters take the
       reset a cycle late)
   * - RC-13
     - The specification had a later-round update read its entry a fixed
       number of cycles before its write. The counters as built read the
       entry at the packet's first sample and start the packet sum from it,
       so an SPI read of an entry that meets that read would take the RAMs'
       read port in the same cycle.
     - low
     - An SPI entry read waits for a packet's read of its own entry, and the
       specification and interface say so; every answer still comes within
       6 ``dp_clk`` cycles.
     - ``tb/unit/dbfn_router_counters`` (entry reads from 8 cycles before an
       update to 2 after it, longest answer 5 cycles); the router unit
       testbench's counter check
     - passes at ``SAMPLES`` 16 and 64
   * - RC-14
     - On the first counter RTL ``IRQ_STATUS`` bit 7 set in ``C(b) + 7``,
       one cycle before the specification's ``E`` of 8.
     - low
     - The register file registers the close on arrival, so bit 7 sets at
       the first ``ctl_clk`` edge at or after ``C(b) + 8``, and the model
       takes ``E`` as 8.
     - unit test ``dbfn_regs`` (the edge at both phases of the close); the
       six counter cases, ``irq_n`` checked at every close
     - passes at ``SAMPLES`` 16 and 64
   * - RC-15
     - The first record after a board reset or a loss of lock read bit 17
       of ``COUNT_DISCARD`` set, because the board reset holds ``dp_rst``
       past the reset of every domain and the counters took that tail for a
       datapath reset.
     - medium
     - Only a datapath reset that begins after the reset of every domain has
       ended sets the flag.
     - ``tb/unit/dbfn_router_counters`` (the first record after each reset
       of every domain); every counter case at both sizes
     - passes at ``SAMPLES`` 16 and 64
   * - RC-16
     - A counter read presented in the first ``dp_clk`` cycle after the
       datapath reset ends got no answer, because the read side sat on the
       registered copy of ``dp_rst``. The register bridge makes no datapath
       read then, so only the unit testbench could see it.
     - low
     - The read side follows ``dp_rst`` itself.
     - ``tb/unit/dbfn_router_counters`` (a read in the first cycle after
       every datapath reset)
     - passes at ``SAMPLES`` 16 and 64

Register access during a datapath reset
---------------------------------------

The rows of the interface's Where requests meet table on register writes and
reads during a datapath reset were reviewed again once the register bridge
refused writes and reads and the testbench could send bursts. Each row below
was worked through at 20 MHz from the ``SOFT_RESET`` write's arrival, the
5.14 us table clearing after the 4.06 us hold, and the slave's fetch of each
read word one word ahead.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-38
     - A second datapath soft reset 7.7 us after the first, written after a
       two-word burst of shadow entries and followed by a four-word burst,
       keeps the bridge closed until 9.2 us after its own arrival. Five
       writes then wait, one in the bridge and four queued, and the sixth
       was dropped without any trace, so the payload computer could not
       tell which entry to write again.
     - medium
     - A write that finds five waiting is refused and flagged in
       ``BRIDGE_STATUS`` bit 0 with the first refused address in bits 31 to
       16, and the others land in order.
     - case ``bridge_queue_full``, unit test ``dbfn_regs`` (a sixth and
       seventh write refused with the first address kept, clear by writing
       1, a refusal in a later window)
     - passes at ``SAMPLES`` 16 and 64
   * - DR-39
     - A schedule written as one burst right after a datapath soft reset was
       never sent by the testbench, which sent one word per transaction, so
       the interface's statement that 20 MHz brings at most four words into
       the 9.2 us window, one fewer than the bridge holds, rested on
       arithmetic alone.
     - low
     - Bursts in the testbench and the model. An eight-word burst from the
       first free edge after the write has four words waiting and the rest
       landing as they come, with nothing refused.
     - case ``bridge_burst_hold``
     - passes at ``SAMPLES`` 16 and 64
   * - DR-40
     - A datapath read whose data left before the tables were cleared
       shifted out the previous read's data, with nothing to mark it. A read
       of the closed counter bank across a datapath reset could then pass
       its period check with stale words.
     - medium
     - A datapath read not answered 16 ``ctl_clk`` cycles after the control
       domain takes it returns ``0xFFFF_FFFF`` and sets ``BRIDGE_STATUS``
       bit 1, and its late answer is dropped.
     - case ``bridge_read_refusal`` (reads taken in the hold, in the first
       ``ctl_clk`` cycle after it and while the tables are cleared, and after
       each opening), unit test ``dbfn_regs`` (the late answer dropped, a
       silent table owner answered by the datapath end's own limit)
     - passes at ``SAMPLES`` 16 and 64

Table changes after errors, and the timebase at a seconds step
--------------------------------------------------------------

The specification's error handling and schedule changes were worked through
again for a change committed after an error injection, for flips in both
halves of one read-schedule word, and for an arm that reaches the timebase
in the cycles around a seconds step. Each row was shown with a worked case
and then run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-41
     - The timebase compares an arm's second one cycle after the arm reaches
       it and arms the change a cycle later, so an arm for second ``S`` that
       arrives in the last tick of ``S - 1`` is refused with code 5 while the
       count still reads ``S - 1``, and one a tick earlier misses a block
       that starts in tick 0. The specification implied both were taken.
     - low
     - The specification states the extra cycle. The registered compares are
       a grade 7 timing change and are kept.
     - unit test ``dbfn_timebase`` (arms two and one cycles before a step, in
       its tick 0, and before steps at a block start, each outcome asserted)
     - passes
   * - DR-42
     - A weight zeroed by a double error between the weight switch and the
       read switch is copied into the shadow as zero, and a later commit
       without weight writes keeps it at zero.
     - medium
     - Specified: after an uncorrectable weight count the entry is written
       again before the next commit.
     - case ``ecc_table_change``
     - passes at ``SAMPLES`` 16 and 64
   * - DR-43
     - A bad schedule word copied into the shadow makes every later commit
       fail with code 1 until the entry is written again, which code 1 did
       not name.
     - low
     - Code 1 also covers an uncorrectable shadow entry.
     - unit test ``dbfn_router`` (shadow case); not run at the pins, because
       the injection must land within 32 cycles before the copy
     - passes in the unit test
   * - DR-44
     - An upset whose scrub visit comes after a change's switch is never
       counted, because the switch replaces the word first.
     - low
     - Stated in the specification.
     - model tests
     - passes in the model only
   * - DR-45
     - One flip in each half of a read-schedule word had no stated count.
     - low
     - Each half carries its own code, and the word counts once as
       corrected.
     - case ``ecc_schedule_halves``
     - passes at ``SAMPLES`` 16 and 64

Loss of PLL lock and the frame tap during a probe
-------------------------------------------------

The specification's reset section and the deskew read-back were worked
through against the cases at the pins, asking what a case would see if the
logic were wrong.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-46
     - A loss of PLL lock is specified to reset every domain as the board
       reset does, but no case dropped LOCK. A loss that left the taps or
       registers as they were, or restarted the grid on another reference
       edge and so moved the latency, passed every case.
     - medium
     - LOCK enters the control reset synchronizer beside ``reset_n``, and the
       specification states that the grid restarts as many edges after LOCK
       rises as after ``reset_n``. The testbench drops the PLL model's LOCK
       and the model starts a new epoch at the relock.
     - case ``pll_lock_loss`` (LOCK low for 40 edges in mid-traffic with both
       links joined, the origin 514 edges after LOCK rises, registers and
       taps at their reset values, both epochs matched);
       ``make fourstate-long`` (links trained and joined again after each
       loss of lock)
     - passes at ``SAMPLES`` 16 and 64; a copy with LOCK kept out of the
       reset fails at the first packet after the drop
   * - DR-47
     - A read of the frame pair's tap during a tracking probe returned the
       probe's tap, up to half the eye from the centre, so the reads in the
       deskew cases passed only because they missed the probes.
     - low
     - ``DESKEW_TAP[l][8]`` and ``DESKEW_STATUS`` bits 30 to 24 show the
       tracked centre while a probe has the pair away.
     - case ``deskew_probe_read`` (40 reads a link over three probe periods,
       ``+probe_trace=1`` requiring a read of each link inside a probe)
     - passes at ``SAMPLES`` 16 and 64 with three reads a link inside a
       probe; a copy that shows the probe's tap fails on those six reads

Release flow and the receive link alone
---------------------------------------

The release flow was run from a clean clone as the README gives it, and the
receive link's out-of-context paths were read again after release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-48
     - ``make synth`` and then ``make -j10 full`` on a clean clone ran the
       grade 8 and grade 7 runs side by side. Both refreshed the synthesis
       fingerprint through one temporary file, the second ``mv`` found no
       file, and the grade 7 run stopped before any seed, while the release
       still reported grade 8.
     - medium
     - Each writer of a fingerprint has a temporary file of its own, both
       grades run from one make process, and ``make full`` synthesizes
       first, then runs every part with its own log and exit status and
       ends with a summary that names each part that failed or never ran.
     - ``tests/flow/test_full_summary.py`` (a missing, unreadable or
       non-zero status fails the summary); ``make full`` for release 3.0
     - passes; the release run is in the README
   * - DR-49
     - The receive link alone reached 143.04 MHz on ``adc_clk`` at grade 7
       against 150 MHz, on paths of 7 to 8 LUT levels in the deskew
       controller (the sweep sequencer's next state, the eye finder's third
       stage, the AND of the nine at-target tests and the far probe tap),
       so ``make ooc`` failed.
     - low
     - The frame-word matches of the aligner, each pair's at-target test,
       the wait, frame and pattern counter compares and the eye finder's
       acceptance and width each take a register a cycle early, with every
       cycle of the training kept.
     - ``runs/ooc_rx_link/trace_compare.sh`` (all 27 receive-link unit cases
       give identical register traces, old and new); ``make ooc``
     - 150.44 MHz on seed 1 at grade 7; seeds 2 to 4 in the README
   * - DR-55
     - The receive link alone still missed 150 MHz on ``adc_clk`` at grade 7
       on seed 2 (141.58 MHz) and met seeds 1 and 4 by 0.02 and 0.01 ns.
       abc9 maps every cone up to the delay of its slowest path in its own
       model, where a chain through fast LUT inputs is cheap, so the early
       at-target test (read through ``step_phase``, fan-out 29), the direct
       compares into ``settled_next``, the eye finder's head tests (a subtract
       and a compare in series) and its pair test (fan-out 25 into stage two)
       came out 5 to 8 levels deep.
     - low
     - The step decision is held for the second cycle of a step only,
       ``settled_next`` ANDs either the early tests or the direct compares,
       ``sweeping`` is a flop beside the sequencer state, the eye finder
       compares the run start with registered end taps one and two below,
       and its stage one picks the kind of judgement. Every output cycle is
       kept.
     - ``runs/ooc_rx_link/trace_compare.sh 6050f7e`` (all 27 traces identical,
       all 27 differ with ``--plant``); simulation checks of ``sweeping``, the
       end taps and the judgement kinds; ``flow/ooc.py --units receive`` on
       seeds 1 to 4
     - 153.68, 159.72, 151.72 and 152.74 MHz at grade 7 on seeds 1 to 4 at
       commit cd4630e, least slack 0.076 ns (known issue 1)

Counter cases that had not run
------------------------------

Three outcomes that the specification and the interface give exactly had no
test: the first block of a record across the sequence wrap, the discarded-block
count past 2,047 at ``SAMPLES = 64``, and a register bridge answer at the edge
of the read time-out. Each was worked out from the documents alone and then
run in the unit testbenches.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-50
     - No case took the block sequence number through its wrap at ``2**24``,
       which the pins reach after about 46 minutes at ``SAMPLES = 64``.
       Counters that kept the first block in more than 24 bits, or ended a
       period by comparing sequence numbers instead of counting rounds,
       would give a wrong ``COUNT_FIRST`` or a period of the wrong length
       there and nowhere else.
     - low
     - None in the design, since ``COUNT_FIRST`` is ``b0`` modulo ``2**24``.
       The unit testbench sets the fetch's sequence number to ``2**24 - 7``
       at the start of a period and runs three-block periods over the wrap.
     - ``tb/unit/dbfn_router_counters``: periods from 0xFFFFF9, 0xFFFFFC,
       0xFFFFFF (blocks 0xFFFFFF, 0 and 1) and 2, each record read in the
       round after its period
     - passes at ``SAMPLES`` 16 and 64; with the period over the wrap
       expected at first block 0 (``BROKEN=5``) the record check and the
       ``COUNT_FIRST`` read fail at both sizes
   * - DR-51
     - The discarded-block count was taken past 2,047 at ``SAMPLES = 16``
       only, because 2,048 blocks at 64 are 33.6 million cycles of the unit
       testbench. A count that wrapped at 2,048 at the larger size alone,
       for example one whose width followed ``SAMPLES``, would read 4 for the
       2,052 blocks that a datapath reset and two switches discard there.
     - low
     - None in the design. The unit testbench runs the same discards at both
       sizes. The run at 64 now takes about a minute and still ends before
       the period number wrap beside it.
     - ``tb/unit/dbfn_router_counters``: a datapath reset, then switches at
       rounds 2,040 and 2,050 with ``COUNT_BLOCKS`` 2,047, and the record of
       the two-block period from 2,050 read back
     - passes at ``SAMPLES`` 16 and 64, ``COUNT_DISCARD`` reads 0x000307FF
       after 2,051 and 2,052 discarded blocks; with the count planted to wrap
       (``BROKEN=6``) it fails at both sizes
   * - DR-52
     - The read time-out runs 16 ``ctl_clk`` cycles from ``spi_read``, and an
       answer that reaches the control domain in cycle 16 still counts, as
       the status read's 5 cycles with 11 in hand show. An answer in cycle 15
       must therefore give its data and one in cycle 17 the refusal. No test
       put an answer there, because a live datapath answers a counter read
       within about 10 cycles of ``spi_read``. A time-out counted from the
       bridge request instead of ``spi_read`` would take the answer in cycle
       17 as good.
     - low
     - None in the design. The unit testbench holds the control domain's
       copy of the bridge acknowledge low, so that the answer of a counter
       read arrives exactly 15, 16 or 17 cycles after ``spi_read``.
     - ``tb/unit/dbfn_regs``: one-word reads of ``COUNT_PERIOD`` at 20 MHz
       with the answer in cycles 15, 16 and 17, then ``BRIDGE_STATUS`` and
       the next read
     - passes: cycles 15 and 16 give their data, cycle 17 gives 0xFFFF_FFFF
       and ``BRIDGE_STATUS`` bit 1, and the next read its own data; the
       time-out expected a cycle late (``BROKEN=1``) and answers held a
       cycle longer (``BROKEN=2``) fail

Configuration upsets
--------------------

The account of upsets for release 3.1 was read against the configuration
memory, which holds every LUT, the routing and the LUT ROMs of the filter
coefficients and twiddles, and which no SECDED covers.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-53
     - An upset in the configuration memory changes a LUT, a route or a
       coefficient and stays until the device is configured again, and
       nothing on chip sees it. The soft-error detector (SEDGA) would, but
       nextpnr-ecp5 0.11.1 places it at ``X4/Y94/SEDGA``, routes its six nets
       and then stops in its bitstream writer on ``unsupported cell type``,
       so the flow cannot build it.
     - medium
     - None on chip. Configuration upsets are taken as undetected, and the
       payload computer configures the device again at intervals and reloads
       its registers and tables.
     - ``runs/sedga/run.sh`` (fails on a missing tool, an unreadable stage
       output or a result other than the recorded one)
     - not encoded, at commit 461d444 (``runs/sedga``)
   * - DR-54
     - A configuration restarts every domain, and the data it costs was not
       known, so a period of configuration could not be chosen. The grid
       starts 20.555 us after the release, and both links stay held and
       flagged until they are trained and joined.
     - low
     - The top-level testbench times, from each board reset release and PLL
       relock, each link's first packet, first packet without zero flags and
       first such data packet at the pins. The first good packet leaves
       440.19 us after the release at ``SAMPLES`` 16 (blocks 0 to 8 lost) and
       685.95 us after it at 64 (blocks 0 to 2), or 1,341.31 us (blocks 0 to
       6) when a full schedule is written word by word before the links are
       released.
     - ``tests/test_top.py``: the recovery figures of ``deskew_board_reset``,
       ``reset_pairing`` and ``pll_lock_loss``, and a log without one of them,
       which fails
     - passes at ``SAMPLES`` 16 and 64, commit 127eb94 (``runs/sedga``)

Upsets and the square table parity
----------------------------------

The upsets part of release 3.1, that is the account of upsets in the
specification and the interface and the parity design of the counters' square
table, was given with the requirements and the RTL to one reviewer who had no
part in it, before the parity RTL was written. Rows DR-60 and DR-61 are the two
faults of release 3.0 as built that this part answers, and rows DR-62 to DR-68
are the faults that the review showed, each with a worked case. It found
these sound: the parity bit layout (bit 22 over bits 21 to 0, the word of 0
storing a 1, the magnitude 2048 handled apart), the worked examples, leaving
port B unchecked, the register copies, copy selects, clock monitors, write
toggle and reset chain as the upset table gives them, and the figures of the
scrub passes, the table and register reloads, the first clean packet and the
part count.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-60
     - The squares sit in three DP16KD loaded only by a configuration. A flip
       in bit 20 of the square of 1,000 adds ``2**20`` to every sample of
       magnitude 1,000 on either axis, in every slice and every period, until
       the device is configured again, and neither the status nor the record
       showed it.
     - medium
     - Odd parity in bit 22 of every word, checked on the ``|I|`` port for the
       samples of data packets, with ``IRQ_STATUS`` bit 8 and
       ``COUNT_DISCARD`` bit 18, and the remedy (a configuration and a reload)
       in the interface. The parity parts are planned at 12 LUT4, inside the
       counters' bar.
     - case ``counters_parity`` at ``SAMPLES`` 16 and 64, a flip planted in
       the table and flagged in the right record and status bit, and a
       planted fault in the parity logic (rows DR-56 and DR-57)
     - not run, the parity RTL is not written
   * - DR-61
     - The control registers in flip-flops (coarse delays, ``GAIN``, deskew
       taps) keep an upset until they are written again, and the
       configuration memory keeps one until the device is configured again.
       The specification said nothing of either, and the open flow cannot
       build the ECP5's soft-error detector.
     - medium
     - The specification's Upsets table gives every state that outlives a
       packet, what a flip does there, how long it lasts, what sees it and
       what the payload computer does. The interface lists the registers it
       reads back and rewrites, and configuration upsets are stated as
       undetected on chip, with a periodic configuration, its cost and the
       reload.
     - the Upsets table of the specification; the SEDGA run (row DR-53) and
       the time from a board reset to the first good packet at the pins (row
       DR-54)
     - the table is written; the runs are those of rows DR-53 and DR-54
   * - DR-62
     - The interface took a state 3 (switching) that lasts longer than a
       block as a stuck change state. At a normal change the state lasts
       from the grid's block start to the fetch of that block's slot 0,
       ``256*SAMPLES + 860`` cycles, which is 172.44 us against a block of
       163.84 us at ``SAMPLES = 64``, so a payload computer that followed the
       rule reset the datapath after each of its own visits. A commit
       written while the one before is still checked is also refused with
       code 4 and no change armed.
     - medium
     - State 3 means a stuck state only when two reads more than two blocks
       apart show it with no ``COMMIT`` or ``ARM`` written between them. Code
       4 means one only with state 0 or 1 and no other commit in the 20 us
       before, which bounds the commit engine (about 1,370 cycles for a
       commit that passes, 300 more at most for the work ahead of it).
     - the top-level testbench counts state 3 from the block start at every
       change of every case not cut by a datapath reset and requires
       ``256*SAMPLES + 860`` cycles (``pps_change`` has a next-block and a
       PPS-timed change). The unit testbenches cannot measure it, because the
       timebase's takes ``read_switched`` from its vectors and the router's
       starts at the marker's arrival (it checks ``read_switched``
       ``256*SAMPLES + 22`` cycles later). A case applying the two rules is
       not written
     - measured at ``SAMPLES = 16``: 4,956 cycles at every one of the 76
       changes of the short cases, 72 next-block and 4 PPS-timed (``make tb``
       at commit 4b4bae4), and an expectation a cycle short fails. Not run at
       64
   * - DR-63
     - The specification put the cost of a configuration at about 103 ms,
       but the timestamps are right only once the PPS has locked, on two
       edges a second apart, and a ``SECONDS`` write has been taken after
       the lock. The reload list wrote ``SECONDS`` before the lock, where it
       can be taken at a free-running wrap or at the lock itself and leave
       the seconds one off. The specification also cited a run record that
       did not exist yet, and expected a place-and-route probe to measure a
       time at the pins.
     - medium
     - ``SECONDS`` is written once ``STATUS`` bit 3 shows the lock, so the
       timestamps are right 2 to 3 s after ``reset_n`` and a configuration
       costs about 103 ms of data and up to about 3.1 s of timestamps. The
       SEDGA sentence is the conclusion of the probe's run record
       (``runs/sedga``), the time to the first good packet comes from the
       board-reset cases, and the configuration time stays assumed.
     - the SEDGA run (row DR-53); the board-reset cases' recovery figures
       (row DR-54); case ``pps_board_reset``, with the second shortened to
       ten blocks: ``STATUS`` bit 3 read clear and then set before
       ``SECONDS`` is written, every timestamp checked at the pins against
       the pulses, and the time from ``reset_n`` to the first right one
       checked against 2 to 3 of the case's seconds (``tests/test_top.py``
       fails when the figure is missing)
     - passes at ``SAMPLES`` 16 and 64, commit 05cb5ed: right from block 21,
       931.71 us (2.27 seconds of 409.6 us) and 3,635.07 us (2.22 seconds of
       1,638.4 us) after the release; a ``SECONDS`` write before the lock
       leaves every timestamp one second off and fails (verification
       document, Timestamps after a board reset). A real second was not run
   * - DR-64
     - The counters went on checking samples for about 8 cycles after
       ``dp_rst`` rose, while the register file's event registers were
       already held, so a failure could set bit 18 and never bit 8. Bit 7
       already had the gap: with ``dp_rst`` rising in cycle ``t`` the close
       in ``t + 1`` is made, but its event is held in reset, against the
       interface's "bit 7 is set at every close", and that symptom was the
       upset table's only sign of a counter upset. The bit 8 set time was
       only a bound, and a failure meeting a clearing write or the control
       soft reset had no outcome.
     - medium
     - The check is gated by the counters' registered copy of ``dp_rst`` and
       seen at its read cycle plus the design constant ``K``. Bit 8 takes bit
       7's crossing, and a set wins over a clearing write. The exception is
       stated for both bits: with ``dp_rst`` rising in ``t``, a close from
       ``t - 3`` to ``t + 1`` and a failure from ``t - 3`` to ``t`` do not reach
       ``IRQ_STATUS``. The control soft reset's window is given, the
       interface has three more rows under Where requests meet, and the
       record checks replace the period-number sign.
     - ``dbfn_regs`` unit testbench: bit 8 set at bit 7's edge for a failure
       in either ``ctl_clk`` phase, alone and beside a close, a failure
       setting it an edge before, at and after a clearing write's edge, the
       control soft reset with failures 1,500 and 1,490 ns after its arrival,
       and ``dp_rst`` rising in ``t`` with a failure from ``t - 4`` to
       ``t + 1``. Counters unit testbench at both sizes: a flipped table bit,
       and ``dp_rst`` rising from 2 cycles before to 2 after the failure, in
       the middle of a period and in the last cycle before a close that a
       check can reach (``C(b) - 1`` at ``SAMPLES = 64``, ``C(b) - 3`` at 16,
       where no sample's check falls later), with bit 18 of the record made as
       the reset begins and of the first record of the new grid
     - passes (``make unit`` at commit 05342d3): bit 8 sets at bit 7's edge,
       the first ``ctl_clk`` edge at or after ``f + 8``, the set wins at the write's edge, sets
       1,640 ns after the soft reset's arrival for the failure at 1,500 ns
       and stays clear for 1,490 ns, and only ``t - 4`` sets it; failures
       from ``t`` on are kept and from ``t - 2`` to ``t - 1`` dropped. Bits
       7, 8 and 18 together at the top level, against the model, are not
       run
   * - DR-65
     - Every visit ends with a switch, which discards the running counter
       period. With ``COUNT_BLOCKS`` 2,047 (0.335 s) and a visit every 0.3 s
       every period was discarded, ``COUNT_PERIOD`` never moved, bit 7 was
       never set and no parity mark reached a record, while the
       specification said a visit costs no data.
     - medium
     - Visits are at least two counter periods apart, and a visit arms its
       change just after bit 7, so the switch lands two rounds into the new
       period and costs 2 blocks in ``2N + 2`` (0.05 % at ``N`` = 2,047, 14 %
       at 6).
     - case ``counters_back_to_back``: six next-block changes with
       ``COUNT_BLOCKS`` 6, each as soon as the shadow is ready (three blocks
       apart at ``SAMPLES`` 16, two at 64), a square table flip read only in
       the discarded periods, the first record after them and the next one
     - passes at ``SAMPLES`` 16 and 64, commit 05cb5ed: no period closes
       while the changes run, the first record gives 17 and 11 discarded
       blocks with bits 16 and 18, and the next record none (verification
       document, Router counters). Changes one block apart cannot be made at
       16 samples
   * - DR-66
     - A record mark per period, carried over discards, needed a running,
       a waiting, a carried and a closed mark, a read gate and a fifth input
       on the bit 18 OR, about 12 LUT4 against the 4 planned, and the sum
       began from 284 LUT4 at commit a914ef7 instead of the release figure.
       Together that is 300 to 304 LUT4 against a bar of under 303.
     - low
     - Bit 18 is one sticky flag for a failure since the close before,
       cleared at the close (about 3 LUT4), and the sum starts from the
       release 3.0 figure of 283 LUT4 (``make full`` at commit 0234bfc), so
       283 + 9 + 3 = 295.
     - the ``dbfn_router_counters`` row of the unit table from ``make full``:
       under 303 LUT4, at most 5 DP16KD, no MULT18X18D
     - not run, the parity RTL is not written
   * - DR-67
     - With ``COUNT_BLOCKS`` a power of two, one flip in its datapath copy
       or in ``length_delay`` makes the period length 0, which no write can
       do. The period then lasts 2,048 rounds and its record gives 0 blocks,
       and at ``SAMPLES = 64`` a full-scale clipping slice sums ``2**34``,
       ``2**17`` and ``2**11``, which read 0 in 34, 17 and 11 bits. A flip
       in ``round_count`` can stretch a period to about 4,093 rounds. The
       upset table said only that a period ends early or late, the
       specification said no field can wrap, and ``ended_bank`` and
       ``waiting_record`` were missing.
     - low
     - The outcome is in the upset table with ``ended_bank`` and
       ``waiting_record``, and the payload computer checks every record: its
       blocks against the ``COUNT_BLOCKS`` in force, ``COUNT_FIRST`` stepping
       by the blocks and the discarded blocks, and no entry with more packets
       than blocks.
     - counters unit testbench at both sizes: bit 2 of ``length_delay``
       flipped at ``COUNT_BLOCKS`` 4 as a period of full-scale packets
       begins (a run of its own), and ``round_count`` raised by 1,024 in the
       second round of a period of 4
     - run (``make unit`` at commit 05342d3). The flipped length gives 2,048
       rounds and a record of 0 blocks, and at ``SAMPLES = 16`` the entries
       read as stated. At 64 word 1 of every entry reads ``0x00200000`` (one
       packet) where the upset table gives 0, because the clip count's carry
       runs into the packet count, a known miss at that commit. With the
       clip and packet counts on carry chains of their own it reads 0
       (``make unit`` at commit 2b15fee). The raised round count gives 1,028 rounds, a record of 4 blocks and
       1,028 packets in an entry, and passes. The upset table bounds that
       case at 4,093 rounds, and the exact 1,028 follows from the register
       counting the rounds left
   * - DR-68
     - An even number of flips in one word keeps its parity, for example two
       adjacent bits of one DP16KD's 9-bit part, and passes the check, which
       the specification did not say. The configuration memory's row listed
       the block RAMs' initial contents, which after a configuration live in
       the RAMs, where SEDGA would not look.
     - low
     - A sentence each: the even-flip limit under Square table parity, and
       the block RAMs out of the configuration memory's row, the square
       table keeping its own.
     - counters unit testbench at both sizes: bits 19 and 20 of the word of
       1,000 flipped, and a packet of (1000, 0) samples in a one-block period
     - passes (``make unit`` at commit 05342d3): no failure and no bit 18,
       and the entry reads 1,524,288 in place of 1,000,000

Square table parity
-------------------

The parity of the counters' square table was worked through at the pins once
its RTL was built. Flips are planted in the RAM models between packets, and
the model reads every later square from the same flipped table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-56
     - A flip in the square table gives a wrong square for every sample of
       one magnitude until the device is configured again, and nothing at
       the pins showed it. With bit 20 of the word of 832 flipped, each
       sample of a tone slice whose ``|I|`` is 832 counts ``2**20`` too
       much in every period, and the record and the status read as before.
     - medium
     - Odd parity in bit 22 of each word, checked on the ``|I|`` port for
       data-packet samples. A failure sets ``IRQ_STATUS`` bit 8 and marks
       the first record closed at or after it with ``COUNT_DISCARD`` bit
       18. The testbench flips a word in the RAM models at a given time
       (event code 18), after checking it against its square and parity.
     - case ``counters_parity`` (a clean period, a flip of the word of 345
       that only ``|Q|`` reads, with the power changed and no mark, then
       the word of 832 read by ``|I|``: the period before clean, the next
       two marked, bit 8 set, cleared by a write of 1 and set again,
       ``irq_n`` with ``IRQ_ENABLE`` 256); ``tests/model/test_parity.py``
     - failed at ``SAMPLES`` 16 and 64 at commit 9f10229, because the RTL
       took the low half of the bus word (Q) as ``|I|`` and so checked the
       ``|Q|`` reads; with port A addressed by the high half (I) it passes
       at 16 (commit 77a2f04, with the six other ``counters_*`` cases); at
       64 in ``make full``
   * - DR-57
     - A fault in the parity logic, such as a mark that stays in the read
       path, passes every case without a flip, so continuous integration
       would not see it.
     - low
     - A planted fault drawn by ``flow/mutation.py`` on the parity lines of
       the router counters (``--match parity``), checked by the case
       ``counters_parity`` at ``SAMPLES = 16``.
     - ``flow/mutations.tsv`` row 5 (the clear of ``read_parity`` dropped),
       ``python3 flow/mutation.py --check`` in ``make test``
     - caught at commit 9f10229 with 1,742 failures (bit 18 in every
       counter word read after a marked record), and again at commit
       8114e65, where the unchanged RTL passes the case (5 of 5 planted
       faults caught in 1 min 11 s)

Protection of long-lived state
------------------------------

The protection plan of release 3.2 (the specification, Protection of
long-lived state and Status of the protection, the new rows of the upset
table, and ``UPSET_STATUS``, ``IRQ_STATUS`` bit 9 and refusal code 8 in the
interface) was given with the requirements and the release 3.1 RTL to one
reviewer who had no part in it, before any of its RTL was written. Rows DR-70
to DR-78 are the faults that the review showed, each with a worked case. It
found these sound. The commit watchdog's 4,096 cycles stand against a longest
answer of about 1,670 cycles (1,370 for a passing commit behind a copy of
under 300). Counted to 4,095 in 12 bits, its margin of 2,426 is larger than
the top bit, so no single flip of the count ends a legal commit. The switching
state's longest run (4,956 cycles at ``SAMPLES = 16`` and 17,244 at 64) is
inside its expiry at both sizes. With the handshake lines taken from their
own end's state, a flipped line is gone at the next edge and both ends can no
longer sit idle waiting on each other. A datapath reset clears the timebase
and datapath-end watchdogs with the states they time, and the control end
waits through one reset (9.2 us, 460 ``ctl_clk`` cycles) inside its 1,024. A
flip of one copy of a voted select in the cycle of its switch is outvoted, and
every copy loads the vote with the toggle, and a flip of one copy of
``position`` at ``BLOCK_LAST - 1`` leaves the block mark in place. The 225
``cfg_*`` bits were counted and the case against a refresh (R32-1) holds. In
the read cycle the receive fill is 1 at a lead of 1 or 2 cycles, which are the
two arrival phases the read point allows, and the fill of 2 left by a drift
from a lead of 3 to 0 falls under the alarm. LOADN returns each DELAYF to
``DEL_VALUE`` 64, the counters' reset value, and a pattern training trains the
frame pair again after it. A flip of ``good_run`` on a running link never
drops it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-70
     - The one-shot clears after reset can run again on one flip and
       overwrite an active table with valid words, which no scrub or status
       sees. In ``dbfn_router_sched`` the engine's ``ENG_IDLE`` (1) and
       ``ENG_CLEAR`` (0) differ in bit 0. A flip of it writes zero to table
       words 0 to 511 and to write-map words 0 to 255, so with ``act_sel``
       and ``map_sel`` at 0 the active schedule and write map read as unused
       and every slot of both links goes out empty until the next change.
       With ``act_sel`` at 1 the committed region is emptied instead, and a
       change already committed switches to an empty schedule. In a weight
       lane a flip of ``clearing`` (clear count left at 384) runs the clear
       for about 512 cycles and writes the encoded unity word over half 0,
       the active half while ``half_now`` is 0, so four elements lose their
       phase-slope weights in every subband until the next change. The plan votes ``half_now`` and ``act_sel`` for a smaller
       effect and leaves these out of the upset table.
     - high
     - Vote the router engine's clear state and each lane's ``clearing`` and
       ``clearing_shadow`` (three copies, with the cleared state absorbing,
       so a single copy cannot restart a clear), or give the engine a state
       code that no single flip turns into ``ENG_CLEAR``. Add rows for both
       to the upset table.
     - unit flips of the engine state in ``ENG_IDLE`` and of each lane's
       clear flags after reset at both sizes, with the active tables and
       every packet unchanged; a planted fault in one clear voter caught
     - taken: each lane's clear flags voted and only ever falling, with the
       clears' ends compared a cycle ahead; the router's voted cleared flag
       sends a clear state back to idle at once and gates every clear write.
       Unit plants pass (row DR-73)
   * - DR-71
     - A flip of a clock monitor's flag drops a running link, which the
       architecture's bar rules out. With ``lost`` flipped to 1 on a joined
       link, the receive core sees ``clock_lost`` and zeroes the link at the
       next read. With ``steady`` flipped to 0, the reset controller asserts
       that link's ADC domain reset within a few cycles, and the aligner
       falls out of step. The plan sets the flag back at the end of
       the next good window, but the link then runs its edge-clock sequence
       and frame training and rejoins at a block boundary, about 73 us of
       zeroed samples and up to one block more. The upset table gives one
       window (1.28 us). The plan also says that a flip of ``good_run`` can
       only lower the count or raise it to saturation, but at 64 a flip of
       bits 0 to 5 gives 65 to 96, and the ``!= 64`` test counts on through
       127 and wraps, so for up to 128 windows (164 us) no flag is repaired.
     - medium
     - Vote ``lost`` and ``steady`` in each monitor (three copies, four more
       flops and two LUT3 a monitor), and saturate ``good_run`` on bit 6.
       Until then the upset table gives a flag flip as one restart (about
       73 us).
     - monitor unit testbench: a flip of each copy of ``lost`` and
       ``steady`` and of each ``good_run`` bit on a running link, with no
       restart; at the top level no zero flag
     - taken: ``lost`` and ``steady`` voted, ``good_run`` stops at 64, and a
       good window on a saturated count sets the flags again. The
       ``dbfn_clock_monitor`` testbench's 45 flips on a steady link change
       no flag, and two copies flipped at once are repaired within one
       window; the flips fail on release 3.1 (6 of 27)
   * - DR-72
     - The synchronizer flops and state flops of the bridge can make the
       datapath end take a held transfer again, or let the control end take
       an answer that was never made, and the handshake ends normally, so no
       watchdog sees it. With both ends idle after a ``SECONDS`` write, a
       flip of either flop of ``u_req_sync`` gives one cycle of request.
       The datapath end in ``D_IDLE`` takes it, pulses ``seconds_we`` with
       the held value, and every header from the next second carries the old
       count until ``SECONDS`` is written again. ``IRQ_ENABLE``, the harmless
       last write, never passes the bridge, so it does not cover this. A
       flip of ``u_ack_sync`` while the control end waits on a table read
       hands the SPI slave the previous answer as valid data, with no
       ``BRIDGE_STATUS`` bit. ``bridge_state`` from ``B_IDLE`` (0) to
       ``B_REQUEST`` (1), and ``dp_state`` from ``D_IDLE`` (1) to ``D_ACK``
       (3) while a request crosses, do the same in one bit. The test planned
       for R32-2 (no write replayed) would fail.
     - medium
     - Act on each synchronized handshake line only when it is high in two
       cycles running, which a single flip of either synchronizer flop
       cannot give. Give each end's states codes two flips apart. An illegal
       code returns the control end to idle with ``UPSET_STATUS`` bit 2, and
       takes the datapath end to a state that waits for the request to fall
       with acknowledge low, with bit 3.
     - register-file unit testbench: a flip of each of the four synchronizer
       flops and of each state bit in every state of the other end, with no
       transfer made twice, none lost without an ``UPSET_STATUS`` or
       ``BRIDGE_STATUS`` bit, and no read answered with another read's data
     - taken: states two flips apart, the request taken after three high
       ``dp_clk`` cycles (one flipped control-end flop shows for two) and the
       acknowledge after two high ``ctl_clk`` cycles, an illegal code to idle
       or to the abort state. The ``dbfn_regs`` testbench's 38 flips pass,
       each transfer made at most once; they fail with a line taken after one
       high cycle. Reads answer 40 ns later inside the time-out
   * - DR-73
     - Change state outside the timebase can stop every change until a
       datapath reset. The commit watchdog only turns this into refusal 8,
       and the plan says that nothing else needs the payload computer's help.
       A flip of the router's ``switch_pending`` with no switch under way
       makes every commit come back with code 4, and since no switch can
       come without a passing commit it stays set. In ``ENG_COPY``, a flip of
       bit 8 of ``done_count`` at 10 gives 266. The count then runs to 511
       and wraps to 0 as the 256 reads end, never meets 256, and the engine
       stays there with ``shadow_ready`` low. Every shadow write is dropped
       and every commit gets refusal 8 after 4,096 cycles. A flip of a weight
       lane's ``switch_wait`` keeps ``CHANGE_STATUS`` bit 4 low, and the
       interface tells the payload computer to write the shadow only once it
       is set.
     - medium
     - A watchdog on every engine state other than ``ENG_IDLE`` (4,096
       cycles, against a longest run of about 1,700) that returns it to idle
       with its pending flags cleared and a pending commit answered with
       code 8. ``switch_pending`` and ``switch_wait`` timed as the switching
       state is, or voted. Upset-table rows for the engine, ``switch_pending``,
       ``map_commit_valid`` and ``switch_wait``, and a datapath reset in the
       interface when refusal 8 or 4 repeats.
     - router and weight unit testbenches: each of these flips, with the
       next commit after the expiry passing; a planted fault in the engine
       watchdog caught
     - taken: ``switch_wait``, ``switch_pending`` and ``map_commit_valid``
       voted, and a table engine watchdog of 4,096 cycles (``UPSET_STATUS``
       bit 9); the longest engine run seen in the router testbench is 1,431
       cycles. Unit plants pass: flips of every copy of the lanes' clear and
       switch-wait votes and of the router's change and cleared votes around
       every change, the engine flipped into its clear state (one cycle, no
       write, packets unchanged), and a copy stuck by a flipped count,
       ended in its 4,096th cycle with one ``engine_expired`` pulse and a
       later commit passing, at both sizes; each fails with a voter that
       follows one copy, the clear gate removed or the expiry moved
   * - DR-74
     - A legal ``RX_READ_POINT`` write can leave the receive FIFO one word
       fuller, and the plan then takes that fill as the new reference, so
       the check accepts the very case it is for. With the arrival at phase 0
       (lead 2 at read point 2, lead 1 at read point 1, no alarm) and a write
       of 1 whose datapath copy first decides the phase 2 read of a window,
       that read is skipped. The next read, at phase 1 of the next window,
       finds two words, and the fill stays 2. The link is then one sample
       (40 ns) behind the lag of every reset at read point 1, eight elements
       against the other eight. This happens in one of the four phases at
       which the copy can change. The write from 1 to 2 reads twice in one
       window in one phase of four and restarts the link on the dry check.
     - medium
     - Keep the reference from the join (the fill is 1 at every lead the
       alarm allows) across ``RX_READ_POINT`` writes, and have a write of
       ``RX_READ_POINT`` restart that link as an ADC link soft reset does, so
       it rejoins at the new point with the reset lag. The interface states
       it.
     - top-level case writing ``RX_READ_POINT`` 2 to 1 and 1 to 2 at each of
       the four phases against the read, with the lag afterwards that of a
       reset at the new point and every packet equal to the model
     - taken: the fill compared with 1, and a changed read point restarts
       the link. The ``dbfn_rx_link`` testbench writes the read point 2 to 1
       and 1 to 2 in each grid phase: one restart each and a rejoin with lag
       3; release 3.1 fails 7 of 8
   * - DR-75
     - Two expiries have less margin over their longest legal run than the
       weight of their count's top bit, so one flip of the count ends a legal
       run. For ``SWITCHING`` the expiry is ``512*SAMPLES``, the top bit
       ``256*SAMPLES`` and the margin ``256*SAMPLES - 860``. A flip of the
       top bit early in a switch expires it 860 cycles before
       ``read_switched``, sets ``UPSET_STATUS`` bit 1 for a healthy change,
       and lets a commit in that gap reach the router while its switch is
       still pending. The control end of the bridge can wait through a
       second datapath reset written before the first reopens, which is
       18.4 us (920 cycles), while its count of 1,024 has a top bit of 512.
     - low
     - ``SWITCHING`` expiry of ``1024*SAMPLES - 1`` (margin
       ``768*SAMPLES - 861``, above the top bit ``512*SAMPLES``), and a
       control-end expiry of 2,047 cycles (40.9 us) with the longest legal
       run given as two resets. Each watchdog's margin is compared with its
       top bit in the specification.
     - timebase and register-file unit testbenches: the top bit of each
       count flipped in the first cycle of the longest legal run, with no
       expiry
     - taken: ``SWITCHING`` expires after ``1024*SAMPLES`` cycles and the
       control end after 2,048. A switch read at ``M + 16,384`` at
       ``SAMPLES = 16`` (``dbfn_timebase`` testbench) and a write held
       18.4 us through two resets with the top bit flipped (``dbfn_regs``
       testbench) do not expire
   * - DR-76
     - The plan says that a select's vote and next value share one LUT4, so
       the feedback gains no level. This holds only for a one-signal toggle.
       ``half_now`` toggles on ``in_block && in_switch`` (five inputs with
       the three copies), and ``map_sel`` on ``in_block && in_switch &&
       map_commit_valid`` and ``act_sel`` on ``lookup_req && lookup_switch &&
       switch_pending`` (six each). The same terms reach two block RAM read
       addresses that the plan does not list: the write map's
       ``map_raddr``, which today is one LUT4 of ``map_sel`` and the toggle,
       and the schedule table's ``rd_addr`` through ``lookup_region``.
     - low
     - Register each toggle term a cycle ahead into one flop, as the lanes
       already do for ``position`` and ``half_now``, or count the extra level
       and add both read addresses to the listed readers.
     - out-of-context router and weight runs at grade 7 with the votes, the
       worst path through each read address named, before the full runs
     - taken in another form: the toggle terms cannot be registered a cycle
       ahead, since ``in_block`` is an input, so each block RAM read address
       of the router takes its select bit from two kept flops loaded with
       the next value without and with a switch, and gains no level; a flip
       of one spoils one read. The lanes' clear ends are compared a cycle
       ahead. Out of context at grade 7 seed 1: weights 134.72 MHz, router
       145.56 MHz (133.40 on seed 3) (``runs/weight_votes``,
       ``runs/ooc_router_protection``)
   * - DR-77
     - The remedies are wrong after a watchdog. For ``UPSET_STATUS`` bits 0
       and 1 the plan has the payload computer arm again, but a commit whose
       answer was forged leaves the state idle, and so does the switching
       expiry, so the arm is refused with code 7 and the change is not made.
       The interface, Registers after an upset, still says that code 4 with
       state 0 or 1 means a stuck commit flag that only a datapath reset
       clears, and that refused reads mean a stuck bridge, needing a control
       and then a datapath soft reset. Both contradict the watchdogs.
     - low
     - After bit 0 or 1 the payload computer writes the shadow, commits and
       arms. The interface's bullets are rewritten for refusal 8, the
       watchdog bounds and the cases of rows DR-72 and DR-73.
     - top-level case for each watchdog, the payload computer's steps in the
       model, with the change made afterwards
     - taken: the interface's steps after an upset and the specification's
       status of the protection rewritten
   * - DR-78
     - The transmit fill check is left open in the specification (done if
       the hand-over gives a fixed fill, otherwise a known issue), while the
       interface already defines ``UPSET_STATUS`` bits 6 and 7. A fill
       compared with no tolerance is fixed only if every Gray pointer bit
       reaches ``link_clk`` within the 5 ns from its ``dp_clk`` edge, less
       setup and the skew between the two clock trees, and the clock and
       reset plan lists that bound as not yet checked. A late bit reads one
       word low in every cycle in which it is the bit that changes, so a
       healthy link would restart.
     - low
     - Decide the check now, with no tolerance, and make the pointer bound a
       routed check of every seed at both grades. If it fails on any seed,
       bits 6 and 7 are dropped from the interface and the known issues list
       the check.
     - routed delay of each Gray bit into ``link_clk`` on seeds 1 to 4 at
       both grades against 5 ns less setup and skew; a planted transmit
       pointer flip restarting the output link once
     - closed in release 3.3: ``flow/handover.py`` times every Gray bit
       into ``link_clk`` against the 5 ns band on every seed of both grades,
       and the check is built with no tolerance (Hand-over timing and the
       transmit fill check, below)

The plan of this release was first reviewed at the architecture level, before
the protection plan was written, by one reviewer who had no part in it. Rows
R32-1 to R32-5 are its five faults, all taken into the plan above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R32-1
     - A periodic refresh of the datapath's configuration copies from the
       control copies carries a flip of a control flop into every block:
       ``GAIN`` 16 with bit 8 flipped (272) clips every beam until the next
       visit, and an ``RX_READ_POINT`` loaded as 3 just after a phase-2 read
       restarts the link.
     - high
     - No refresh. The 225 datapath bits are three voted copies
       (``u_cfg_vote``) loaded only by the transfer of a write and after a
       datapath reset, and a control copy's flip stays visible to a read
       back.
     - ``dbfn_regs`` unit testbench: each of the 225 bits of each copy
       flipped alone (675 flips) with no output moved, and the control copy
       of ``GAIN`` flipped to 272, read back at once and reaching
       ``cfg_gain`` only with the next write; case ``upset_votes`` with
       flips of ``gain``, ``delay``, read point and ``count_blocks`` bits of
       one copy mid-traffic
     - passes at ``SAMPLES`` 16 (unit) and in the case at 16 and 64; the
       unit checks fail with a voter that follows one copy and with copies
       refreshed every cycle
   * - R32-2
     - ``bridge_ack`` flipped high while the datapath end is idle blocks every
       later transfer with both ends idle, so no watchdog on a waiting state
       fires; ``bridge_req`` flipped high while the control end is idle
       replays the held write.
     - medium
     - Each line is a bit of its own end's state register, the states two
       flips apart, each line taken only after it has been high for three
       ``dp_clk`` or two ``ctl_clk`` cycles, and watchdogs of 2,048 cycles
       on both ends (row DR-72).
     - ``dbfn_regs`` unit testbench: 38 flips of every state bit of both
       ends and of the four synchronizer flops, in every state of the other
       end, each transfer made at most once and no read given another read's
       answer; a write held 18.4 us through two datapath resets with the
       watchdog's top bit flipped does not expire; case ``upset_bridge``
     - passes; fails with a line taken after one high cycle (a held write
       replayed) and with the expiry halved
   * - R32-3
     - A fill check with a tolerance either restarts a healthy link at the
       arrival edge, where the fill taken at a block's first cycle reads 1
       or 0, or misses the fill one word high that it is for.
     - medium
     - The fill is taken in the read cycle before the pop, where it is 1 for
       both arrival phases the read point allows, compared with 1 with no
       tolerance while the link is joined and its alarm clear; a change of
       the read point restarts the link (row DR-74).
     - ``dbfn_rx_link`` unit testbench: a link drifting 300 ps across the
       edge between arrival phases 0 and 1 with no restart, and the write
       pointer stepped once at each arrival phase, restarting the link once
       and rejoining with lag 3; cases ``upset_rx_fill`` and
       ``drift_arrival_edge``
     - passes; fails on release 3.1 and with a tolerance of one
   * - R32-4
     - Flags re-derived from the monitor's run count drop a running link on
       a flip of the count: bit 6 of 64 flipped to 0 clears ``steady`` at the
       window's end and the link restarts (81.92 us).
     - medium
     - ``lost`` and ``steady`` voted, ``good_run`` stops at 64, and a good
       window on a saturated count sets ``steady`` and clears ``lost`` again
       (row DR-71).
     - ``dbfn_clock_monitor`` unit testbench: 45 flips on a steady link at
       three points of a window, of each bit of ``good_run`` and each copy of
       the flags, and two copies at once
     - passes: no single flip changes a flag, and two copies are repaired
       within one window; fails on release 3.1 (6 of 27)
   * - R32-5
     - A watchdog that clears ``commit_busy`` or forces the timebase state
       idle adds a term to the worst ``dp_clk`` path of grade 7 seed 4 at
       release 3.1 (``commit_busy`` to ``state_n``, 9.048 ns), about 0.7 ns
       more, past the 5 % bar of 9.52 ns.
     - low
     - The expiry is compared a cycle ahead into a flop and applied at the
       registers after the cycle's decision, so the cone from ``commit_busy``
       and ``commit_ack`` to the state keeps its 6 levels
       (``runs/ooc_timebase``).
     - committed grade 7 seed with 5 % on ``dp_clk`` and every watchdog in,
       the timebase's worst path named in ``runs/pnr_grade7``
     - met: grade 7 on all four seeds with every watchdog in, the committed
       seed at 115.58 MHz (15.6 %), and the timebase's worst ``dp_clk``
       endpoint with 2.04 ns of slack on that seed (``make full`` at commit
       2b15fee, ``runs/pnr_grade7``)

Hand-over timing and the transmit fill check
--------------------------------------------

The plan of release 3.3 was first reviewed at the architecture level by one
reviewer who had no part in it. Rows R33-1 to R33-5 are its five faults, all
taken. The plan of the transmit fill check and the receive check's two-read
rule (the specification, Transmit fill check, and the clock and reset plan,
Crossings) was then written at commit 517f6cc and given to two more
reviewers, each with no part in it, with the requirements and the transmit
and receive RTL. Rows DR-79 to DR-86 are the faults they showed. Both found
DR-79. The second review, which also ran its cases in a throwaway testbench,
arrived after the first release run had started. Its transmit findings
(DR-79, DR-81 on the transmit side, DR-82) and its statements (DR-84, DR-86)
are taken in this release; the receive-side fixes (DR-81, DR-83) stand open
in the known issues. The first review worked
through and found sound the fill of 3 after a datapath reset,
a flush and either divider start phase, the latency from a planted pointer
(37 + ``j`` cycles to the restart pulse), one-read flips of the Gray source
register and of both ``link_clk`` stages (the flip that shows the FIFO empty
leaves it a word fuller and rightly restarts the link), flips of every
pointer bit, a slip late in a detector window giving at most one pulse, and
a clock sequence overtaking a pending restart. It did not work a slip across
the whole routed offset range, drifting clocks, the both-links sequence cycle
by cycle, or the path to ``UPSET_STATUS``. Those are covered by the tests
below. The first RTL of the check was drafted beside the reviews and merged
only after the first review's findings were in the plan, and the one that
needed RTL (DR-79) was already met by it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R33-1
     - No capture edge holds the ``link_toggle`` capture with the DCCA
       counted. Four cells on the launch clock only add up to 4.0 ns, the
       setup bound falls to 0.60 ns against routed maxima of 1.05 to
       1.13 ns at grade 7, and at any edge the data delay must fit 0.73 ns,
       of which clock-to-Q takes 0.46 ns.
     - high
     - Each capture's tolerance (the largest one-path cell delay and skew
       for which it holds) reported per seed; two structures probed, a
       capture in I/O logic on the bridged edge clock and a region holding
       the detector's flops together, neither kept; the README states the
       tolerance, that it rests on assumed delays, and the data sheet figure
       that would settle it.
     - ``flow/detector.py`` on every seed of both grades in ``make pnr``;
       ``runs/detector_probe`` and ``runs/detector_tolerance``
     - missed: the tolerance is 3.29 to 3.54 ns at grade 7 and 3.66 to
       3.84 ns at grade 8 against 4.0 ns (``make full`` at commit aae7fc4);
       README known issue 3
   * - R33-2
     - Hold, not setup, is the tight side of the hand-over. With five
       assumed cells on the capture clock the hold need is 0.67 ns plus S
       against direct flop-to-flop minima of 0.71 to 0.92 ns, and moving the
       flops together makes it worse.
     - medium
     - Both bounds stated with numbers in the clock and reset plan
       (Transmit hand-over); each Gray bit and the flush pass three kept
       LUT4 cells, whose own least delay is above the need.
     - ``flow/handover.py`` on every seed of both grades in ``make pnr``,
       first on the release 3.2 routes, where it fails on every seed
       (``runs/handover_release_3_2``)
     - met: every Gray bit inside the band on all four seeds of both
       grades, least hold slack 0.59 ns at grade 7 and 0.40 ns at grade 8
       (``make full`` at commit aae7fc4)
   * - R33-3
     - After a divider slip the ``link_clk`` edges sit -0.6 to +5.4 ns from
       ``dp_clk`` while ``clock_up`` stays high for about 0.4 us, a Gray bit
       taken a cycle early reads a fill of 4, and both links restart and set
       ``UPSET_STATUS`` bits 6 and 7 for upsets that never happened.
     - medium
     - A failure restarts the link only at the second ``phase_confirmed``
       pulse after it reached ``dp_clk``, so one whole good window must
       follow it; a clock sequence's FIFO hold clears a pending restart with
       no bit.
     - ``dbfn_tx_link`` unit testbench: slips with the clock up early and
       late in a window, and a slip and a both-links reset overtaking
       pending restarts; output-link reset cases at two divider seeds and
       ``reset_out_both`` read ``UPSET_STATUS`` 0
     - passes; a copy that restarts as soon as the failure reaches
       ``dp_clk`` fails it
   * - R33-4
     - Skew is counted in the hand-over but not in the ``dp_half`` capture.
       With the DCCA range its setup slack is 0.34 to 0.60 ns at grade 7, and
       a skew above that moves the capture to the next falling edge, the
       detector accepts the coincident phase and the FIFO hands over 5 ns
       off.
     - medium
     - S (0.3 ns, assumed) counted in both detector captures and in the
       hand-over, setup and hold, wherever the clocks leave the PLL on two
       outputs.
     - ``flow/detector.py`` on every seed of both grades
     - met: the ``dp_half`` capture covers its 1.3 ns on every seed, with
       a tolerance of 1.32 ns or more (``make full`` at commit aae7fc4)
   * - R33-5
     - A zero-tolerance fill check restarts a link on a one-read flip of a
       synchronizer stage, which spoils one read and leaves the FIFO as it
       was, and mutes it for up to two blocks.
     - low
     - A mismatch acts only when it holds for two reads running, on the
       transmit and the receive side.
     - ``dbfn_tx_link`` unit testbench: every write and returned
       synchronizer flop flipped for one read; ``dbfn_rx_link``: either
       stage flipped for one read; ``upset_tx_fill`` flips two stages of
       link 1 first
     - passes; a copy with the rule cut to one read fails it
   * - DR-79
     - The count of ``phase_confirmed`` pulses is cleared only by the FIFO
       hold. A soft reset while one pulse is counted leaves the count at 1
       across the flush, and a later slip late in a window takes it to 2
       with that window's pulse, a false restart and bit 6 (R33-3 again).
     - medium
     - The count is cleared in every cycle in which the failure flag is low
       in ``dp_clk`` and stops after the restart, so a restart comes only on
       the step from one to two.
     - ``dbfn_tx_link`` unit testbench: a soft reset sent at the
       first counted pulse of a pending restart, then after the resume a
       one-read flip and a slip late in a window, with no fill restart
     - passes at both divider seeds and under Icarus; a copy that clears
       the count only in the FIFO hold fails it. In simulation the late
       slip's window ends before its failing reads reach ``dp_clk``, so a
       count kept at 1 is not caught, only one kept at 2
   * - DR-80
     - The receive example "zeros from ``g + 2``" fails at lead 1: a step
       seen just after a read is taken as an arrival at phase 3, the alarm is
       up at the read of ``g``, which clears the first failure, and zeros
       start at ``g + 3``.
     - low
     - The specification counts the two reads from the first read with the
       alarm clear and gives both leads.
     - ``dbfn_rx_link`` unit testbench: read point 2, the FIFO stepped
       a sample fuller in the cycle after a read, at lead 2 and lead 1
     - passes: zeros from ``g + 2`` and ``g + 3``, one restart each; a
       copy that reads through the alarm fails the lead 1 case
   * - DR-81
     - One-read flips that make a FIFO look empty or full still restart a
       link. On the transmit side a flip of the bit in which the synchronized
       write pointer and the read pointer's Gray codes differ skips a pop
       (about 10 % of the flips of each stage), and a flip of bit 3 or 4 of
       the returned read pointer drops a write (about 20 %); either leaves the
       FIFO a word off for good and the link restarts. On the receive side a
       flip that shows the FIFO empty gives a dry read, which restarts the
       link at once (25 %).
     - medium
     - Transmit side taken: once reading, the FIFO pops and writes in every
       cycle whatever its flags say. With the write register the fill is 2,
       and the empty flag then needs two flipped bits. Receive side not
       taken: a dry read while joined would fall under the two-read rule;
       listed in the known issues.
     - ``dbfn_tx_link`` unit testbench: the write pointer's source register
       and both stages flipped to show the FIFO empty, and the returned
       pointer's three flops flipped at bits 3 and 4 to show it full, each
       for one read
     - transmit: passes, no pin word changes; each fails on the RTL before
       the fix (a skipped pop or a dropped write and one restart).
       Receive: open
   * - DR-82
     - A single flip of the sticky failure flag restarts the link 0.51 us
       later, silences a block and sets bit 6 or 7 for an upset that never
       happened.
     - low
     - The flag is cleared again by a read that finds the right fill.
     - ``dbfn_tx_link`` unit testbench: the flag set for one cycle on each
       link
     - passes; on the RTL before the fix the flag stays set and the link
       restarts
   * - DR-83
     - A receive read with the alarm raised clears the first failure. On a
       board whose arrival alternates across the lead 1 and lead 0 boundary
       a fuller FIFO fails every other read and is never caught, where
       release 3.2 dropped the link at the first read with the alarm clear.
     - low
     - Not taken in this release: an alarm read would neither count nor
       clear. Listed in the known issues.
     - none
     - open
   * - DR-84
     - A one-read receive flip moves the arrival phase for a moment and
       raises the read point alarm for two or three cycles, which always
       sets ``IRQ_STATUS`` bit 5, against "changes nothing".
     - low
     - Stated in the specification (receive fill check); the link is not
       restarted, and the interrupt is the one release 3.2 gave too.
     - ``dbfn_rx_link`` unit testbench: either stage flipped for one read,
       no restart (the alarm is not checked)
     - passes; the statement is taken, the alarm is not tested
   * - DR-85
     - A slip planted in simulation leaves every read at a fill of 3, since
       the event order takes the old Gray value at the coinciding edges, so a
       slip case cannot fail and would pass with a restart at one pulse.
     - low
     - The unit testbench emulates the device's early capture by stepping
       the first synchronizer stage after the slip until the clock goes down,
       and checks that the slip's window gives at most one pulse.
     - ``dbfn_tx_link`` unit testbench: early and late slips with the
       emulated capture
     - passes; a copy that restarts at the first pulse fails it. No pulse
       falls inside the failure in simulation (DR-79's note)
   * - DR-86
     - On a device outside the assumed clock cell delays a Gray bit is
       taken a cycle off after every flush, so every refill fails and the
       link restarts at every block and never sends again, where release
       3.2 sent 10 ns late.
     - low
     - Stated in the specification (Transmit fill check). A status bit or a
       clock sequence for a second failure before the link has sent a block
       is left for a later release.
     - ``flow/handover.py`` on every seed, which keeps each Gray bit inside
       the band over the assumed ranges
     - statement taken; the outcome itself is a known issue

