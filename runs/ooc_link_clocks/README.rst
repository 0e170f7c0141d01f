Link and ADC clocks out of context at speed grade 7
===================================================

At grade 7 the full device reached only 125.09 to 137.99 MHz on the two
``adc_clk`` nets and 131.03 MHz on ``tx_link_clk`` (seed 1), so the placement
of the whole die took back more than the third that ``make ooc`` leaves over
100 MHz. ``make ooc`` now holds the receive unit's ``adc_clk`` and the
transmit unit's ``tx_link_clk`` to 150 MHz, and the figures below come from
``flow/ooc.py --units receive transmit`` (the script behind ``make ooc``), seed
1, on the commits named in the table.

Transmit link clock
-------------------

The worst path of the device ran from the transmit FIFO's synchronized write
pointer through the Gray-to-binary chain, the level subtractor and the empty
test into ``send_word`` and the read pointer enables. Out of context it was the
same path:

::

   clk-to-q  0.46  0.46 Source g_tx[1].u_tx.u_fifo.mem.0.2_DO_CCU2C_S0_S1_CCU2C_S0_A0_TRELLIS_FF_Q_1.Q
                              rtl/dbfn_async_fifo.sv:73.21-73.41
   setup     0.00  5.88 Source g_tx[1].u_tx.u_fifo.rd_ptr_TRELLIS_FF_Q_4.CE
   2.14 ns logic, 3.74 ns routing

The FIFO now keeps a Gray copy of its read pointer, and empty is the equality
of that copy with the synchronized Gray write pointer. The Gray code is a
bijection, so this is exactly the old test (binary level zero), and the flags,
levels and read timing seen by the receive core and the transmit link do not
change. ``dbfn_gray_sync`` gives its synchronized Gray value as a second
output for this.

Receive link clock
------------------

Three groups of ``adc_clk`` paths of the deskew controller were moved onto
registers, each without changing a single cycle:

* The four 16-bit frame-word matches of every pair are found on the incoming
  history and registered with it, so the position logic starts at a register.
* The step engine compared each pair's tap with a target chosen from up to three
  sources. Each source is now compared with the tap, and the result is chosen
  after the compare.
* The eye finder's results are registered from the ring. The sequencer reads them
  only in the state after ``S_SWEEP_END``, which waits for the finder to go
  idle, and the ring is still then, so the registered copy equals the ring.

The worst path is now the sweep sequencer itself, from a state flop through
the request toggles and a counter compare into the next-state logic, with
7 LUT levels and 5.09 ns of routing:

::

   Info: Max frequency for clock 'adc_dclk': 138.60 MHz (FAIL at 150.00 MHz)
   clk-to-q  0.46  0.46 Source adc_aligned_LUT4_C_D_LUT4_Z_1_D_LUT4_Z_D_TRELLIS_FF_Q.Q
   logic     0.21  4.28 Source u_deskew.start_toggle_adc_LUT4_B_Z_TRELLIS_FF_DI_Q_LUT4_C_D_LUT4_Z.F
   setup     0.00  7.22 Source u_deskew.write_toggle_adc_..._TRELLIS_FF_Q_2.DI
   2.12 ns logic, 5.09 ns routing

A logic-depth count of the synthesized unit also shows 7 levels in the receive
core's frame aligner (``frame_match`` into ``align_state`` and ``align_shift``),
which is outside the deskew controller and was not changed.

Results
-------

Before is commit 5988dbe, after is commit eb7e082. Both were run with the
150 MHz targets; the figures of 5988dbe are the same as with the old 133 MHz
targets.

===============  ======  ==========  ==========  ==========  ==========
Clock            Target  Grade 8     Grade 7     Grade 8     Grade 7
                         before      before      after       after
===============  ======  ==========  ==========  ==========  ==========
``adc_clk``      150     154.75      134.12      155.30      138.60 FAIL
``tx_link_clk``  150     175.38      170.15      241.20      199.72
``link_eclk``    266     307.79      273.22      325.73      264.34 FAIL
===============  ======  ==========  ==========  ==========  ==========

The receive unit grows from 2,764 to 2,812 LUT4 and from 2,727 to 2,869
flip-flops, and the transmit unit from 1,038 to 1,051 LUT4 and from 1,292 to
1,300 flip-flops. Intermediate receive runs gave 137.27, 133.62 and 132.57 MHz
at grade 7, so single-seed figures move by about 4 MHz with placement alone.

``link_eclk`` covers only the fabric phase detector of ``dbfn_tx_clock``, which
this work did not touch. Its worst path (``dp_seen`` through 4 LUTs to the
enable of ``window_coincident``, 2.49 ns of routing) fails by 1.7 MHz after
the FIFO change moved the placement.

Behaviour
---------

Every case of ``tb/unit/dbfn_rx_link`` was run on both commits with a
per-cycle trace of ``delay_move``, ``delay_direction``, ``delay_loadn``,
``sweeping``, ``probe_mask``, ``deskew_status``, the join and training levels,
the interrupt, the sequencer state and the frame centre, and the traces are
identical in all 26 cases. The unit testbenches of the receive link (22 pass,
the same 3 expected failures), the input delay and the output links pass, and
so do the short-frame top-level cases named ``deskew``, ``reset_out``,
``reset_adc``, ``adc_clock_stop`` and ``tone_noise`` (12 cases).

Not checked
-----------

* ``adc_clk`` misses 150 MHz by 11.4 MHz. The sweep sequencer and the receive
  core's aligner still have 7 LUT levels.
* ``link_eclk`` misses 266 MHz by 1.7 MHz on seed 1.
* One seed only, and only the receive and transmit units. The full device was
  not placed again.
