Place and route on speed grade 7
================================

This is the release 3.0 record of the whole product on speed grade 7
(``SAMPLES = 64``), made with ``make full`` (its ``pnr7`` step) on a clean
clone of commit 0234bfc: seeds 1 to 4 side by side, static placer with the
lane and router regions of ``flow/floorplan.py``, router1, no allow-fail or
allow-unconstrained option, a 75-minute limit a seed. ecppack packed the
committed seed's configuration into a bitstream of 1,210,358 bytes (not
committed). ``pnr_grade7.txt`` has every seed's figures, its hold result,
the phase detector's setup and hold, the failing ``dp_clk`` endpoints, the
utilisation, the worst path of every clock and the largest routed delay
between each pair of clock domains with its bound, and ``pnr_grade7.png`` is
the placement of seed 1 (legend beside it).

The committed seed and seed 3 meet every clock, with no hold violation
reported and every routed crossing within its bound, so the grade is closed
as the release asks. Seed 2 misses ``dp_clk`` by 0.025 ns, and seed 4 was
still routing at the limit and is counted as failed. Release 2.0 (commit
1a72af8) met on all four seeds at 105.04, 105.93, 107.15 and 102.26 MHz.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``dp_clk``
     - Least slack
     - Worst path
   * - 1 (committed)
     - 109.78 MHz
     - 0.89 ns
     - the router's commit engine, ``c5`` stage into ``rank``
   * - 2
     - 99.75 MHz, missed
     - -0.025 ns, 3 endpoints
     - the router's commit engine, ``c5`` stage into the enable of
       ``group_bank`` (9 LUT levels, 2.33 ns of logic, 7.69 ns of routing)
   * - 3
     - 104.80 MHz
     - 0.46 ns
     - weight lane 0, ``bus_read`` into the weight table's read address
   * - 4
     - not finished
     - none
     - router1 still had tens of thousands of wires overused after
       70 minutes of routing

The other clocks keep 45 % or more on seeds 1 and 3 (``adc_clk[1]`` at
145.58 MHz on seed 1 is the least). The router region was added for this
release after the lane regions alone gave 97.08 MHz on the committed seed
and left seeds 2 and 3 unrouted after 35 minutes (``runs/floorplan``). The
commit engine's ``c5`` stage is the worst path on three of the four routed
seeds of both grades, and its depth is listed in the README's known issues
with seed 4's routing.

Not checked: seed 4's timing, hold and crossings, since it never routed.
