Weight lane out of context
==========================

The grade 8 and grade 7 runs of the whole design (``runs/pnr_grade8``,
``runs/pnr_grade7``) have their worst ``dp_clk`` path in the table bus: the
register file's ``tbl_addr`` fans out to the four weight lanes and the
schedule unit, and each lane decoded its page straight into the port B address
and write enable of its EBR. We now register ``tbl_re``, ``tbl_we``,
``tbl_addr`` and ``tbl_wdata`` at the entry of each lane and of the schedule
unit, and the read data leaves from a register as before. A table read is
answered 5 cycles after the request, inside the 7 that the bridge waits.

To see what the lane itself can do, we placed and routed ``dbfn_weight``
(lane 0) alone with ``run.sh``: yosys 0.69 with ``read_slang`` and
``synth_ecp5 -nowidelut``, then nextpnr-ecp5 0.11 with ``--out-of-context
--freq 133`` at speed grades 8 and 7, default seed. The target is a third
above the 100 MHz of ``dp_clk``. Out of context the bus ports are not placed,
so these figures show the lane's own logic and not the fanout that the full
runs suffer from.

.. list-table::
   :header-rows: 1

   * - Lane
     - Grade 8
     - Grade 7
     - LUT4
     - FF
   * - before (commit 5551230)
     - 155.16 MHz
     - 137.67 MHz
     - 922
     - 688
   * - copy written straight from the EBR output
     - 131.01 MHz
     - 108.71 MHz
     -
     -
   * - copy through its own register
     - 128.11 MHz
     - 113.62 MHz
     -
     -
   * - SPI word encoded when taken, address compare on the write enable only
     - 148.48 MHz
     - 125.38 MHz
     -
     -
   * - injection mask applied to ``b_raw`` (committed)
     - 160.51 MHz
     - 133.76 MHz
     - 1,076
     - 800

The scrubber now goes ahead of the shadow copy, so the copy had to get faster
to stay within 1,024 cycles. The first try wrote the word from the EBR output
straight back in the next cycle, which put a whole route behind the 4.3 ns
(grade 8) and 5.1 ns (grade 7) EBR clock-to-output::

  clk-to-q  4.26  4.26 Source table_mem.0.0.DOB14
   routing  1.32  5.58 Net b_rdata[14] (37,22) -> (37,7)
   ...
     setup  0.13  7.63 Source table_mem.0.0.DIB14

The copy now takes three cycles an entry through its own register and uses
the port cycles that the scrubber leaves, and it ends in 820 cycles. That made
the port B multiplexer one level deeper, with the SPI word's encoder and the
datapath address compare in front of it. The encoder moved to the cycle the
write is taken, and the compare now drives only the write enable. The last
step took the injection's XOR off the EBR output by applying it to ``b_raw``.
The worst paths after that are the port B write enable at grade 8 (6.23 ns,
1.42 ns logic) and the port B address at grade 7 (7.48 ns, 1.69 ns logic,
5.79 ns routing), both from the datapath address::

  clk-to-q  0.46  0.46 Source a_addr_LUT4_Z_3_D_TRELLIS_FF_Q.Q
     setup  0.19  7.48 Source table_mem.0.1.ADB1

The grade 7 figure is 3.9 MHz below the one before, because the lane now
does more (the scrubber grid and the copy beside it), and still clears 133 MHz
by a small margin. Only one seed was run at each grade, the whole design was
not placed and routed again, and hold was not looked at in this out-of-context run.

Port B decided a cycle ahead
----------------------------

In the release 3.0 runs of the whole device at grade 7 the weight lane's
port B arbitration gave the worst ``dp_clk`` path of seed 3 (104.80 MHz,
``runs/pnr_grade7``, commit 0234bfc, ``make full``). The table bus registers
(``bus_read``, ``write_pending``), the switch and copy state and the engine
state went through ``write_go``, ``write_refused``, ``engine_port`` and the
compare of the engine's address against ``a_addr`` into the multiplexer that
drives the EBR's port B address, write enable and data. Out of context the
same cone was the worst path of seed 1 at both grades and of seed 2 at
grade 8::

  clk-to-q  0.46  0.46 Source g_weight[2].u_weight.bus_read_TRELLIS_FF_Q.Q
   routing  1.99  6.97 Net g_weight[2].u_weight.b_wdata[15] (54,2) -> (51,22)
     setup  0.13  7.10 Source g_weight[2].u_weight.table_mem.0.0.DIB15

The lane now decides port B a cycle ahead. Each requester's state is
written as a next-state function (engine, copy, pending write, switch wait,
clear), and the choice of the next cycle is made from those values and
registered as ``port_we``, ``port_addr`` and a one-hot data select. A table
bus read can't be known a cycle ahead, because its request only arrives at the
lane's entry register, so it takes the port in its own cycle through one
gate on ``bus_turn``, and the registered choice assumes no bus read. The
grants that the requesters see in the cycle (``write_go``, ``engine_port``,
``engine_write_ok``) come from the same early decisions. The address compare
uses the next datapath position, taken from ``position_after`` so that no
adder sits in front of it. To keep the next-state logic shallow, we also added
``b_error`` beside the syndrome register, ``copy_last`` for the copy's last
entry and ``engine_uses_port`` as a flop. Every port B access and every output
of the lane stays in exactly the same cycle.

``ebr_depth.py`` counts the LUT levels in front of the weight table pins in
the synthesized netlist (a carry chain counts once). The data needs two
levels, because four words (the engine's, the held write, the copy and the
clear value) share the pins::

  before  ADB 5  WEB 5  DIB 5
  after   ADB 1  WEB 1  DIB 2

The ``weights`` unit of ``flow/ooc.py`` (corner turn and four lanes, target
133 MHz) was placed and routed before (commit 77a2f04, whose lane RTL is that
of 6050f7e) and after (commit 69191fb) on seeds 1 and 2, with yosys 0.69 and
nextpnr-ecp5 0.11.1.

.. list-table::
   :header-rows: 1

   * - Run
     - Grade 8
     - Grade 7
     - LUT4
     - FF
   * - before, seed 1
     - 160.36 MHz
     - 140.83 MHz
     - 3,672
     - 3,554
   * - before, seed 2
     - 155.81 MHz
     - 139.24 MHz
     - 3,672
     - 3,554
   * - after, seed 1
     - 164.10 MHz
     - 139.65 MHz
     - 3,793
     - 3,662
   * - after, seed 2
     - 165.40 MHz
     - 140.19 MHz
     - 3,793
     - 3,662

The grade 7 figures barely move, because the unit is now limited at both
grades and on both seeds by the EBR's clock-to-output and the route to
``b_raw`` or ``copy_word``, with no logic in the path. The placer puts those
flops 17 rows from the EBR::

  clk-to-q  5.05  5.05 Source g_weight[2].u_weight.table_mem.0.0.DOB17
   routing  2.12  7.16 Net g_weight[2].u_weight.b_rdata[17] (51,22) -> (51,5)

The lane grows by 30 LUT4 and 27 flip-flops. An intermediate version,
before ``b_error``, ``copy_last`` and ``engine_uses_port`` were added, failed
seed 2 at grade 7 (127.71 MHz) on the SECDED encoder of ``bus_data``, which
synthesis shares between the four lanes and which this work leaves as it
was. The final version does not show that path on either seed, but it
remains a placement risk.

Commands::

  python3 flow/ooc.py --build build/ooc --units weights --seed 1
  python3 flow/ooc.py --build build/ooc --units weights --seed 2
  python3 runs/ooc_weight/ebr_depth.py build/ooc/weights/weights.json
  sh tb/unit/dbfn_weight/run.sh
  sh tb/unit/dbfn_weight/compare.sh 6050f7e

``compare.sh`` compares every output of the lane in every cycle against the
lane RTL of 6050f7e, over the unit testbench's scenario and three runs of
random table bus, injection and switch traffic of 34,505 cycles each. All
four were equal. It failed as it should on two planted faults in a copy of
the RTL (``RTL=copy/rtl``). With the bus read allowed to take the port
during the shadow clear, the RTL's own port B check stopped every case. With the drop report of a write that
arrives while another is held taken out, the scenario failed and all three
traffic traces differed. The same bus read fault also fails ``run.sh`` in
the four-state run, where Icarus reports the check and runs on.

The seven weight, ECC, table change and tone cases of the top-level
testbench at ``SAMPLES = 16`` (``python3 -m pytest -q -n 4 -m "not full" -k
"weight or ecc or change or tone" tests/test_top.py``) pass on commit
633487a, with the port B checks compiled in.

Not run: the whole device at either grade, seeds 3 and 4 out of context,
and hold in these out-of-context runs.
