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

What the first runs show
------------------------

The first full-size runs (``runs/pnr_grade8``) met every clock but
``dp_clk``. Their worst path ran from the read-point logic of ADC link 1,
which the placer had put near the middle of the die, through a 128-bit zeroing
multiplexer to flops on the left, with 10.4 ns of its 11.7 ns in routing. The
read point is now taken from a flop and the zeroing moved to the 32-bit lane
outputs. If the receive logic still spreads, the next step is a region
constraint that keeps each link's ``dp_clk`` side within a quarter of the die
of its bank.
