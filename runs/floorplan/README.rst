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

Release three: a region for the router's logic
----------------------------------------------

With the counters in the router and the receive link's registers added, the
release run of commit 1e96063 (``make full``, lane regions only) missed
``dp_clk`` at grade 7 on the committed seed: 97.08 MHz on seed 1 and 108.45
on seed 4, with seeds 2 and 3 still routing after 35 minutes (placement
estimates 84 and 80 MHz) and tens of thousands of wires overused. Grade 8
seed 2 met at 109.79 MHz. An earlier trial on commit 5892261, before the
counters, had the same shape: seed 2 missed at 94.88 MHz on the commit
engine's path from row 41 to row 23, seed 4 met at 107.89, and seeds 1 and 3
had not finished routing after 50 minutes. That run was stopped. router2 on
the same placement finished in nine minutes but at 90.13 MHz, and with
``--tmg-ripup`` at 85 and 74 MHz, so router1 stays.

We gave the router's LUTs, flip-flops and distributed RAMs a region, columns
63 to 124 and rows 2 to 27, where release 2.0 had placed most of them, and
left its 62 block RAMs free. One nextpnr run per seed on the netlist of
1e96063 (grade 7, static placer):

.. list-table::
   :header-rows: 1

   * - Seed
     - Lane regions only
     - With the router region
     - Router1 time with the region
   * - 1
     - 97.08 MHz
     - 109.78 MHz
     - 563 s
   * - 2
     - unfinished after 35 min
     - 99.75 MHz
     - 455 s

Seed 2 with the region misses by 0.02 ns on the commit engine again
(``c5`` stage to the enable of ``group_bank``, 9 LUT levels, 2.33 ns of
logic and 7.69 ns of routing inside the region). The region went into
``flow/floorplan.py`` for the release run, which gives the four seeds of
each grade.

Release 3.1: the congestion of grade 7 seed 4
---------------------------------------------

At release 3.0 grade 7 seed 4 was stopped after 75 minutes with router1
still short of about 38,000 arcs and its batches slowing from one second to
two minutes. To see where, we ran the same placement (netlist of 0234bfc,
seed 4, static placer, the same regions) with router2 and
``--router2-heatmap``, which writes the overuse by tile and by net after
every iteration. router2 brought the overused wires from 48,093 after its
first pass down to 289 by the 36th and then diverged again (2,636 at the
71st), where we stopped it.

The overuse that stays lies in one place, columns 56 to 79 and rows 16 to
31, where the router region's lower left corner meets the two middle lane
regions. By net it is the register bus and its neighbours: the register
file's bridge acknowledge and event logic, the weight lanes' table bus reads
and port-B addresses, the router's table bus writes, ``tbl_wdata`` and
``dp_rst``. The placement puts the units that have no region there, beside
the router's counters (in columns 56 to 71 and rows 16 to 31 on seed 4, 724
cells of the register file, 582 of the counters, 295 of the timebase and 448
of the weight lanes), while the top left quadrant, columns 2 to 47 and rows
2 to 27, holds 3,140 cells in 1,196 tiles. Seeds 1 and 3 place the same units
there in nearly the same numbers, so seed 4 was the one of four whose
placement tipped router1 over.

What we tried, each on grade 7 with one nextpnr process a seed:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Floorplan
     - Seeds and ``dp_clk``
     - What it showed
   * - ee9c634 (commit engine cut)
     - as released
     - seed 2 105.16 MHz, seed 4 105.05 MHz, routed in 754 and 547 s
     - the RTL change alone moved seed 4 off its congested placement
   * - ee9c634
     - register file and SPI slave in a region of their own, columns 2 to 50,
       rows 2 to 27
     - seed 4 102.69 MHz in 710 s, seed 2 stopped unrouted
     - the neighbour vote pulled an output link LUT whose inputs all come
       from the register file across the die into that region
   * - ee9c634
     - the same, taking its own cells only, and the block RAM capture flops
       left out of the router region
     - seed 4 99.40 MHz, seed 2 stopped unrouted
     - the weight lane's port-B multiplexer (7 levels) became the worst
       path; the region was dropped
   * - 8114e65 (router RAMs read a cycle ahead, parity)
     - as released, with and without the capture flops left out
     - seed 1 105.05 and 105.42 MHz; seeds 2 to 4 still routing after 9
       minutes, stopped to make room for the next netlist
     - not decided
   * - 2fd22d8 (and the weight lane's port B from flops)
     - the router's commit engine, writer map and counters RAMs held in the
       router region, their capture flops left out
     - every seed routed in 306 to 444 s: 102.97, 94.72, 104.41, 89.49 MHz
     - congestion gone on this netlist; the worst path of seeds 1, 2 and 4
       is the table read address decided a cycle ahead, so that change was
       taken back (29adac0)
   * - 29adac0
     - the same
     - seeds 1 and 3 107.32 and 106.99 MHz; seed 2 stalled (84,000 arcs
       left after 19 minutes, two minutes a batch), seed 4 still routing
       after 24 minutes; both stopped
     - the congestion comes back with a small change of the netlist
   * - 29adac0
     - the same, and ``dp_rst`` on a global network (``flow/reset_global.py``)
     - every seed routed in 4 to 5 minutes: 99.43, 107.84, 113.99, 94.18 MHz
     - congestion gone; seeds 1 and 4 miss on a spatial FFT twiddle ROM
       routed 4.0 and 5.8 ns to a multiplier that the placer put in a lane's
       row (row 58 on seed 1)
   * - 29adac0
     - the same, and a region for the spatial FFT and the requantizer,
       columns 40 to 124, rows 2 to 27, with the multiplier row 10
     - grade 7: 107.52, 112.47, 104.14, 112.94 MHz; grade 8: 123.93,
       121.71, 125.98, 118.72 MHz; every seed routed in 4 to 6 minutes
     - taken for release 3.1

The datapath reset was the widest net on general routing, 7,451
asynchronous resets from one synchronizer flop, and it was among the nets
that router2 still found overused at its last iteration. On a spare global
it no longer competes for the local wires at all, and router1 then finished
every placement we tried within six minutes. nextpnr takes the global's own
delay as zero, as for the clocks, which the clock and reset plan weighs.
The spatial FFT and the requantizer had no region and spread from the top
band to the middle of the die on some seeds; their region keeps them beside
their multipliers in row 10 and beside the router that takes their output.

Not checked: a grade 7 seed beyond the four, and the reset global without
the ten router RAMs in the region. The release run itself is in
``runs/pnr_grade7`` and ``runs/pnr_grade8``.
