Hand-over check on the release 3.2 routes
=========================================

Before any RTL change we ran the new hand-over check and the detector check
with the DCCA range and the PLL skew on the eight routed seeds of release 3.2
(``make full`` on a clean clone of commit 2b15fee). Each routed JSON was loaded
back into nextpnr-ecp5 0.11.1 with ``--no-pack --no-place --run
flow/clock_arrival.py``, and ``flow/handover.py`` and ``flow/detector.py`` read
that output with the seed's own log and SDF. The clock arrivals match those of
the release run (0.150 ns on ``dp_clk``, 0.550 ns on ``tx_link_clk``).

Every seed fails the hand-over. Setup has 2.51 ns or more in hand, but five to
eleven of the twelve flop-to-flop paths per seed miss hold. The Gray pointer
bits go straight from their source flop into the first synchronizer stage, so
the least data delay is clock-to-Q and one route, 0.76 to 0.90 ns, against a
hold need of 0.97 ns at grade 7 and 0.93 ns at grade 8 (the five clock cells
of ``tx_link_clk`` at 1.0 ns each, the 0.30 ns skew and the M input's hold
time). The flush into ``u_link_reset`` passes by 0.06 to 0.24 ns.

.. list-table::
   :header-rows: 1

   * - Grade, seed
     - Hand-over least setup
     - Hand-over least hold
     - ``dp_half`` full ranges setup, hold
     - ``dp_half`` tolerance
     - ``link_seen[0]`` full ranges setup, hold
     - ``link_seen[0]`` tolerance
   * - 7, 1
     - 2.59 ns
     - -0.12 ns
     - 0.15, 1.78 ns
     - 1.45 ns
     - -0.53, 1.03 ns
     - 3.47 ns
   * - 7, 2
     - 2.51 ns
     - -0.12 ns
     - 0.11, 1.81 ns
     - 1.41 ns
     - -0.45, 0.98 ns
     - 3.55 ns
   * - 7, 3
     - 2.57 ns
     - -0.12 ns
     - 0.30, 1.65 ns
     - 1.60 ns
     - -0.53, 1.03 ns
     - 3.47 ns
   * - 7, 4
     - 2.73 ns
     - -0.25 ns
     - 0.04, 1.86 ns
     - 1.34 ns
     - -0.49, 1.01 ns
     - 3.51 ns
   * - 8, 1
     - 2.85 ns
     - -0.17 ns
     - 0.21, 1.79 ns
     - 1.51 ns
     - -0.34, 0.95 ns
     - 3.66 ns
   * - 8, 2
     - 2.76 ns
     - -0.17 ns
     - 0.44, 1.60 ns
     - 1.74 ns
     - -0.34, 0.96 ns
     - 3.66 ns
   * - 8, 3
     - 2.93 ns
     - -0.30 ns
     - 0.26, 1.75 ns
     - 1.56 ns
     - -0.17, 0.81 ns
     - 3.83 ns
   * - 8, 4
     - 2.67 ns
     - -0.17 ns
     - 0.23, 1.77 ns
     - 1.53 ns
     - -0.37, 0.97 ns
     - 3.63 ns

The ``dp_half`` capture must cover 1.30 ns (its launch-only DCCA and the skew)
and does on every seed, by 0.04 ns on grade 7 seed 4. The ``link_seen[0]``
capture must cover 4.0 ns (the bridge, ECLKSYNCB, CLKDIVF and the
``tx_link_clk`` DCCA) and covers 3.47 to 3.83 ns.

Worst path of grade 7 seed 1, from ``flow/handover.py``::

  hand-over ...src_gray_TRELLIS_FF_Q_2 -> ...u_sync.sync_meta_TRELLIS_FF_Q.M: setup bound 4.10 ns,
    data max 1.05 ns, setup 0.00 ns, slack 3.05 ns; hold need 0.97 ns, data min 0.85 ns, slack -0.12 ns
  FIFO order: 32 distributed RAM read paths, routed from the read output 0.73 to 1.52 ns
  reset: 4 asynchronous reset paths into synchronizers, 2.09 to 3.01 ns

The check also lists the 32 distributed RAM reads into ``send_word``, which
nextpnr does not time from the write clock, and the four datapath reset paths
into the synchronizers. nextpnr's own largest ``dp_clk`` to ``tx_link_clk``
delay (3.37 ns on seed 1) is one of those reset paths with the LSR setup time,
so every path it timed is among those found. The fix that followed is a chain
of four kept LUTs on each Gray bit and on the flush.
