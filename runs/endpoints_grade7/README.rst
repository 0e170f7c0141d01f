Every failing dp_clk endpoint at grade 7
========================================

nextpnr prints one worst path per clock. To know everything that fails at
grade 7, and why, ``flow/endpoints.py`` times every endpoint of ``dp_clk``
from the SDF back-annotation and the routed JSON. It was run on the release
1.0 routed designs (commit d77bea0, ``make full``; the RTL is unchanged since):
grades 7 and 8, seeds 1 to 4, each
``build/pnr/grade{7,8}_seed{1..4}/routed.json`` with its ``nextpnr.log``, and
the synthesized netlist for the RTL names of the flops. The release runs wrote
no SDF, so each was written by loading the routed design back::

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json routed.json \
      --no-pack --no-place --no-route --sdf g7s1.sdf      (--speed 8 for grade 8)

``run.sh`` does all of it (about 2 minutes once the SDFs exist; each takes
35 s to write). ``seed1.txt`` is the report of grade 7 seed 1 (failing
endpoints and those under 1 ns of slack) and ``union.txt`` the failing
endpoints of the four grade 7 seeds grouped together, then the grade 8
endpoints under 0.5 ns. ``flow/pnr.py`` now writes ``routed.sdf`` in each
seed's own run and puts the same analysis, short, in the seed's record lines.

Cross-check against nextpnr
---------------------------

The worst ``dp_clk`` path of every seed is nextpnr's own, same start pin and
same end pin, within the 0.01 ns to which the log rounds:

======  ===================  ==========  ==========  ===================
Run     nextpnr (log)        here        difference  failing endpoints
======  ===================  ==========  ==========  ===================
g7s1    11.18 ns, 89.48 MHz  11.176 ns   -0.004 ns   133, TNS -55.83 ns
g7s2    10.43 ns, 95.92 MHz  10.425 ns   -0.005 ns   14, TNS -2.54 ns
g7s3    10.95 ns, 91.31 MHz  10.952 ns   +0.002 ns   13, TNS -6.49 ns
g7s4    10.66 ns, 93.84 MHz  10.657 ns   -0.003 ns   36, TNS -13.07 ns
g8s1    9.92 ns, 100.80 MHz  9.921 ns    +0.001 ns   0, WNS +0.079 ns
g8s2    9.61 ns, 104.07 MHz  9.609 ns    -0.001 ns   0, WNS +0.391 ns
g8s3    9.30 ns, 107.56 MHz  9.297 ns    -0.003 ns   0, WNS +0.703 ns
g8s4    9.71 ns, 103.03 MHz  9.706 ns    -0.004 ns   0, WNS +0.294 ns
======  ===================  ==========  ==========  ===================

Max delays are used, as nextpnr does, and no clock skew: nextpnr's report has
no skew line for this clock, which comes from a DCCA (the script warns when a
clock comes out of fabric logic, where nextpnr adds skew terms, see
``runs/hold_probe``). Setup values are the SDF's, the same as the log's (CE,
DI and M 0, LSR 0.36 ns, DP16KD address 0.19 ns at grade 7).

At first g7s3 did not match: 11.088 ns here (+0.138 ns), through the 32-bit
``ticks + 1`` carry chain of ``u_timebase``, against nextpnr's 10.95 ns
through ``g_weight``. nextpnr times the two halves of a CCU2 slice
differently (``TRELLIS_COMB_CARRY0`` takes the slice's carry delay,
``TRELLIS_COMB_CARRY1`` none, and less on FCI to F) and picks the half from
the packing constraint, which a design loaded with ``--no-pack`` does not
have. Every second half (bel K1) of the reloaded SDFs therefore carries the
first half's 63 ps FCI to FCO again, and 385 instead of 349 ps FCI to F. The
script recognises such an SDF (a K1 half with a carry delay) and rewrites the
arcs of the 5,487 K1 halves from the prjtrellis timing database as nextpnr's
import derives them, for the speed grade found from the SDF's own carry
delays; after that all eight match. The correction was then checked against
an SDF written by the routing run itself: ``flow/pnr.py`` with its new
``--sdf`` (``SPEED=7``, seed 1 alone, static placer, the release netlist)
reproduced the release's ``routed.json`` byte for byte in 20 minutes, and its
own ``routed.sdf``, which needs no correction, gives the same slack as the
corrected reloaded SDF on all 354 endpoints under 1 ns, to the picosecond
(and the same 133 failing endpoints, TNS -55.830 ns, in the seed's record
lines). A small counter routed at grade 7 agreed the same way on all its 65
endpoints.

Of 48,121 inputs with a setup check on ``dp_clk``, 46,937 are reached from a
launch on it; two of these are on a path between the two clock edges (the 35
falling-edge flops), with half a period, and none fails. No failing path
starts at a DP16KD (all 119 have ``REGMODE NOREG``) or a MULT18X18D (all 117
have their output register), so the first cause has no endpoint.

What fails at grade 7
---------------------

Four seeds, failing endpoints per seed (1/2/3/4) and the worst slack; units
are ``unit_usage.unit_of`` names, placed by the flops' RTL names, not their
cell names: yosys names a flop after a neighbouring net when its own has no
public name, and for 1,472 of the 22,299 flops placed by RTL name the cell
name points to another unit. The worst path's end flop is called
``u_timebase.refusal_n_..._TRELLIS_FF_Q_1`` but is one of
``lost_first_frame``/``lost_last_frame`` of ``g_rx[N].u_rx.u_core``. The thresholds of the causes are at the top of the
script and printed in every report.

====================================  ==========  ======  ====================================
Start unit -> end unit                Endpoints   Worst   Cause
====================================  ==========  ======  ====================================
g_rx[].u_rx -> g_rx[].u_rx            40/0/0/32   -1.176  routing across the die
g_weight[] -> g_weight[]              16/0/12/3   -0.952  routing across the die
g_weight[] -> g_weight[]              8/0/0/0     -0.878  fan-out of a shared control flop
g_framer[] -> g_framer[]              1/0/0/0     -0.628  routing across the die
u_router -> u_router                  68/14/0/0   -0.498  routing across the die
u_timebase -> u_timebase              0/0/1/0     -0.204  logic depth
g_weight[] -> g_weight[]              0/0/0/1     -0.152  logic depth
====================================  ==========  ======  ====================================

By start flop, with the RTL behind it:

* **Receive FIFO level into the lost-frame registers** (seeds 1 and 4, 80
  endpoints, -1.176 ns). The start is the second stage of the synchronized
  Gray write pointer, ``u_fifo.u_wr_ptr_to_rd.u_sync`` (``dbfn_sync.sv:16``)
  of ``g_rx[0]`` or ``g_rx[1]``. Through the Gray to binary chain of
  ``dbfn_gray_sync``, ``rd_level``/``rd_empty`` of ``dbfn_async_fifo`` (lines
  73-74), ``read_empty``, ``join_now``, ``loss_now`` and ``sample_zero``
  (``dbfn_rx_core.sv`` 250-259) it reaches the clock enables of
  ``lost_first_frame`` and ``lost_last_frame`` (the 32 CE endpoints, always
  block at line 347, lines 363-368). Those 32 flops sit beside the register
  file that reads them (around X78/Y38), 60 tiles from the receive core
  (X18/Y61): two hops of 2.7 and 2.3 ns.
* **Weight-lane markers shared by the four lanes** (seeds 1, 3, 4, 28
  endpoints, -0.952 ns). ``s0_frame``, ``s0_switch`` and ``s0_block``
  (``dbfn_weight.sv:104``) of the four ``g_weight`` lanes are one flop each:
  synthesis merged the equal registers of the four instances, and with them
  the ``switch_now`` LUT (line 123). Each lane's port A address (``a_addr``,
  line 142, from ``half_now`` and ``position``), its port B write check
  ``engine_write_ok`` (line 356, against that address) and ``write_refused``
  (line 288, from ``switch_now``) feed the port B mux (lines 505-530) into
  ``table_mem`` ADB and WEB of every lane, and the four lanes' EBRs are far
  apart (first or second hop 2.2 to 2.7 ns, 30 to 48 tiles).
* **Router slot count into the ``counted`` flag memory** (seed 1, 68
  endpoints, -0.498 ns; seed 4 128 endpoints at +0.185). ``count`` of
  ``u_router.u_fetch`` (``dbfn_router_fetch.sv:100``) decodes to
  ``lookup_req`` (line 141, combinational), which goes into the write
  arbitration of ``u_sched`` (``eng_wr_grant``, ``scrub_wr_grant``,
  ``dbfn_router_sched.sv`` 307-308) and ``flag_we`` (834-845), the write
  enable of all 128 WRE pins of the ``counted`` LUT RAM (826-832).
* **Scheduler engine enable** (seed 2, 14 endpoints, -0.425 ns): an engine
  flop of ``dbfn_router_sched.sv:576`` to the shared clock enable of 14 other
  flops of the same block, out through the ``flag_value``/``alloc_cycle``
  logic and back (hops of 1.7 and 2.2 ns).
* **Framer stage A to the CRC** (seed 1, one endpoint, -0.628 ns): a stage A
  flop (``dbfn_framer.sv:215``, ``a_word``/``a_index``) placed 75 tiles from
  the ``crc32_step16`` logic of stage B (line 230): a 3.9 ns first hop.
* **Timebase tick compare** (seed 3, one endpoint, -0.204 ns): ``ticks``
  (``dbfn_timebase.sv:264``) through the 32-bit ``ticks_plus_one`` carry
  chain (line 257), the ``== cfg_pps_window`` compare and the lock logic to
  the enable of ``locked``/``pps_locked``, 9 levels.

Report lines (``seed1.txt``), the worst path::

    0.46 +0.46 clock-to-out g_rx[0].u_rx.u_core.u_fifo.u_wr_ptr_to_rd.u_sync...Q  (18,61) rtl/dbfn_sync.sv:16
    4.00 +0.21 cell         g_rx[0].u_rx.u_core.read_level_LUT4_Z.F  (20,59)
    7.12 +2.70 net          g_rx[0].u_rx.link_ready_dp_LUT4_D_C_LUT4_C_Z_LUT4_C.D  (60,49)
   10.16 +2.25 net          ...LUT4_D_Z_LUT4_D.D  (82,38)
   11.18 +0.81 net          u_timebase.refusal_n_..._TRELLIS_FF_Q_1.CE  (78,38) rtl/dbfn_rx_core.sv:347

and the groups of the shared lane markers::

    16  -0.694  g_weight[3].u_weight.s0_switch_TRELLIS_FF_Q.Q
                register g_weight[0,1,2,3].u_weight.s0_switch (one flop shared by these instances)
                ends: g_weight[0].u_weight.table_mem ADB 4, WEB 2; g_weight[2].u_weight.table_mem ADB 3, ...

Grade 8
-------

No endpoint fails at grade 8. Under 0.5 ns of slack: g8s1 8 endpoints
(the shared ``s0_block`` and ``s0_frame`` into ``table_mem`` ADB/WEB, WNS
+0.079 ns), g8s2 6 (``s0_switch``, +0.391 ns), g8s3 none (+0.703 ns), g8s4 14
(the ``g_rx[0]`` FIFO level into the lost-frame enables, +0.294 ns): the same
two structures that fail first at grade 7.
