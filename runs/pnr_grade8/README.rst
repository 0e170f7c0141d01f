Place and route on speed grade 8
================================

This is the current grade 8 record of the whole product (``SAMPLES = 64``),
made with ``make pnr`` at commit 82428ef and again at commit 2a78753 (the same
RTL, with the bitstream step added): seeds 1 to 4 side by side, static placer,
router1, no allow-fail option, 16.3 minutes for all four. Both runs gave the
same figures on every seed. ecppack packed the committed seed's configuration
into a bitstream of 1,072,556 bytes (not committed).
``pnr_grade8.txt`` has every seed's figures, the utilisation, the worst path of
every clock and the largest routed delay between each pair of clock domains,
and ``pnr_grade8.png`` is the placement of seed 1 (legend beside it).

Every clock meets its target on all four seeds:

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
     - 114.16
     - 112.61
     - 112.65
     - 102.07
   * - ``link_clk`` (``tx_clk[0]``)
     - 100 MHz
     - 162.71
     - 183.96
     - 193.57
     - 185.46
   * - ``link_eclk``
     - 200 MHz
     - 275.48
     - 296.03
     - 332.45
     - 306.75
   * - ``adc_clk[0]``
     - 100 MHz
     - 200.48
     - 190.51
     - 199.76
     - 177.87
   * - ``adc_clk[1]``
     - 100 MHz
     - 191.83
     - 185.43
     - 190.04
     - 197.01
   * - ``ctl_clk``
     - 50 MHz
     - 124.44
     - 126.09
     - 128.16
     - 134.03
   * - ``spi_sclk``
     - 20 MHz
     - 148.68
     - 140.29
     - 153.80
     - 163.51

Every one of the 30 routed paths between two clock domains arrives within one
period of its destination clock on every seed (the largest on seed 1 are
``spi_sclk`` to ``ctl_clk`` at 7.36 ns and ``ctl_clk`` to ``dp_clk`` at
7.00 ns), which ``flow/pnr.py`` checks against the clock and reset plan.

Utilisation (seed 1): 27,457 of 83,640 logic cells (33 %), 119 of 208 DP16KD,
117 of 156 MULT18X18D, 38 I/O, 7 global clocks, 1 PLL, 3 CLKDIVF, 3 ECLKSYNCB
and 1 ECLKBRIDGECS.

How we got here
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``dp_clk``, routed seeds
     - Worst ``dp_clk`` path
   * - first, c604d38 (``runs/pnr_grade8_first``)
     - none, heap placer
     - 85.5, 83.3, 84.0 (seed 4 stopped)
     - read-point logic across the die, 10.4 ns of routing
   * - second, 88ad401
     - read point from a flop, multipliers with their registers in the DSP
       block, static placer
     - 106.5, 103.2, 103.6 (seed 2 stopped in routing)
     - unregistered filter-bank EBR read to a multiplier, 4.3 ns clock to data
   * - third, 82428ef (this record)
     - EBR output registers on the filter-bank reads
     - 114.2, 112.6, 112.7, 102.1
     - table-bus address decode of a weight lane, 8.8 ns, 6.8 of it routing

The worst path now runs from the router's table-bus write strobe through the
weight lanes' address decode to a weight EBR address, a control path that
only carries SPI writes. Registering the bus decode in each table owner would
take it off the critical list if margin is needed at grade 7.

Not checked
-----------

nextpnr-ecp5 checks hold on the routed design and prints a violation count only
when there is one (``runs/hold_probe`` shows the check running). It printed no
violation on any seed here, but this run predates the per-seed hold line of
``flow/pnr.py``. The clock constraints were given on
the input ports only in both runs; the ``FREQUENCY NET`` lines added to
``constraints/clocks.lpf`` afterwards restate what nextpnr derived here.
