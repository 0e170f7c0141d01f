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

Not checked
-----------

* The control unit still misses 133 MHz at grade 7 (129.68 MHz).
* One seed, each unit alone. The full device has not been placed with these
  changes at either grade.
* The four-state run itself was not run, only built.
* No unit testbench arms a change in the cycle in which the seconds count
  steps, so the late refusal path is covered there only by the cases that arm
  away from a step.
