Place and route on speed grade 7
================================

The release 1.0 design, unchanged, was placed and routed for speed grade 7 by
``make full`` (its ``pnr7`` step, ``make pnr SPEED=7``) on a clean clone of
commit d77bea0: seeds 1 to 4 side by side, static placer, router1, no
allow-fail option. This shows how far release two is. ``pnr_grade7.txt`` has
the figures, worst paths and domain crossings, and ``pnr_grade7.png`` is the
placement of seed 1.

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
     - 89.48 FAIL
     - 95.92 FAIL
     - 91.31 FAIL
     - 93.84 FAIL
   * - ``tx_link_clk``
     - 100 MHz
     - 131.03
     - 139.45
     - 153.75
     - 132.93
   * - ``link_eclk``
     - 200 MHz
     - 269.83
     - 269.32
     - 277.16
     - 262.54
   * - ``adc_clk[0]``
     - 100 MHz
     - 130.16
     - 132.33
     - 125.13
     - 125.09
   * - ``adc_clk[1]``
     - 100 MHz
     - 131.13
     - 137.99
     - 134.10
     - 126.57
   * - ``ctl_clk``
     - 50 MHz
     - 103.57
     - 104.66
     - 104.54
     - 110.23
   * - ``spi_sclk``
     - 20 MHz
     - 136.39
     - 125.91
     - 129.47
     - 106.70

Every seed misses ``dp_clk``, by 4 to 11 %, and every other clock meets. The
first grade 7 run (commit 82428ef) met on seeds 1 and 3 at 102.73 and
100.42 MHz, before the per-pair deskew added about 4,500 LUT4 in the receive
links. Every routed crossing is within its bound on all four seeds, and no
hold violation was reported. Seeds 1 to 3 took 26 minutes and seed 4 48.

The worst ``dp_clk`` path of seed 1 runs from the receive FIFO's synchronized
write pointer through the FIFO level into the join decision of ADC link 0,
11.2 ns with 9.05 ns of routing, and at grade 8 the shared weight-lane marker
flop is on the list too. Both are control paths that can be registered: the
join decision can use a level registered one cycle earlier, and each weight
lane can keep its own copy of the marker flops. Release two has not been
prepared beyond this run, and no bitstream was packed.
