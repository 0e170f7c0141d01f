Detector tolerance: structures tried
====================================

The ``link_seen[0]`` capture takes ``link_toggle`` on ``link_eclk`` one
edge-clock period after the edge that made the divider edge. Four assumed
cells lie on the launch clock only (the bridge, ECLKSYNCB, CLKDIVF and the
``tx_link_clk`` DCCA, up to 4.0 ns together), so the capture holds only when

    5 ns + A_C - A_L - data max - setup >= 4.0 ns

With the routed arrivals (0.15 ns on ``link_eclk``, 0.55 ns on
``tx_link_clk``) that leaves 0.60 ns for clock-to-Q (0.46 ns at grade 7,
0.40 ns at grade 8) and the route. The tolerance, 5 + A_C - A_L - data max -
setup, is 3.47 to 3.55 ns at grade 7 and 3.63 to 3.83 ns at grade 8 on the
release 3.2 routes (``runs/handover_release_3_2``). We tried two structures to
raise it and judged a third by its arithmetic.

1. Capture in I/O logic on the bridged edge clock. This takes the capture
   clock after the bridge and ECLKSYNCB, which would leave two cells on one
   path (2.0 ns). ``runs/detector_probe`` builds the smallest design with the
   same clock chain and an IDDRX2F on the edge clock fed by the toggle.
   nextpnr refuses to pack it::

     ERROR: IDDRX2F 'u_capture' D input must be connected only to a top level input

   The ECP5's I/O logic takes fabric data only on the divided clock (the
   output gearbox's SCLK side), and its edge-clock registers take data only
   from the pad, so no capture on the edge clock can see a fabric toggle
   without a pin. Not kept.

2. Toggles and captures held together. ``flow/floorplan.py`` put both toggle
   flops, their LUTs and both capture flops in a region of a few tiles, to cut
   the data delay to a local route. A region of three tiles did not legalise
   (the static placer's strict legaliser ran for 12 minutes without end), so
   the region grew to six by four tiles. Grade 7 seeds 1 to 4, same netlist,
   trial folders outside the repository:

   .. list-table::
      :header-rows: 1

      * - Run
        - ``link_seen[0]`` tolerance
        - ``dp_half`` tolerance
        - ``dp_clk``
      * - without the region
        - 3.52, 3.54, 3.70, 3.71 ns
        - 1.39, 1.45, 1.44, 1.42 ns
        - 106.96, 103.36, 106.66, 109.04 MHz
      * - with the region
        - 3.51, 3.70, 3.51, 3.51 ns
        - 1.59, 1.61, 1.19, 1.59 ns
        - 98.41, 100.14, 103.02, 102.36 MHz

   The toggle and its capture landed in neighbouring tiles, and the route
   between them still took 0.63 ns at its maximum, about what it took before.
   The region gave nothing on the ``link_clk`` capture, cost ``dp_half`` its
   target on seed 3 and ``dp_clk`` 3 to 9 MHz on every seed (seed 1 failed at
   98.41 MHz). Not kept.

3. Toggle and capture in one slice pair. The shortest route of the design,
   a flop's output back into a LUT of its own slice, takes 0.14 to 0.20 ns,
   so even there the data delay is at least 0.46 + 0.20 = 0.66 ns at grade 7
   and the tolerance at most 5 + 0.15 - 0.55 - 0.66 = 3.94 ns, short of
   4.0 ns. It was not run.

The best tolerance is therefore the one the routes give without any
structure, 3.52 to 3.71 ns at grade 7 on the trial and the figures of the
release record. Release 3.3 leaves the capture as it was. The hand-off rests
on the four cells together staying under that tolerance. The figure that
would settle it is the data sheet's delay from the edge-clock input of
ECLKBRIDGECS through ECLKSYNCB and CLKDIVF to the primary clock network, the
``tx_link_clk`` DCCA included (or the skew between an edge clock and the
divided clock it makes), at speed grade 7.
