Receive lag and arrival-phase edges
===================================

The specification gave the receive lag at read point 2 as 3 from about 10 to
32 ns of board delay, sent boards below 10 ns to read point 3 at lag 2, and
put the test cases' 20 ns on the edge between arrival phases 0 and 1. The
model took the lag step at 38 ns with a 3 ns margin. None of this had been
measured across the range, so we swept the board delay on the RTL and then
confirmed the two figures that decide the model and the case.

The sweep ran the top-level testbench at ``SAMPLES = 16`` with the clock drift
off, board delays of 0 to 48.5 ns in 0.5 ns steps, transmit and receive
divider seeds 1 and 2 (``+clkdivf_seed``), and ``RX_STATUS`` of both links
read back at block 9. It ran on commit 070aa8c, whose receive path differs
from the current one only in the frame check during a deskew probe. The
receive-link unit testbench was read at read points 0, 1 and 3, where its
delay is the top-level board delay plus 7 ns. Both testbenches place the
board delay at the clock-centred position of the bits at the pins, with the
data of every pair its lead (1,600 ps nominal) earlier, so every figure here
is measured to that position. Two lines of its reads, at
41.5 ns (link 0) and 20 ns (link 1) on seed 1::

    FAIL 475755000 ps: SPI read of 0022 at edge 11813: got 00000333, expected 00000000 under mask 00000f33
    FAIL 479195000 ps: SPI read of 0023 at edge 11899: got 00000510, expected 00000000 under mask 00000f33

The reads expect 0, so the log prints each value. Bits 11 to 8 hold the
bit offset and bits 1 to 0 the arrival phase, so link 0 reads offset 3,
phase 3 and the alarm, and link 1 offset 5, phase 0.

Cause
-----

The ADC edge clock's CLKDIVF starts on either of two edge-clock cycles at
every link start. The word then lands two bits (5 ns) earlier or later, and
the bit offset ends in 3 or in 1. The arrival phase steps at 6.75 + 10k ns
with an offset ending in 3 and at 1.75 + 10k ns with one ending in 1, each to
0.25 ns. Which start a link gets depends on the seed, the board delay and the
case, because each link start draws again. The lag steps where the arrival
passes the read point, so at read point 2 it steps at 36.75 ns on one start
and 41.75 ns on the other. The rule that fits every point is
``Lrx = 3 + floor((d - 10 * (r - 2) + 0.75) / 40)`` with a 3 ns margin
around each step. The edges nearest 20 ns are at 16.75 and 21.75 ns, so the
case ``drift_arrival_edge`` at 20 and 18 ns with 300 ps of drift never
changed arrival phase on either link.

Confirming runs
---------------

We built the current testbench once more with a monitor of
``u_core.rx_arrival_phase``, ``rx_bit_offset`` and ``joined`` of each link (a
temporary build, not part of ``make test``). Each lag point ran the
``drift_arrival_edge`` case with link 0 at the delay and link 1 at 20 ns,
drift off, against the model with link 0's lag forced to 3 and then to 4.
The lag that matches passes all 843 checks, and the other fails 320.

.. list-table::
   :header-rows: 1

   * - Board delay, link 0
     - Seed
     - Bit offset, phase at the join
     - Lag that matches
   * - 36.5 ns
     - 1 / 2
     - 13, 2 / 15, 2
     - 3 / 3
   * - 37.0 ns
     - 1 / 2
     - 13, 2 / 3, 3
     - 3 / 4
   * - 41.5 ns
     - 1 / 2
     - 3, 3 / 13, 2
     - 4 / 3
   * - 42.0 ns
     - 1 / 2
     - 3, 3 / 1, 3
     - 4 / 4

With an offset ending in 3 the step lies between 36.5 and 37.0 ns, and with
one ending in 1 between 41.5 and 42.0 ns. At 41.5 ns the two seeds give
different lags, where the old model called lag 4 defined. Every one of these
joins had the alarm raised.

With the clock drift on (300 ps), the monitor counted the arrival-phase
changes while each link was joined:

.. list-table::
   :header-rows: 1

   * - Board delays
     - Seed
     - Link 0 offset, changes
     - Link 1 offset, changes
   * - 20 and 18 ns
     - 1
     - 11, 0
     - 11, 0
   * - 20 and 18 ns
     - 2
     - 5, 0
     - 5, 0
   * - 21.7 and 16.7 ns
     - 1
     - 11, 0
     - 7, 3 (14 at ``SAMPLES = 64``)
   * - 21.7 and 16.7 ns
     - 2
     - 9, 3 (14 at ``SAMPLES = 64``)
     - 5, 0

The link on the edge steps between phases 0 and 1 each time the drift crosses
it, and never raises the alarm. The case at 21.7 and 16.7 ns passes at both
seeds and both sizes (843 and 3,339 checks) with ``UPSET_STATUS`` 0 and one
join per link.

Fix
---

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - ``RX_WINDOW_EDGE_PS`` in the model
     - 38,000 (step at 38 ns at read point 2)
     - 39,250 (the middle of 36.75 and 41.75 ns)
   * - Read point 2, no alarm on any link start
     - about 10 to 32 ns
     - 11.75 to 26.75 ns
   * - Board below about 11 ns
     - read point 3, lag 2
     - read point 1, or 0 below 6.75 ns, lag 3 (read point 3 raises the
       alarm from 1.75 to 16.75 ns on every link start)
   * - Edge between arrival phases 0 and 1
     - 20 ns
     - 21.75 ns (offset ending in 1) or 16.75 ns (ending in 3)
   * - ``drift_arrival_edge`` board delays
     - 20 and 18 ns, no phase change
     - 21.7 and 16.7 ns, 3 changes on one link at each seed

``python3 -m pytest -q tests/model`` passes with the new edge (393 passed,
1 skipped), and the three strict expected failures of
``test_receive_lag_defined_for_every_read_point`` at read points 0, 2 and 3
are the same three as before. Every case keeps its lag, since all of them use
10 to 25 ns at read point 2 (a dropout moves a board 10 ns earlier), and every
case's lags are the same under both edges. ``make tb TB_JOBS=4`` with the new
model and case ends::

    62 passed in 231.32s (0:03:51)

and ``drift_arrival_edge`` there reads ``843 passed, 0 failed`` with lag 3 on
both links.

Not run
-------

The sweep was not repeated on the current commit. Its points and the unit
testbench figures at read points 0, 1 and 3 stand as measured on commit
070aa8c. The top-level testbench never writes ``RX_READ_POINT``, and the
model does not take a plain write of it, so read points other than 2 were not
run at the top level. No pair of fixed delays puts a link on an edge for every
pair of link starts, because the two edge sets lie 5 ns apart. A link 0 start
with an offset ending in 3 beside a link 1 start ending in 1 would put neither
link of ``drift_arrival_edge`` on an edge, and neither seed gives that pair
today. ``make full-tb`` was not run; ``drift_arrival_edge`` alone was run at
``SAMPLES = 64`` on the monitor build.
