Place and route on speed grade 7
================================

This is the release 3.2 record of the whole product on speed grade 7
(``SAMPLES = 64``), made with ``make full`` (its ``pnr7`` step) on a clean
clone of commit 2b15fee: seeds 1 to 4 side by side, static placer with the
datapath reset on a global network (``flow/reset_global.py``) and the
regions of ``flow/floorplan.py``, router1, no allow-fail or
allow-unconstrained option, a 75-minute limit a seed. ecppack packed the
committed seed's configuration into a bitstream of 1,209,206 bytes (not
committed). ``pnr_grade7.txt`` has every seed's figures, its hold result,
the phase detector's setup and hold, the failing ``dp_clk`` endpoints, the
utilisation, the worst path of every clock and the largest routed delay
between each pair of clock domains with its bound, and ``pnr_grade7.png`` is
the placement of seed 1 (legend beside it).

Every seed meets every clock, with no hold violation reported and every
routed crossing within its bound, and no ``dp_clk`` endpoint fails. Each
seed was placed and routed in under 23 minutes. How the
floorplan and the reset global came about is in ``runs/floorplan``.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``dp_clk``
     - Least slack
     - Worst path
   * - 1 (committed)
     - 115.58 MHz
     - 1.348 ns
     - the router's table engine, one of its registers into another (9 levels)
   * - 2
     - 105.21 MHz
     - 0.495 ns
     - an output link's flush into its transmit FIFO's write data
   * - 3
     - 104.77 MHz
     - 0.455 ns
     - a router engine register into the engine's read address
   * - 4
     - 105.19 MHz
     - 0.493 ns
     - an output link's flush into its transmit FIFO's write data

The timebase's worst ``dp_clk`` endpoint has 2.04 ns of slack on seed 1
(8 levels from the PPS block into the tick and seconds registers) and 1.87 ns
on seed 4, so the watchdogs leave no timebase path near the period
(``flow/endpoints.py --margin 3`` on the routed designs).

Release 3.1 (commit 4f154b1) gave 110.57, 110.53, 112.04 and 110.52 MHz on
the same four seeds. Release 3.0 (commit 0234bfc) gave 109.78, 99.75, 104.80 MHz and an unrouted seed 4 on the same four seeds.
Not checked here: seeds beyond the four, and the global network's own delay,
which nextpnr takes as zero (clock and reset plan).
