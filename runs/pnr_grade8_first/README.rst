First full-size place and route, speed grade 8
===============================================

This is the first place and route of the whole product (``SAMPLES = 64``) on
the LFE5U-85F in CABGA554 at speed grade 8, before any tuning, made with
``make pnr`` at commit c604d38 (the netlist of that commit; seeds 1 to 4 side
by side, heap placer, router1). ``pnr_grade8.txt`` has the figures of every
seed, the utilisation, the worst path of every clock and the largest routed
delay between each pair of clock domains, and ``pnr_grade8.png`` is the
placement of seed 1 (one colour per unit, legend beside it).

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``dp_clk``
     - 100 MHz
     - 85.53 FAIL
     - 83.31 FAIL
     - 84.01 FAIL
   * - ``link_clk`` (``tx_clk[0]``)
     - 100 MHz
     - 166.94
     - 181.72
     - 162.50
   * - ``link_eclk``
     - 200 MHz
     - 317.56
     - 283.37
     - 307.41
   * - ``adc_clk[0]``
     - 100 MHz
     - 193.27
     - 187.23
     - 196.50
   * - ``adc_clk[1]``
     - 100 MHz
     - 179.21
     - 177.18
     - 174.34
   * - ``ctl_clk``
     - 50 MHz
     - 124.05
     - 125.00
     - 128.52
   * - ``spi_sclk``
     - 20 MHz
     - 140.96
     - 150.38
     - 141.40

Seed 4 was still routing after 47 minutes with 69,000 overused wires and was
stopped. Its lines in the text file are its placement estimates, not routed
figures. Seeds 1 and 2 routed in 11 minutes and seed 3 in 29.

Utilisation (seed 1): 27,925 of 83,640 logic cells, 29,990 flip-flops, 119 of
208 DP16KD, 117 of 156 MULT18X18D, 38 I/O, 7 global clocks, 1 PLL, 3 CLKDIVF,
3 ECLKSYNCB and 1 ECLKBRIDGECS.

Cause
-----

Every clock but ``dp_clk`` met its target with room. ``dp_clk`` missed by 15 %
on every routed seed, and the worst paths carry 8 to 11 ns of routing against
1 to 3.5 ns of logic:

* Seeds 1 and 2: ADC link 1's read-point logic, placed near the middle of the
  die although the link's pins are on the right edge, through four LUT levels
  and a 128-bit zeroing multiplexer to a flip-flop on the left (11.69 ns, 10.4
  of it routing).
* Seed 3: a filter-bank operand register in the fabric, 8.4 ns of routing away
  from its MULT18X18D and back to the product register. yosys leaves the
  registers around an inferred multiplier in the fabric, and the placer does
  not keep them beside the DSP row.

The picture shows the heap placer packing the whole design into the left two
thirds of the die, next to the PLL, which also explains the slow and
congested routing.

Fixes for the next run
----------------------

* The read point now comes from a flop decided a cycle ahead, and zeroing
  moved from the 128-bit read word to the 32-bit lane outputs.
* Every multiplier is one MULT18X18D with its input and output registers
  (``dbfn_mult18``), so operand and product registers sit in the DSP block.
* The static placer replaces heap. It crashed on the first netlist
  (``static_placer_crash.txt``: "Assertion failure: ctx->checkBelAvail(bel)"),
  which then had two ECLKBRIDGECS bound to one bel. On the single-bridge
  netlist it places the design in minutes, and a routed trial with only the
  read-point fix reached 90.19 MHz on ``dp_clk`` with the multiplier path as
  its worst.

Not checked
-----------

nextpnr-ecp5 prints a hold count only when there is a violation, and this run
printed none (``runs/hold_probe`` shows the check running).
The bitstream was not packed, because no seed met timing.
