Floorplan
=========

embrun-dbfn has no floorplan constraints yet. Every cell is placed by
nextpnr-ecp5 from the pin constraints alone, and the picture of each full-size
placement is kept beside its record in ``runs/`` (one colour per top-level
unit, block RAMs and multipliers marked with a white top edge).

Fixed positions
---------------

The pins fix where the I/O logic sits:

.. list-table::
   :header-rows: 1

   * - Unit
     - Fixed by
     - Position
   * - ADC link 0 receive gearing
     - bank 6 pins
     - left edge, lower half
   * - ADC link 1 receive gearing
     - bank 3 pins
     - right edge, lower half
   * - output link 0 gearing
     - bank 7 pins
     - left edge, upper half
   * - output link 1 gearing
     - bank 2 pins
     - right edge, upper half
   * - PLL
     - ``ref_clk`` on the upper-left PLL input
     - upper-left corner
   * - SPI, PPS, reset
     - bank 0 pins
     - top edge, left half

Everything between the receive FIFOs and the transmit FIFOs floats. The
datapath runs left to right in the natural order of the units (filter bank,
subband FFT, corner turn, weights, spatial FFT, requantizer, router), and the
reorder buffer's 52 block RAMs and the 117 multipliers sit in the device's
fixed RAM and DSP rows, so the placer spreads the four lanes across those rows.

What the runs show
------------------

The first full-size runs (``runs/pnr_grade8_first``) used the heap placer,
which packed the whole design into the left two thirds of the die next to the
PLL. Routing was slow and congested, and ``dp_clk`` missed at 83 to 86 MHz.
The worst paths ran from ADC link 1's read-point logic, placed near the middle
of the die, and from filter-bank operand registers in the fabric far from
their multipliers.

With the read point taken from a flop, the multiplier registers inside the DSP
blocks, the filter-bank reads through the EBR output registers and the static
placer (``runs/pnr_grade8``), the design spreads over the whole die, with the
filter bank and subband FFT (the largest unit, in red) around the RAM and DSP
rows and the router, framers and spatial FFT to the right. ``dp_clk`` meets
100 MHz on all four seeds at grade 8 and on two of four at grade 7
(``runs/pnr_grade7``). The worst path at both grades is now the table-bus
address decode of the weight lanes, which are placed apart from each other
while the bus reaches all four.

The table bus is now registered in each owner, and the release 1.0 run
(``runs/pnr_grade8``, commit d77bea0) adds the per-pair deskew of both ADC
links, about 4,500 LUT4 that the placer puts next to the ADC banks along the
lower edge (green in the picture), below the filter bank and subband FFT. The
design fills 40 % of the logic cells. ``dp_clk`` meets 100 MHz on all four
grade 8 seeds (100.8 to 107.6 MHz) and misses on all four at grade 7 (89.5
to 95.9 MHz, ``runs/pnr_grade7``). Two kinds of path set the margin. One
starts at a block-marker flop that synthesis shares between the four weight
lanes, because its input is the same in each, and fans out to lanes placed
up to half the die apart, with 7.7 ns of routing in a 9.9 ns path. The other
runs from a receive FIFO's synchronized write pointer through the FIFO level
into the join decision and on to flops near the timebase. A copy of the
marker flops kept in each lane (so that synthesis cannot share them) and a
registered FIFO level are the next steps; a region constraint per weight lane
is the one after that.
