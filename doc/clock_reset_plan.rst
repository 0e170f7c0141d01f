Clock and reset plan
====================

One PLL makes every internal clock of embrun-dbfn from the 25 MHz board
reference, which also clocks both ADC boards. The datapath, the transmit edge
clocks and the control clock are therefore frequency locked to each other and
to the ADCs, but the phase of each forwarded ADC clock is set by its board and
cable, so every crossing out of an ADC domain is asynchronous.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
     - Drives
   * - ``ref_clk``
     - 25 MHz
     - pin A2, upper-left PLL input
     - dedicated
     - EHXPLLL
   * - ``dp_clk``
     - 100 MHz
     - PLL CLKOP
     - global
     - datapath, timebase, tables, scrubbers, transmit FIFO write side
   * - ``link_eclk``
     - 200 MHz
     - PLL CLKOS, through ECLKBRIDGECS to one ECLKSYNCB
     - edge clock ECLK1 of bank 7 and of bank 2, and a global for the phase
       detector
     - ODDRX2F of both output links
   * - ``link_clk``
     - 100 MHz
     - one CLKDIVF of the bridged edge clock
     - global
     - ODDRX2F gearing, transmit FIFO read side of both links
   * - ``ctl_clk``
     - 50 MHz
     - PLL CLKOS2
     - global
     - register file, clock monitors, reset sequencing, edge-clock sequences
   * - phase reference
     - 25 MHz
     - PLL CLKOS3, also the PLL feedback
     - general routing
     - sampled by ``dp_clk`` to place the grid's sample phase
   * - ``adc0_eclk``, ``adc1_eclk``
     - 200 MHz
     - forwarded clock on PCLKT6_1 and PCLKT3_1, ECLKSYNCB
     - edge clock of bank 6 and bank 3
     - IDDRX2F
   * - ``adc0_clk``, ``adc1_clk``
     - 100 MHz
     - CLKDIVF of the ADC edge clock
     - global
     - word alignment, frame check, receive FIFO write side, clock monitor
       divider
   * - ``spi_sclk``
     - up to 20 MHz
     - pin E11 (PCLKT0_1)
     - global
     - SPI shift register

That is seven global clocks (and the datapath reset on an eighth global,
below), three CLKDIVF, three ECLKSYNCB and one ECLKBRIDGECS. The timing of
each clock and its data at the pins, with the reference clock's limits at the
PLL, is budgeted in the I/O timing budgets document.

One PLL, both sides
~~~~~~~~~~~~~~~~~~~

The upper-left PLL cannot drive the right side's edge clock on dedicated
routing by itself: nextpnr-ecp5 refuses it with "Unable to route edge clock
source ... using dedicated routing". Through an ECLKBRIDGECS, with both inputs
on CLKOS and SEL low, it places and routes. A second constraint comes from the
dividers. Each side has two CLKDIVF, one per edge-clock index, and an
unbridged edge clock lands on ECLK0 of its bank, so a direct output link would
share the near side's CLKDIV0 with its ADC link. A second bridge from the same
PLL does not place either. The plan's four dividers therefore become three:
one bridged ECLKSYNCB drives ECLK1 of banks 7 and 2, and one CLKDIVF on it
clocks both output links, while each ADC link keeps ECLK0 and its own divider.
The five probes that decided this are in ``runs/eclk_reach``. Fabric routing of
an edge clock was rejected because its skew is not determined.

Sharing the divider means one edge-clock sequence and one phase check serve
both links, so a reset of one output link must leave the clock alone. It does:
the link resets only its own FIFO and read-side registers, in step with the
slot grid, as described under Resets below. The sequence reruns only after a
control-domain reset, a loss of the divider phase, or a reset of both links in
one write.

Transmit divider phase
~~~~~~~~~~~~~~~~~~~~~~

CLKDIVF divides the 200 MHz edge clock by two and may start on either edge, so
``link_clk`` rises either with ``dp_clk`` or 5 ns after it. Repeating the
edge-clock sequence cannot fix a wrong phase, because the sequence runs from
``ctl_clk``, which is exactly four edge-clock cycles long, so every repeat
starts on the same edge. After each sequence ``dbfn_tx_clock`` compares the
toggles of ``link_clk`` and ``dp_clk`` on the 200 MHz clock over a 64-cycle
window and, if their edges coincide, pulses ALIGNWD, which holds the divider
for one edge-clock cycle, and checks again (at most three slips, then the
sequence restarts). Either start phase ends with the divider edges half-way
between those of ``dp_clk``, and the transmit FIFOs hand over at a fixed
offset. While the clock is up the check keeps running, and a wrong or missing
phase reruns the sequence.

The detector takes the ``dp_clk`` toggle on the falling edge of ``link_eclk``
and only then on the rising edge. Its first version took it on the rising
edge, which coincides with the ``dp_clk`` edge that moves the toggle. In the
device that capture rests on hold margin at a shared edge, and in simulation
on which of the two PLL outputs is processed first within the time step. With
``link_eclk`` one delta behind ``dp_clk`` the detector saw the toggle one
edge-clock cycle early, accepted the wrong divider phase and handed over 5 ns
early (word 0 on the pins 72.5 ns after its ``dp_clk`` edge instead of
77.5 ns, with the opposite slip count). The PLL model now takes
``+pll_late=N`` to hand output ``N`` out one nonblocking update late, and
``tb/unit/dbfn_tx_link`` runs with every output late in turn:

.. list-table::
   :header-rows: 1

   * - Run
     - Rising-edge detector
     - Falling-edge detector
   * - PLL outputs in step, Verilator and Icarus
     - 77.5 ns, pass
     - 77.5 ns, pass
   * - ``dp_clk`` (CLKOP) late
     - 77.5 ns, pass
     - 77.5 ns, pass
   * - ``link_eclk`` (CLKOS) late, Verilator and Icarus
     - 72.5 ns, fail on every word
     - 77.5 ns, pass
   * - ``ctl_clk`` (CLKOS2) late
     - 77.5 ns, pass
     - 77.5 ns, pass

The ``link_clk`` toggle is still taken on the rising edge of ``link_eclk``.
That is safe in simulation because ``link_clk`` is made from ``link_eclk``
through the bridge, ECLKSYNCB and CLKDIVF models, so it always moves after
it, and in the device because the divider output lags the edge clock. The
crossings table gives what the routed design must show for both captures.

The ``dp_clk`` toggle is reset by a ``dp_clk`` copy of the control reset and
not by ``dp_rst``. With ``dp_rst`` it stood still for the 4 us of a datapath
reset, the check windows saw no ``dp_clk`` edges, and the clock went down and
came back 0.7 to 6.4 us after the release, so both clock pairs stopped for 4
to 10 us after every datapath soft reset. The detector needs only the
toggle's edges and not their phase against the grid, so a datapath reset now
leaves the link clock up.

Each window that ends with both toggles moved and no coincidence also flips
a toggle (``phase_good``) on ``link_eclk``. ``dbfn_tx_clock`` takes it into
``dp_clk`` through a ``dbfn_sync`` on the ``dp_clk`` copy of the control
reset and turns each change into a one-cycle ``phase_confirmed`` for both
output links, 32 ``dp_clk`` cycles apart while the phase stays good. The
transmit fill check waits for two of them before it restarts a link, so a
fill that a divider slip spoils never restarts one (specification, Transmit
fill check). The toggle can move in a cycle in which ``link_eclk`` and
``dp_clk`` rise together, and the synchronizer then takes it at that edge or
the next. That moves ``phase_confirmed`` by one cycle, and the check counts
the pulses without depending on their phase.

The ``ctl_clk`` to ``dp_clk`` synchronizers still sample at shared edges, so
a request can arrive one ``dp_clk`` cycle early when ``dp_clk`` is processed
late. This moves no pin time. It only makes one cycle of the output-link
reset latency undefined, which the specification states.

Crossings
---------

Every crossing between clock domains is one of the structures below. The
two-flop synchronizers are instances of ``dbfn_sync`` and ``dbfn_gray_sync``,
so their first flops can be found by name in the netlist. The bound is checked
on the routed design. ``flow/pnr.py`` fails a seed if any path between two
clocks takes a full period of its destination clock. The two phase-detector
captures and the capture of the phase reference are timed paths with their
own setup bound and hold check, described under Phase detector captures
below. The control reset also reaches ``dp_half`` on the falling edge
(3.12 ns routed on seed 2). It keeps the
one-period bound, because ``dp_toggle`` is still held in reset when the
control reset is released, so ``dp_half`` takes 0 whichever edge sees the
release. The routed figures in the last column are those of the committed
seed of the release 1.0 run (``runs/pnr_grade8``, seed 1, commit d77bea0),
where every crossing met its bound on all four seeds. The release 2.0 runs (commit
1a72af8) met every bound on all four seeds of both grades, the closest being
``ctl_clk`` to ``dp_clk`` at 8.35 ns against 10 ns (grade 7, seed 1).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Structure
     - Bound on routed delay
     - Routed
   * - ``adcN_clk``
     - ``dp_clk``
     - receive samples
     - asynchronous FIFO, Gray pointers through two flops
     - pointer bits within one ``dp_clk`` period (10 ns) of each other, and
       the read pointer within one ``adcN_clk`` period on its way back
     - 0.96, 1.15 ns; back 4.27, 3.06 ns
   * - ``dp_clk``
     - ``link_clk``
     - packet words, link flush
     - asynchronous FIFO, Gray pointers through two flops; flush level
       through two flops
     - pointer bits within one ``link_clk`` period (10 ns); for the fixed
       hand-over, every Gray bit inside the band of Transmit hand-over
       below, setup and hold, and the flush before the edge 15 ns after its
       launch
     - 5.84 ns (grade 7 seed 1, release 3.3); every Gray bit and the flush
       inside their bounds on every seed of both grades
   * - ``dp_clk``
     - ``link_eclk`` falling
     - phase detector, ``dp_clk`` toggle
     - one flop, then one flop on the rising edge
     - setup and hold as under Phase detector captures
     - 0.92 ns
   * - ``link_clk``
     - ``link_eclk``
     - phase detector, ``link_clk`` toggle
     - two flops
     - setup and hold as under Phase detector captures
     - 0.85 ns
   * - phase reference
     - ``dp_clk`` falling
     - grid sample phase (``phase_mid``)
     - one flop on the falling edge, then one flop on the rising edge
     - setup and hold as under Phase detector captures
     -
   * - ``link_eclk``
     - ``ctl_clk``
     - phase result (``phase_wrong``, ``phase_valid``)
     - levels through two flops
     - one ``ctl_clk`` period (20 ns)
     - 0.92 ns
   * - ``link_eclk``
     - ``dp_clk``
     - phase confirmations for the transmit fill check (``phase_good``)
     - toggle through two flops, then an edge detector; one change every
       320 ns at most
     - one ``dp_clk`` period (10 ns)
     - 1.08 ns (largest ``link_eclk`` to ``dp_clk`` delay, grade 7 seed 1,
       release 3.3)
   * - ``link_clk``
     - ``dp_clk``
     - transmit fill failure of each link (``fill_failed``)
     - level through two flops, held until the link's flush or the FIFO
       hold; the flops are reset by the FIFO hold
     - one ``dp_clk`` period (10 ns)
     - 1.67 ns (largest ``tx_link_clk`` to ``dp_clk`` delay, grade 7 seed
       1, release 3.3)
   * - ``ctl_clk``
     - ``dp_clk``
     - ADC link leave requests
     - levels through two flops
     - one ``dp_clk`` period (10 ns)
     - within 7.27 ns, the largest ``ctl_clk`` to ``dp_clk`` path
   * - ``ctl_clk``
     - ``dp_clk``
     - output-link reset requests, both-links sequence handshake
     - levels through two flops, each way
     - one destination period
     - within 7.27 and 2.79 ns, the largest paths each way
   * - ``ctl_clk``
     - ``dp_clk``
     - register and table access
     - request and acknowledge levels, each a bit of its end's state,
       through two flops and taken after three (request) or two
       (acknowledge) cycles running, data held from before the level rises
       until the other end has seen it fall, through the control soft reset
       and the datapath reset
     - data settled before the request arrives: below two ``dp_clk`` periods
     - 7.27 ns
   * - ``spi_sclk``
     - ``ctl_clk``
     - write data, read requests
     - toggle through two flops, data held until the next transaction
     - below one ``ctl_clk`` period (20 ns)
     - 8.27 ns
   * - ``ctl_clk``
     - ``spi_sclk``
     - read data
     - held register, valid before the first data bit (8 dummy clocks)
     - below 400 ns less the control round trip
     - 5.14 ns
   * - ``adcN_clk``
     - ``ctl_clk``
     - clock monitor
     - Gray count of the clock divided by 16, two flops
     - Gray bits within one ``ctl_clk`` period (20 ns)
     - 3.65, 3.49 ns (with the deskew results)
   * - ``ctl_clk``
     - ``adcN_clk``
     - deskew train and tap-write requests
     - toggles through two flops, pair and offset held in the control domain
       until the next write
     - held data settled before the toggle arrives: one ``adcN_clk`` period
     - 4.14, 5.82 ns (with the reset releases)
   * - ``adcN_clk``
     - ``ctl_clk``
     - deskew results, status levels and the tap mirror
     - toggles and levels through two flops, mirror word held until its
       acknowledge returns
     - one ``ctl_clk`` period (20 ns)
     - 3.65, 3.49 ns
   * - pins
     - ``dp_clk``, ``ctl_clk``
     - ``pps``, ``reset_n``
     - two flops
     - none needed
     -
   * - PLL
     - ``ctl_clk``
     - LOCK
     - two flops
     - none needed
     -
   * - ``ctl_clk``
     - ``dp_clk``, ``adcN_clk``, ``link_clk``
     - domain resets, static configuration
     - reset synchronizers; configuration words change only while their
       readers ignore them (at a block marker or in reset)
     - one destination period
     - 7.27, 4.14 and 5.82, 4.89 ns

Phase detector captures
~~~~~~~~~~~~~~~~~~~~~~~

Both detector captures run between outputs of one PLL, so each is bounded
from its edge pair and the clock paths of its two flops.
``flow/clock_arrival.py`` runs inside nextpnr after routing and prints, for
each toggle flop and each flop that captures it, the routed clock arrival and
the clock cells its clock passes on the way back to the PLL, the PLL output
included. nextpnr has no delay for most of these cells, so
``flow/detector.py`` drops the cells that both clocks pass (the same
instance) and gives each remaining cell a delay range. On the ``link_clk``
capture the bridge, ECLKSYNCB, the bank's edge-clock buffer, CLKDIVF and the
``tx_link_clk`` DCCA are on the launch clock only, while the ``link_eclk``
DCCA is shared. On the falling-edge capture only the two DCCAs differ, and
the two clocks leave the PLL on different outputs (CLKOP and CLKOS), so the
PLL's output-to-output skew S counts against both setup and hold.

With a share s of the 5 ns ``link_eclk`` period (0.5 for the falling-edge
capture, 1 for the ``link_clk`` capture), a launch arrival A\ :sub:`L` and a
capture arrival A\ :sub:`C`, the setup bound is::

    5 s + (A_C + capture-only cells, least) - (A_L + launch-only cells, largest) - S

The routed delay plus the capture flop's setup time must stay below it. The
routed delay is the larger of the log's maximum for the clock pair and the
SDF's maximum for the path. Hold is checked against the capture edge one
period before that, and the minimum data delay (clock-to-Q, routed net and
any LUT between the flops, all at the SDF's minimum) must exceed::

    (s - 1) 5 + (A_C + capture-only cells, largest) - (A_L + launch-only cells, least) + S + hold

For the falling-edge capture that edge is the falling edge 2.5 ns before the
``dp_clk`` edge that moves the toggle. For the ``link_clk`` capture it is the
``link_eclk`` edge that made the divider edge, and since ``link_toggle`` can
only move after that edge has passed the bridge, ECLKSYNCB and the divider,
the launch-only cells help hold and are taken at their least. S is zero where
both clocks leave the same output. The hold time is the largest SDF value of
the capture flop's input.

The cell figures and S are assumed. The prjtrellis timing database has no
entry for ECLKBRIDGECS, ECLKSYNCB, CLKDIVF or DCCA at speed grades 6, 7 and
8, nextpnr gives a delay only to DCCA (a fixed zero), and no data sheet
figure was at hand.

.. list-table::
   :header-rows: 1

   * - Cell or term
     - Delay
     - Basis
   * - ECLKBRIDGECS, ECLKSYNCB, CLKDIVF, DCCA
     - 0 to 1.0 ns each
     - assumed
   * - TRELLIS_ECLKBUF
     - 0 ns
     - nextpnr's marker on the bank's edge-clock line, not a device cell,
       whose delay the routed nets either side of it carry
   * - PLL output skew S, CLKOP to CLKOS
     - 0.3 ns either way
     - assumed

Until release 3.3 the DCCA was taken at nextpnr's zero and S was left out.
With both counted over their ranges the ``link_clk`` capture cannot hold at
any capture edge. Its four launch-only cells add up to 4.0 ns of a 5 ns
period, and the route from the toggle to the capture flop with clock-to-Q is
never shorter than about 0.66 ns (``runs/detector_tolerance``). The check
therefore reports three figures for each capture on every seed:

* the setup and hold slack with every range at its worst;
* the verdict slacks, with the DCCAs at zero and every other cell and S over
  its range, on which a seed fails as before;
* the tolerance, the largest total of one-path cell delay and skew for which
  the capture still holds. Launch-only cells and S eat setup, and
  capture-only cells and S eat hold, so each side that carries a cell or S
  gives its slack with every cell and S at zero, and the side with less in
  hand over its own assumed total is reported. Its target is that assumed
  total: 1.3 ns for the falling-edge capture (a DCCA and S on either side)
  and 4.0 ns for the ``link_clk`` capture.

A seed also fails when a clock arrival or clock cells line, the SDF, the data
path, the log's crossing or the figure of a cell is missing. Release 3.4
(``make full`` on a clean clone of commit aae7fc4, ``runs/pnr_grade7`` and
``runs/pnr_grade8``) gives, over the four seeds of each grade:

.. list-table::
   :header-rows: 1

   * - Capture
     - Grade
     - Setup slack, full ranges
     - Hold slack, full ranges
     - Tolerance
     - Target
   * - ``dp_toggle`` to ``dp_half``
     - 7
     - 0.04 to 0.14 ns
     - 1.79 to 1.85 ns
     - 1.34 to 1.44 ns
     - 1.3 ns, met on every seed
   * - ``link_toggle`` to ``link_seen[0]``
     - 7
     - -0.71 to -0.46 ns
     - 0.98 to 1.18 ns
     - 3.29 to 3.54 ns
     - 4.0 ns, missed on every seed
   * - phase reference to ``phase_mid``
     - 7
     - 3.63 to 3.90 ns
     - 4.05 to 4.28 ns
     - 3.93 to 4.20 ns
     - 0.3 ns, met on every seed
   * - ``dp_toggle`` to ``dp_half``
     - 8
     - 0.02 to 0.35 ns
     - 1.66 to 1.96 ns
     - 1.32 to 1.65 ns
     - 1.3 ns, met on every seed
   * - ``link_toggle`` to ``link_seen[0]``
     - 8
     - -0.34 to -0.16 ns
     - 0.80 to 0.96 ns
     - 3.66 to 3.84 ns
     - 4.0 ns, missed on every seed
   * - phase reference to ``phase_mid``
     - 8
     - 3.55 to 3.85 ns
     - 4.17 to 4.43 ns
     - 3.85 to 4.15 ns
     - 0.3 ns, met on every seed

Every seed passes the verdict with the DCCAs at zero.

The falling-edge capture covers its 1.3 ns on every seed. The ``link_clk``
capture does not cover its 4.0 ns on any seed, and so the hand-off rests on
the four cells of the ``link_clk`` path together staying below the
tolerance. Two structures were tried to raise it, a capture in I/O logic on
the bridged edge clock and a region that holds the detector's flops together,
and neither was kept (``runs/detector_tolerance``). The figure that would
settle it is a data sheet delay from the edge-clock input of ECLKBRIDGECS
through ECLKSYNCB and CLKDIVF onto the primary clock network at speed grade
7, or the skew between an edge clock and the divided clock made from it.
Clock routes have one delay in nextpnr, used for both setup and hold.

The grid's capture of the phase reference is bounded the same way.
``dbfn_timebase`` takes the 25 MHz reference into ``phase_mid`` on the falling
edge of ``dp_clk`` and retimes it on the rising edge. CLKOS3 and CLKOP divide
the 600 MHz VCO by 24 and 6 with every CPHASE at its divider less one, so each
reference edge, rising or falling, leaves the PLL with a rising ``dp_clk``
edge, give or take S (taken at 0.3 ns between CLKOP and CLKOS3 too). The
falling edge 5 ns later must take it, and the falling edge 5 ns before must
not. nextpnr does not time a path that starts at a PLL output, and its log
has no pair that ends on a falling ``dp_clk`` edge, so ``flow/clock_arrival.py``
also walks the flop's data input back to CLKOS3 and prints the routed arrival
of the reference at the pin, with the cells on the way. ``flow/detector.py``
follows the same nets in the SDF and takes the route R at the smaller of the
SDF's least and nextpnr's figure for hold, and at the larger of the SDF's
largest and nextpnr's figure for setup. The route is the launch side, with
any clock cell on it (a DCCA, were the reference put on a global) over its
range::

    setup:  R + route cells, largest + setup  <  5 + A_C + capture-only cells, least - S
    hold:   R + route cells, least  >  -5 + A_C + capture-only cells, largest + S + hold

The verdict, the slacks over the full ranges and the tolerance are taken as
for the detector captures. On general routing only S is on the setup side
(0.3 ns to cover), while the ``dp_clk`` DCCA and S are on the hold side
(1.3 ns).
nextpnr takes the ``dp_clk`` global's own delay as zero. A real delay there
moves the capture later, which setup can only gain from and hold, half a
period from the launch, can take. ``flow/pnr.py`` runs the check on every seed
and writes its lines and summary into the seed's record. A seed fails on a
verdict slack that is not positive, and when the flop, its clock arrival, the
reference arrival, a net of the route in the SDF, the figure of a cell or the
flop's setup check is missing. The flow tests
(``tests/flow/test_phase_reference.py``) plant a route that lands on the
falling edge, a late capture clock, each missing line and net, and an unknown
cell. The capture and the flop that retimes it are held in a small region
beside the PLL (floorplan document), which keeps the route to about 1 ns.

Transmit hand-over
~~~~~~~~~~~~~~~~~~

Each transmit FIFO hands its words from ``dp_clk`` to ``link_clk`` at a fixed
offset, which is why every reset ends with the same pin times. The detector
leaves the divider edges half-way between the ``dp_clk`` edges, so a bit
launched at a ``dp_clk`` edge must be taken by the ``link_clk`` edge 5 ns
later and must not reach the ``link_clk`` edge 5 ns before its launch.
``flow/handover.py`` times every path from a ``dp_clk`` cell into a
``tx_link_clk`` flop on every seed of both grades in ``make pnr``. It finds
them in nextpnr after routing, with ``flow/clock_arrival.py``, by walking each
``tx_link_clk`` flop's data, enable and reset inputs back through LUTs,
distributed RAM reads and buffers to the first clocked cell, and takes the
path delays from the SDF. With s = 0.5 of the 10 ns ``link_clk`` period the
bounds are those of the detector::

    setup:  5 + A_C + capture-only cells, least - A_L - launch-only cells, largest - S
    hold:  -5 + A_C + capture-only cells, largest - A_L - launch-only cells, least + S + hold

On the capture side five cells (the ``link_eclk`` DCCA, the bridge,
ECLKSYNCB, CLKDIVF and the ``tx_link_clk`` DCCA) add up to 5.0 ns, and on the
launch side the ``dp_clk`` DCCA to 1.0 ns. With the routed arrivals of
0.15 ns on ``dp_clk`` and 0.55 ns on ``tx_link_clk``, S of 0.3 ns and a hold
time of 0.27 ns (grade 7), a path must have a least delay above 0.97 ns and a
largest delay below 4.10 ns. Hold is the tight side. Clock-to-Q and one route
take 0.76 to 0.90 ns, and on the release 3.2 routes the Gray bits that went
straight into their first synchronizer flop missed hold on every seed
(``runs/handover_release_3_2``).

Each Gray bit therefore passes a chain of three kept LUT4 cells
(``dbfn_hold_chain``) that sets its least delay. The cells alone give
0.379 + 3 x 0.176 = 0.91 ns at grade 7, and the three routes at least 0.08 ns
more, so no placement takes a path below the need. A chain of four left the
paths with 0.52 to 0.83 ns of setup against 0.82 to 1.06 ns of hold on a grade
7 trial, and three centre the band better. Moving the synchronizer next to
its source would have done the opposite.

The flush into ``u_link_reset`` is not part of the band. It only has to
release the read side before the first pointer of the restarted FIFO gets
there. The write side leaves reset 20 ns after the flush falls, writes its
first word 20 ns later through the write register, and 10 ns after that the
word's Gray code leaves its source register, so the first synchronizer flop
takes it 35 ns after the write side's release. Taken at its nominal edge the
flush releases the read side 5 ns before the write side, and taken even two
``link_clk`` edges late it does so 15 ns after, still 20 ns before the first
pointer. An early
release is harmless, because the write side's pointer is still held at
zero. The check times the flush against the edge one period after the
nominal one and takes no hold. In the first release run the flush still had
its own chain and, placed far from the synchronizer on link 1, reached
5.29 ns, so it lost the chain and got this bound.

The walk finds four kinds of path, and the check treats each its own way:

.. list-table::
   :header-rows: 1

   * - Paths
     - Per link
     - Check
   * - Gray bits of the write pointer, flop to flop
     - 5
     - setup and hold against the band above; a seed fails on a slack that
       is not positive
   * - the flush into the read side's reset synchronizer
     - 1
     - setup against the edge 15 ns after its launch (bound 14.10 ns at
       grade 7), no hold
   * - distributed RAM reads into ``send_word``
     - 16
     - listed with their routed delay from the read output. nextpnr has no
       arc from the write clock, and each word is read at least 35 ns after
       it is written, once its pointer has passed the Gray source register
       and both synchronizer flops
   * - the datapath reset into the synchronizers' reset pins
     - 2
     - listed; an asynchronous assertion, released through the two flops
       well before the first word is counted

A seed also fails when a launch has no path, a capture has no launch, a clock
cell has no figure, the SDF or the log's figure for the clock pair is
missing, or nextpnr's largest delay for the pair exceeds every path found,
which would mean a path that the walk missed. The check fails on the release
3.2 routes, which have paths outside the band, and its flow tests
(``tests/flow/test_handover.py``) plant a direct route, a long route and each
missing figure. Release 3.4 (``make full`` on a clean clone of commit aae7fc4,
``runs/pnr_grade7`` and ``runs/pnr_grade8``):

.. list-table::
   :header-rows: 1

   * - Grade
     - Gray bits, least setup slack
     - Gray bits, least hold slack
     - Flush, largest data delay (bound 14.10 ns)
   * - 7
     - 0.71 to 1.14 ns
     - 0.59 to 0.77 ns
     - 4.19 to 4.44 ns
   * - 8
     - 1.25 to 1.68 ns
     - 0.40 to 0.53 ns
     - 3.53 to 3.81 ns

The hand-over passes on all four seeds of both grades.

Resets
------

Each domain has its own reset, asserted asynchronously and released by a
two-flop synchronizer on its own clock. The datapath reset ``dp_rst`` reaches
about 7,500 flops, so ``flow/reset_global.py`` puts it on a spare global
network through a DCCA before packing (``dp_rst_glb``, the tenth global).
nextpnr takes the global network's own delay as zero, for this net as for the
clocks, so the reset's release is timed from its synchronizer flop to the
DCCA and from the global to each flop's LSR without the spine and branch
delay between them. The clock that captures the release comes through the
same kind of network, and there are about 7.5 ns of the 10 ns period in hand
on that path, so the release is safe unless the reset's global is far slower
than the clock's. The board reset (``reset_n``) and a
loss of PLL lock reset every domain. The register file's event stretchers in
``dp_clk`` sit on their own synchronized copy of the board reset instead of
``dp_rst``, so an event seen as a datapath reset begins still reaches
``IRQ_STATUS`` and ``UPSET_STATUS``. The ``SOFT_RESET`` register pulses the
control transfer logic, the datapath, an ADC link or an output link alone.
Each row below is tested alone in mid-traffic at the pins, with traffic on
both output links, followed at once by the earliest access that the interface
allows.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - What it does alone
     - Ports held off
   * - control, from ``reset_n`` or PLL lock
     - clears the register file to its reset values and restarts the reset
       sequence of every other domain
     - SPI transactions are ignored until it ends
   * - control, ``SOFT_RESET`` bit 5
     - for 80 ``ctl_clk`` cycles (1.6 us, one SPI word at 20 MHz) clears the
       bridge to the datapath, ``IRQ_STATUS``, ``IRQ_ENABLE`` and the
       interrupt edge detectors; the configuration registers, clock monitors,
       edge-clock sequencers and the reset controller with its soft-reset
       stretchers are kept, so a datapath hold in progress runs to its end,
       and packets carry on untouched
     - the SPI toggle edge detectors are held, so a word that crosses during
       the reset waits and is taken in the first cycle after it, except a
       datapath read, which is refused then
   * - datapath
     - held for 200 ``ctl_clk`` cycles (4 us), then clears the delay lines,
       filter history and tables to their reset values within 2,048 cycles
       and restarts the grid on the phase reference; the block sequence
       starts again at 0, the ADC links rerun their link start and rejoin at
       the first block boundary after it, and the packet on the pins of each
       link is cut; the link clock and both clock pairs keep running; link
       and ADC requests written during the hold are kept and act at block 0
     - register and table access waits in the control domain until the router
       has cleared its tables, 5.14 us after the release, and then lands
   * - ADC link
     - the request is taken into ``dp_clk`` with the latency of an
       output-link request (the specification, Clocks and resets), and the
       link leaves at the next block boundary at its read point, zeroed and
       flagged from the first sample of that block as for a lost clock; its
       edge-clock sequence, word alignment and receive FIFO restart, and it
       rejoins at the first block boundary after it is aligned, with its read
       point; the other link is untouched
     - the receive FIFO is not read
   * - output link
     - the link goes silent from slot 0 of the next block, resets its
       transmit FIFO and read-side registers, and sends again from slot 0 of
       the block after, at its fixed pin time; the other link and the shared
       clock are untouched
     - the link's transmit FIFO accepts no word while either side is in reset
   * - both output links, one write
     - both go silent from slot 0 of the next block, the shared edge-clock
       sequence and phase check rerun, and both send again from slot 0 of
       the first block after the clock is up, at their fixed pin times
     - the transmit FIFOs accept no word while the clock is down
   * - SPI
     - held while ``spi_cs_n`` is high, so every transaction starts from a
       clean shift register and takes the first ``spi_sclk`` edge; a write cut
       by ``spi_cs_n`` rising drops its partial word
     - none, the next transaction may start 200 ns after ``spi_cs_n`` rises

The control soft reset cannot clear the SPI toggle synchronizers themselves.
A toggle carries a level, and clearing the edge detector behind it would
replay the last word, which is the ``SOFT_RESET`` write itself. We hold the
detectors instead, and keep the acknowledge synchronizer of the bridge out of
the reset, so that a new request never starts before the datapath end has
closed the one that was dropped. The held write flag, address and data stay
out of the reset too. The datapath end can still take a request for two
``dp_clk`` cycles after it falls, from the samples in its synchronizer, so
fields cleared with the request could reach it half cleared. They change only as a new request rises, after
the request has been low for two ``ctl_clk`` cycles, by when the datapath end
reads it low. For the same reason the datapath end's answer stays out of the
datapath reset. A datapath read that waited at the synchronizer through the
hold is refused at once, because its answer takes 9 to 11 cycles and the SPI
slave loads the first data bit 425 ns after the address edge, which is about
165 ns after the hold ends for a read issued at once at 20 MHz. Two toggles of one kind inside the 1.6 us
hold would cancel, which cannot happen at 20 MHz or slower: the read issued at
once after the ``SOFT_RESET`` write has its address toggle in the hold and its
first data toggle after it.


Output-link resets
~~~~~~~~~~~~~~~~~~

An output-link reset is carried out in ``dp_clk``, because only there are the
block starts known. ``dbfn_reset_ctrl`` stretches the ``SOFT_RESET`` bit into
a level of 16 ``ctl_clk`` cycles, and ``dbfn_tx_link`` takes it through a
two-flop synchronizer and waits for the framer's block-start mark (word 0 of
slot 0 on its output). From that word on the link writes zeros into its FIFO.
After 16 zero words the last packet has left the pins, and the link holds its
flush for 8 cycles. The flush resets the write side through a synchronizer on
``dp_clk`` and the read side through one on ``link_clk``. The read side is
released 5 ns before the write side, so it is waiting when the first word of
the restarted FIFO arrives, and from then on it reads one word every cycle.
That makes the hand-over offset the same as after the clock sequence, and the
link's pin times are those it had before. The link keeps writing zeros until
the next block start and then lets the framer's words through again.

When both links are reset in one write, ``dbfn_reset_ctrl`` also raises a
pair level. ``dbfn_tx_clock`` takes it into ``dp_clk`` and waits until both
links start flushing together (so no packet is cut), then hands a sequence
request to ``ctl_clk``, held until the control side has seen it. The sequence
then stops the edge clock, which holds both FIFOs in reset until the clock is
up. The links resume at the first block start after their write sides are
released. The request waits for the rising edge of the links' common quiet
flag, not its level. Links that are already quiet when it arrives (silent
from an earlier reset) then mute once more at the next block start and the
sequence runs 17 cycles after it. Started on the level, a sequence late in a
silent block kept the FIFOs shut across the next block start, and the links
lost a third block.

The link and ADC levels, and the pair level, stand still while the datapath
request is high and count down only after it falls. Their synchronizers in
``dp_clk`` are held by ``dp_rst``, so a level written during the 4 us hold
would otherwise be gone before they leave reset, and whether the request was
taken would turn on the release. The control soft reset does not touch the
stretchers, so a bit-5 write never shortens a datapath hold.

For example, with ``SAMPLES = 16`` a write to ``SOFT_RESET`` with bit 3 set
that arrives 20 us into block 5 leaves link 0 silent for block 6 (40.96 us)
and sends slot 0 of block 7 at its usual time, while link 1 sends every
packet. The specification (Clocks and resets) gives the latency figures.
