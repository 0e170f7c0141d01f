Edge-clock reach of one PLL
===========================

The plan drives the transmit edge clocks of both sides (bank 7 on the left,
bank 2 on the right) from the PLL whose input pin carries ``ref_clk`` (A2,
upper left), with a CLKDIVF per output link. These probes place that PLL and
the product's edge-clock primitives on the product's pins with nextpnr-ecp5
0.11 for the LFE5U-85F in CABGA554, speed grade 8. ``run.sh`` repeats all five.

.. list-table::
   :header-rows: 1

   * - Probe
     - nextpnr
     - Result
   * - ``direct``: CLKOS straight to an ECLKSYNCB on each side
     - exit 125
     - ``Unable to route edge clock source 'clkos' to pin 'sync_right.ECLKI' using dedicated routing``
   * - ``bridge``: the right side through ECLKBRIDGECS
     - exit 0
     - right link on bank 2 ECLK1
   * - ``near_direct``: both ADC links added, link 0 direct, link 1 bridged
     - exit 125
     - ``failed to route bank 6 ECLK0 to X0/Y46/CLKDIV0.CLKI``
   * - ``two_bridges``: each link behind its own bridge
     - exit 125
     - ``Cell 'sync_link0' cannot be bound to bel 'X0/Y46/BRGECLKSYNC1' since it is already bound to cell 'sync_link1'``
   * - ``shared``: one bridge, one ECLKSYNCB and one CLKDIVF for both links
     - exit 0
     - links on ECLK1 of banks 7 and 2, ADC links on ECLK0 of banks 6 and 3, 3 of 4 CLKDIVF

What decides it:

* One PLL reaches the far side's edge clock only through the bridge.
* Each side has two CLKDIVF, one for each edge-clock index, so the ADC link
  and the output link of a side must sit on different indices. An unbridged
  edge clock takes ECLK0 of its bank, so the near side's ADC link and a direct
  output link both want the side's CLKDIV0.
* nextpnr places every bridge fed from the PLL at the bridge next to the PLL
  and binds every bridged ECLKSYNCB to that bridge's one BRGECLKSYNC, so a
  second bridge from the same source does not place.
* One bridged ECLKSYNCB can drive ECLK1 on both sides, and one CLKDIVF on it
  gives both links their 100 MHz clock. That is what the bridge is for.

The product therefore shares one edge clock and one divider between the two
output links (``dbfn_tx_clock``), with the phase check and slip on that divider.
The full design packs this way, and its place and route is in ``runs/pnr_grade8``.
Fabric routing of an edge clock (``--allow-fabric-eclk``) was not tried,
because its skew is not determined.

The first two probes were made at commit f6831db and the last three at commit
f280e20, with ``runs/eclk_reach/run.sh``.
