Router out of context: memory outputs and the table ports
============================================================

The first out-of-context run (``runs/ooc_grade7``) put the router at
117.54 MHz on ``dp_clk`` at grade 7, against 133 MHz. Every memory of the
router came out of yosys without its own output register and with a
read-write bypass LUT behind it, because each memory can in principle be read
and written at one address in the same cycle. We reworked the memory ports of
the writer, the schedule unit and the banks so that the block outputs go
straight into a flop, and so that the table and map write ports start from
flops. The router's outputs are unchanged cycle for cycle.

The figures come from ``python3 flow/ooc.py --build build/ooc --units router``
(the router part of ``make ooc``) at commit 3133419, seed 1. The earlier
figures were repeated at commit 5988dbe and gave the same numbers as the first
run. ``router.txt`` has the worst routed paths.

Results
-------

=======================================  ============  =============  =====  =====  ===
Run                                      Grade 8, MHz  Grade 7, MHz   LUT4   FF     EBR
=======================================  ============  =============  =====  =====  ===
before (5988dbe)                         131.68        117.54         3,261  3,226  57
output registers and waived checks       126.53        107.15         3,005  2,772  57
lookup and engine addresses from flops   125.02        110.98         2,998  2,835  57
lookup decode stage, scrub without
bypass                                   102.93        97.59          3,084  2,877  57
map write registered (3133419)           140.49        121.23         3,083  2,951  57
=======================================  ============  =============  =====  =====  ===

The target is met at grade 8 and still missed at grade 7, by 1.6 ns on the
worst path. Before the change at least 170 endpoints had a slack below
-0.2 ns. Now 12 to 21 endpoints lie between -0.73 and -0.36 ns and at most
54 more below +0.02 ns (slack histogram, 11 endpoints a star).

What changed
------------

Each memory read now ends in a plain register at the block. The RTL read
register is merged into the DP16KD, and the next register takes the DO pins
with nothing between. The collision check is waived with ``no_rw_check`` on
every EBR memory of the router, and a simulation check beside each memory
(under ``ifndef SYNTHESIS``) reports an ``$error`` if the case that the waiver
relies on is broken.

``table_mem``
   A read of the shadow over SPI can meet a copy write, and a correction by
   the scrubber can meet a copy read, so the collision really happens here.
   A granted write now reaches the block one cycle late, and a read in that
   cycle of the same word takes the write data from a register beside the
   block. The block output is therefore never used from a cycle in which it
   saw a read and a write of one word. The check compares the block ports
   directly and fails if such a read is not bypassed. Lookups, register
   reads and the engine take the bypassed word. The scrubber reads only the
   active region, which no write in flight can reach, so it decodes the
   output register directly and is checked never to meet the bypass.

``scratch``
   The check pass reads a seen word in the cycles around its write by an
   earlier entry, and then takes the forwarded word, which it did before.
   The write now lands one cycle late, and the same forwarding covers the
   extra cycle because the pass issues its reads at least two cycles apart.
   The allocator reads the seen words ahead, one subband early, and takes
   them from ``c4_word``. Placements are written in the other half. The
   check fails when a used read meets a write without being forwarded.

``map_mem``
   The allocator writes only the copy that is not read, and the map never
   switches during an allocation. A write-back lands at least five groups
   behind the read. Every write now lands one cycle after its choice. The
   clear after reset writes the read copy, but before the first block
   marker, so the check runs from that marker on.

Bank parts
   The fetch reads a half at least 111 cycles ahead of the writer's return
   to it, as the specification's slot grid derives. Reads before the first
   round can meet a write, but their data leave with ``smp_valid`` low and
   no framer takes them. The check covers every read that the fetch uses.

``counted``
   The LUT RAM of the scrubber's flags now takes its write a cycle after the
   grant. The check fails if the scrubber reads a flag in that cycle.

The lookup signals of the fetch are registered from the next cycle's count,
and the engine keeps its read address in a register, so the table read
address starts from flops. The lookup decode has a register stage of its own,
since the fetch takes the answer 21 cycles before it needs it. The scrubber
counts its entry at the decode, where it is taken only in ``S_WAIT``.

Checks that were run
--------------------

* ``tb/unit/dbfn_router/run.sh``: all three cases pass (385 packets a link
  with 9 lost and 2 switches, 129 packets at ``SAMPLES = 64``, and the
  overflow build).
* ``tb/unit/dbfn_router/compare.sh 5988dbe`` runs the same three cases on
  the router RTL of commit 5988dbe and on the working tree and compares every
  router output in every cycle: 61,997, 37,613 and 6,677 cycles, all equal.
* ``tb/unit/dbfn_router/broken.sh`` plants four faults in copies of the RTL
  (no bypass, allocator reading the placements, allocator writing the read
  copy of the map, fetch reading the half being written). Each check fired
  on its fault, at commit 3133419.
* ``python3 -m pytest -q tests/test_top.py -k "full_schedule or
  partial_change or pps_change or ecc_inject or ecc_weight_read or
  tone_noise"``: 12 passed in 4 min 54 s, which is each of the six cases at
  ``SAMPLES = 16`` and at 64 (so ``full_schedule`` at 64 too), every packet
  matching the unchanged model.
* The four-state build under Icarus 13 compiles. The four-state run itself,
  the rest of ``make test`` and ``make full`` were not run.

Not checked
-----------

* One seed, and the router alone. The full device at grade 7 was not run.
* The remaining grade 7 paths, all inside the router: the map scrubber's hit
  (``scrub_group`` compare, ``scrub_hit``) through the write-back multiplexer
  into ``wb_data`` (8 LUTs, 6.12 ns of routing), and the scrubber's SECDED
  decode from ``tbl_word`` to ``scrub_fresh`` and the state register. Both
  are logic depth with routing across the unit. The scrubber's event must
  keep its cycle, so its decode cannot simply take another register stage.
  The next steps are to compare the map scrubber's group one stage earlier,
  from ``s2_addr``, and to cut the table scrubber's decode to the syndrome
  and parity that ``scrub_fresh`` needs.
* ``compare.sh`` covers the unit cases only, not every order of requests.

Second pass: the scrubbers
==========================

The two paths left above are both gone at commit 2027939, and the router's
outputs are still unchanged cycle for cycle. The worst paths are now in the
commit engine's check and allocator passes, and grade 7 is still missed on
every seed we ran. The figures come from ``python3 flow/ooc.py --units
router`` (seed 1, both grades) and from nextpnr-ecp5 at grade 7 on seeds 2
and 3 with the same netlist and command line. ``router.txt`` has the worst
path of each seed.

=======================================  ============  ================================  =====  =====
Run                                      Grade 8, MHz  Grade 7, MHz (seeds 1, 2, 3)      LUT4   FF
=======================================  ============  ================================  =====  =====
before (1c9f8e8)                         140.49        121.23, not run, not run          3,083  2,951
map compare at s2, flip write-back,
shallow table decode (8c750bb)           140.67        133.26, 129.95, 121.57            2,976  3,062
decode registered, ``S_CHECK``
(2027939)                                148.63        127.49, 124.98, 130.68            2,974  3,045
=======================================  ============  ================================  =====  =====

The EBR count stays at 57. Near-identical netlists spread from 117 to
133 MHz between seeds at grade 7, because more than 70 % of every worst
path is routing. A single seed therefore decides little, and we kept the
change that removed the two named paths on every seed.

What changed
------------

Map scrubber
   The scrub and injection groups are compared with ``s2_addr`` and the
   result is registered, so ``scrub_hit`` is one gate of two flops. The
   scrub group only moves on a hit, and the 64-cycle timer blocks the next
   cycle, so a compare one cycle old is exact. The injection group is
   compared with the value it takes next. The timer's zero and the injection
   mask shifted to its lane are kept in registers as well.

Single-error write-back
   Re-encoding the corrected data gives the stored word with the bit at the
   syndrome's position flipped (position 0 is the overall parity). The map
   scrubber and the table scrubber now write that, which saves the encoder
   after the decoder. An uncorrectable half has even parity and is left as
   it is. We proved the two forms equal for all 65,536 words with ``sat
   -prove`` in yosys, on a copy of the function beside the package's
   ``secded_decode11`` and ``secded_encode11``, and the proof failed, as it
   should, on a copy with one flip bit wrong. That proof is not committed.

Table scrubber
   The decode is reduced to the syndrome and parity of each half and is
   registered in ``S_DECODE`` as two flags (``scrub_single``,
   ``scrub_bad``). A new state ``S_CHECK`` follows ``S_DECODE`` for one
   cycle. It acts as ``S_WRITE`` when the visit has something to write and as
   ``S_WAIT`` otherwise, and the events are formed in it from the two flags.
   They leave the scheduler in the cycle in which the registered events left
   before, so ``ecc_corr``, ``ecc_uncorr`` and ``ecc_addr`` keep their cycle.
   The ``counted`` flag is read in ``S_DATA`` with the write of that cycle
   forwarded, and is held. It carries ``ram_style = "distributed"`` because
   the registered read otherwise turns it into an EBR.

Table write port
   The write address and data follow ``eng_wr_req`` rather than the scrub
   grant, since the two grants never meet and the address and data matter
   only with the enable. This keeps the grant off 42 multiplexers.

Two further steps made grade 7 worse on all three seeds and were dropped:
the engine's copy taking the flipped word straight from ``tbl_data``, and a
decode of the bypass word a cycle early.

Remaining paths
---------------

Seed 1 now fails in the allocator, from ``group_kept`` through the bank
rank to ``group_bank`` and the placement write into the scratch
(7 LUTs, 5.93 ns of routing). Seed 2 fails in the check pass, from the
``c5`` registers through the forwarded ``check_word`` into ``scr_wdata_q``,
and seed 3 from the ``c5`` registers into the enable of ``rank_q``. Both
passes run only during a commit and leave the scrubbers and the read side
alone. A register between the rank and the bank choice and a registered
forwarding compare in the check pass are the next steps. Each of them moves
a commit's timing, and with it ``commit_ack``, unless the pass is retimed
around it.

Checks that were run
--------------------

* ``tb/unit/dbfn_router/compare.sh 1c9f8e8`` after every step: 61,997,
  37,613 and 6,677 cycles, every output equal.
* ``tb/unit/dbfn_router/run.sh``: all three cases pass, with the same meet
  counts as before (shadow write and write-back 1, injection held 5, visit
  held 1, map 1).
* ``tb/unit/dbfn_router/broken.sh``: all four planted faults caught.
* ``make fourstate``: passes under Icarus 13 at 242.76 us.
* ``python3 -m pytest -q tests/test_top.py -m "not full" -k "full_schedule
  or partial_change or pps_change or ecc_inject or ecc_weight_read or
  tone_noise"``: 6 passed, every packet, error count and ``ECC_LAST``
  matching the unchanged model. With ``-m full -k "full_schedule or
  ecc_weight_read"``: 2 passed at ``SAMPLES = 64``.

The full device was not run, and grade 8 was run on seed 1 only.

Third pass: the commit engine
=============================

The check and allocator paths named above are gone at commit 9dc1fd7, and
grade 7 now passes 133 MHz on seeds 2 and 3. Seed 1 still misses, on the
routing from an EBR output to its register. Neither step moves a commit by a
cycle, so ``commit_ack`` and ``commit_code`` keep their timing and every
router output is still equal cycle for cycle to 300c440. The figures come
from ``python3 flow/ooc.py --units router`` (seed 1, both grades) and from
nextpnr-ecp5 at grade 7 on seeds 2 and 3 with the same netlist and command
line. ``router.txt`` has the worst path of each seed.

=======================================  ============  ================================  =====  =====
Run                                      Grade 8, MHz  Grade 7, MHz (seeds 1, 2, 3)      LUT4   FF
=======================================  ============  ================================  =====  =====
before (2027939)                         148.63        127.49, 124.98, 130.68            2,974  3,045
forwarding compare a stage early,
allocator slot as an OR (4b453f0)        142.71        122.91, 123.03, 120.47            3,004  3,044
scratch read address from a register
(9dc1fd7)                                135.61        129.38, 136.18, 135.35            3,004  3,050
=======================================  ============  ================================  =====  =====

The EBR count stays at 57. After the first step the worst paths on seeds 1
and 2 were already an EBR output straight into its register, which no logic
change can shorten. Seed 3 went through the allocator's ``alloc_subband + 1``
into the scratch read address, and the second step removed that adder.

What changed
------------

Check pass
   The compare of the forwarded address with the seen word's subband is made
   in ``c3`` and registered as ``c4_forward``. It takes the write that leaves
   ``c4`` in that cycle when there is one, and the held ``fwd_addr``
   otherwise, so it equals the old compare in ``c4`` in every cycle. The
   one-hot bit of the entry is registered from ``c3`` as well. ``c5`` keeps
   the two seen bits of the entry's beam (one per link) instead of the whole
   word, so the twice-named test and the kept count start from two flops. A
   simulation check fails when ``c4_forward`` differs from the old compare.

Allocator
   The kept bits shift down one place a group, so lane n always reads bit
   4n and no multiplexer by ``alloc_cycle`` sits in front of the bank choice.
   The ranks are a permutation of the banks, so each lane matches exactly one
   bank, and its slot is the OR of the loads masked by the match rather than
   a multiplexer behind the chosen bank. The scratch read address of the
   next subband comes from ``alloc_ahead``, a register kept one ahead of
   ``alloc_subband``.

We did not need the extra register between the rank and the bank choice or
the later ``commit_ack`` that it would have brought.

Remaining paths
---------------

On seed 1 the worst path is ``table_mem`` output 15 into ``tbl_word``, 5.05 ns
of EBR clock-to-output and 2.68 ns of routing from (73,22) to (47,8). The
register sits with its loads, away from the block. An EBR output leaves
about 2.5 ns at 133 MHz for the route to its register, and placement decides
it. Keeping each such register beside its block is a floorplan step and is
left to it. On seed 2 the worst path is a SECDED decode of ``tbl_word``, and
on seed 3 the writer's injection group, passing with 0.18 and 0.13 ns in
hand.

Checks that were run
--------------------

* ``tb/unit/dbfn_router/compare.sh 300c440`` on both commits: 61,997,
  37,613 and 6,677 cycles, every output equal.
* ``tb/unit/dbfn_router/run.sh``: all three cases pass, with the same commit
  codes, cycle counts and meet counts as before.
* ``tb/unit/dbfn_router/broken.sh``: five planted faults, all caught. The
  new one forces ``c4_forward`` low, and the early compare check catches it.
  The plant of the allocator reading the placements now edits the line with
  ``alloc_ahead``.
* ``make fourstate``: the planted run reports every watched output, and the
  run passes under Icarus at 557.42 us.
* ``python3 -m pytest -q tests/test_top.py -m "not full" -k "full_schedule
  or partial_change or pps_change or pps_faults or ecc_inject or
  ecc_weight_read or tone_noise or reset_datapath"``: 10 passed at
  ``SAMPLES = 16``, every packet matching the unchanged model. With ``-m full
  -k "full_schedule or partial_change"``: 2 passed at ``SAMPLES = 64``.

Seed 1 at grade 7 is not met, grade 8 was run on seed 1 only, and the full
device was not run.

Fourth pass: bank output registers
==================================

Release 2.0 put the router at 112.28 MHz at grade 7 and 117.88 MHz at grade
8 (``runs/ooc_grade7``), on a bank output: 5.05 ns of EBR clock-to-output and
3.86 ns of routing to ``rd_data`` in ``dbfn_router_bank``. The 52 bank RAMs
fill a long stretch of the EBR rows, and the 4:1 bank multiplexer of the fetch
pulls the 100 ``rd_data`` flops towards the middle of the unit, so an
unregistered block output has to cross half the die in the 2.5 ns that the
block leaves of a 7.52 ns cycle. Placement only decided how badly it failed.

We now instantiate each bank slice as a DP16KD in 8192 x 2 mode with
``REGMODE_B = "OUTREG"`` and take ``rd_data`` straight from the block's own
output register. The fabric register that stood there before is gone, so
the read still takes two cycles and the fetch, ``smp_*`` and every packet
keep their cycle. synth_ecp5 never sets ``OUTREG`` on an inferred memory, so
the slices are written out by hand. The synthesis blackbox library of yosys
0.69 has no DP16KD, so ``rtl/dbfn_ecp5_cells.sv`` declares it under
``SYNTHESIS``, and simulation runs ``tb/primitives/DP16KD.v``, the model that
the netlist smoke test used before, moved beside the other primitive models.
The synthesized router has 52 DP16KD with ``REGMODE_B`` ``OUTREG`` and the 5
inferred ones with ``NOREG``, still 57 in all.

With the bank path gone, every seed failed on the commit engine's placement
write, from ``c4_word`` through the byte select by ``c4_data[9:8]`` and the
SECDED encoder into ``mem_wdata`` (7 LUTs). ``c4_word`` is the scratch's read
register and sits at the block, 2.56 ns of routing away from that logic. The
placement word is now encoded into ``place_wr_word`` and written a cycle after
``c4``. The last placement write still lands while the engine is in
``ENG_PLACE``, nothing reads the committed region in that cycle, and
``commit_ack`` keeps its cycle.

Results
-------

The figures come from ``python3 flow/ooc.py --units router`` (seed 1, both
grades) and from nextpnr-ecp5 on the same netlist and command line with the
other seeds.

=========================================  =====================================  ========================  =====  =====  ===
Run                                        Grade 7, MHz (seeds 1, 2, 3, 4)        Grade 8, MHz (seeds 1,    LUT4   FF     EBR
                                                                                  2, 3)
=========================================  =====================================  ========================  =====  =====  ===
before (9e4eac8)                           112.28, 132.12, 119.96, 123.73         117.88, not run, not run  2,994  3,050  57
bank output registers                      126.63, 121.95, 130.26, not run        144.22, not run, not run  3,005  2,950  57
placement write registered                 144.74, 137.04, 138.73, 135.96         164.07, 161.24, 161.63    3,018  2,986  57
=========================================  =====================================  ========================  =====  =====  ===

Grade 7 now meets 133 MHz on all four seeds and grade 8 on the three that
were run. The worst paths, before and after, at grade 7 seed 1:

::

   before
   clk-to-q  5.05  5.05 Source g_bank[3].u_bank.g_part[12].mem.0.0.DOB0
    routing  3.86  8.91 Net g_bank[3].u_bank.rd_word[24] (71,46) -> (31,17)
      setup  0.00  8.91 Source g_bank[3].u_bank.rd_data_TRELLIS_FF_Q_24.M

   bank output registers
   clk-to-q  0.46  0.46 Source u_sched.c4_word_TRELLIS_FF_Q_19.Q
    routing  1.93  2.39 Net u_sched.c4_word[19] (51,33) -> (48,13)
   (7 LUTs in all, 1.93 ns of logic and 5.97 ns of routing)
      setup  0.00  7.90 Source u_sched.mem_wdata_TRELLIS_FF_Q.DI

   placement write registered
   clk-to-q  5.05  5.05 Source u_sched.table_mem.0.1.DOB13
    routing  1.86  6.91 Net u_sched.tbl_q[31] (71,22) -> (45,21)
      setup  0.00  6.91 Source u_sched.tbl_word_TRELLIS_FF_Q_31.M

On seeds 1 to 3 the worst path is now ``table_mem`` into ``tbl_word``, the
same kind of path as the bank's, with 0.6 ns or more in hand. It can be given
the block's output register in the same way if it ever fails. Seed 4 ends in
the writer's map decode into ``s3_fix`` (5 LUTs). ``router.txt`` has the paths.

Checks that were run
--------------------

* ``tb/unit/dbfn_router/compare.sh 9e4eac8``: 61,997, 37,613 and 6,677
  cycles, every output equal, after each of the two steps.
* ``tb/unit/dbfn_router/run.sh``: all three cases pass, with the same commit
  codes, cycle counts and meet counts as before.
* ``tb/unit/dbfn_router/broken.sh``: all five planted faults caught, the bank
  one on the DP16KD slices.
* ``python3 -m pytest -q tests/test_top.py -m "not full" -k "tone_noise or
  full_schedule or pps_change or ecc_inject"``: 4 passed at ``SAMPLES = 16``,
  every packet matching the unchanged model.
* ``make lint`` passes.
* ``make fourstate``: the planted run reports every watched output, and the
  run passes under Icarus 13 at 557.4 us (221,805 checks), with the bank
  slices on the DP16KD model.
* ``flow/netlist_smoke.sh``: ``tone_noise`` passes on the synthesized
  short-frame netlist, 969 checks.

Not checked
-----------

* The full device was not placed, so the change to the committed grade 7 and
  grade 8 figures is unknown. ``SAMPLES = 64`` at the top level was not run.
* Grade 8 was not run on seed 4.
* nextpnr does not report the clock-to-output of the block's output register
  on any listed path, so we have no figure for it beyond the bank paths
  having left the list.

Fifth pass: the counters
========================

Release three puts the per-entry power and overflow counters
(``dbfn_router_counters``) inside the router. They add about 280 LUT4 with
each CCU2C as two, 930 flops and five DP16KD, and the first run with them
missed 133 MHz at grade 7 on seeds 1 and 4. Neither miss was a long path of
the counters' own logic. Seed 1 failed in the scheduler's scrubber (7.57 ns
against 7.52 ns), which had passed with room before, and seed 4 on the route
from a counter bank RAM to the second of the two registers that its outputs
fed, 5.05 ns in the block and 2.50 ns of routing.

We left one fabric register on each bank RAM output, so that it can sit beside
the block, and the SPI read path now takes its word from that register a cycle
later. Seed 1 then failed at 120.44 MHz in the fetch, where ``lookup_switch``
was registered from the next cycle's count through nine levels, and on the
scheduler's scratch address routed 82 tiles across the die. The lookup signals
are now registered from the current count. At slot cycles 95 and 99, where the
lookups are made, the count steps by one without a wrap and a block marker
never asks for a lookup, so the result is the same in every cycle
(``tb/unit/dbfn_router/compare.sh 5892261``: 61,997, 37,613 and 6,677 cycles,
every output equal).

Results
-------

The figures come from ``python3 flow/ooc.py --units router`` (seed 1, both
grades) and from nextpnr-ecp5 on the same netlist and command line at grade 7
with seeds 2 to 4. LUT4 counts each CCU2C as two.

==========================================  =====================================  =========  =====  =====  ===
Run                                         Grade 7, MHz (seeds 1, 2, 3, 4)        Grade 8,   LUT4   FF     EBR
                                                                                   seed 1
==========================================  =====================================  =========  =====  =====  ===
before (6ae962b)                            144.74, 137.04, 138.73, 135.96         164.07     3,018  2,986  57
counters (577f46a)                          132.07, 135.46, 133.40, 132.59         145.10     3,303  3,901  62
one register per bank RAM output (256b8de)  120.44, 133.37, 134.77, 131.22         149.57     3,323  3,906  62
lookups from the current count (a5b0c3e)    134.63, 137.40, 143.70, 136.84         160.90     3,295  3,906  62
==========================================  =====================================  =========  =====  =====  ===

Grade 7 meets 133 MHz on all four seeds again, seed 1 with 0.09 ns in hand.
On seeds 1, 2 and 4 the worst path is now the commit engine's table write data,
from the block marker's flops through six LUTs into ``mem_wdata`` (5.6 to
5.7 ns of routing), and on seed 3 a write-map RAM output into ``s2_raw``:

::

   seed 1, grade 7
   clk-to-q  0.46  0.46 Source in_switch_LUT4_C_B_LUT4_A_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
   (6 LUTs, 1.71 ns of logic and 5.72 ns of routing)
      setup  0.00  7.43 Source u_sched.mem_wdata_TRELLIS_FF_Q_1.DI

No path of the counters is the worst on any seed of this run. ``router.txt``
has the paths of every run above.

Checks that were run
--------------------

* ``tb/unit/dbfn_router/run.sh``: all three cases pass, and the counter check
  finds D = 11 on all 769 update writes at ``SAMPLES = 16`` and 260 at 64, and
  every close, closed entry and record as its reference expects.
* ``tb/unit/dbfn_router/compare.sh 5892261``: every router output equal, as
  above.

Not checked
-----------

* Grade 8 was run on seed 1 only, and the full device was not placed.

At the release commit
---------------------

``make ooc`` in the release run of commit 1e96063 (``make full``), with the
counters' two reset fixes, the register file's close register and the
receive link's changes beside the router, gave the router 120.55 MHz at
grade 7 on seed 1 and 159.41 at grade 8. The worst path is the schedule
table's block RAM output, placed in row 70, into its fabric register in row
18 (5.05 ns clock-to-out and 3.25 ns of routing). Out of context the placer
spreads the router's 62 RAMs over every RAM row of the die, so this path
moves with each netlist.

We tried the table as two DP16KD in 1024 x 18 mode with their output
registers in place of the fabric register, with every router output equal
cycle for cycle (``compare.sh`` against the inferred table, three cases). It
was not kept, because the long route then sits in front of four LUT levels
of the commit engine instead of in front of a register:

=====================================  ======================================  =========
Run                                    Grade 7, MHz (seeds 1, 2, 3, 4)         Grade 8,
                                                                               seed 1
=====================================  ======================================  =========
release commit 1e96063 (``make ooc``)  120.55, not run, not run, not run       159.41
table on OUTREG (not committed)        129.95, 113.92, 140.39, 136.72          155.71
=====================================  ======================================  =========

With it, seed 2's worst path ran from the table RAM in row 70 to row 15 (0.84
and 3.99 ns) and on through the commit engine into ``copy_loc``, and seed 1's
was the commit engine's own depth (six LUTs, 5.99 ns of routing). The
router's out-of-context miss at grade 7 stays in the known issues. In the
whole device the router's logic now has a region (``runs/floorplan``), and
its RAMs are placed freely.

Sixth pass: block RAM outputs beside their RAMs
===============================================

At commit ee9c634 the router alone made 121.02 MHz at grade 7 on seed 1 and
125.19 MHz on seed 2. ``flow/endpoints.py`` on the routed SDF of seed 1 found
37 failing endpoints in three groups. Nineteen were the schedule table's block
output into ``tbl_word`` (about 51 tiles of routing), nine were the table's
read address, four LUT levels of the port choice and then 73 tiles to the
block in row 70, and eight were a counter bank RAM output into the power
counters. The one failing endpoint of seed 2 was also a counter bank RAM
output. The table's block was placed far from both its address logic and its
readers, and every such path crossed the die in front of a register with
many loads.

Each block output that the router's logic takes now goes through a register
named ``..._ram_q`` whose only load is the next register, so that placement can
put it beside the block. To keep every reader's cycle, the read is made a
cycle earlier:

Write map
   The map is read in the cycle of the writer's input, from the values that
   ``map_sel`` and ``s0_group`` take next, and ``map_ram_q`` feeds ``s2_raw``.
   While reset is asserted the read address is zero, as the counters are.

Schedule table
   The read port is decided a cycle ahead of each grant, from the values that
   the requests take next, and the grants are registered. The fetch registers
   its lookups twice, first from slot cycles 94 and 98, and the writer gives
   the block marker a cycle ahead (``mark_ahead``), so a lookup is cancelled
   exactly as before. The register bus read comes straight from ``tbl_re``,
   the scrubber's request from its state and the engine's from the state it
   enters. ``tbl_ram_q`` feeds ``tbl_word``.

Scratch
   The check and place passes take their read address from the corrected
   entry in the stage before ``c2``, and the allocator keeps ``alloc_ahead``,
   which holds for the nine cycles of a subband. ``scr_ram_q`` feeds
   ``c4_word``.

Reading a cycle earlier means the table block can miss the two writes granted
last before a read's grant, not one. The bypass now compares both and is
applied in front of ``tbl_word``, so every reader takes one register and the
mux after it is gone. An injection write can now reach the block in the cycle
of a scrub read of the same entry, so the scrubber takes the bypassed word
too, and the check that it never met a write in flight is dropped. The
scratch can miss the write that lands in the cycle of the early read, when two
check pass entries write back to back, and that write is bypassed into
``c4_word`` the same way. The forwarding of the check pass is unchanged.

The scratch address from the stage before first missed grade 7 on all four
seeds (132.29, 129.80, 130.21, 131.16 MHz), through six levels of the SECDED
correction and the port choice, and so did the table address. Two changes
took the levels out:

* ``tbl_word`` is registered with the syndrome and parity of each half, and the
  engine, the register bus and the scrubber correct from those flops.
* On the table's address, the engine's next address steps from a register
  (``eng_addr_step``) instead of an adder, and the engine's hold on the
  scrubber (``engine_holds_scrub``) and the scrubber's write decision
  (``scrub_write``) are flags set with the states they stand for.

Simulation checks beside the port compare the registered grants and address
with the port decided the old way in the cycle of the grant, the fetch checks
its lookups against the ones registered from slot cycles 95 and 99, and the
scratch checks its early address against the one of ``c2``. The step and the
two flags are checked against what they replace, and the table, scratch and
map collision checks use the new read addresses. ``broken.sh`` plants a fault
beside each of these checks (the engine's request ahead, the lookup slot
cycle, the scratch bypass and address, the step and the two flags), and every
one is caught.

Results
-------

The figures come from ``python3 flow/ooc.py --build build/ooc --units router``
(seed 1, both grades) and from nextpnr-ecp5 on the same netlist and command
line, with ``--sdf`` and ``--write`` added for ``flow/endpoints.py``, at the
other seeds. LUT4 counts each CCU2C as two, and all three counts include the
counters.

=========================================  =====================================  =========  =====  =====  ===
Run                                        Grade 7, MHz (seeds 1, 2, 3, 4)        Grade 8,   LUT4   FF     EBR
                                                                                  seed 1
=========================================  =====================================  =========  =====  =====  ===
before (ee9c634)                           121.02, 125.19, 134.86, 140.63         153.92     3,312  3,909  62
map behind ``map_ram_q`` (046b20a)         143.33, 134.30, 135.04, 132.00         158.91     3,332  3,973  62
table behind ``tbl_ram_q`` (daf5387)       135.72, 142.45, 142.17, 139.41         152.07     3,381  4,017  62
table syndrome registered (3025a51)        134.50, 127.89, 137.95, 131.27         146.95     3,437  4,027  62
scratch behind ``scr_ram_q``, table
address shortened (a11c54e)                133.30, 136.69, 133.67, 135.83         169.61     3,479  4,153  62
=========================================  =====================================  =========  =====  =====  ===

At a11c54e grade 7 meets 133 MHz on all four seeds and no endpoint fails, but
seeds 1 and 3 have only 0.016 and 0.037 ns in hand. The worst path of seeds
1, 3 and 4 is the table's read address, five LUT levels of the port choice
and 4 to 5 ns of routing to the block, and on seed 2 it is the writer's
injection group into the scratch write data (0.20 ns in hand)::

   seed 1, grade 7
   clk-to-q  0.46  0.46 Source in_switch_LUT4_C_B_LUT4_D_Z_LUT4_Z_C_LUT4_C_1_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1.Q
   (5 LUTs, 1.69 ns of logic and 5.81 ns of routing)
      setup  0.19  7.50 Source u_sched.table_mem.0.0.ADB10

daf5387, with the map and the table alone behind their registers, had more
room on every seed (0.15 to 0.50 ns) and 98 LUT4 and 136 flip-flops fewer.
Against the 3,021 LUT4 of the router without its counters at release 3.0,
the growth is 69 LUT4 (2.3 %) at daf5387 and 167 LUT4 (5.5 %) at a11c54e.
The three ``ram_q`` registers are 128 of the 244 new flip-flops and the
scratch bypass 84 more. Near-identical netlists differ by up to 80 LUT4 after
mapping (3025a51 against a11c54e), so a difference of that size between two
rows says little. The ``map_ram_q`` registers are not always next to the
block: at 046b20a the worst path of seed 1 was a map output into
``map_ram_q`` with 1.93 ns of routing. ``router.txt`` has the worst path of
every seed before, at daf5387 and at a11c54e.

What stays
----------

* The bank slices use the block's own output register, as before.
* The counter RAM outputs go straight into registers with many loads in
  ``dbfn_router_counters``, which was not changed here. They failed before on
  seeds 1 and 2, are the worst path of two seeds at 046b20a, and lost seed 4
  (128.55 MHz) when ``eng_addr_step`` was tried on daf5387 alone, so they are
  the next thing that placement can break.
* The table's read address is now the thinnest path. The register bus read
  enters it straight from ``tbl_re`` and ``tbl_addr``, which are not timed
  out of context.

Checks that were run
--------------------

* ``tb/unit/dbfn_router/compare.sh 6050f7e`` at 046b20a, daf5387, 3025a51
  and a11c54e: 61,997, 37,613 and 6,677 cycles, every output equal, so no
  packet, commit answer, register read answer or error event moved.
* ``tb/unit/dbfn_router/run.sh`` at daf5387 and a11c54e: all four cases pass,
  with the same commit codes, cycle counts and meet counts as before.
* ``tb/unit/dbfn_router/broken.sh`` after a11c54e: all twelve planted faults
  caught, seven of them new.
* ``make lint`` passes at daf5387, 3025a51 and a11c54e.
* ``python3 -m pytest -q -n 3 tests/test_top.py -m "not full" -k "schedule or
  change or ecc or commit or full_schedule or counters"`` at daf5387 and
  a11c54e: 13 passed at ``SAMPLES = 16``. A first attempt lost three cases to
  two workers building the testbench at once, and the whole selection passed
  once it was built.

Not checked
-----------

* The full device was not placed, so the register bus path into the table's
  address is unmeasured.
* Grade 8 was run on seed 1 only. ``make fourstate``, the netlist smoke test
  and ``SAMPLES = 64`` at the top level were not run.

In the whole device
-------------------

Placed in the whole device at grade 7 (netlist of 2fd22d8, the floorplan of
``runs/floorplan``), the table's read decided a cycle ahead became the worst
``dp_clk`` path on three of four seeds: the grant logic and the register bus
(``tbl_re`` from the register file) through the port choice into the table's
address, 8 LUT levels and 7.4 to 8.9 ns of routing, at 102.97, 94.72 and
89.49 MHz on seeds 1, 2 and 4. Alone, the router has no register bus to cross
the die and that path does not show. We took the table and scratch changes
back (29adac0, the router RTL of 046b20a with the write map behind
``map_ram_q``), since a cycle ahead on the table needs its address registered
a cycle earlier still, which we did not get to.

=========================  =======================================  ==========
Commit                     Grade 7, MHz (seeds 1, 2, 3, 4)          Grade 8,
                                                                    seed 1
=========================  =======================================  ==========
a11c54e                    133.30, 136.69, 133.67, 135.83           169.61
29adac0                    133.16, 115.27, 133.08, 134.66           154.39
=========================  =======================================  ==========

The figures of 29adac0 come from ``python3 flow/ooc.py --units router --seed
N``; the router there has its counters with the parity check. It meets
133 MHz on seeds 1, 3 and 4, each with 0.01 to 0.08 ns in hand, and misses on
seed 2, where the placer put the table's block RAM far from the read address
logic (4.01 ns of routing into ``ADB4``). ``compare.sh 6050f7e``, ``run.sh`` and
``broken.sh`` pass at 29adac0. ``make ooc`` now times the router on seed 3
as its second seed.
