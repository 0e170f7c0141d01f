Release 3.3, first attempt
==========================

The first release run was ``make synth`` and then ``make -j10 full`` on a
clean clone of commit 7bf5697, beside a ``make test`` run, and it failed three
of its eleven parts.

* ``pnr`` and ``pnr7``: no seed of either grade passed, because the flush of
  output link 1 missed the hand-over band on setup on every seed (-1.19 to
  -2.39 ns at grade 7, -0.78 to -1.15 ns at grade 8). The flush still passed
  its own chain of three LUTs, and nextpnr, which does not time paths between
  clocks, placed the link's state flops far from the read side's reset
  synchronizer (data max 5.29 ns on grade 7 seed 1). The Gray bits passed on
  every seed, with hold slack of 0.38 ns or more.
* ``pnr7`` also failed ``dp_clk`` on seed 1 at 94.03 MHz, and the other seeds
  kept 0.2 to 3.7 % (103.73, 101.81, 100.17 MHz). Six of the eight seeds had
  the same worst path: from output link 1's request and state flops through
  the mute decision into the write data of its FIFO's distributed RAM, with
  2.8 and 4.5 ns of routing across the die, for example on grade 7 seed 1::

    clk-to-q  0.46  0.46 Source g_tx[1].u_tx.u_request.sync_hold_LUT4_B_Z_TRELLIS_FF_Q_2.Q
     routing  2.83  3.29 Net g_tx[1].u_tx.u_request.sync_hold_LUT4_B_Z[2] (67,7) -> (35,24)
     routing  4.47  8.55 Net g_framer[1].u_framer.a_live_TRELLIS_FF_CE_Q[3] (35,24) -> (122,20)
     ...      10.64 ns to g_tx[1].u_tx.u_fifo.mem.0.2$DPRAM_COMB1.WD

  The same path family was the worst of grade 7 seeds 2 and 4 at release 3.2
  (the output link's flush into its FIFO's write data, 9.51 ns).
* ``ooc``: the transmit unit did not synthesize. ``flow/ooc.py`` finds the
  cells a unit needs by the instance lines, and the attribute in front of the
  chain's LUT4 on the same line hid it.

Every other part passed: ``full-tb`` (54 cases at ``SAMPLES = 64``), coverage
(96.4 %), the netlist smoke test (969 checks), both four-state runs, the
edge-clock and soft-error probes and the isolation run.

Fixes, in commit 83659e0:

* Each word and its mute are registered before the FIFO, and the read side
  starts one word lower (``START_LEVEL`` 1), so every word still leaves the
  pins at its old time and the fill at every read is 2. The mute decision now
  ends at a register, not across the die at the RAM.
* The flush loses its chain and is timed as the read side's release, which
  needs only to come before the first pointer of the restarted FIFO (the clock
  and reset plan, Transmit hand-over).
* The LUT4 instance is on a line of its own.

A grade 7 trial of that netlist (seeds 1 to 4, outside the repository) met
every clock and the hand-over on every seed, ``dp_clk`` at 106.20, 110.47,
108.00 and 105.94 MHz, the Gray bits with 1.07 ns or more of setup and
0.51 ns or more of hold, and the flush of link 1 with a data max of 3.85 to
4.48 ns against its 14.10 ns bound.
