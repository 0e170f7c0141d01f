Floorplan runs at grade 7
=========================

These runs chose the floorplan of release two. Each is one nextpnr-ecp5
0.11.1 run with ``--placer static``, the project's constraints and the
synthesized netlist of the commit named, started by hand outside ``make pnr``
(``--pre-place`` with the ``flow/floorplan.py`` of that commit, or none). The
figures are the routed ``dp_clk`` of the log, and the failing endpoints come
from ``flow/endpoints.py`` on the run's own SDF.

Release 1.0 spread each lane over most of the die, and its failing endpoints
(``runs/endpoints_grade7``) were nearly all routing across it. We kept a copy
of every lane flop in its lane (``flow/synth.tcl``) and gave each lane's front
end a region around its own multiplier and RAM rows (``doc/floorplan.rst``).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Regions
     - Grade, seed
     - ``dp_clk`` (MHz)
     - What limited it
   * - weight lane and receive record changes only (not committed alone)
     - none
     - 7, 1
     - 92.05
     - timebase ``phase_count`` into the seconds logic
   * - a0c0744, lane copies kept
     - four lanes
     - 7, 1 / 7, 2 / 8, 1
     - 98.92 / 103.59 / 117.90
     - router ``counted`` write enable (4 endpoints)
   * - 7856b3e, first router and control passes
     - four lanes
     - 7, 2 / 7, 4 / 8, 1
     - 97.57 / 104.25 / 114.01
     - weight lane 1 ``clear_count`` into its table address, its RAMs placed in rows 22, 46 and 70
   * - c606e16, second router pass
     - lanes and weight lanes, cluster rule
     - 7, 1
     - 88.73
     - weight lane 0 port B decode through cells named after lane 3, placed in lane 3's quarter
   * - the same
     - the same with the neighbour rule
     - 7, 1 / 7, 2
     - 88.98 / 96.35
     - the same path
   * - the same
     - four lanes, both rules
     - 7, 1 / 7, 3
     - 110.02 / 102.51
     - none failing
   * - 7da90da, third router pass and second control pass
     - four lanes, both rules
     - 7, 1 / 7, 2 / 7, 4 / 8, 1 / 8, 2
     - 110.64 / 98.55 / 102.45 / 126.20 / 114.19
     - seed 2: weight lane 1 ``clear_count`` into its table address (2 endpoints, -0.147 ns)
   * - 41b46fe, the same RTL with one injection mask rewritten (``make full``, stopped)
     - four lanes, both rules
     - 7, 1 / 7, 4 / 8, 1
     - 93.48 / 97.82 / 112.02
     - seed 1: weight lane 3 ``position`` and lane 1 ``clear_count`` into their table address and write enable (-0.697 ns), the router's commit engine and the timebase's grid start; seed 4: the timebase's grid start (-0.223 ns)
   * - 1a72af8, weight port A address and shadow clear flag registered
     - four lanes, both rules
     - 7, 1 / 7, 3 / 7, 5 / 8, 1 / 8, 2 / 8, 4
     - 105.04 / 107.15 / 103.77 / 111.59 / 114.60 / 120.53
     - none failing

Three tries did not finish and were stopped. Regions without the lane copies
never legalised (the static placer stayed in its strict legaliser, and the
heap placer reported no legal place for
``g_front[0].u_fft.markers.replay_LUT4_Z``), because one shared flop fed all
four lanes. Regions for the receive links, and the first weight regions, also
stayed in the legaliser until the cluster rule gave a carry chain, a
distributed RAM and a LUT with its flop one region. The heap placer with the
lane regions was stopped at a placement estimate of 78.72 MHz, against 93.82
for the static placer on the same netlist.

The placer's wire length after legalising fell from 391,532 without regions
to 297,752 with the lane regions (grade 7, seed 1).

The weight lanes have no region, and their table address was the path that
failed most often: 7856b3e seed 2, 7da90da seed 2 and 41b46fe seed 1. A
one-line rewrite of the injection mask in 41b46fe was enough to move the
placement from 110.64 to 93.48 MHz on seed 1, so we registered the weight
lane's port A address and shadow clear flag from the next cycle's state
(1a72af8), after which every seed tried met at both grades. The release runs
of 1a72af8 are in ``runs/pnr_grade7`` and ``runs/pnr_grade8``.

Not checked: the seeds missing from the table (the runs of 1a72af8 on grade 7 seeds 2, 4 and 6 and grade 8 seed 3 were stopped unfinished to start the release), the weight regions on more than
two seeds, and the receive regions with the cluster rule.
