Control unit out of context with the register file protection
=============================================================

The register file now keeps the 225 configuration bits of the datapath in
three voted copies, takes the bridge handshake from each end's state with two
watchdogs, and crosses ten more events for ``UPSET_STATUS``. We timed the
control unit (``ooc_control``: reset controller, clock monitors, SPI slave,
register file and timebase) alone before and after, with ``flow/ooc.py`` at
grades 8 and 7 on seeds 1, 2 and 3, each clock a third above its device
frequency (133 MHz for ``dp_clk``).

The first run after the change showed that ``flow/ooc.py`` merged the three
copies of each voted bit into one flop. Only 58 flops were added instead of
about 500, so the figures described a design without the vote. The full
synthesis keeps them because ``flow/synth.tcl`` puts the keep attribute onto
every flop that drives a keep wire. ``flow/ooc.py`` now does the same, and
the figures below come from that flow for both sides. The stock flow gave
155.35 and 139.35 MHz before and 142.57 and 132.26 MHz after, at grades 8
and 7 on seed 1.

Results
-------

"Before" is the RTL of d7682da and "after" that of ae3c885. Frequencies are
the routed ``dp_clk`` figures in MHz. ``ctl_clk`` passes on every run (102.56
MHz at grade 7 at worst, against 66.5).

====  =======  =======  =======  =======
Seed  Grade 8  Grade 8  Grade 7  Grade 7
      before   after    before   after
====  =======  =======  =======  =======
1     155.35   155.93   139.35   128.11
2     156.91   157.58   136.17   134.05
3     155.38   148.96   138.27   130.40
====  =======  =======  =======  =======

The unit grows from 3,471 to 4,065 LUT4 (each CCU2C counted as two) and from
2,033 to 2,541 flops. In the full synthesis (``make synth``,
``flow/unit_usage.py``) the design grows by 635 LUT4 and 567 flops, and the
netlist holds 225 flops of each of ``copy_a``, ``copy_b`` and ``copy_c`` in
``u_cfg_vote``. The unit table then gives ``u_regs`` 2,012 LUT4 and 1,971
flops against 621 and 858 before, but it names cells after the nets they
drive, so part of that belongs to the readers of ``cfg_*``.

Worst paths
-----------

At grade 7 the worst ``dp_clk`` path stays inside the timebase on every run.
On seeds 1 and 3 after the change it is the same path as before the change,
from ``held_apply`` through the grid switch decode and the carry chain of the
state comparison to ``state_n``, with the same logic and more routing:

::

   before, seed 1:  Source u_timebase.held_apply_TRELLIS_FF_Q.Q
                    1.92 ns logic, 5.26 ns routing
   after, seed 1:   Source u_timebase.held_apply_TRELLIS_FF_Q.Q
                    2.12 ns logic, 5.68 ns routing
   after, seed 3:   Source u_timebase.held_apply_TRELLIS_FF_Q.Q
                    1.92 ns logic, 5.75 ns routing

On seed 2 after the change the worst path runs from the PPS synchronizer
through ``lock_now`` and ``locked_next`` to the ``missing_now`` comparison
(1.92 ns logic, 5.54 ns routing). None of these paths passes through the
register file, the vote or the bridge watchdogs.

The control unit misses 133 MHz at grade 7 on seeds 1 and 3 after the change.
The logic of the failing path is unchanged, so the loss is in its routing,
with the timebase placed beside a register file of about 600 more LUT4. The
section below wins it back in the timebase.

Closing grade 7 again
---------------------

With the clock monitor and configuration votes merged as well (commit
54f2d83, 4,123 LUT4 and 2,609 flops), the unit makes 129.52, 130.68 and
138.62 MHz at grade 7 on seeds 1 to 3, so it misses on seeds 1 and 2.
``flow/endpoints.py`` on the routed SDF of seed 1 finds three failing
endpoints, all from one copy of the running flag, across its vote and into
the tick and seconds counts::

   failing endpoints: 3 (on 3 cells, 0 on half-cycle paths), TNS -0.543 ns, WNS -0.202 ns
      3  -0.202  u_timebase.u_running_vote.copy_a_TRELLIS_FF_Q.Q
   -0.202   7.72   7  1.92  5.80  0.72   13   28    1  u_timebase -> u_timebase  [logic depth]

On seed 2 the one failing endpoint starts at the register file's
``cmd_data[17]`` and runs through the operand select of an armed-second
compare into a tree of LUTs, seven levels in all (-0.133 ns). Three timebase
cones sit within a few tenths of a nanosecond of the period, and the placement
decides which one fails: the PPS decisions behind the running flag's vote and
its net across the unit (1.0 to 1.2 ns), the change decision behind
``commit_busy`` and ``held_apply``, and the seven armed-second compares. We
counted LUT levels in a synthesis of the control unit with the timebase's
register names kept. ``held_apply`` and ``refusal`` were 9 levels from
``commit_busy``, ``arm_held`` 8, the compares 6 to 8 and ``missing_run`` and
``relock_due`` 7.

We changed the timebase in five steps, each with every output unchanged in
every cycle:

1. The seconds count's wrap flag, now ``wrap_due``, is loaded with its old
   next value ANDed with the vote's next value, so the running flag no longer
   heads the edge decisions. ``ticks_beyond`` loses its gate, because it is
   only set after a running cycle and the flag never falls before a reset (a
   simulation check holds it to that). While the grid runs, a flip of ``wrap_due`` does what a
   flip of the old flag did. Before the grid starts it now gives one spurious
   second event, which can only end a pending ``SECONDS`` write early, in the
   2,048 cycles after a datapath reset.
2. ``state`` takes its next value from a flat form that tests each case that
   moves it.
3. ``refusal``, ``commit_busy``, ``arm_held`` and ``held_apply`` do the same.
   The decision in order still drives the held data and the request, and a
   simulation check compares every flat value with it in every cycle.
4. The PPS check and missing terms are written out for the locked and
   unlocked cases, and ``missing_run`` and ``relock_due`` follow them
   directly.
5. The armed-second compares are read from the borrow of a subtraction, so
   the operand select feeds a carry chain instead of a LUT tree.

In the same count ``held_apply`` then sits 4 levels from ``commit_busy``,
``refusal`` 6, ``missing_run`` and ``relock_due`` 6 and every compare 3. The
deepest cones left are ``window_ahead`` (8) and the enable of the first-lock
candidate's window (7).

Grade 7 ``dp_clk`` in MHz after each step:

===========================  =======  =======
Step                         Seed 1   Seed 3
===========================  =======  =======
before                       129.52   138.62
1, ``wrap_due``              125.17   134.70
2, flat state                128.93   132.94
3, flat change registers     128.42   134.57
4, flat PPS terms            143.45   137.21
5, compares on carry chains  148.96   146.56
===========================  =======  =======

The first three steps leave the unit in the same band, because the PPS cone
is then the longest, and step 4 makes the difference. An earlier synthesis of
the logic of step 5, one LUT4 apart from the committed one, gave 136.24 and
146.43 MHz, which shows how much of each figure is placement.

==============  =======  =======  =======  =======
Seed            Grade 8  Grade 8  Grade 7  Grade 7
                before   after    before   after
==============  =======  =======  =======  =======
1               164.20   168.15   129.52   148.96
2               151.54   161.11   130.68   142.96
3               153.59   166.17   138.62   146.56
==============  =======  =======  =======  =======

"Before" is 54f2d83 and "after" the timebase of this change; seed 2 before
was run with the same netlist and command line as ``flow/ooc.py``, with
``--sdf`` and ``--write`` added. ``ctl_clk`` passes on every run (105.33 MHz at
grade 7 at worst). The unit falls from 4,123 to 3,963 LUT4 (each CCU2C
counted as two), and the flops stay at 2,609.

After the change the worst ``dp_clk`` paths at grade 7 stay in the PPS
qualifier, with 0.81 ns and 0.70 ns in hand on seeds 1 and 3 at 133 MHz::

   seed 1: u_timebase.u_pps_sync.sync_hold_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q (the PPS edge)
           -> a flop of the PPS block, 6.71 ns, 7 levels, 1.92 ns logic, 4.80 ns routing
   seed 3: a flop of the PPS block -> the enable of distance_window,
           6.82 ns, 8 levels, 2.12 ns logic, 4.70 ns routing

The second runs through the 32-bit compares of the first-lock candidate's
distance with the window's opening and close, which we left as they were.

Checks of the change
--------------------

A SAT proof (yosys ``sat -prove``) shows the flat change decision and the
flat PPS terms equal to the decisions in order for every value of their
inputs and registers. Each proof finds a counterexample when one term of its
flat copy is altered. Yosys ``equiv_induct`` proves the final timebase
equivalent to the one after step 1 at all 1,065 matched points, and leaves
four unproven when the disarm refusal is altered. For step 1, which replaces
a register, a testbench written for this run simulated the final timebase
beside the one of 54f2d83 under random stimulus: resets, PPS periods of 1 to
3,000 cycles with jitter, missing and noise pulses, and commands and router
answers both sparse and dense. Ten runs of 3 million cycles gave no
difference at any output and no message from the timebase's own checks. With
the grid start term left out of ``wrap_due`` it reports a mismatch within
786,147 cycles. It is not committed, because it needs the previous revision
beside the current one.

The timebase and register file unit testbenches pass unchanged, the timebase
one with its flips of the running and position copies and its watchdog case.
The planted fault of the timebase in ``flow/mutations.tsv`` is still caught by
it. ``make lint`` passes. The 27 top-level cases ``pps_*``, ``partial_change``,
``ecc_table_change``, ``bridge_*``, ``reset_*``, ``counters_switch`` and
``upset_*`` pass at ``SAMPLES = 16``.

Seed 4 and the whole device at grade 7 were not run. The paths from the
router's ``commit_ack`` and ``commit_code`` start at ports out of context, so
only the full device times them.
