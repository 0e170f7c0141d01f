Place and route on speed grade 7
================================

This is the release 3.1 record of the whole product on speed grade 7
(``SAMPLES = 64``), made with ``make full`` (its ``pnr7`` step) on a clean
clone of commit 4f154b1: seeds 1 to 4 side by side, static placer with the
datapath reset on a global network (``flow/reset_global.py``) and the
regions of ``flow/floorplan.py``, router1, no allow-fail or
allow-unconstrained option, a 75-minute limit a seed. ecppack packed the
committed seed's configuration into a bitstream of 1,200,496 bytes (not
committed). ``pnr_grade7.txt`` has every seed's figures, its hold result,
the phase detector's setup and hold, the failing ``dp_clk`` endpoints, the
utilisation, the worst path of every clock and the largest routed delay
between each pair of clock domains with its bound, and ``pnr_grade7.png`` is
the placement of seed 1 (legend beside it).

Every seed meets every clock, with no hold violation reported and every
routed crossing within its bound, and no ``dp_clk`` endpoint fails. Each
seed finished routing in under five minutes of router1 time. How the
floorplan and the reset global came about is in ``runs/floorplan``.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``dp_clk``
     - Least slack
     - Worst path
   * - 1 (committed)
     - 110.57 MHz
     - 0.956 ns
     - the output link's write-open synchronizer into the transmit FIFO's write data
   * - 2
     - 110.53 MHz
     - 0.953 ns
     - a weight lane's table bus read into its early port-B choice
   * - 3
     - 112.04 MHz
     - 1.075 ns
     - the output link's write-open synchronizer into the transmit FIFO
   * - 4
     - 110.52 MHz
     - 0.952 ns
     - the timebase's commit flag into the change state

Release 3.0 (commit 0234bfc) gave 109.78, 99.75, 104.80 MHz and an unrouted seed 4 on the same four seeds.
Not checked here: seeds beyond the four, and the global network's own delay,
which nextpnr takes as zero (clock and reset plan).
