Place and route on speed grade 8
================================

This is the release 2.0 record of the whole product on speed grade 8
(``SAMPLES = 64``), made with ``make full`` (its ``pnr`` step) on a clean
clone of commit 1a72af8, from the same source and netlist as the grade 7
record: seeds 1 to 4 side by side, static placer with the lane regions of
``flow/floorplan.py``, router1, no allow-fail or allow-unconstrained option,
18 to 25 minutes a seed. ecppack packed the committed seed's configuration
into a bitstream of 1,162,759 bytes (not committed). ``pnr_grade8.txt`` has
every seed's figures as in the grade 7 record, and ``pnr_grade8.png`` is the
placement of seed 1.

Every clock meets its target on all four seeds, with no hold violation
reported. The margin of ``dp_clk`` rose from 0.8 % on the committed seed of
release 1.0 (commit d77bea0: 100.80, 104.07, 107.56 and 103.03 MHz) to
11.6 %.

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
     - 111.59
     - 114.60
     - 120.32
     - 120.53
   * - ``tx_link_clk``
     - 100 MHz
     - 192.42
     - 190.37
     - 151.75
     - 194.93
   * - ``link_eclk``
     - 200 MHz
     - 444.84
     - 445.63
     - 402.58
     - 417.71
   * - ``adc_clk[0]``
     - 100 MHz
     - 147.45
     - 147.97
     - 142.27
     - 150.13
   * - ``adc_clk[1]``
     - 100 MHz
     - 153.37
     - 159.49
     - 163.13
     - 147.91
   * - ``ctl_clk``
     - 50 MHz
     - 118.67
     - 124.80
     - 115.93
     - 122.26
   * - ``spi_sclk``
     - 20 MHz
     - 140.88
     - 143.88
     - 149.93
     - 148.41

Every one of the 30 routed paths between two clock domains is within its
bound on every seed. The closest on seed 1 is ``ctl_clk`` to ``dp_clk`` at
7.46 ns against 10 ns. No ``dp_clk`` endpoint fails, and the least slack is
1.04 ns on seed 1.

Utilisation (seed 1) is that of the grade 7 record: 33,686 of 83,640 logic
cells (40 %), 30,111 flip-flops, 119 of 208 DP16KD and 117 of 156
MULT18X18D. The cell counts of each top-level unit from synthesis are in
``build/synth/units.txt`` and in the README.
