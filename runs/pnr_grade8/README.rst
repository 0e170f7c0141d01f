Place and route on speed grade 8
================================

This is the release 3.1 record of the whole product on speed grade 8
(``SAMPLES = 64``), made with ``make full`` (its ``pnr`` step) on a clean
clone of commit 4f154b1: seeds 1 to 4 side by side, static placer with the
datapath reset on a global network (``flow/reset_global.py``) and the
regions of ``flow/floorplan.py``, router1, no allow-fail or
allow-unconstrained option, a 75-minute limit a seed. ecppack packed the
committed seed's configuration into a bitstream of 1,198,043 bytes (not
committed). ``pnr_grade8.txt`` has every seed's figures, its hold result,
the phase detector's setup and hold, the failing ``dp_clk`` endpoints, the
utilisation, the worst path of every clock and the largest routed delay
between each pair of clock domains with its bound, and ``pnr_grade8.png`` is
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
     - 119.50 MHz
     - 1.632 ns
     - the router's table write enable into the engine's read address
   * - 2
     - 123.40 MHz
     - 1.896 ns
     - the register bus address into the counters' record read register
   * - 3
     - 123.87 MHz
     - 1.927 ns
     - an output link's request synchronizer into the transmit FIFO
   * - 4
     - 123.99 MHz
     - 1.935 ns
     - a weight lane's table bus read into its port-B address

Release 3.0 (commit 0234bfc) gave 119.12, 113.21, 117.29 and 119.89 MHz on the same four seeds.
Not checked here: seeds beyond the four, and the global network's own delay,
which nextpnr takes as zero (clock and reset plan).
