Voted weight lane state out of context
======================================

Each weight lane now keeps ``half_now``, ``clearing``, ``clearing_shadow``
and ``switch_wait`` in three voted copies (``u_half_vote``,
``u_clearing_vote``, ``u_clearing_shadow_vote``, ``u_switch_wait_vote``). The
ends of both clears are compared a cycle ahead into ``clear_end`` and
``shadow_end``, so each clear flag's vote and next value fit one LUT4. The
toggle of ``half_now`` is ``in_block && in_switch``, two inputs of the lane
that can't be registered any earlier, so its copies sit two LUT levels from
the corner turn's marker flops.

We timed the ``weights`` unit of ``flow/ooc.py`` (the four corner turns and
the four lanes, 133 MHz) before the votes (commit d7682da) and after them
(commit ced1bad), at grades 8 and 7 on seeds 1 and 2, with yosys 0.69 and
nextpnr-ecp5 0.11.1. The first run after the votes came out with one flop a
voted register, because ``flow/ooc.py`` did not put keep on the flops behind
keep wires as ``flow/synth.tcl`` does, and yosys merged the three copies. It
now does. The unit before the votes gives the same figures with and without
that step.

Results
-------

LUT4 counts each CCU2C as two. The cell counts are from synthesis.

==============  =======  =======  =====  =====
Run             Grade 8  Grade 7  LUT4   FF
==============  =======  =======  =====  =====
before, seed 1  164.10   139.65   3,793  3,662
after, seed 1   161.55   134.72   3,798  3,702
before, seed 2  165.40   140.19   3,793  3,662
after, seed 2   159.87   143.20   3,798  3,702
==============  =======  =======  =====  =====

Every run meets 133 MHz. Before the votes the worst path of both seeds at
grade 7 is an EBR output into its first register (5.05 ns clock to output and
about 2.1 ns of routing). After them, seed 2 still has that path at grade 7,
and seed 1 has the scrubber's decode of a read into ``engine_word``, a carry
chain and five LUTs with most of the time in routing::

  clk-to-q  0.46  0.46 Source g_weight[0].u_weight.b_syndrome_TRELLIS_FF_Q_3.Q
   routing  1.48  6.52 Net g_weight[0].u_weight.b_parity_LUT4_D_1_Z[3] (22,9) -> (31,13)
     setup  0.00  7.42 Source g_weight[0].u_weight.b_wdata_LUT4_Z_32_C_LUT4_Z_C_TRELLIS_FF_Q.DI
  2.29 ns logic, 5.14 ns routing

No voted register is in that cone, and the same endpoint had six levels and
1.56 ns of slack before, so we take it as a change in the mapping and
placement rather than a cost of the votes. The worst grade 8 path of seed 2
does start at a copy of ``clearing``, through the engine and copy grants into
the registered port B address (6.26 ns, seven LUTs).

The port A address was timed endpoint by endpoint with ``flow/endpoints.py``
on the grade 7 seed 1 designs, with an SDF written by loading each routed
design again. The address pins are still driven by the ``a_addr`` flops, and
the path into ``a_addr`` has six LUT levels before and after, with 2.02 ns
and 2.10 ns of slack. ``ebr_depth.py`` in ``runs/ooc_weight`` now counts one
level in front of ADA and WEA, because in the 18-bit mode ADA0 and ADA1 are
the byte enables, which yosys ties to the write enable. The write enable is
the vote of ``clearing``, 1 LUT in front of WEA with 3.98 ns of slack (5.00 ns
before). We kept it there, since a registered copy would be a single flop
whose flip writes the unity word over an active entry.

.. list-table::
   :header-rows: 1

   * - Grade 7, seed 1, worst slack
     - Before
     - After
   * - ``a_addr`` D input
     - 2.02 ns, 6 levels
     - 2.10 ns, 6 levels
   * - DP16KD ADA (byte enables)
     - 4.37 ns, 0 levels
     - 3.66 ns, 1 level
   * - DP16KD WEA
     - 5.00 ns, 0 levels
     - 3.98 ns, 1 level
   * - DP16KD ADB
     - 2.67 ns, 1 level
     - 3.20 ns, 1 level
   * - ``half_now``, then its copies
     - 4.80 ns, 2 levels
     - 3.87 ns, 2 levels
   * - ``clearing``, then its copies
     - 3.10 ns, 3 levels
     - 4.25 ns, 2 levels

Cell counts
-----------

The lanes gain 10 flops each (eight copies, ``clear_end`` and
``shadow_end``). The LUT count depends on how abc maps the cones that read the
votes. One lane synthesized alone, with the keep step, goes from 1,050 to
1,089 LUT4 and from 839 to 849 FF, most of it in the port B next-state
logic, which reads ``half_now`` and ``clearing``. In the ``weights`` unit
the four lanes gain 5 LUT4 and 40 FF. In the whole netlist at
``SAMPLES = 64`` (``make synth``) the total goes from 31,564 to 31,702 LUT4
and from 31,812 to 31,852 FF. ``flow/unit_usage.py`` puts the
``g_weight[]`` row at 3,582 to 3,809 LUT4 and 3,474 to 3,593 FF, but it
assigns each cell by the name of the net it drives, and other rows move by
as much (``u_timebase`` loses 355 LUT4 and 278 FF with no change to its
RTL), so the lane figures above are the ones to use.

Clear vote off the port B path (tried, not kept)
------------------------------------------------

This trial was made on a copy of the lane and is not in the design. Placed and routed with the whole device at grade 7, one seed's worst
``dp_clk`` path ran from a copy of ``clearing`` through its vote, the engine's
next state and the copy grant into the registered port B address (``port_addr``),
ten LUT levels. The vote was the first LUT of that cone. The engine and the
copy now read two pairs of plain flops, ``clear_done_a``/``clear_done_b`` and
``engine_free_a``/``engine_free_b``, loaded from ``clearing_next`` and
``write_free_next``, and a reader needs both flops of a pair set. The
clear's own writes keep the vote. The specification's section on the
protection of long-lived state gives the argument for a flip.

``cone_depth.py`` counts LUT levels into each lane register in the
synthesized ``weights`` netlist, from every start and from the start
registers given by ``--from``. It stops with an error when no register
matches, as it did for ``--from nothing``. In the netlist of ``flow/ooc.py``:

==================================  ======  =====
Levels into ``port_addr``           Before  After
==================================  ======  =====
from any register                   7       6
from the ``clearing`` vote          7       4
from the ``clearing_shadow`` vote   6       6
from the new flop pairs             none    6
into ``port_we``, any register      6       6
==================================  ======  =====

The ``clearing_shadow`` vote still reaches ``port_addr`` in 6 levels,
through the held table write (``write_blocked``, ``write_take``,
``write_entry_next``). That path was left as it is, because a flop pair
there could drop a held write or refuse a new one, and the rest of the cone
is as deep.

``flow/ooc.py`` for the ``weights`` unit, with the same tools as above:

==============  =======  =======  =====  =====
Run             Grade 8  Grade 7  LUT4   FF
==============  =======  =======  =====  =====
before, seed 1  161.55   134.72   3,798  3,702
after, seed 1   166.09   141.88   3,876  3,714
before, seed 2  159.87   143.20   3,798  3,702
after, seed 2   163.27   142.63   3,876  3,714
==============  =======  =======  =====  =====

The lanes gain 16 flops and lose ``write_free``, which only the engine read
in synthesis, so 12 in all, and 78 LUT4. After the change every worst path
of both seeds at both grades is an EBR output into its first register, for
example::

  clk-to-q  5.05  5.05 Source g_weight[2].u_weight.table_mem.0.1.DOB13
  5.05 ns logic, 2.00 ns routing

With ``flow/endpoints.py`` on grade 7 seed 1 (SDF and routed JSON from a
second nextpnr run with the same arguments and seed, which gives the same
141.88 MHz), the worst ``port_addr`` endpoint goes from 0.86 ns of slack and
7 levels, starting at a ``clearing`` copy, to 0.97 ns and 6 levels, starting
at the injection request. The worst endpoint of any path from a clear vote
goes from 0.86 ns (7 levels) to 1.31 ns (6 levels).

The weight unit testbench, its flips of the half select and ``compare.sh``
against the previous commit pass with every output equal. Planting flips
into one flop of either new pair at the switches (``PLANT_DEFINES``) still
passes the main case, with the lane's RTL check of the pairs reporting each
flip. The dense traffic case then no longer traces as without flips, since
it switches while a copy runs and a cycle's delay moves the copy against the
switch. That case was not added to the testbench.

The change was not kept. The whole device with the vote in the cone met
grade 7 on all four seeds at the release run (``runs/pnr_grade7``), and a
flip of one flop of a pair can move a copy write past a switch, which the
vote never allows. The lane keeps the vote, and the port B address keeps its
seven levels from it.

What was not run
----------------

The whole device was not placed and routed again, seeds 3 and 4 were not
run out of context, and hold was not looked at.
