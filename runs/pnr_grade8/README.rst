Place and route on speed grade 8
================================

This is the release 3.0 record of the whole product on speed grade 8
(``SAMPLES = 64``), made with ``make full`` (its ``pnr`` step) on a clean
clone of commit 0234bfc, from the same source and netlist as the grade 7
record: seeds 1 to 4 side by side, static placer with the lane and router
regions of ``flow/floorplan.py``, router1, no allow-fail or
allow-unconstrained option, 29 minutes for the four seeds on a shared
machine. ecppack packed the committed seed's configuration into a bitstream
of 1,208,801 bytes (not committed). ``pnr_grade8.txt`` has every seed's
figures, its hold result, the phase detector's setup and hold, the failing
``dp_clk`` endpoints (none), the utilisation, the worst path of every clock
and the largest routed delay between each pair of clock domains with its
bound, and ``pnr_grade8.png`` is the placement of seed 1.

Every clock meets its target on all four seeds, nextpnr printed no hold
violation, and all 30 routed crossings are within their bounds on every
seed. Release 2.0 (commit 1a72af8) gave ``dp_clk`` 111.59, 114.60, 120.32 and
120.53 MHz.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``dp_clk``
     - Least slack
     - Worst path
   * - 1 (committed)
     - 119.12 MHz
     - 1.61 ns
     - weight lane 1, ``bus_read`` into the weight table's read address
   * - 2
     - 113.21 MHz
     - 1.17 ns
     - the router's commit engine, ``c5`` stage into ``rank``
   * - 3
     - 117.29 MHz
     - 1.47 ns
     - weight lane 0, ``switch_now`` into the weight table's read address
   * - 4
     - 119.89 MHz
     - 1.66 ns
     - weight lane 0, ``switch_now`` into the weight table's read address

The other clocks keep 60 % or more (``adc_clk[1]`` at 160.26 MHz on seed 1
is the least). The names are nextpnr's; the failing-endpoint list of
``flow/endpoints.py`` is empty on every seed.
