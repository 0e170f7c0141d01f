Floorplan
=========

The four datapath lanes are placed in four fixed regions of the die, each
built around one row of multipliers and one row of block RAM, and everything
else is left to nextpnr-ecp5. The regions are set by ``flow/floorplan.py``,
which ``make pnr`` runs before placement (``--pre-place``). The picture of
each full-size placement is kept beside its record in ``runs/`` (one colour
per top-level unit, block RAMs and multipliers marked with a white top edge).

The die
-------

The LFE5U-85F is a grid of 126 by 95 tiles. Logic slices fill columns 2 to
124 and rows 2 to 93, except for seven rows that hold the hard blocks:

.. list-table::
   :header-rows: 1

   * - Row
     - Blocks
     - Left of column 63
     - Right of it
   * - 10, 34, 58
     - MULT18X18D (with the ALU54B)
     - 27 each
     - 25 each
   * - 22, 46, 70, 82
     - DP16KD
     - 27 each
     - 25 each

These figures were read from the device database with a short nextpnr
Python script (``ctx.getBels()``). The pins fix the rest:

.. list-table::
   :header-rows: 1

   * - Unit
     - Fixed by
     - Position
   * - ADC link 0 receive gearing
     - bank 6 pins
     - left edge, rows 47 to 74
   * - ADC link 1 receive gearing
     - bank 3 pins
     - right edge, rows 47 to 74
   * - output link 0 gearing
     - bank 7 pins
     - left edge, rows 14 to 38
   * - output link 1 gearing
     - bank 2 pins
     - right edge, rows 14 to 38
   * - PLL
     - ``ref_clk`` on the upper-left PLL input
     - upper-left corner
   * - SPI, PPS, reset
     - bank 0 pins
     - top edge, left half

Lane regions
------------

The front end of a lane (coarse delay, filter bank, subband FFT and corner
turn, ``g_front[L]``) holds 16 filter-bank and 6 FFT multipliers and 12 block
RAMs (8 for the filter bank, 2 for the FFT, one each for the corner turn and
the coarse delay). Half a multiplier row has 25 or 27 multipliers, and half a
RAM row 25 or 27 block RAMs, so each lane fits in half the width of the die
and the band of rows between two multiplier rows:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Columns
     - Rows
     - Multiplier row, RAM row
   * - ``lane0``
     - ``g_front[0]``
     - 2 to 62
     - 52 to 80
     - 58, 70
   * - ``lane1``
     - ``g_front[1]``
     - 2 to 62
     - 28 to 51
     - 34, 46
   * - ``lane2``
     - ``g_front[2]``
     - 63 to 123
     - 52 to 80
     - 58, 70
   * - ``lane3``
     - ``g_front[3]``
     - 63 to 123
     - 28 to 51
     - 34, 46

Lanes 0 and 1 take their samples from ADC link 0 on the left edge and lanes 2
and 3 from ADC link 1 on the right, so each receive link sits beside the two
lanes it feeds. A lane uses 22 of its 25 or 27 multipliers (85 to 88 %) and
12 of its 25 or 27 block RAMs. About 6,200 cells of each lane sit in about
1,500 slice tiles, a fill of about a quarter, which leaves room for the
receive links, the register file and the timebase that the placer puts in
the same rows.

What stays outside the regions uses the top band (rows 2 to 27) and the rest
of each RAM row. The weights (12 multipliers), the spatial FFT (9) and the
requantizer (8) take 29 of the 52 multipliers of row 10. The reorder buffer
(57 block RAMs), the weight tables (12) and the framers (2) need 71 block
RAMs, which row 22 (52) and the RAMs the lanes leave in rows 46 and 70 (28)
hold. The placer puts the framers and spatial FFT there, near the output
links, without a region, and the router's logic has the region below.

Router region
-------------

The router's logic (``u_router``, with its counters, about 7,800 cells) has
a region of its own, columns 63 to 124 and rows 2 to 27, the top band on the
side of output link 1 where release 2.0 already placed most of it. Its 62
block RAMs are left out of the region, because row 22 has 52 and the lanes
and weights use some of them, so only the router's LUTs, flip-flops and
distributed RAMs are held there. Without the region the commit engine and
the fetch spread down into the lanes' rows (a commit-engine path from row 41
to row 23 at grade 7), and two of four grade 7 seeds had not finished
routing after 35 minutes, with tens of thousands of wires still overused.
With it, both trial seeds routed in under ten minutes of router1 time, and
grade 7 seed 1 went from 97.08 to 109.78 MHz on the same netlist
(``runs/floorplan``).

Ten of the router's block RAMs are held in the region after all: the commit
engine's table and scratch, the writer's map and the counters' squares and
banks. Their addresses and data come from logic that the region holds, and
the RAM row inside the region (row 22, columns 63 to 124, 25 blocks) has room
for them beside the framers. The 52 RAMs of the reorder buffer stay free. A
flop whose data input is a block RAM output, with no logic between, is left
out of the region, so that the placer can put it beside its RAM wherever
that RAM lands.

The spatial FFT and the requantizer (``u_spatial_fft``, ``u_requant``, about
4,700 cells and 17 multipliers) have a region of their own, columns 40 to 124
and rows 2 to 27, which holds multiplier row 10 and overlaps the router's.
Their output goes to the router's writer, and row 10 has room for their
multipliers, so the region only stops them from spreading down into the
lanes' bands, where a twiddle ROM was once placed 5.8 ns from its
multiplier.

Two flops have a small region beside the PLL: the timebase's capture of the
25 MHz phase reference on the falling ``dp_clk`` edge and the flop that
retimes it on the rising edge. The reference leaves the PLL (``EHXPLL_UL``,
X1/Y4) on fabric routing, and the capture has half a ``dp_clk`` period for
that route. Placed freely in mid-die the route took 4.38 ns at grade 7 and
left 0.47 ns of setup. The region is columns 2 to 7 and rows 2 to 9, found
from the PLL's fixed BEL, so the half-cycle path stays inside it and the
retimed phase crosses the die on a full-cycle path that nextpnr times. The
routed bound is in the clock and reset plan (Phase detector captures).

The datapath reset reaches about 7,500 flops, and on general routing it
was one of the nets that kept the router's corner congested. It is put on a
spare global network before packing (``flow/reset_global.py``). With that, the
ten RAMs in the router region and the spatial region, every seed of both
grades routed in a few minutes in the release 3.1 trials (``runs/floorplan``).

A region is given by cell name (``g_front[L]``), and two rules keep it
legal. Yosys names a cell after a net it drives, and that net can belong to
another lane, so a named cell moves to the region that most of its placed
neighbours are in (wide nets such as clocks, resets and enables are not
counted). A cluster that the placer moves as one piece (a carry chain, a
distributed RAM, or a LUT with the flop it feeds) takes the region of its
named cells, and gets none where they disagree. Without the cluster rule the
static placer never finished legalising.

We also tried regions for the receive links beside their banks, and for each
weight lane in a quarter of the top band beside multiplier row 10 and RAM row
22. The receive regions did not legalise before the cluster rule, and were
not tried again. The weight regions legalised with it, but cells of one
weight lane that synthesis had named after another lane's nets were pulled
to the wrong quarter, and grade 7 fell to 86 to 96 MHz on the SECDED decode
of the weight table's port B. Both are left out, so the weight lanes, the
spatial FFT and the framers are placed freely.

Copies kept per lane
--------------------

Synthesis merges flops that compute the same value. The four lanes run the
same control (sample position, frame and block markers, delay-line and
coefficient addresses), so before the regions each of those was one flop that
drove all four lanes across the die, and a region would have pulled that flop
into one lane. ``flow/synth.tcl`` therefore marks every flop of
``g_front`` and ``g_weight`` with ``keep``, which stops the merge and costs
about 1,400 flip-flops (4.6 %). A flop that drives a wire declared
``(* keep *)`` in the RTL is kept the same way, since yosys keeps the wire
but still merges the flops behind it.

What the runs show
------------------

The first full-size runs (``runs/pnr_grade8_first``) used the heap placer,
which packed the whole design into the left two thirds of the die next to the
PLL, and ``dp_clk`` missed at 83 to 86 MHz. With the read point taken from a
flop, the multiplier registers inside the DSP blocks, the filter-bank reads
through the EBR output registers and the static placer (``runs/pnr_grade8``),
release 1.0 met 100 MHz on all four grade 8 seeds (100.8 to 107.6 MHz) and
missed on all four at grade 7 (89.5 to 95.9 MHz, ``runs/pnr_grade7``).

Release 1.0's placement spread each lane over most of the die. The filter
bank of lane 1, for example, had cells from column 4 to 115 and row 10 to 82,
and a lane's filter bank, FFT and weights sat at medians 30 to 40 tiles
apart. The list of every failing endpoint (``runs/endpoints_grade7``) showed
routing across the die as the main cause at grade 7: the shared weight-lane
markers into each lane's table address, the receive FIFO level into
lost-frame registers placed beside the register file, and the router's slot
count into its flag memory.

With the lane copies and the regions, at commit a0c0744 plus the floorplan
(``fp2`` in the table below, the same RTL as release 1.0 but for the weight
lane and receive core changes), the placer's wire length after legalising
fell from 391,532 to 297,752, and grade 7 reached 98.92 MHz on seed 1 and
103.59 MHz on seed 2, against 89.48 and 95.92 for release 1.0. Grade 8 seed 1
reached 117.90 MHz against 100.80.

.. list-table::
   :header-rows: 1

   * - Run
     - Grade
     - Seed
     - ``dp_clk``
   * - release 1.0, no regions
     - 7
     - 1, 2
     - 89.48, 95.92 MHz
   * - weight and receive fixes, no regions
     - 7
     - 1
     - 92.05 MHz
   * - the same with lane regions (``fp2``)
     - 7
     - 1, 2
     - 98.92, 103.59 MHz
   * - the same with lane regions (``fp2``)
     - 8
     - 1
     - 117.90 MHz

These exploratory runs used ``nextpnr-ecp5 --placer static`` with the
project's constraints on the synthesized netlist of the commit named, one
seed each, outside ``make pnr``, and ``runs/floorplan`` lists them all. The
weight lanes' table address then failed most often, so their port A address
was registered from the next cycle's state. The release 2.0 runs (``make
full`` on a clean clone of commit 1a72af8) met every clock on all four seeds
of both grades, ``dp_clk`` at 105.04, 105.93, 107.15 and 102.26 MHz at grade
7 and 111.59, 114.60, 120.32 and 120.53 MHz at grade 8 (``runs/pnr_grade7``,
``runs/pnr_grade8``).
