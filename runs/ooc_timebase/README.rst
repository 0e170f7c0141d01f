Timebase protection out of context
==================================

The timebase now holds its grid running flag and position in three voted
copies each, and times ``commit_busy`` and the switching state with watchdogs
(the specification, Protection of long-lived state). We timed the control
unit, which holds the timebase, out of context with ``flow/ooc.py --units
control --seed 1`` at both grades, before the change (commit d7682da) and
after it. Both runs used yosys 0.69 and nextpnr-ecp5 0.11.1, and both kept
flops that drive a keep wire apart. Without that step the out-of-context
synthesis merged the three copies of each voted bit into one flop, so the
vote disappeared from the netlist and the timing looked better than it is.
The step changes nothing in the run before the votes.

.. list-table::
   :header-rows: 1

   * - Control unit, seed 1
     - ``dp_clk`` grade 8
     - ``dp_clk`` grade 7
     - ``ctl_clk`` grade 7
     - LUT4
     - FF
   * - before
     - 155.35 MHz
     - 139.35 MHz
     - 112.65 MHz
     - 3,471
     - 2,033
   * - after
     - 151.29 MHz
     - 135.89 MHz
     - 118.05 MHz
     - 3,557
     - 2,093

The targets are 133 MHz on ``dp_clk`` and 66.5 MHz on ``ctl_clk``, so both
runs pass. Release 3.1 recorded 149.68 MHz on ``dp_clk`` at grade 7 for this
unit, and the run before the change already gives 139.35 MHz on the same seed,
from the register file's changes since.

Before the change the worst ``dp_clk`` path at grade 7 ran from
``held_apply`` through the armed-second select into the 32-bit compare of the
armed second, 7 LUT levels with the carry chain, and at grade 8 from the
register file's ``cmd_arm`` into the held-second compare::

  clk-to-q  0.46  0.46 Source u_timebase.held_apply_TRELLIS_FF_Q.Q
  ...
  1.92 ns logic, 5.26 ns routing

After the change both grades have their worst path from a copy of the running
flag, through its vote and the PPS qualifier, into the enable of a seconds
register, 6 LUT levels::

  clk-to-q  0.46  0.46 Source u_timebase.u_running_vote.copy_a_TRELLIS_FF_Q.Q
  routing   0.71  1.17 Net u_timebase.u_running_vote.copy_a (36,5) -> (36,5)
  logic     0.21  1.38 Source u_regs.grid_running_LUT4_Z.F
  routing   1.19  2.57 Net grid_running (36,5) -> (46,6)
  ...
  setup     0.00  7.36 Source u_timebase.seconds_next_LUT4_Z_2_A_TRELLIS_FF_Q.CE
  1.71 ns logic, 5.65 ns routing

The vote LUT drives every reader of the running flag, and its net crosses the
unit (1.19 ns). The position vote sits in front of the 14-bit increment and
does not reach the worst path, so the position is not realigned to the phase
reference instead.

LUT levels of the change state
------------------------------

The worst ``dp_clk`` path of grade 7 seed 4 at release 3.1 runs from
``commit_busy`` to the change state, so the watchdogs must not deepen that
cone. We synthesized the timebase alone (``SAMPLES = 64``, the same yosys
steps, with the names of the change registers kept so that they can be found)
and counted LUT levels from each start to the ``state`` and ``refusal``
registers, a carry chain counting once.

.. list-table::
   :header-rows: 1

   * - Timebase
     - from ``commit_busy``
     - from ``commit_ack``, ``commit_code``
   * - before
     - 6
     - 6
   * - forged answer fed into the decision as an extra ``commit_ack`` and
       ``read_switched``
     - 6
     - 7
   * - expiry flops laid over the registers (committed)
     - 6
     - 6

The first attempt added a level behind the router's answer. In the committed
form the expiry
flops act on the last LUT of ``commit_busy``, ``arm_held``, ``refusal`` and
``state``, and the cone's depth is unchanged. In the synthesis without kept
names, paths that were shorter than the cone's worst gained a level
(``cmd_commit`` and ``held_apply`` to ``state``, 4 to 5) and stay below it.
The timebase alone grew from 1,486 to 1,578 LUT4 (a CCU2C counted as two) and
from 646 to 708 flops.

Size and legal runs
-------------------

``make synth`` at ``SAMPLES = 64`` gives 31,653 LUT4 (a CCU2C counted as two)
and 31,872 flops against 31,564 and 31,812 before, so the protection adds 89
LUT4 and 60 flops. The netlist holds three flops for each of the 15 voted
bits. The two expiry pulses are not counted, because the register file does
not read its upset events yet. The ``u_timebase`` row of ``flow/unit_usage.py``
is no guide here (1,639 LUT4 before, 1,422 after), since the flat netlist
names many cells after nets of the register file.

The top-level cases ``pps_change``, ``pps_faults``, ``pps_board_reset``,
``partial_change``, ``ecc_table_change`` and ``counters_switch`` pass at
``SAMPLES = 16``. With a trace added to a copy of the RTL, every commit in
them was answered 1,368 cycles after ``commit_busy`` was set and every
switching state lasted 4,956 cycles (``256*SAMPLES + 860``), far inside the
expiries less their top bits (2,048 and 8,192). None of them puts engine work
ahead of a commit, so the 1,670-cycle bound of the specification rests on the
reading of the router's engine.

Not run
-------

Full-device place and route was not run, so the grade 7 seed 4 path from
``commit_busy`` and the paths of other units that read ``grid_running`` are not
checked here. Only seed 1 was timed out of context.
