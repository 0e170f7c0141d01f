Top-level units out of context at speed grade 7
===============================================

We timed every top-level unit alone to see which of them cannot close grade 7
even without the rest of the device around it. ``make ooc`` (``flow/ooc.py``)
synthesizes each unit as ``dbfn_top`` instantiates it, with ``SAMPLES = 64``,
and places and routes it with ``nextpnr-ecp5 --out-of-context`` at grades 8
and 7, seed 1. Each clock is constrained a third above its device frequency,
so 133 MHz for the 100 MHz clocks, 266 MHz for the 200 MHz edge clock,
66.5 MHz for ``ctl_clk`` and 26.6 MHz for ``spi_sclk``. The unit fails when a
clock misses at grade 7 or a figure is missing from a routed log.

The groups are wrapped in ``flow/ooc/``: the coarse delay and filter bank of
the four lanes, the four subband FFTs, the four corner turns with the four
weight lanes and their shared table bus, the spatial FFT with the
requantizer, the two framers with the transmit clock and both output links,
and the reset controller, clock monitors, SPI slave, register file and
timebase. The router is run as ``dbfn_router`` and the receive unit as
``dbfn_rx_link`` (link 0). Out of context the ports are not pins, so the I/O
cells and the edge-clock buffer and divider are fabric stand-ins
(``flow/ooc/io_cells.sv``). A divided clock is then its port's own net
(``adc_dclk`` carries ``adc_clk``, ``link_eclk_bridged`` carries
``tx_link_clk``).

The figures come from ``make ooc`` at commit 6ed78b5, whose RTL is that of
3fe0666. The 8 syntheses and 16 place-and-route runs took 3 min 37 s with
five tools at once.

Results
-------

LUT4 counts each CCU2C as two. The cell counts are from synthesis.

============  ===============  ======  =======  =======  ======  =====  =====  ===  ====
Unit          Clock            Target  Grade 8  Grade 7  Result  LUT4   FF     EBR  MULT
============  ===============  ======  =======  =======  ======  =====  =====  ===  ====
filter bank   ``dp_clk``       133     175.96   141.28   pass    2,962  4,602  36   64
subband FFT   ``dp_clk``       133     196.23   164.23   pass    7,582  7,636  8    24
weights       ``dp_clk``       133     154.13   141.12   pass    3,692  3,506  16   12
spatial FFT   ``dp_clk``       133     169.43   144.61   pass    2,580  2,423  0    17
router        ``dp_clk``       133     131.68   117.54   FAIL    3,261  3,226  57   0
transmit      ``dp_clk``       133     153.02   128.70   FAIL    1,038  1,292  2    0
transmit      ``ctl_clk``      66.5    227.74   224.82   pass
transmit      ``link_eclk``    266     307.79   273.22   pass
transmit      ``tx_link_clk``  133     175.38   170.15   pass
receive       ``adc_clk``      133     154.75   134.12   pass    2,764  2,727  0    0
receive       ``ctl_clk``      66.5    196.31   206.78   pass
receive       ``dp_clk``       133     191.72   163.48   pass
control       ``ctl_clk``      66.5    127.71   108.84   pass    2,933  1,865  0    0
control       ``dp_clk``       133     131.77   113.21   FAIL
control       ``adc0_clk``     133     670.69   572.41   pass
control       ``adc1_clk``     133     575.37   509.16   pass
control       ``spi_sclk``     26.6    127.84   113.35   pass
============  ===============  ======  =======  =======  ======  =====  =====  ===  ====

Three units miss ``dp_clk`` at grade 7: the router, the framers and the
timebase. The router and the timebase also fall just short of 133 MHz at
grade 8. The receive link meets ``adc_clk`` with 1 MHz to spare.
``ooc_grade7.txt`` has the table and the worst routed paths.

Router
------

The worst path leaves the write map EBR of the writer (``map_mem`` in
``dbfn_router_writer``) and ends at ``s2_raw``. The EBR takes 5.05 ns from
clock to data at grade 7, because yosys maps every memory without its output
register. That leaves 2.47 ns for everything after it, and this path spends
3.13 ns crossing the unit from the EBR column to the decode logic, then a
LUT:

::

   clk-to-q  5.05  5.05 Source u_writer.map_mem.0.0.DOB7
   routing  3.13  8.18 Net u_writer.map_mem.0.0_DOB7[0] (69,22) -> (43,7)
      logic  0.21  8.39 Source u_writer.map_q_LUT4_Z_56.F
      setup  0.00  8.51 Source u_writer.s2_raw_TRELLIS_FF_Q_26.DI
   5.25 ns logic, 3.25 ns routing

The LUT is not in the RTL. ``map_q <= map_mem[...]`` is one register, which
yosys merges into the EBR read port. Because the memory may be written and
read at one address in the same cycle, yosys then adds a bypass: the write
data and an address match are registered beside the EBR, and a LUT picks one
of them after the EBR output. The cause is an EBR read without its own
register, made worse by routing across the unit. The same bypass LUT follows
every EBR output of the router (``map_mem``, the schedule's ``table_mem`` and
``scratch``, and all 52 bank parts), and at least 170 endpoints have a slack
below -0.2 ns.

We checked this on an uncommitted copy of the RTL. With ``(* no_rw_check *)``
on ``map_mem`` alone, grade 7 gave 116.74 MHz, and the worst path moved to the
same pattern in ``u_sched.table_mem`` (``tbl_q`` to ``scrub_raw``). With it on
every router memory, grade 7 gave 104.38 MHz, and the worst path became the
write port of ``table_mem``: ``scrub_run`` through the fetch's ``lookup_req``
and the schedule's ``wr_data`` multiplexer into the EBR data input, with 7 LUT
levels and 7.47 ns of routing. The grade 8 run of the committed RTL shows a
path of the same kind, ``map_we`` in the writer through 7 LUTs into the write
enable of the distributed RAM ``counted`` in the schedule.

The fix is in three parts. Each EBR read gets a plain register right at the
EBR, with nothing between, and ``no_rw_check`` where the design already keeps
the write and read addresses apart. The read data is spread to its users
(``tbl_q`` feeds ``lookup_raw``, ``spi_raw``, ``eng_raw`` and ``scrub_raw``)
only from that register, a cycle later. The write address, data and enable of
``table_mem`` and the write enable of ``counted`` are registered. The reorder
buffer and its tables should also be kept together on the floorplan.

Framers
-------

The worst path leaves the packet buffer of framer 0 (``buffer`` in
``dbfn_framer``) and ends at ``even_sample``:

::

   clk-to-q  5.05  5.05 Source g_framer[0].u_framer.buffer.0.0.DOB4
   routing  1.94  6.98 Net g_framer[0].u_framer.buffer.0.0_DOB4[1] (42,22) -> (44,5)
      logic  0.21  7.19 Source g_framer[0].u_framer.buf_q_LUT4_Z_17.F
      setup  0.00  7.77 Source g_framer[0].u_framer.even_sample_TRELLIS_FF_Q_22.M
   5.25 ns logic, 2.52 ns routing

The cause is the same as in the router: ``buf_q`` is merged into the EBR and a
collision bypass LUT follows it. The framer writes one half of the buffer
while it reads the other, so the collision cannot happen. With
``(* no_rw_check *)`` on ``buffer`` in the uncommitted copy, the transmit unit
gave 141.88 MHz on ``dp_clk`` at grade 7 and 168.38 MHz at grade 8.

The same bypass also follows the coarse delay memory and the ``history``
memory of every filter bank lane. Those units pass alone with 8 MHz to spare,
but the bypass costs them the same way in the full device.

Timebase
--------

The worst path of the control unit is the PPS window check of the timebase.
It starts at ``ticks`` and goes through the 32-bit incrementer
``ticks_plus_one`` (``dbfn_timebase.sv`` line 257), the compare with
``cfg_pps_window`` in ``check_now``, ``missing_now`` and the relock compare
``relock_now`` (``missing_run + 1 >= cfg_pps_relock``). It ends at a
``missing_run`` bit in the lock and missing-seconds part of the main
``always_ff``. That is 18 carry steps and 5 LUTs, 2.96 ns of logic and 5.87 ns
of routing. The cause is logic depth. The fix is to compute the window match
one tick ahead into a register, in the same way as ``wrap_ahead``, and to keep
the relock test as a registered flag that is updated with ``missing_run``.

At grade 8 the control unit's worst ``dp_clk`` path is different. It runs from
``grid_phase`` through 7 LUTs and a carry step to ``blk_ticks``, with 5.75 ns of routing.

Not checked
-----------

* One seed only, and each unit alone. The full device adds routing across the
  die, so a unit that passes here can still fail in the full run.
* nextpnr lists only the worst path of each clock. The other failing endpoints
  are counted from the slack histogram and are not named.
* Paths between clocks are listed by nextpnr but not judged. Hold was analysed
  by nextpnr, and no unit reported a violation.
* The I/O cell and edge-clock stand-ins do not time the IOLOGIC paths or the
  edge-clock tree, so the 266 MHz figure of ``link_eclk`` covers only the
  fabric phase detector.
* The PLL and clock bridge (``u_clocks``), the receive marker delay flops and
  the table-bus return OR of ``dbfn_top`` are in no unit.
* The ``no_rw_check`` runs were made on a copy of the RTL that is not
  committed. Whether each memory can really see a collision was not checked
  beyond the framer's halves.

Release 2.0
-----------

``make ooc`` ran again inside ``make full`` on a clean clone of commit
1a72af8, the release 2.0 commit, seed 1 (``ooc_grade7_release2.txt`` has the
table as printed). Every unit meets its targets at grade 7 but two:

* The router reaches 112.28 MHz at grade 7 and 117.88 MHz at grade 8. Its
  worst path is a bank EBR output to the register that takes it, 5.05 ns in
  the block and 3.86 ns of routing from (71,46) to (31,17). The router
  passes at 129.38, 136.18 and 135.35 MHz on seeds 1 to 3 at commit 9dc1fd7
  (``runs/ooc_router``), and a one-line rewrite of an injection mask since
  then was enough to move this placement. The cause is the unregistered EBR
  output, so the next step is the block's own output register, with the
  fetch a cycle earlier, or a region that keeps each bank's read registers
  beside its RAMs.
* The receive link reaches 143.04 MHz on ``adc_clk`` against the 150 MHz that
  ``flow/ooc.py`` asks of this clock (``runs/ooc_link_clocks``), in the
  deskew sweep sequencer.

In the whole device neither path fails at grade 7 (``runs/pnr_grade7``).

Release 3.0
-----------

``make ooc`` in the release 3.0 run (``make full`` on a clean clone of commit
0234bfc) gives the table in ``ooc_grade7_release3.txt``. Every unit meets its
target at grade 8. At grade 7 every unit meets but the router, which now
carries its counters and reaches 120.55 MHz against 133 on the schedule
table's block RAM output (row 70) routed to its register (row 18), as
``runs/ooc_router`` records with the attempt that was not kept. The receive
link meets ``adc_clk`` at 150.44 MHz against 150 after its registers were
added (``runs/ooc_rx_link``); at release 2.0 it reached 143.04.

Release 3.1
-----------

``make ooc`` in the release 3.1 run (``make full`` on a clean clone of commit
4f154b1) gives the tables in ``ooc_grade7_release31.txt``: every unit meets
its targets at both grades on seed 1, and the router and the receive link,
timed again on seed 3, meet there too. The router's margin is thin (133.16
and 133.08 MHz against 133, ``runs/ooc_router``). The control unit fell to
116.67 MHz on ``dp_clk`` at grade 7 in the first release 3.1 run (commit
3be1e9c), on the PPS lock flag's enable through the check and
missing terms (8 LUT levels, one endpoint); the flag now takes its next value
straight from flops and the unit makes 149.68 MHz.

Release 3.2
-----------

``make ooc`` in the release 3.2 run (``make full`` on a clean clone of commit
2b15fee) gives the tables in ``ooc_grade7_release32.txt``. Every unit meets
its targets at both grades on seed 1, and the router and the receive link
meet on seed 3 too, with the upset protection in. ``flow/ooc.py`` now keeps
the flops that drive kept wires, as ``flow/synth.tcl`` does, because without
it the three copies of each voted register were merged out of context and
the vote vanished from the timing. The router's margin is thinner still,
133.40 MHz on seed 3 (``runs/ooc_router_protection``), and the weights make
134.72 MHz on seed 1 with the clear vote at the head of the port B cone
(``runs/weight_votes``). The control unit first missed at 128.11 MHz with the
voted configuration copies and the running flag's vote, and makes 148.96 MHz
after its timebase cones were flattened (``runs/ooc_control_protection``).
