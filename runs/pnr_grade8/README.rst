Place and route on speed grade 8
================================

This is the release 3.2 record of the whole product on speed grade 8
(``SAMPLES = 64``), made with ``make full`` (its ``pnr`` step) on a clean
clone of commit 2b15fee: seeds 1 to 4 side by side, static placer with the
datapath reset on a global network (``flow/reset_global.py``) and the
regions of ``flow/floorplan.py``, router1, no allow-fail or
allow-unconstrained option, a 75-minute limit a seed. ecppack packed the
committed seed's configuration into a bitstream of 1,206,566 bytes (not
committed). ``pnr_grade8.txt`` has every seed's figures, its hold result,
the phase detector's setup and hold, the failing ``dp_clk`` endpoints, the
utilisation, the worst path of every clock and the largest routed delay
between each pair of clock domains with its bound, and ``pnr_grade8.png`` is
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
     - 121.82 MHz
     - 1.791 ns
     - an output link's write-open synchronizer into its transmit FIFO
   * - 2
     - 123.66 MHz
     - 1.913 ns
     - a receive core's phase into the other link's restart flag
   * - 3
     - 125.39 MHz
     - 2.025 ns
     - the router's injection request into the scrubber's write data
   * - 4
     - 121.86 MHz
     - 1.794 ns
     - a weight lane's clear vote into its port B address

Release 3.1 (commit 4f154b1) gave 119.50, 123.40, 123.87 and 123.99 MHz on
the same four seeds. Release 3.0 (commit 0234bfc) gave 119.12, 113.21, 117.29 and 119.89 MHz on the same four seeds.
Not checked here: seeds beyond the four, and the global network's own delay,
which nextpnr takes as zero (clock and reset plan).
