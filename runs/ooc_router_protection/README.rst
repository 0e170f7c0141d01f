Router protection out of context
================================

The router now votes ``act_sel``, ``switch_pending``, ``map_commit_valid``,
``map_sel`` and the table engine's cleared flag, and times the engine with a
watchdog of 4,096 cycles (the specification, Protection of long-lived state).
We timed the router alone with ``flow/ooc.py --units router --seed 1`` at
both grades, and with nextpnr-ecp5 at grade 7 on seed 3 from the same netlist
and command line, before the change (the router of commit e4a2ba5) and after
it. Both used yosys 0.69 and nextpnr-ecp5 0.11.1 with the flops that drive a
keep wire kept apart.

.. list-table::
   :header-rows: 1

   * - Router, ``dp_clk`` (target 133 MHz)
     - grade 8, seed 1
     - grade 7, seed 1
     - grade 7, seed 3
     - LUT4
     - FF
   * - before
     - 165.34 MHz
     - 145.75 MHz
     - 143.53 MHz
     - 3,349
     - 4,021
   * - after
     - 144.82 MHz
     - 145.56 MHz
     - 133.40 MHz
     - 3,350
     - 4,049

The LUT4 column counts each CCU2C as two. The 28 flip-flops are 11 for the
votes (four registers that were single flops and the new cleared flag), four
for the read address selects and 13 for the watchdog. In the synthesized
design (``make synth``, ``SAMPLES = 64``) the totals grow by 59 LUT4 and 28
flip-flops against main, but ``flow/unit_usage.py`` moves several hundred
cells between the weights, the register file, the timebase and the router from
one netlist to the other, because it names a cell after the net it drives, so
its router row does not show the change.

Before the change the worst path of both grade 7 runs was a block RAM output
of the write map into ``map_ram_q``. After it, seed 1 at grade 7 ends in the
allocator's enable and seed 3 in the write enable of the scrubber's counted
flags, with the cleared flag's vote on the way, six LUT levels::

  clk-to-q  0.46  0.46 Source u_sched.u_cleared_vote.d_LUT4_Z_D_..._TRELLIS_FF_CE.Q
     logic  0.21  1.42 Source u_sched.u_cleared_vote.copy_b_LUT4_D_Z_LUT4_Z.F
   routing  1.46  4.06 Net u_sched.c3_valid_TRELLIS_FF_DI_Q_LUT4_C_1_Z_TRELLIS_FF_DI_Q[3] (49,9) -> (62,16)
   ...
     logic  0.21  7.37 Source u_sched.flag_we_LUT4_Z.F
     setup  0.00  7.50 Source u_sched.flag_we_q_TRELLIS_FF_Q.DI
  1.71 ns logic, 5.79 ns routing

Neither read address reaches the worst paths. Each takes its copy bit from
two flops loaded with the select's next value without and with a switch, so
the votes stay off the block RAM addresses.

We also tried gating the clear's writes from a flop loaded with the cleared
flag's next value instead of the vote. That kept the vote off the write
enable, but on seed 1 the placer put the output register of a counter bank
2.75 ns of routing from its block RAM (128.32 MHz, and 130.17 MHz without the
keep on the select flops), while seed 3 made 139.14 MHz. The first version,
with the vote and without that keep, missed the other way round (136.99 MHz
on seed 1, 124.91 MHz on seed 3, the same counter bank path). The counter
bank's block RAM output to ``entry_word`` is the least robust path of the
unit. Before the change it made 134.57 MHz at grade 7 on seed 2 with 2.38 ns
of routing, and every miss above is that path. We kept the vote, which meets
both seeds.

Checks that were run
--------------------

* ``tb/unit/dbfn_router/run.sh``: every case passes.
* ``tb/unit/dbfn_router/compare.sh main``: 61,997, 37,613 and 6,677 cycles,
  every router output equal.
* ``tb/unit/dbfn_router/broken.sh``: each of the five planted faults caught.
* Top-level cases at ``SAMPLES = 16`` that touch changes, the counters,
  error injection and datapath resets (``pytest -k "test_short and (change
  or full_schedule or ecc_ or counters_ or reset_datapath)"``): 19 passed.
* ``flow/voter_check.py`` on the synthesized design finds three flops for
  each of the five router votes.

Not checked
-----------

* Seeds 2 and 4 of the router after the change, and the full device.
* The top-level cases at ``SAMPLES = 64``.
