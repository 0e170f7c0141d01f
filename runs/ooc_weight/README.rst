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
