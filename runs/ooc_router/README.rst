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
