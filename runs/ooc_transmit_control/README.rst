Framers, timebase and EBR bypasses out of context at speed grade 7
===================================================================

The out-of-context run of release 1.0 (the record "Top-level units out of
context at speed grade 7") left the framers at 128.70 MHz and the control unit
at 113.21 MHz on ``dp_clk`` at grade 7, against 133 MHz. We fixed both at
their cause and gave the coarse delay and filter bank memories the same EBR
fix. Every figure below is from seed 1. The "before" figures come from
``python3 flow/ooc.py --units transmit control filter_bank`` at commit
5988dbe, and they match the earlier record to the last digit. The "after"
figures come from ``make ooc`` at commit cccdaeb.

EBR read-write bypass
---------------------

Yosys maps each of these memories without the EBR output register, so the
data arrives 5.05 ns after the clock at grade 7. The memories may be written
and read at one address in one cycle, so yosys also adds a bypass behind the
block (two flops and a LUT that picks their value or the EBR's). That LUT is
the first thing the framer's worst path hits:

::

   clk-to-q  5.05  5.05 Source g_framer[0].u_framer.buffer.0.0.DOB4
   routing  1.94  6.98 Net g_framer[0].u_framer.buffer.0.0_DOB4[1] (42,22) -> (44,5)
      logic  0.21  7.19 Source g_framer[0].u_framer.buf_q_LUT4_Z_17.F
      setup  0.00  7.77 Source g_framer[0].u_framer.even_sample_TRELLIS_FF_Q_22.M

Each memory now carries ``(* no_rw_check *)``, which drops the bypass. That is
a timing and behaviour exception, so each one comes with a reason why its
ports never meet, and a check in the RTL (under ``ifndef SYNTHESIS``) that
fails the simulation with ``$error`` if they do. The checks run in every unit
testbench and every top-level case that builds the module.

.. list-table::
   :header-rows: 1

   * - Memory
     - Why the ports never meet
     - Change that makes it hold
   * - ``buffer`` (``dbfn_framer``)
     - Samples of packet j+1 are written into the half given by the low bit
       of their slot, and packet j is read from the other half. The last
       read is at word 12 + 3*SAMPLES/2 of packet j (word 108, 109 cycles
       after its start, at ``SAMPLES = 64``), and the record of packet j+2,
       128 cycles after that of j+1, moves the writes into that half no
       earlier than 127 cycles after the start.
     - The read is enabled only for the payload reads of a data packet
       (``buf_read``). Before, the port read every cycle, also between
       packets and after a reset, and those reads did meet the writes (the
       first at address 0 in the unit testbench).
   * - ``memory`` (``dbfn_coarse_delay``)
     - The read address is the element of the previous cycle and the write
       address the element of this one. The element count steps every cycle,
       and it can only repeat at the first frame marker, where every delay is
       still 0, so the read stays a sample behind the write.
     - Reads are disabled while the memory is cleared after reset, because
       the clear sweeps every address.
   * - ``history`` (``dbfn_pfb``)
     - A position is written two cycles after it is read. From the first
       frame marker on, the position count steps once a cycle and wraps with
       the frame, so read and write are two positions apart.
     - Reads are disabled while the history is cleared. Writes start with
       the first frame (``written_live``). Before that every word is zero and
       was written back as zero, and a frame marker landing on position 1
       would have put a write on the read position.

The framer's outputs are unchanged in every cycle, since only ``buf_q``
between payload reads differs and no word uses it then. The coarse delay and
filter bank outputs are unchanged from the first frame marker on. Before it
they carry words that no later unit takes, and these can differ.

Each check was seen to fail on a broken copy, built in ``build/broken`` with
the unit's own testbench and vectors:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - framer with ``buf_read`` tied to 1 (``SAMPLES = 16``, link 0)
     - ``framer 0: buffer read and write meet at address 0``, simulation
       stopped
   * - coarse delay reading at ``next_element`` instead of ``element``
     - ``coarse delay: read and write meet at address 256``, stopped
   * - filter bank writing at ``position`` instead of ``written_position``
     - ``filter bank: history read and write meet at position 2``, stopped

Timebase
--------

The control unit's worst ``dp_clk`` path ran from ``ticks`` through the 32-bit
incrementer, the compare with ``cfg_pps_window`` in ``check_now``,
``missing_now`` and the relock compare ``missing_run + 1 >= cfg_pps_relock``
into ``missing_run``: 18 carry steps and 5 LUTs. We took both compares off it.
``window_ahead`` now holds ``ticks + 1 == PPS_WINDOW`` a cycle ahead, worked
out from ``ticks == PPS_WINDOW - 2`` in the same way as ``wrap_ahead``, and it
also clears ``late_zone``. ``relock_due`` holds the relock test for the value
``missing_run`` takes. The edge decisions (``accept``, ``spurious``,
``lock_now``) no longer wait for ``grid_start``, since a lock or a candidate
only ever exists once the grid runs. That was the tail of the grade 8 path
from ``grid_phase`` to ``blk_ticks``.

Behaviour is the same cycle for cycle, with one exception: a write to
``PPS_WINDOW`` or ``PPS_RELOCK`` now reaches the check one or two cycles
later. The specification gives no cycle for such a write, and no case makes
one near a check. Two further checks in the RTL
compare ``window_ahead`` and ``relock_due`` with the compares they replace,
whenever both settings have been constant for three cycles. Each of them
failed on a broken copy (``window_early`` set to ``PPS_WINDOW - 1``, and
``missing_run + 1`` in the step branch of ``relock_due``).

The next path was the 31-bit compare of an arm's second with ``seconds``
(``held_passed``), through the change state machine into ``refusal``. The
compare now feeds only the last LUT of ``state`` and ``refusal``, laid over
the rest of the cycle's decision. That gave 129.68 MHz. Two attempts to
register ``held_passed`` a cycle ahead, exactly, made it worse (116.41 and
117.15 MHz). Both compared the held word with ``seconds + 1`` for the cycle in
which the count steps, so the compare sat behind the seconds incrementer, and
in the first the three compares were shared behind one multiplexer. They are
not committed.

The path that still misses at grade 7 is that compare:

::

   clk-to-q  0.46  0.46 Source u_timebase.seconds_next_LUT4_Z_B_TRELLIS_FF_Q.Q
   routing  0.99  1.45 Net rx_arrival_phase_LUT4_B_Z_LUT4_D_Z_LUT4_Z_1_D[0] (36,6) -> (38,7)
      logic  0.21  1.66 Source u_timebase.seconds_next_LUT4_Z_9_B_LUT4_Z.F
      ...    (five more LUTs of the compare and the arm decision)
      logic  0.21  7.59 Source u_timebase.refusal_next_LUT4_Z_3.F
      setup  0.00  7.71 Source u_timebase.refusal_next_LUT4_Z_3_B_LUT4_Z_B_TRELLIS_FF_Q.DI
   2.12 ns logic, 5.59 ns routing

Armed-second compares
---------------------

A later pass removed the last failing control path. Every compare of an armed second
now starts and ends at flip-flops. We register each compare against the
values its operands take in the next cycle, and one flop
(``seconds_moved``, set after a second event) picks the result that applies.
The flags are:

.. list-table::
   :header-rows: 1

   * - Flag
     - Compare it replaces
     - Used in
   * - ``held_passed``
     - ``arm_held_data[30:0] <= seconds``
     - refusal 5 and the held state, at an arm's apply
   * - ``reached_now``
     - ``armed_second <= seconds``
     - ``issue``, outside a second event
   * - ``reached_after_step``
     - ``armed_before <= seconds``
     - ``issue``, at a second event that steps the count
   * - ``armed_by_value``
     - ``armed_second <= seconds_value``
     - ``issue``, at a second event that takes a ``SECONDS`` write

Three more flops keep the operands ready. ``seconds_upcoming`` holds the value
of the next second event (the written value, or ``seconds + 1``), so no
compare sits behind the seconds incrementer, and ``seconds_next`` lost its
incrementer as well. ``held_before`` holds the held second minus one, which
``armed_before`` takes at the apply. ``held_apply`` is now a flop with the
value of ``arm_held && !commit_busy``, because as a LUT it drove the select
of the 63-bit multiplexer ahead of the compares and made the worst path of
the third attempt below. ``ticks_plus_one`` is also a flop now, for the
window marks.
``arm_held_data`` is loaded on every arm, refused or not, since it is only
read while ``arm_held`` is set.

Behaviour at the unit's ports is the same in every cycle, with no exception.
The unit testbench compares every port in every cycle with the model, and it
passes with the RTL before and after the change. It gained a case that
writes ``SECONDS`` while a change is armed, for the armed second itself, which
is the only case that drives ``armed_by_value``. Simulation checks (under
``ifndef SYNTHESIS``) compare each flag and each new flop with the
expression it replaces in every cycle. Each check stopped the simulation on
a broken copy, built in ``build/broken/timebase`` with the unit testbench:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - ``held_apply`` taken from ``arm_held_n`` alone
     - ``held_apply is 1 against arm_held and commit_busy``
   * - ``seconds_upcoming`` stepped only with a write pending
     - ``seconds_upcoming is 1 with seconds at 1``
   * - ``held_next`` without the arm
     - ``held_passed is 1 against the compare``
   * - ``armed_next`` without the apply
     - ``reached_now is 1 against the compare``
   * - ``held_before`` without the decrement
     - ``held_before is 0 against the held second``
   * - ``ticks_plus_one`` not cleared before the grid starts
     - ``ticks_plus_one is 2 with ticks at 0``
   * - ``before_next`` without the apply
     - ``reached_after_step is 1 against the compare``
   * - ``value_next`` without the write
     - ``armed_by_value is 0 against the compare``

The attempts on the way, all at grade 7 on the same constraints:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Seed 1
     - Seed 2
     - Seed 3
   * - 6741509
     - only ``held_passed`` registered, with six compares (held word and
       ``cmd_data`` against both values of ``seconds``)
     - 123.21
     - 
     - 
   * - b96181d
     - and ``ticks_plus_one`` in a flop
     - 118.88
     - 123.58
     - 118.84
   * - 32f2dc9
     - every compare registered, ``held_apply`` still a LUT
     - 118.67
     - 135.48
     - 136.07
   * - 5ef00b8
     - ``held_apply`` and ``seconds_upcoming`` in flops
     - 135.24
     - 145.03
     - 141.56

The first two lost on paths that were short before (the tick incrementer
into the acceptance zones, then the first-lock distance compare into the
candidate enables), because the unit had grown by 400 LUT4 and placed
differently. The seed 1 figures of 6741509 come from ``python3 flow/ooc.py
--units control``, and the others from nextpnr at grade 7 on a netlist made
by the same yosys command.

The register file's write queue was checked too. It runs on ``ctl_clk``,
which passes at 112.20 MHz against 66.5 MHz, and whose worst path is in a
clock monitor's count synchronizer. The queue reaches ``dp_clk`` only across
the bridge handshake, which holds the word steady (7.62 ns reported as a
crossing). It was not changed.

The figures below come from ``python3 flow/ooc.py --units control`` at commit
fcbdb56 (seed 1), and seeds 2 and 3 from nextpnr at grade 7 on the netlist of
that run. The "before" figures are those of commit cccdaeb above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``dp_clk`` at grade 8, seed 1 (MHz)
     - 146.22
     - 161.55
   * - ``dp_clk`` at grade 7, seed 1 (MHz)
     - 129.68
     - 135.24
   * - ``dp_clk`` at grade 7, seeds 2 and 3 (MHz)
     - not run
     - 145.03 and 141.56
   * - LUT4
     - 2,962
     - 3,328
   * - Flip-flops
     - 1,900
     - 1,964

The unit grew because seven compares are now registered where four were
combinational, and the three operand flops are 32 bits wide. The worst
``dp_clk`` path at grade 7 is now in the PPS logic of the timebase, eight LUTs
into a clock enable:

::

   clk-to-q  0.46  0.46 Source u_timebase.ticks_next_LUT4_Z_7_C_..._TRELLIS_FF_Q.Q
      ...    (eight LUTs)
      setup  0.00  7.39 Source u_timebase.u_pps_sync.sync_hold_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.CE
   2.12 ns logic, 5.27 ns routing

Transmit clock
--------------

With the framer fixed, the placement of the transmit unit moved and
``link_eclk`` fell to 255.62 MHz against 266, on the phase detector of
``dbfn_tx_clock`` (``dp_seen`` through four LUTs into the enable of
``window_coincident``). The end of the 64-cycle window is now flagged a cycle
ahead (``window_end``), which is the same signal one flop earlier, and the
clock went to 384.76 MHz.

Results
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Grade 8 before
     - Grade 8 after
     - Grade 7 before
     - Grade 7 after
     - Result at grade 7
   * - transmit
     - ``dp_clk``
     - 153.02
     - 163.37
     - 128.70
     - 142.03
     - pass
   * - transmit
     - ``link_eclk``
     - 307.79
     - 471.92
     - 273.22
     - 384.76
     - pass
   * - control
     - ``dp_clk``
     - 131.77
     - 146.22
     - 113.21
     - 129.68
     - FAIL
   * - filter bank
     - ``dp_clk``
     - 175.96
     - 180.57
     - 141.28
     - 149.14
     - pass

The transmit unit dropped from 1,038 to 980 LUT4 and from 1,292 to 1,233
flip-flops, and the filter bank from 2,962 to 2,913 LUT4 and from 4,602 to
3,364 flip-flops, because the bypass flops are gone. The control unit grew from
2,933 to 2,962 LUT4 and from 1,865 to 1,900 flip-flops. Every other clock of
these units still passes, and the other units are unchanged.

Tests
-----

These passed with the model unchanged, at commit cccdaeb unless noted: the
unit testbenches of ``dbfn_framer``, ``dbfn_coarse_delay``, ``dbfn_pfb``,
``dbfn_front_chain`` and ``dbfn_timebase``, the unit testbench of
``dbfn_tx_link`` (at ff6a211, whose sources it shares), ``make lint``, an
Icarus 13 build of the four-state testbench, ``python3 -m pytest -q
tests/test_top.py -k "tone_noise or pps_change or pps_faults or full_schedule
or adc_clock_stop"`` (10 tests at ``SAMPLES = 16``, at ff6a211, where the
three port checks still had a reset term) and ``python3 -m pytest -q -m full
tests/test_top.py -k pps_change`` (4,363 checks at ``SAMPLES = 64``, none
failed).

For the armed-second compares, these passed with the model unchanged: the
``dbfn_timebase`` unit testbench at fcbdb56, and at 419dcea (fcbdb56 changes
only layout and comments) ``make fourstate`` (221,805 checks, 0 unknown) and
``python3 -m pytest -q tests/test_top.py -m "not full" -k "pps_change or
pps_faults or partial_change or tone_noise or reset_datapath"`` (7 tests at
``SAMPLES = 16``), and at fcbdb56 ``python3 -m pytest -q tests/test_top.py -m
full -k "pps_change or pps_faults"`` (2 tests at ``SAMPLES = 64``).

Not checked
-----------

* Each unit alone. The full device has not been placed with these changes
  at either grade.
* The figures of the sections before "Armed-second compares" are from seed 1
  only.
* No unit testbench arms a change in the cycle in which the seconds count
  steps. The simulation checks hold the registered flags to their compares
  in every cycle, but the cases that reach that cycle are not there.
