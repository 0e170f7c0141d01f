Place and route on speed grade 8 with registered multipliers
============================================================

This run follows the first one (``runs/pnr_grade8_first``) with its three
fixes in: the receive read point taken from a flop, every multiplier in a
MULT18X18D with its input and output registers, and the static placer. It was
made with ``make pnr`` at commit 88ad401 (seeds 1 to 4 side by side,
``--placer static``, router1, no allow-fail option). ``pnr_grade8.txt`` has
every seed's figures, the utilisation, the worst path of every clock and the
largest routed delay between each pair of clock domains, and
``pnr_grade8.png`` is the placement of seed 1.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1 (committed)
     - Seed 3
     - Seed 4
     - First run, seed 1
   * - ``dp_clk``
     - 100 MHz
     - 106.46
     - 103.18
     - 103.61
     - 85.53 FAIL
   * - ``link_clk`` (``tx_clk[0]``)
     - 100 MHz
     - 175.07
     - 179.66
     - 171.67
     - 166.94
   * - ``link_eclk``
     - 200 MHz
     - 335.91
     - 335.01
     - 309.41
     - 317.56
   * - ``adc_clk[0]``
     - 100 MHz
     - 205.51
     - 195.58
     - 185.32
     - 193.27
   * - ``adc_clk[1]``
     - 100 MHz
     - 194.59
     - 174.52
     - 182.52
     - 179.21
   * - ``ctl_clk``
     - 50 MHz
     - 125.41
     - 114.69
     - 118.27
     - 124.05
   * - ``spi_sclk``
     - 20 MHz
     - 167.90
     - 161.97
     - 144.13
     - 140.96

Seeds 1, 3 and 4 meet every clock, so the committed seed and two others pass.
Seed 2 was stopped after 23 minutes, 18 of them in router1, when it had shown
no progress for 4 minutes with 153 wires overused; its lines in the text file
are placement estimates (69.92 MHz on ``dp_clk``), so it counts as failed
here. Seeds 1, 3 and 4 routed in 10, 14 and 14 minutes, and each run took
under 20 minutes in all.

Utilisation (seed 1): 27,453 of 83,640 logic cells, 24,281 flip-flops (5,700
fewer than the first run, now inside the DSP blocks), 119 of 208 DP16KD, 117
of 156 MULT18X18D, 38 I/O, 7 global clocks.

Every one of the 30 routed paths between two clock domains arrives within one
period of its destination clock on every routed seed (the largest are
``ctl_clk`` to ``dp_clk`` at 7.67 ns and ``spi_sclk`` to ``ctl_clk`` at 7.20 ns
on seed 1), which is the bound the clock and reset plan sets for its
synchronizers. ``flow/pnr.py`` checks this on every seed.

Margin
------

The ``dp_clk`` margin is 3 to 6 %. On all three seeds the worst path now starts
at a filter-bank history EBR, which is read without its output register
(4.26 ns from clock to data), and runs through one LUT to a multiplier input
register across the die (4.9 to 5.3 ns of routing). Turning on the EBR output
register would add one cycle to the filter bank's latency and take 4 ns off
this path. That is the next change, together with the grade 7 run, which was
not made.

Not checked
-----------

nextpnr-ecp5 reports no hold analysis. The bitstream was not packed with
ecppack in this run.
