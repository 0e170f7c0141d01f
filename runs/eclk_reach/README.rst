Edge-clock reach of one PLL
===========================

The plan drives the transmit edge clocks of both sides (bank 7 on the left,
bank 2 on the right) from one PLL, the one whose input pin carries
``ref_clk`` (A2, upper-left corner). This probe places that PLL, an
ECLKSYNCB and CLKDIVF per side and an ODDRX2F on each link clock pin, on the
product's pins, with nextpnr-ecp5 0.11 for the LFE5U-85F in CABGA554 at speed
grade 8. ``run.sh`` repeats both variants.

.. list-table::
   :header-rows: 1

   * - Variant
     - nextpnr
     - Result
   * - PLL CLKOS straight to both ECLKSYNCB
     - exit 125
     - ``Unable to route edge clock source 'clkos' to pin 'sync_right.ECLKI' using dedicated routing``
   * - right side through an ECLKBRIDGECS (both inputs on CLKOS, SEL low)
     - exit 0
     - ``Promoted 'eclk_right' to bank 2 ECLK1``, ``ECLKBRIDGECS: 1/ 2``

One PLL does not reach the far side's edge clock on its own, but it does
through the edge-clock bridge, which keeps the path on dedicated clock routing
with a fixed delay. The bridge is therefore part of the clock plan. Fabric
routing of an edge clock (``--allow-fabric-eclk``) was not tried, because its
skew is not determined. The bridge adds a delay between the two sides' edge
clocks that the transmit hand-over absorbs, since each link checks its own
CLKDIVF phase against ``dp_clk``. Timing of the bridge path in the full design
is read from the full-size run.

Made at commit f6831db with ``runs/eclk_reach/run.sh``.
