Place and route on speed grade 8
================================

This is the release 1.0 record of the whole product (``SAMPLES = 64``), made
with ``make full`` (its ``pnr`` step) on a clean clone of commit d77bea0:
seeds 1 to 4 side by side, static placer, router1, no allow-fail or
allow-unconstrained option, 22 to 26 minutes a seed. ecppack packed the
committed seed's configuration into a bitstream of 1,167,397 bytes (not
committed). ``pnr_grade8.txt`` has every seed's figures, its hold result, the
utilisation, the worst path of every clock and the largest routed delay
between each pair of clock domains with its bound, and ``pnr_grade8.png`` is
the placement of seed 1 (legend beside it).

Every clock meets its target on all four seeds, and nextpnr printed no hold
violation on any of them (the hold probe, rerun before the seeds, shows that
the check runs):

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
     - 100.80
     - 104.07
     - 107.56
     - 103.03
   * - ``tx_link_clk``
     - 100 MHz
     - 154.15
     - 169.95
     - 167.93
     - 160.90
   * - ``link_eclk``
     - 200 MHz
     - 284.33
     - 279.64
     - 334.78
     - 346.50
   * - ``adc_clk[0]``
     - 100 MHz
     - 146.07
     - 150.72
     - 132.63
     - 151.40
   * - ``adc_clk[1]``
     - 100 MHz
     - 158.50
     - 161.45
     - 154.97
     - 147.80
   * - ``ctl_clk``
     - 50 MHz
     - 122.97
     - 121.36
     - 120.66
     - 115.41
   * - ``spi_sclk``
     - 20 MHz
     - 135.50
     - 160.72
     - 167.00
     - 135.83

Every one of the 30 routed paths between two clock domains is within its
bound on every seed. The largest on seed 1 are ``spi_sclk`` to ``ctl_clk`` at
8.27 ns (bound 20 ns) and ``ctl_clk`` to ``dp_clk`` at 7.27 ns (bound 10 ns),
and the phase detector's falling-edge capture of ``dp_clk`` takes 0.92 ns
against 2.5 ns.

Utilisation (seed 1): 33,063 of 83,640 logic cells (40 %), 29,675 flip-flops,
119 of 208 DP16KD, 117 of 156 MULT18X18D, 38 I/O, 7 global clocks, 1 PLL,
3 CLKDIVF, 3 ECLKSYNCB and 1 ECLKBRIDGECS. The cell counts of each top-level
unit from synthesis are in ``build/synth/units.txt`` and in the README.

The margin on ``dp_clk`` is thin: 0.8 % on the committed seed. Its worst path
starts at one ``s0_block`` flop that synthesis shares between the four weight
lanes (their inputs are the same), runs through lane 0's half select to a
weight EBR address, and is 9.92 ns, 7.73 ns of it routing. Keeping one copy of
the marker flops in each lane, or selecting the half one cycle earlier, takes
it off the list, and is the first step for grade 7.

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
   * - third, 82428ef
     - EBR output registers on the filter-bank reads
     - 114.2, 112.6, 112.7, 102.1
     - table-bus address decode of a weight lane, 8.8 ns, 6.8 of it routing
   * - release 1.0, d77bea0 (this record)
     - table bus registered in each owner; per-pair deskew (about 4,500 LUT4
       more in the receive links), reset and scrubber changes
     - 100.8, 104.1, 107.6, 103.0
     - weight lanes' shared block marker to a weight EBR address, 9.9 ns,
       7.7 of it routing

Registering the table bus took the address decode off the list, but the
design grew by the deskew logic and the margin fell. The worst ``dp_clk``
path of seed 2 starts at the same shared weight-lane flop, and those of seeds
3 and 4 run from the receive FIFO's synchronized write pointer through the
level into the join decision.

Not checked
-----------

Hold between clocks that nextpnr takes as unrelated, and between the two edges
of one clock, is not analysed by nextpnr (``runs/hold_probe``). The phase
detector bounds use routed net delays only, without the cell delays of
ECLKBRIDGECS, ECLKSYNCB and CLKDIVF, and hold on its two captures is not
checked.
