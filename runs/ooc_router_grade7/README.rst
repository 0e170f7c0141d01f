Router out of context at grade 7 on seeds 1 to 3
================================================

At commit 4f051e7 the router alone met 133 MHz at grade 7 on seeds 1 and 3,
the latter with 0.02 ns in hand, and its least robust path was a counter bank
RAM output into ``entry_word``. The bank RAMs ran without their output
registers, so a read left the block 5.05 ns after the clock at grade 7 and
had about 2.5 ns left for the route. ``entry_word`` fed the three packet
loops and the SPI answer, so the placer pulled it towards the loops and away
from the RAM row. On grade 7 seed 3 that route took 2.11 ns over 30 tiles
(0.37 ns in hand), and at grade 8 seed 1 it was the worst path of the unit::

   clk-to-q  4.26  4.26 Source u_counters.g_bank[1].u_ram.DOB1
    routing  2.64  6.91 Net u_counters.bank_read_word[19] (71,22) -> (43,5)
      setup  0.00  6.91 Source u_counters.entry_word[0]_TRELLIS_FF_Q_46.M

We now read both bank RAMs and the three square-table RAMs through the
DP16KD's own output register (``OUTREG``), which replaces the fabric register
behind each of them (``entry_word``, ``square_i``, ``square_q``). The read
takes the same two cycles as before, so no packet, update or register answer
moves, and the clock-to-out falls to 0.84 ns. The one thing the old register
did besides holding the word was to clear it for a packet of a period's first
round. The RAM's reset cannot take that over, because it also clears the read
stage in front of the output register, and the read in the next cycle can be
an SPI read. That packet now adds its first sample to its loop's other register,
which is cleared in the cycle before (``entry_clear``, ``entry_take``).

Results
-------

The figures come from ``python3 flow/ooc.py --units router --seed 1`` (both
grades) and from nextpnr-ecp5 at grade 7 on seeds 2 and 3 with the same
netlist and command line, with yosys 0.69 and nextpnr-ecp5 0.11.1. The router
columns count each CCU2C as two LUT4. The counters column is
``flow/unit_usage.py`` on ``make synth`` at ``SAMPLES = 64``.

.. list-table::
   :header-rows: 1

   * - Router, ``dp_clk`` (target 133 MHz)
     - grade 8, seed 1
     - grade 7, seed 1
     - grade 7, seed 2
     - grade 7, seed 3
     - LUT4
     - FF
     - counters LUT4
   * - before (4f051e7)
     - 144.82 MHz
     - 145.56 MHz
     - 143.84 MHz
     - 133.40 MHz
     - 3,350
     - 4,049
     - 302
   * - bank RAMs only (not committed)
     - 149.61 MHz
     - 127.13 MHz
     - 126.69 MHz
     - 133.62 MHz
     - 3,389
     - 3,986
     - 358
   * - bank and square RAMs (f0752aa)
     - 164.53 MHz
     - 137.80 MHz
     - 144.30 MHz
     - 133.55 MHz
     - 3,377
     - 3,941
     - 297

Seed 4 at grade 7, outside the target, made 141.82 MHz before and
136.61 MHz after, both times ending in the table engine's logic.

At the final commit we repeated the router's three commands of ``make ooc``
(``flow/ooc.py --units router`` on seeds 1, 3 and 2, both grades each). They
gave the same grade 7 figures, and 164.53, 165.48 and 165.34 MHz at grade 8
on seeds 1, 3 and 2.

The counters take 139 LUT4 and 79 CCU2C, 835 flip-flops, 5 DP16KD and no
MULT18X18D by the unit script (144, 79 and 945 before). Synthesized alone
they go from 294 to 293 LUT4 and from 930 to 822 flip-flops. The 358 of the
first step is a naming effect of the unit script: 14 CCU2C and 34 LUT4 of the
register file's bridge address logic were named after the counters'
``cnt_rvalid`` output in that netlist.

With the bank RAMs alone on their output registers, seeds 1 and 2 lost
133 MHz on the schedule table's RAM output into ``tbl_word``, which the
placer had put 37 rows from its register (2.82 and 2.85 ns of routing after
5.05 ns of clock-to-out). With the square table's RAMs on their output
registers as well, the placement changed again and the table kept about 1 ns
on every seed. That path has the same weakness as the bank RAMs had, and
placement decides it.

The least slack at grade 7 from each group of block RAMs, from
``flow/endpoints.py`` on the routed SDF of each seed, in ns:

================  ==============  ==============  ==============
RAM outputs       seed 1          seed 2          seed 3
                  before / after  before / after  before / after
================  ==============  ==============  ==============
counter banks     1.33 / 2.84     1.32 / 2.91     0.37 / 2.30
square table      1.22 / 1.31     1.33 / 1.88     1.17 / 1.01
schedule table    1.09 / 1.05     1.36 / 0.95     0.90 / 0.96
scratch           0.99 / 0.97     0.85 / 1.31     1.08 / 0.32
write map         1.06 / 0.73     0.74 / 0.73     0.83 / 1.22
================  ==============  ==============  ==============

The bank RAMs are as far from their loads as before (1.9 to 2.5 ns of
routing over 22 to 36 tiles), but the path now has room for it. Seed 3's
worst path is no longer in the counters. It is the table engine's logic
behind the ``switch_pending`` vote, six LUT levels into an enable of the
scratch address logic, with 0.03 ns in hand::

   clk-to-q  0.46  0.46 Source u_sched.u_switch_pending_vote.copy_c_TRELLIS_FF_Q.Q
   (6 LUTs, 1.71 ns of logic and 5.78 ns of routing)
      setup  0.00  7.49 Source u_sched.scr_raddr_LUT4_Z_2_D_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q.CE

Seed 3 before ended in the scrubber's flag write enable behind the cleared
flag's vote (7.50 ns, 5.79 ns of routing), so this margin is unchanged. It is
the next thing to work on, together with the schedule table, scratch and
write map outputs, which still leave their blocks unregistered.

``make ooc`` now times the router on seeds 1, 2 and 3 (``OOC_SEED3``, with
its table in ``build/ooc_seed2/summary.txt``), and the receive link on seeds
1 and 3 as before.

Checks that were run
--------------------

* ``tb/unit/dbfn_router/run.sh``: every case passes.
* ``tb/unit/dbfn_router/compare.sh main``: 61,997, 37,613 and 6,677 cycles,
  every router output equal. Its cases make no counter reads, which the
  counters testbench and the top-level cases cover.
* ``tb/unit/dbfn_router/broken.sh``: each of the five planted faults caught.
* ``tb/unit/dbfn_router_counters/run.sh``: passes at ``SAMPLES`` 16 and 64,
  with the period length flipped to 0 and the period number wrap, longest
  answer 6 cycles. With ``entry_clear`` tied low in a copy of the RTL it
  fails at 16 (199,433 errors), so the first-round start is covered.
* ``make lint`` passes.
* The eight top-level counter cases at ``SAMPLES = 16`` (``pytest -m "not
  full" tests/test_top.py -k counters``): 8 passed, every closed entry and
  record read over SPI equal to the model.
* Eleven more top-level cases at ``SAMPLES = 16`` that touch the table bus,
  changes, error injection and datapath resets (``-k "full_schedule or change
  or ecc_ or reset_datapath"``): 11 passed.
* ``make fourstate``: passes, no unknown on 221,805 checks.
* ``make netlist-smoke``: ``tone_noise`` on the synthesized short-frame
  netlist, 969 passed and 0 failed, so the DP16KD settings simulate as the
  RTL does.

Not checked
-----------

* Grade 8 on seeds 2 and 3 before the change, seed 4 at grade 8, and the
  full device at either grade.
* ``make ooc`` as a whole. The other units, and the receive link on seed 3,
  were not run again, since this change does not touch them.
* The top-level cases at ``SAMPLES = 64`` and the rest of ``make test``.
* How the DP16KD in 512 x 36 mode takes ``REGMODE_A`` and ``OCEA`` for the
  low half of its output on the device. Both ports are set to ``OUTREG`` with
  both output enables high, as nextpnr-ecp5 sets a PDPW16KD, and the
  simulation model takes the read port's settings for all 36 bits.
