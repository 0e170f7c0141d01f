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
with the timebase placed beside a register file of about 600 more LUT4. We
did not try a change that would win it back. The whole device at grade 7,
which has its own margin, was not run.
