Place and route on speed grade 7
================================

This is the release 2.0 record of the whole product on speed grade 7
(``SAMPLES = 64``), made with ``make full`` (its ``pnr7`` step,
``make pnr SPEED=7``) on a clean clone of commit 1a72af8: seeds 1 to 4 side
by side, static placer with the lane regions of ``flow/floorplan.py``,
router1, no allow-fail or allow-unconstrained option, 20 to 24 minutes a
seed. ecppack packed the committed seed's configuration into a bitstream of
1,160,330 bytes (not committed). ``pnr_grade7.txt`` has every seed's figures,
its hold result, the phase detector's setup and hold, the failing ``dp_clk``
endpoints (none), the utilisation, the worst path of every clock and the
largest routed delay between each pair of clock domains with its bound, and
``pnr_grade7.png`` is the placement of seed 1 (legend beside it).

Every clock meets its target on all four seeds, and nextpnr printed no hold
violation on any of them (the hold probe, rerun before the seeds, shows that
the check runs). Release 1.0 (commit d77bea0) missed ``dp_clk`` on all four
seeds, at 89.48, 95.92, 91.31 and 93.84 MHz.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1 (committed)
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``dp_clk``
     - 100 MHz
     - 105.04
     - 105.93
     - 107.15
     - 102.26
   * - ``tx_link_clk``
     - 100 MHz
     - 149.08
     - 160.51
     - 148.92
     - 170.21
   * - ``link_eclk``
     - 200 MHz
     - 323.10
     - 363.11
     - 363.11
     - 330.25
   * - ``adc_clk[0]``
     - 100 MHz
     - 130.12
     - 117.45
     - 133.33
     - 128.29
   * - ``adc_clk[1]``
     - 100 MHz
     - 142.45
     - 134.92
     - 127.58
     - 128.98
   * - ``ctl_clk``
     - 50 MHz
     - 103.83
     - 103.43
     - 113.47
     - 110.71
   * - ``spi_sclk``
     - 20 MHz
     - 132.87
     - 131.58
     - 131.93
     - 123.09

``dp_clk`` keeps 5.0 % on the committed seed and 2.3 % on seed 4, whose worst
path runs from the timebase's grid start into the enable of its lock flags
(0.22 ns of slack, routing across the die). Seed 1's worst path is inside a
framer, between two of its stages (``dbfn_framer.sv`` lines 239 and 254,
0.48 ns of slack), and seeds 2 and 3 end in the router's commit engine. The
names nextpnr prints for these flops are taken from neighbouring nets, so the
units here come from ``flow/endpoints.py``, which places each flop by its
RTL name. Every one of the
30 routed paths between two clock domains is within its bound on every seed.
The closest on seed 1 is ``ctl_clk`` to ``dp_clk`` at 8.35 ns against 10 ns.
The phase detector's captures have, with the clock cells' assumed delays
(``doc/clock_reset_plan.rst``), 1.44 ns and 0.52 to 0.55 ns of setup slack
and 3.08 ns and 0.98 to 1.00 ns of hold slack.

Utilisation (seed 1): 33,686 of 83,640 logic cells (40 %), 30,111
flip-flops, 244 distributed RAM slices, 119 of 208 DP16KD, 117 of 156
MULT18X18D, 38 I/O, 7 global clocks, 1 PLL, 3 CLKDIVF, 3 ECLKSYNCB and
1 ECLKBRIDGECS.

Not checked here: hold between clocks that nextpnr takes as unrelated and
between the two edges of one clock, and the assumed figures of the clock
cells (README, known issue 3).
