First place and route on speed grade 7
======================================

The grade 8 design, unchanged, was placed and routed for speed grade 7 with
``make pnr SPEED=7`` at commit 82428ef (seeds 1 to 4 side by side, static
placer, router1, no allow-fail option), to see how far release two is.
``pnr_grade7.txt`` has the figures, worst paths and domain crossings, and
``pnr_grade7.png`` is the placement of seed 1.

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
     - 102.73
     - 99.35 FAIL
     - 100.42
     - 89.13 FAIL
   * - ``link_clk`` (``tx_clk[0]``)
     - 100 MHz
     - 162.15
     - 155.55
     - 162.42
     - 155.11
   * - ``link_eclk``
     - 200 MHz
     - 235.57
     - 277.55
     - 261.30
     - 264.55
   * - ``adc_clk[0]``
     - 100 MHz
     - 150.04
     - 168.44
     - 172.59
     - 163.72
   * - ``adc_clk[1]``
     - 100 MHz
     - 169.66
     - 162.92
     - 165.10
     - 170.33
   * - ``ctl_clk``
     - 50 MHz
     - 111.71
     - 111.28
     - 109.40
     - 112.51
   * - ``spi_sclk``
     - 20 MHz
     - 125.19
     - 144.68
     - 152.30
     - 124.50

Seeds 1 and 3 meet every clock, seed 2 misses ``dp_clk`` by 0.7 % and seed 4 by
11 %. Every routed crossing is within one period of its destination clock on
all four seeds. Seeds 1, 3 and 4 routed in 6 to 7 minutes and seed 2 in 30.

The worst ``dp_clk`` path of seed 1 is the same one as at grade 8: from a
weight lane's switch register through the table-bus address decode of
another weight lane to a weight EBR address, 9.73 ns with 7.63 ns of routing.
It only carries SPI writes and table copies, so registering the decode in each
table owner, at one cycle of write latency, is the first change for release
two. The margin at grade 7 is too thin to call it closed.

nextpnr-ecp5 printed no hold violation on any seed (the check runs, as
``runs/hold_probe`` shows), and no bitstream was packed.
