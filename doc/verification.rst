embrun-dbfn verification
========================

The bit-exact model in ``model/`` turns a case definition from
``tests/cases/`` into the stimulus that the top-level testbench drives and the
packets it must see on both links. The testbench drives the real pins, decodes
both links from their pins and compares every packet, bit for bit. This page
fixes the files between them and the time base they share.

Time base
---------

Reference edge ``k`` is the ``k``-th rising edge of ``ref_clk`` (25 MHz,
40 ns) after time zero, and ADC sample ``k`` is taken at that edge. Events in a
case are given in reference edges. The testbench starts ``ref_clk`` with a
rising edge at 0 ns.

The model maps ADC samples onto the grid with two constants of the design,
both in ``model/timing.py`` and both checked by the testbench:

* ``grid_origin``: the reference edge of grid cycle 0, for a board reset
  released at a given edge. It is 514 edges after the edge at which
  ``reset_n`` rises, and the same after the edge at which the PLL's LOCK
  output rises again after a loss of lock.
* ``rx_lag[l]``: grid sample ``n`` of link ``l`` carries ADC sample
  ``grid_origin + n - rx_lag[l]``. It depends on the board delay of the link,
  measured to the clock-centred position as in the specification (Receive),
  and its ``RX_READ_POINT``.

A PPS rising edge is driven 5 ns after its reference edge, and an SPI
transaction that starts at reference edge ``k`` drops ``spi_cs_n`` 10 ns after
it, or that plus the write's start offset, clocks ``spi_sclk`` at 20 MHz
(first rising edge 25 ns after ``spi_cs_n`` falls) and raises ``spi_cs_n``
25 ns after the last falling edge. SPI events
run in order, each starting at its own time or 200 ns after the previous one
ends, whichever is later.

Case directory
--------------

``python3 -m model.run CASE.json OUTDIR`` writes:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``adc.hex``
     - line ``k``: ADC sample ``k`` of all 16 elements, 64 hex digits; bits
       ``16e+15`` to ``16e+8`` are I and bits ``16e+7`` to ``16e`` are Q of
       element ``e``, so element 15 is leftmost
   * - ``events.txt``
     - one event a line: ``edge code a b c``, decimal edge, then three hex
       arguments without a prefix (0 where unused), sorted by edge. A burst
       (codes 14 and 15) has its words in place of ``c``
   * - ``link0.pkt``, ``link1.pkt``
     - the expected packets of each link from slot 0 of block 0, one 16-bit
       word a line in hex, 128 lines a packet
   * - ``meta.txt``
     - ``name value`` lines: ``samples``, ``grid_origin``, ``rx_lag0``,
       ``rx_lag1``, ``adc_delay_ps0``, ``adc_delay_ps1``, ``packets`` (per
       link), ``end_edge``, ``packets0`` and ``packets1`` when an
       output-link reset leaves the links with different counts, the pair
       leads ``skew_ps<l>_<p>`` and data drift ``data_drift_ps<l>`` of the
       section on pair leads below, and ``pps_first_second`` where the case
       gives it (Timestamps after a board reset, below)

Event codes:

.. list-table::
   :header-rows: 1

   * - Code
     - Event
     - Arguments
   * - 1
     - SPI write
     - ``a`` address, ``b`` data, ``c`` start offset in ns (0 to 39)
   * - 2
     - SPI read and check
     - ``a`` address, ``b`` expected, ``c`` mask
   * - 3
     - PPS pulse, 1 us high
     -
   * - 4
     - ADC clock of link ``a`` stops
     - ``a``
   * - 5
     - ADC clock of link ``a`` starts
     - ``a``
   * - 6
     - board reset pulse, 1 us low
     -
   * - 7
     - ADC board delay of link ``a`` becomes ``b`` picoseconds
     - ``a``, ``b``
   * - 8
     - SPI write cut short: ``spi_cs_n`` rises after ``c`` ``spi_sclk``
       cycles
     - ``a`` address, ``b`` data, ``c`` cycles (1 to 55)
   * - 9
     - end of the case
     -
   * - 10
     - ADC of link ``a`` enters (``b`` = 1) or leaves (``b`` = 0) deskew mode
     - ``a``, ``b``
   * - 11
     - lead of pair ``b`` of link ``a`` becomes ``c`` picoseconds
     - ``a``, ``b``, ``c``
   * - 12
     - packet ``b`` of link ``a`` (counted in that link's stream) is cut by a
       reset: it is neither compared nor CRC-checked, and the link must fall
       quiet before the next packet
     - ``a``, ``b``
   * - 13
     - datapath soft reset written at this edge: both link clock pins must
       toggle in every 5 ns from here to edge ``a``, where the grid restarts
     - ``a``
   * - 14
     - SPI burst write of consecutive words
     - ``a`` address, ``b`` start offset in ns (0 to 39), then one data word
       each
   * - 15
     - SPI burst read, each word checked with its own mask
     - ``a`` address, ``b`` start offset in ns (0 to 39), then an expected
       word and its mask each
   * - 16
     - loss of PLL lock: LOCK of the PLL model is forced low 5 ns after this
       edge and high 5 ns after edge ``a``, with every PLL clock running
     - ``a``
   * - 17
     - ``irq_n`` check: asserted (driven low) for ``a`` = 1, released for
       ``a`` = 0, ``b`` ns after the edge
     - ``a``, ``b`` offset in ns (0 to 39)
   * - 18
     - bits ``b`` of word ``a`` of the counters' square table flipped ``c`` ns
       after the edge, after the word is checked against its square and
       parity
     - ``a`` word (0 to 2047), ``b`` bits 22 to 0, ``c`` offset in ns (0 to
       39)
   * - 19
     - one upset planted ``c`` ns after the edge: one copy of a voted
       register, a plain flop, or a receive FIFO left a word fuller (Upsets at
       the pins, below)
     - ``a`` 4 times the target plus the copy (3 for a plain flop), ``b`` the
       bit, ``c`` offset in ns

The testbench fails on any packet that differs from the model's, on a missing
packet, on an alignment or CRC error, on a failed SPI read or ``irq_n`` check, when
``grid_origin`` differs from what it measures, when the grid origin after a
code 16 is not as many edges after LOCK rises as the first origin was after
``reset_n`` rose, when the grid restarts on another edge than code 13 gives or
without a code 13, when a link clock pin stands still inside a code 13
window, when a square table word does not hold its square and parity
before a code 18 flips it, and on a wrong timestamp after the first right one
of its link where ``meta.txt`` gives ``pps_first_second``. Codes 16 and 18 reach into the PLL and block RAM
models by name, so the netlist build refuses them. It passes when every expected
packet of both links has been received and matched.

Events and injected errors
--------------------------

A case can list ``events`` beside its SPI steps. Each event has an ``at`` in
reference edges from the first grid origin, or from the start of ``block`` when
that key is given. Config steps take ``block`` in the same way, so one case
definition holds at both build sizes.

.. list-table::
   :header-rows: 1

   * - Event
     - Keys
     - Codes written
   * - ``adc_stop``
     - ``link``, ``at``, ``edges`` (at least 64, two monitor windows)
     - 4 at ``at``, 5 at ``at + edges``
   * - ``adc_glitch``
     - ``link``, ``at``, ``ps`` (5,000 or 10,000, default 10,000),
       ``in_probe`` (the testbench fails the case unless the link's probe
       mask is high at the dropout)
     - 7, the board delay ``ps`` shorter from ``at``
   * - ``reset``
     - ``at``
     - 6, then the config steps again from the new grid origin
   * - ``lock_loss``
     - ``at``, ``edges`` (LOCK low for this many edges, at least 1)
     - 16 with the relock edge ``at + edges``, then the config steps again
       from the new grid origin
   * - ``adc_delay``
     - ``link``, ``at`` inside a reset pulse or a loss of lock, ``ps``
     - 7
   * - ``skew``
     - ``link``, ``pair``, ``at``, ``ps``
     - 11

A 10 ns step back in the board delay makes the testbench drive the next
sample over the last four bits of the previous one, so the link loses two
edge-clock cycles and four bits, and a 5 ns step loses one cycle and two bits.
The drivers drop every bit that would follow the last one driven by less than
half a bit, so the clock drift never leaves a sliver of the previous sample's
last bit and the cut falls on the sample boundary. These are the shortest
dropouts that the testbench can drive, because codes 4 and 5 act on whole
samples.

.. list-table::
   :header-rows: 1

   * - Case
     - Dropout
     - What it shows
   * - ``adc_glitch``
     - 10 ns, link 0, board delay 25 ns, outside a probe
     - zeros from the cut sample, rejoin at the model's block, link 1 untouched
   * - ``adc_glitch_near_read``
     - 10 ns, link 0, board delay 16.75 ns, outside a probe
     - the last good sample is read after the aligner's failure has crossed,
       and it still goes out; fails while that flag drops the link
   * - ``adc_glitch_probe``
     - 10 ns, link 0, inside a probe, eight samples before a block boundary
     - the slipped samples are zeroed and flagged; fails while a probe writes
       every sample
   * - ``adc_glitch_probe_short``
     - 5 ns, link 0, inside a probe, mid-block
     - as above for a two-bit slip
   * - ``adc_glitch_probe_late``
     - 5 ns, link 1 with 500 ps of data drift, while the upper probe has the
       frame pair a bit late
     - the late-side check fails the slip, which a compare allowing a bit
       either way passes (seen to fail with such a compare)

Every case also runs a monitor of the register bridge (RTL build only, since
the netlist keeps no bridge hierarchy). It fails the case when the control
end's held write flag, address or data change between the rise of its request
and the datapath end seeing it fall, or the datapath end's answer changes
between the rise of its acknowledge and the control end seeing it fall. It
fired on ``bridge_control_reset`` before the held fields left the control soft
reset, and on a planted flip of each field.

The model zeroes a link from its first zeroed grid sample until the block at
which it rejoins, with the zero flags following the coarse delay and the
filter history. The constants below were measured on the RTL and are design
constants. A case whose rejoin block, reset or register read falls inside the
uncertainty of one is refused.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``ADC_STOP_FIRST_ZERO``
     - -2
     - first zeroed grid sample, less the grid sample that would carry the ADC
       sample of the stop edge
   * - ``ADC_REJOIN_AFTER_START_NS``
     - 154,900 to 157,500
     - restart edge to the link being ready, 82.70 to 83.94 us measured over
       the 32 phases of the monitor window before deskew, and 155.76 us with
       the 72.9 us training of the frame pair that every link start now holds;
       it joins at the next block start
   * - ``ADC_GLITCH_FIRST_ZERO``
     - 0 for both sizes
     - first zeroed grid sample, less the one that carries the cut sample,
       inside a probe as outside one
   * - ``ADC_GLITCH_REJOIN_NS``
     - 72,000 to 74,000 for both sizes
     - dropout edge to the link being ready, 72.91 us measured (the link
       restarts and trains its frame pair), since the clock monitor stays
       steady
   * - ``LOST_FRAME_OFFSET``
     - 0
     - ``LOST_FRAMES`` less the grid frame of the first and last zeroed sample
   * - ``RESET_MARGIN_PS``
     - 20,000
     - distance of the falling ``reset_n`` from the last CRC bit and from the
       next packet
   * - ``PIPELINE_SPREAD_PS``
     - 10,000
     - uncertainty of the pin time of a packet
   * - ``ECC_APPLY_CYCLES``
     - 512
     - write of ``ECC_INJECT`` to the changed write-map word
   * - ``ECC_RMW_CYCLES``
     - 16
     - arrival of ``ECC_INJECT`` in the datapath to the changed weight or
       read-schedule word, 8 and 5 cycles measured
   * - ``WEIGHT_SCRUB_FIRST``
     - 811
     - grid cycle of the first weight scrub visit, lane 0 entry 0
   * - ``MAP_SCRUB_FIRST``
     - 842
     - grid cycle of the first write-map scrub visit, group 0
   * - ``TABLE_SCRUB_FIRST``
     - 844
     - grid cycle of the first read-schedule scrub visit, entry 0
   * - ``MAP_SWITCH_FIRST``
     - 838
     - grid cycle, counted from the start of a change's block, of the block
       marker at the router, where the write map switches
   * - ``SWITCH_MARGIN``
     - 16
     - an injection or a scrub visit this close to a table's switch may act
       on either copy
   * - ``SCRUB_COUNT_SPAN``
     - 32
     - a counting visit to the change in ``ECC_COUNTS``, with room for a visit
       held back by an injection
   * - ``LOST_COUNT_LEAD``
     - 512
     - ``LOST_SLOTS`` counts a lost packet no earlier than this before it
       leaves the pins

The pins fall silent within one bit of ``reset_n`` or LOCK falling, so a reset
or a loss of lock must fall in the zero words after the CRC of the packet in
flight. That packet is
the last one seen before the reset, and the next grid starts again at
sequence 0.

The model places every scrub visit on the grids of the specification and
counts each injected error once, at the first visit after the injected word
has changed. A double error has these effects on the packets:

* in the write map entry of a slice, its slot is lost from the block whose
  last frame the writer takes after the injection
* in a weight, the weight is zero from the first frame whose read of it
  follows the injection, for every beam of its subband
* in a read-schedule word, its slot is lost from the first lookup after the
  injection, with the stored beam and subband bits in the header
* in a bank location, a used slot is lost in the same way with its scheduled
  beam and subband, and an unused one stays idle

A single error changes no packet, and one flip in each half of a
read-schedule word is two single errors, counted as one corrected word. A
later change ends each of these effects at its table's switch: the weight
lanes at the read of the change's first frame (``WEIGHT_SCRUB_FIRST`` into its
block), the write map at ``MAP_SWITCH_FIRST`` into its block and the read
schedule at the lookup of slot 0 that begins its fetch. A lost slot is lost up
to the block before the change's block, and a zeroed weight up to the
change's first frame. An error whose visit comes after the switch is never
counted. A double error in a weight that lands after the weight switch of the
last change, and whose visit comes before its read switch, makes the weight
zero in the shadow as well, so the next change keeps it at zero unless the
case writes it.

The model refuses an injection whose change may meet its visit, the weight
read or the lookup that decides its first packet, any other injection before
the shadow copy after the last switch has ended, and an injection or a
counting visit within ``SWITCH_MARGIN`` of the switch of a later change. A
shadow write before that copy has ended is refused too, because the RTL drops
it or the copy overwrites it. It also refuses
two injections whose counting visits lie within ``SCRUB_COUNT_SPAN`` of each
other, since the specification leaves their order free, and an
``ECC_COUNTS`` or ``ECC_LAST`` read within ``SCRUB_COUNT_SPAN`` of a counting
visit. Every other read of the two registers is checked on all 32 bits. In
the first three cases below the last two reads are more than one pass of every
scrubber apart and read the same, which shows that each error was written
back or marked.

.. list-table::
   :header-rows: 1

   * - Case
     - Injections, in order
     - Packets at ``SAMPLES = 16``
     - ``ECC_COUNTS`` reads
     - ``ECC_LAST`` reads
     - ``LOST_SLOTS[1]`` reads
   * - ``ecc_inject``
     - single error in weight (5, 8), double error in the write-map entry of
       slice (13, 41), single error in that of slice (3, 8)
     - link 1 slot 4 lost from block 8
     - 0, 0x00010002, 0x00010002
     - 0, 0x276924C8, 0x276924C8
     - 2, 10
   * - ``ecc_weight_read``
     - single error in the bank location of link 0 slot 9 (bit 19), double
       error in weight (9, 8) (bits 4 and 30), double error in the schedule
       word of link 1 slot 5 (bits 2 and 13)
     - weight (9, 8) zero from grid frame 131, and link 1 slot 5 (beam 5,
       subband 62) lost from block 8 as subband 58
     - 0, 0x00010001, then 0x00020001 three times
     - 0, 0x12482009, then 0x20852009 three times
     - 2, 8
   * - ``ecc_schedule_halves``
     - one flip in each half of the read-schedule word of link 0 slot 9
       (bits 3 and 19) and of link 1 slot 5 (its used bit 10 and the bank
       location's parity bit 31)
     - none lost or changed
     - 0, 0x00000002, 0x00000002
     - 0, 0x00002085, 0x00002085
     - 0, 0
   * - ``ecc_table_change``
     - double errors in weight (9, 8), the schedule word of link 1 slot 5 and
       the write-map entry of slice (13, 41), and a single error in the bank
       location of link 0 slot 9, then a change at block 13 committed without
       writes; a double error in weight (5, 8) after its weight switch, a
       change at block 16 without writes, the weight written anew and a
       change at block 19
     - link 1 slots 4 and 5 lost in blocks 8 to 12 (slot 5 as subband 58),
       weight (9, 8) zero in grid frames 131 to 207, weight (5, 8) zero in
       frames 211 to 303, the shadow weight read as 0 and, once written, as
       0x7FFF0000
     - 0, 0x00030001, 0x00040001, 0x00040001
     - 0x20852009, 0x11482009, 0x11482009
     - 6, 10

Both cases pass at both sizes, in a run of ``python3 -m pytest -q
tests/test_top.py -k "ecc_inject or ecc_weight_read"`` and the same with
``-m full`` at commit 69278bc: 1,298 and 1,302 checks at ``SAMPLES = 16``
(7 s of simulation each), and 5,138 and 5,142 checks at 64 (26 and 30 s). At
64 the schedule differs, so ``ecc_weight_read`` loses link 1 slot 5 from block
8 as beam 3 subband 31 (scheduled subband 27), zeroes the weight from grid
frame 515, and reads ``LOST_SLOTS[1]`` as 0 and 2, with the same counts and
addresses. Four wrong expectations of ``ecc_weight_read`` were seen to fail at
both sizes: the weight zeroed one frame late or one frame early (2 and 4
failed checks at 16 and 64), the lost header with the scheduled subband
(12 failed checks) and the slot lost from one block later (3 and 2 failed
checks).

The two cases after them pass at both sizes in ``make tb TB_JOBS=3`` and
``python3 -m pytest -n 3 -m full -k "reset_datapath_out1 or ecc_table_change
or ecc_schedule_halves" tests/test_top.py`` at commit efbe927: 1,298 and 1,499
checks at ``SAMPLES = 16``, and 5,138 and 5,915 at 64. At 64
``ecc_table_change`` loses link 0 slot 83 and link 1 slot 5 in blocks 8 to 12
and reads ``LOST_SLOTS`` as 2 and 5 on link 0 and 3 and 5 on link 1, its first
``ECC_LAST`` read is 0x27692009 because the write-map visit comes last there,
and the weights are zero in frames 515 to 831 and 835 to 1,215. Three wrong
expectations were seen to fail at ``SAMPLES = 16``: ``ECC_COUNTS`` of
``ecc_schedule_halves`` as one uncorrectable word (1 failed check), and
``ecc_table_change`` generated by a model whose injections outlast a change
(366 failed checks, from the write-map slot's first packet after the switch)
or whose copy into the shadow leaves the zeroed weight out (7 failed checks,
the shadow read and packets of subband 8 from block 16).

The model cannot place a read-schedule injection at the pins inside the
32 cycles before the copy into the shadow, because the arrival of an
``ECC_INJECT`` write in the datapath is known only to about 220 cycles, so the
copy of a bad schedule word runs in the router's unit testbench (Table
maintenance, below) and not at the pins.

A soft reset of an output link silences exactly one block of that link, or of
both links when both are reset in one write, and the specification (Clocks and
resets) gives the rule that picks the block from the write's arrival. A write
must not arrive exactly 6 ``dp_clk`` cycles before a block's slot 0 word 0
reaches the framer output, where the outcome is not defined.

Upsets at the pins
------------------

The plant step of a case (``{"plant": ...}``, documented at the top of
``model/run.py``) becomes event code 19. The testbench keeps one table of the
26 targets it can reach: the configuration copies, each weight lane's half
select, the router's two selects, the grid's running flag and position, the
``GAIN`` control copy, the timebase's ``commit_busy`` and change state, the
two ends of the register bridge, the two receive FIFOs and the two transmit
FIFOs. A voted target must have three equal copies before the flip and again
two cycles after it. A receive fill target steps the FIFO's write pointer and
every stage of its crossing by one word, so the read side sees the FIFO
fuller at once. The model says what each plant does at the pins: nothing for
a vote, refusal 4 and then 8 for ``commit_busy``, state 3 for
``1024*SAMPLES + 1`` cycles for the change state, ``UPSET_STATUS`` bits with
their clears and ``IRQ_STATUS`` bit 9, and for a receive fill the zeroed
samples from the read after the second failing one, the sample that the
second failing read takes from the skipped slot and the block at which the
link rejoins.

The transmit targets of output link ``l`` are these:

.. list-table::
   :header-rows: 1

   * - Target
     - What the testbench does
     - What the model predicts
   * - ``tx_fuller[l]``
     - steps the write pointer, its Gray source register and both
       ``link_clk`` stages one word ahead and clears the slot it skips
     - the packets from the plant to the restart one word (10 ns) late at
       the pins, one silent block, ``UPSET_STATUS`` bit 6 + ``l``
   * - ``tx_emptier[l]``
     - the same one word back, so the next write overwrites the last word
     - the packets up to the restart one word early, one silent block, the
       same bit
   * - ``tx_stage1[l]``, ``tx_stage2[l]``
     - flips a bit of the write pointer's first or second ``link_clk`` stage
     - nothing, for bit 0; the model refuses a higher bit, which can show the
       FIFO empty
   * - ``tx_return[l]``
     - flips a bit of the read pointer's second ``dp_clk`` stage
     - nothing, for bits 0 to 2; the model refuses bits 3 and 4, which can
       show the FIFO full

A transmit plant lands 3 ns before its ``dp_clk`` edge, clear of the
``link_clk`` edge between. The model moves a step into the idle words
between two packets, at least four words from either, so only zero words
move, and it refuses a step whose restart window (specification, Transmit
fill check) holds the start of a block. It tells the testbench which packets
of the link the step moves and which way (event code 20), and the testbench
then expects their pin time and the gap in front of the first of them to
move by four bit times. ``tests/test_top.py`` also times the planted
switching state from the testbench log, and a model test checks that its
list of targets is the testbench's.

.. list-table::
   :header-rows: 1

   * - Case
     - What it plants
     - Checks at 16 / 64
   * - ``upset_votes``
     - one copy of every voted register in mid-traffic: the configuration
       bits of ``GAIN``, ``DELAY[5]``, ``RX_READ_POINT[0]`` and
       ``COUNT_BLOCKS``, each lane's half select and the router's selects at
       a switch, the running flag, and a low and a high bit of the position
       before a block wrap; then the ``GAIN`` control copy, read back at once
       and carried into the datapath by the next write
     - 1,961 / 7,721
   * - ``upset_commit_busy``
     - ``commit_busy`` with no commit in flight
     - 1,235 / 4,115
   * - ``upset_switching``
     - bit 1 of a committed change state, giving state 3 with no switch
     - 1,811 / 6,419
   * - ``upset_bridge``
     - the control end's request and the datapath end's acknowledge, each
       while the bridge is idle
     - 1,239 / 4,631
   * - ``upset_rx_fill``
     - receive FIFO of link 0 a word fuller
     - 975 / 3,855
   * - ``upset_tx_fill``
     - bit 0 of link 1's second write-pointer stage and bit 2 of its returned
       read pointer, each for one read, then the transmit FIFO of link 0 a
       word fuller between two packets
     - 878 / 3,470
   * - ``drift_arrival_edge``
     - none: link 0 at 21.7 ns and link 1 at 16.7 ns, beside the edges
       between arrival phases 0 and 1 (21.75 ns or 16.75 ns by the divider
       start), so one link moves between the two phases with the clock drift
       at divider seeds 1 and 2 (link 1 and link 0), with ``UPSET_STATUS``
       read as zero at the end
     - 843 / 3,339

Every case passes at both sizes against the model (``make test`` and
``make full`` at commit 2b15fee; the check counts are from the first runs on
the merged design). Planting the ``GAIN`` bit into two copies at once, by
hand in the events file, gives "copies differ" and wrong packets from packet
256. The bridge watchdogs cannot be reached at the pins by a single flip,
since every flip of a bridge state gives an illegal code that returns the
end to idle at once; they expire in the register file's unit testbench.

In ``upset_tx_fill`` the two flips change nothing at the pins. The step lands
before grid cycle 38,091 at ``SAMPLES = 16`` and moves packets 258 to 287 of
link 0 a word late, and before cycle 148,698 at 64, where it moves packets
1,026 to 1,151. Link 0 is silent for block 9 at both sizes and sends block 10
at its usual pin times, while link 1 keeps every packet and pin time.
``UPSET_STATUS`` reads 0x40 with ``IRQ_STATUS`` bit 9 set, both read 0 after
their clears, and a ``STATUS`` read in block 12 finds both links up.

The transmit check must also stay quiet through every flush and clock
sequence. The four output-link reset cases, each at both divider seeds, and
the three deskew cases with drifting data (``deskew_tracking``,
``deskew_spread`` and ``deskew_retrain``) therefore end with a read of
``UPSET_STATUS`` that must be 0, as ``drift_arrival_edge`` and
``reset_pairing`` already did. All of them pass at both sizes in
``python3 -m pytest -n 4 -m "not full"`` and ``-n 3 -m full`` on these cases
at commit 28ff18b. Model tests check the plants, the moved packets and the
``UPSET_STATUS`` and ``IRQ_STATUS`` reads of ``upset_tx_fill``, and that each
of these cases reads ``UPSET_STATUS`` as 0; they fail on ``upset_tx_fill``
with its step turned into a flip and on ``reset_out_both`` without its read.

We saw each of these checks fail at ``SAMPLES = 16`` by building the
testbench once more on a copy of the RTL with a fault planted in
``dbfn_tx_link`` (a temporary build, not part of ``make test``):

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - fill check off
     - ``upset_tx_fill`` fails 291 checks: block 9 sent on link 0,
       ``UPSET_STATUS`` 0, ``IRQ_STATUS`` bit 9 clear and the gap in front of
       packet 288
   * - two-read rule cut to one read
     - ``upset_tx_fill`` fails 321 checks: the stage flip restarts link 1
       and ``UPSET_STATUS`` reads 0xC0
   * - check counting the reads while the FIFO refills after a flush or a
       sequence
     - the last ``UPSET_STATUS`` read of every output-link reset case,
       ``drift_arrival_edge`` and ``deskew_spread`` finds 0xC0

Upset plants at unit level
--------------------------

The voted registers and the timebase watchdogs are checked in their unit
testbenches by planting single flips. A flip is a testbench write into one
copy of a ``dbfn_vote`` instance (``copy_a``, ``copy_b`` or ``copy_c``) in the
middle of a cycle, so it lasts to the next edge, as an upset of that flop
would. The flips are compiled in only with
``UPSET_PLANTS``, which keeps the cycle compares against older commits
working, and macros in each testbench name the flops they go into. Pointed
at the plain flops of release 3.1 (``half_now``, ``act_sel``, ``map_sel``,
``grid_running``, ``position``), every planted run below fails.

For a select we plant around each change of its vote: in the cycle whose
closing edge changes it, the cycle before and the cycle after, each in
another copy, and away from any change. In the weight lane the switch cycle
is the one in which ``in_block`` and ``in_switch`` arrive. In the router the
testbench first logs the cycles in which the voted ``act_sel`` and ``map_sel``
change, and the flips are placed from that log.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flips
     - Compared with
   * - ``dbfn_weight``
     - ``u_half_vote``: three around each of the 2 switches of the main case
       and the 13 of a traffic run, the copies turning by one from switch to
       switch; one at each of three block markers with no switch and three
       in mid-frame (12 and 45 flips)
     - the main case's expected samples, bus answers and error events; the
       traffic run's trace of every output without flips, cycle by cycle
   * - ``dbfn_router``
     - ``u_act_sel_vote`` and ``u_map_sel_vote``: three around every change
       and one half a block after it, in three runs that rotate the copies,
       so every copy takes every place (main case at ``SAMPLES = 16``, full
       schedule at 64)
     - the model's packets, lost slots, switches and error events; the trace
       of every router output of the run without flips, cycle by cycle
   * - ``dbfn_timebase``
     - ``u_running_vote`` before, at and after the grid start and later;
       ``u_position_vote`` bits 0, 1, 7 and 11 of every copy at positions
       4,094, 4,095, and 254 and 255 of a frame (54 flips)
     - every output of the main case in every cycle, markers and timestamps
       included

Every planted run passes against the voted RTL and fails against release 3.1
(first failing check below). A voter planted to follow ``copy_a`` alone also
fails every weight, router and timebase run.

.. list-table::
   :header-rows: 1

   * - Run
     - Flips
     - Release 3.1
     - Voted
   * - weight main case
     - 12
     - samples wrong from cycle 2,109, the lane's address check
     - passes
   * - weight traffic
     - 45
     - trace differs from cycle 2,155
     - all 34,505 cycles equal
   * - router at ``SAMPLES = 16``, three rotations
     - 16 each
     - link 1 packet 32 word 4 wrong
     - passes, every cycle equal
   * - router at ``SAMPLES = 64``, three rotations
     - 8 each
     - link 1 packet 0 word 4 wrong
     - passes, every cycle equal
   * - timebase main case
     - 54
     - ``grid_running`` early in cycle 1,949; the position flips alone move
       ``grid_frame`` in cycle 7,681
     - passes
   * - timebase watchdog case
     - 3
     - no refusal 8 in cycle 19,147
     - passes

A second timebase case, at ``SAMPLES = 16`` with no PPS, works the watchdogs
at their bounds. ``R`` is the cycle of ``commit_req`` and ``M`` that of
``grid_switch``. The forged answer acts in the cycle after the last one in
which a real answer is still taken, and ``commit_expired`` or
``switch_expired`` pulses in the next cycle, together with the refusal or the
idle state it leaves.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - commit answered at ``R + 2000``, at ``R + 4095`` with code 0 and at
       ``R + 4095`` with code 2
     - the router's code, no expiry
   * - commit never answered
     - refusal 8 and ``commit_expired`` in ``R + 4097``, then a commit that
       passes
   * - ``commit_busy`` set by a flip in cycle ``F`` with no commit, and a
       commit 1,000 cycles later
     - refusal 4 for that commit, refusal 8 and ``commit_expired`` in
       ``F + 4097``, then a commit that passes
   * - read side switched at ``M + 256*SAMPLES + 860`` and at
       ``M + 1024*SAMPLES``
     - idle after the switch, no expiry
   * - read side never switched
     - idle and ``switch_expired`` in ``M + 1024*SAMPLES + 2``
   * - state flipped in cycle ``F`` from ``COMMITTED`` to ``SWITCHING``, with a
       commit 2,000 cycles later, and from ``ARMED`` to ``SWITCHING``
     - refusal 4 for that commit, idle and ``switch_expired`` in
       ``F + 1024*SAMPLES + 1``, the armed change dropped, then a change that
       switches

The answers at ``R + 4095`` and ``M + 1024*SAMPLES`` lie past the margin that
the timebase's own simulation check asks of a legal run (one flip of the top
count bit), so the run lets its messages for answers at those cycles through
and fails on any other. Against the protected timebase both cases pass, and a
commit expiry one cycle early or a voter that follows one copy makes them
fail.

Clear flags, change flags and the table engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same plants cover the weight lane's clear and switch wait flags and the
router's change flags and cleared flag. These flags sit still most of the
time, so a flip is placed where a wrong vote would act at once: in a clear
that is running or has just ended, and around a switch, a commit or the
change of another flag.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flips
     - Compared with
   * - ``dbfn_weight``
     - ``u_clearing_vote`` and ``u_clearing_shadow_vote``: one while each
       reset's clears run (cycles 20 and 60 after the reset), one of every
       copy once they have ended (from cycle 450), one at every switch marker
       and one 128 cycles later. ``u_switch_wait_vote``: from the cycle before
       each switch marker to two after it and from the cycle before each
       ``read_switched`` to the one after, the copy turning from flip to flip.
       36 flips in the main case, 374 in a traffic run (seed 2).
     - the run without flips, every output in every cycle with
       ``shadow_ready``, and the cycles in which the clears end; the main
       case also its expected values
   * - ``dbfn_router``
     - ``u_switch_pending_vote``, ``u_map_commit_valid_vote`` and
       ``u_cleared_vote``: each in the cycle before, in and after every change
       of any of them, every commit request and answer and every change of a
       select, in three rotations (159 flips a rotation in the main case at
       ``SAMPLES = 16``, 54 in the full schedule at 64)
     - as for the selects, and every vote of the run without flips in every
       cycle, since a flip of the cleared flag shows at no output until the
       engine next enters its clear state

The table engine's state is a plain register, so it is planted directly.
Bit 0 of an idle engine is flipped, which gives the clear state (design
review row DR-70), 200 cycles after the reset-time clear ends, 100 cycles
after every commit answer and 300 cycles after every read-side switch, once
its copy is over: 9 times in the main case and 3 in the full schedule. In
every clear state after the reset-time clear the testbench fails on a table,
scratch or write-map write request, and on a second cycle in that state. The
packets must match the model, and every output must trace as without flips
except ``shadow_ready``, which is low for the one cycle.

The case ``stuck`` works the engine watchdog at both sizes. Its first commit
passes with bit 11 of the age flipped in the first cycle of its run, so the
run must end on its own. After the first read-side switch, bit 8 of the copy's
``done_count`` is flipped at 10 (design review row DR-73), and the copy never
ends. A commit 1,000 cycles into that run must get no answer at all, and a
shadow write 1,500 cycles in must be dropped. That write puts a used entry
past the build's slot count, so had it landed the next commit would be
refused. ``engine_expired`` must pulse once, in the 4,096th cycle of the run,
with the engine idle in the next cycle. The next shadow writes, a commit and a
switch must then match the model. Every other case fails on any
``engine_expired`` pulse, and each reports its longest engine run that ended
on its own: 1,430 cycles in the main case, 1,421 in the full schedule, 1,431
in the shadow case and 1,421 in the overflow build, all commits that pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - weight, flags in the main case and in traffic
     - passes, all 34,505 cycles equal, clears ending in cycles 383 and 31,236
       and shadow clears in 127 and 30,980 with and without flips
   * - router flags, three rotations at each size
     - passes, every output and vote equal in every cycle
   * - router engine clear state, at each size
     - passes, no write, ``shadow_ready`` low in 9 and 3 cycles
   * - ``stuck`` at ``SAMPLES = 16``
     - run out of idle from cycle 12,292, ``engine_expired`` in 16,387, the
       held commit unanswered, the next commit code 0 after 1,369 cycles
   * - ``stuck`` at ``SAMPLES = 64``
     - run out of idle from cycle 37,636, ``engine_expired`` in 41,731,
       otherwise as at 16

Each check was seen to fail on a copy of the RTL with its protection taken
out, one fault at a time.

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - First failing check
   * - ``u_clearing_vote`` follows ``copy_a``
     - the flip in the clear ends it early, and the lane's shadow clear flag
       check fails at the edge that closes the flip's cycle (60)
   * - ``u_clearing_shadow_vote`` follows ``copy_a``
     - the flip in the shadow clear ends it early, and the lane's port A
       address check fails at the edge that closes the flip's cycle (20)
   * - ``u_switch_wait_vote`` follows ``copy_a``
     - ``shadow_ready`` high from cycle 2,632 of the main case; the traffic
       run differs from cycle 28
   * - ``u_switch_pending_vote`` follows ``copy_a``
     - flags at ``SAMPLES = 16``: link 1 packet 32 word 4 wrong; at 64 a vote
       differs from cycle 510
   * - ``u_map_commit_valid_vote`` follows ``copy_a``
     - flags: a vote differs from cycle 512, commits 0x56 and 0x55 answered
       with code 0 instead of 4
   * - ``u_cleared_vote`` follows ``copy_a``
     - flags: a vote differs from cycle 511, and in one rotation at each size
       the clear ends a cycle early and the outputs differ
   * - clear writes not gated by the cleared flag
     - engine: the clear state in cycle 711 writes the table, scratch and
       map
   * - clear state not left at once when cleared
     - engine: still in its clear state in cycle 712
   * - engine expiry compared one cycle early
     - ``stuck``: ``engine_expired`` 4,094 cycles after the run began, at
       both sizes
   * - engine expiry at an age of 1,000
     - main case: ``engine_expired`` in cycle 2,479 during the first commit
   * - control end of the bridge expiring after 1,800 cycles
     - the burst case's first write given up, and in the single-write case
       ``UPSET_STATUS`` bit 2 set after 1,799 cycles

Output-link unit testbench
--------------------------

``tb/unit/dbfn_tx_link`` runs the PLL model, the reset controller, the shared
transmit clock and both links, with a word of its own in every ``dp_clk``
cycle (never zero, different on the two links) and a block start every 4,096
cycles. It pulses ``SOFT_RESET`` seven times: link 0, link 1 and both, each in
the middle of a block, then link 0 and link 1 one or two cycles either side
of the request latency, and last a both-links write in the middle of block 11
followed by a second one 960 ns before the end of block 12, the block it
silences. The expected silent blocks come from the specification's rule
(blocks 12 and 13 for the last pair, with four clock sequences in all), and
every word of both links is decoded at the pins 77.5 ns after the ``dp_clk``
edge that put it on the framer side, with the clock pair checked across it.

A second testbench in the same folder, ``tb_dbfn_tx_reset``, runs the same
blocks with a grid that stops while ``dp_rst`` is asserted and starts again
2,048 cycles after its release, and a two-flop synchronizer held by
``dp_rst`` standing in for the receive link's leave request. It makes four
datapath writes, each in the middle of a block: 0x21, bit 0 followed 150
``ctl_clk`` cycles later by bit 5, bit 0 followed by bits 2 and 3 (ADC link 1
and output link 0), and bit 0 followed by bits 3 and 4. Every one must hold
``dp_rst`` for 4.0 to 4.08 us after the datapath write. The clock pairs must
toggle and both ``link_up`` outputs stay set through every datapath reset,
and block 0 of the new grid must be silent on the links that the second
write names, with exactly one leave request seen in ``dp_clk`` for ADC
link 1 and exactly one clock sequence after the board reset. The packet cut by each reset (16 cycles
either side of the arrival) is not compared. Neither testbench may see a
``fill_mismatch`` pulse in these runs, so every flush, both-links sequence and
datapath hold runs with the transmit fill check on and idle.

With ``+plan=1`` the first testbench makes the transmit fill check's cases
instead of the soft resets, with the expected pin words worked out from the
specification (Transmit fill check). A step moves the write pointer and every
stage of its crossing by one word 3 ns before the ``dp_clk`` edge of cycle
``c``. Until the silent block the words then leave one cycle late, the first
of them being the skipped slot's word from 16 cycles before, or one cycle
early, with the word of cycle ``c - 2`` lost. The testbench takes the window
phase ``j`` from the first ``phase_confirmed`` in cycle ``c + 3`` or later and
requires the link's ``fill_mismatch`` in cycle ``c + 37 + j``, the first block
starting ``38 + j`` or more cycles after ``c`` silent on that link alone, and
every word after it at its pin time. A flip is made 2 ns after an edge of the
flop's own clock, so the next stage takes it.

.. list-table::
   :header-rows: 1

   * - Block
     - Plant
     - Expected
   * - 1, 3, 5, 7
     - link 0 a word ahead, link 1 behind, link 0 behind, link 1 ahead, at
       four phases of the detector window
     - one restart each at ``c + 37 + j``, the next block silent on that link
   * - 9
     - on each link a flip of the write pointer's source register and both
       ``link_clk`` stages at bit 0, and of the read pointer's source
       register and both ``dp_clk`` stages at bits 0, 1 and 2
     - nothing; 3 reads off a fill of 2 and 9 cycles off a returned fill of
       7 on each link show that every flip was taken
   * - 10, 11
     - a divider slip with the clock up, 2 and 28 cycles after a pulse, so
       early and late in a window
     - no pulse counted to two, no restart, no ``fill_mismatch``; the clock
       goes down and comes back, and the words are checked again from 8
       cycles after it is up
   * - 12
     - link 1 a word ahead, then a slip 2 cycles after the first pulse that
       its restart counts
     - the pending restart dropped, no ``fill_mismatch``, link 1 a word late
       until the slip
   * - 13, words 200 to 2,800
     - on link 0 a flip of each write-side flop that makes it equal the read
       pointer at the read that takes it, on link 1 a flip of each at the
       highest bit above 2 where the two differ, on link 0 at bit 3 and link 1
       at bit 4 a flip of each returned flop that takes ``wr_level`` to 16 or
       more, then the failure flag set on each link; each flip waits for
       pointers at which it hits its aim
     - exactly one empty read, one read off the fill, one cycle at 16 or more
       and one read with the flag set, no ``fill_mismatch`` and every word
       at its pin time
   * - 13 and 14
     - a both-links reset arriving 40 cycles before block 14, and link 0 a
       word ahead 30 cycles before it
     - block 14 silent on both links and nothing more, no ``fill_mismatch``
   * - 16 to 18
     - link 0 a word ahead in block 16 and a soft reset of link 0 at the
       first ``ctl_clk`` edge after the first pulse that the failure counts,
       then in block 18 a flip of the write pointer's second stage and a slip
       28 cycles after a pulse
     - the request finds the failure flag set and a count of 1, the armed
       link holds back the restart at the next pulse, block 17 silent on link
       0 and nothing more; after the resume exactly one read off a fill of 3,
       and no ``fill_mismatch`` through the slip

At the fill of 2 the write pointer's Gray code differs from the read
pointer's in two bits at every read, so no single flip shows the FIFO empty
and the empty plants flip both bits. The single flips at bit 3 or 4 read a
fill of 1 or 31 once. With ``+flip_only=n`` only the nth of the fourteen
flips of block 13 is made. Against a link whose FIFO stops at its flags and
whose failure flag stays set until a flush, each empty, full and flag plant
fails alone with a restart, and each single flip fails alone once the
two-read rule is cut to one read and the flag kept as well.

The simulation takes every Gray bit exactly, even at the coincident edges
after a slip, so a slip alone would leave every read right. To give the check
the failing reads that the device can show there, the testbench steps the
first ``link_clk`` stage of both links a word ahead after every ``link_clk``
edge from the slip until the clock goes down, as a capture a cycle early
would. The early slip then gives 68 failing reads and no pulse, the late one
80 failing reads and one pulse from the window in which it falls, and the
check must still restart nothing.

The soft reset in block 16 is placed from the window phase, so the request
always arrives a few cycles after the first pulse that the failure counts.
The link then stays armed for about 3,000 cycles, its count reaches 2 and the
restart is held back, and the flush clears the flag and the count. The
testbench checks the flag and the count when the request leaves its
synchronizer and the flag at the resume, and it requires the resume to be
followed by exactly the one read that the flip spoils. Note that in the
simulation the window in which the late slip falls ends 4 cycles after it,
before its failing reads reach ``dp_clk``, so that pulse is not counted and
the count stays 0. The case therefore catches a count of 2 kept through the
flush, which restarts the link at the slip's first failure in ``dp_clk``, but
not a kept count of 1.

.. list-table::
   :header-rows: 1

   * - Runs
     - Varies
     - Result
   * - 12, Verilator
     - CLKDIVF seed 1 to 12, block starts on and between ``ctl_clk`` edges
     - all pass; both start phases occur at the board reset (slips 1 for
       seeds 1 to 7, 0 for 8 to 12) and at the sequence of the both-links
       reset (0 or 1 slip)
   * - 6, Verilator
     - ``+pll_late`` 0, 1 and 2 (``dp_clk``, ``link_eclk``, ``ctl_clk`` one
       delta late), seeds 1 and 8
     - all pass with the same pin times
   * - 4, Icarus
     - seeds 1 and 8, PLL outputs in step and ``link_eclk`` late
     - all pass with the same pin times
   * - 8, datapath resets, Verilator and Icarus
     - ``+pll_late`` 0, 1 and 2 with seeds 1 and 8, and Icarus with seeds 1
       and 8
     - all pass
   * - 3, Verilator
     - ``+break`` 1 (silent block one late), 2 (pin time one bit late), 3
       (request latency one cycle long)
     - each fails, as it must
   * - 5, fill plants, Verilator and Icarus
     - ``+plan=1`` with seeds 1 and 8, block starts on and between
       ``ctl_clk`` edges, and Icarus with seed 8
     - all pass from both start phases, restarts at ``j`` of 9, 30, 19 and 8
       or 8, 29, 18 and 7
   * - 7, planted faults in copies of ``dbfn_tx_link``, seed 1
     - below
     - each fails, as it must, except the two noted below

Three faults planted in the RTL by hand were caught as well and then removed:
link 0 sending word 0 of its silent block (6 errors), the mute starting one
cycle late (24,585 errors) and a request of either link resetting both (16,384
errors). So was the first phase detector, which fails every word with
``link_eclk`` one delta late. Each reset fix was taken out once in a copy of
the RTL, and the testbenches failed, seed 1:

.. list-table::
   :header-rows: 1

   * - Fix taken out
     - Result
   * - both-links sequence asked for on the quiet level, not its rise
     - ``tb_dbfn_tx_link`` fails with block 14 silent on both links (8,192
       errors)
   * - control soft reset clearing the stretchers
     - ``tb_dbfn_tx_reset`` fails with ``dp_rst`` released 80 ns after 0x21
       and 3.08 us after bit 0 then bit 5
   * - stretchers counting down during the datapath hold
     - ``tb_dbfn_tx_reset`` fails with block 0 sent on link 0, no leave
       request for ADC link 1 and no both-links sequence (12,290 errors)
   * - detector toggle reset by ``dp_rst``
     - ``tb_dbfn_tx_reset`` fails with the clock pairs stopped and both
       links down in every datapath reset, and 6 clock sequences (2,161
       errors)

The script plants seven faults of the fill check in copies of
``dbfn_tx_link`` and fails unless each run below fails. A fault whose line it
cannot find stops the script. The kept count also misses the second restart
of each link, so for that fault the script also requires the soft reset
case's own error. A narrower copy, with the count cleared only after a
restart, was run once outside the script. It passes every other plant and
fails only the soft reset case (2 errors).

.. list-table::
   :header-rows: 1

   * - Fault
     - Plan
     - Result
   * - check off
     - fill plants
     - no restart and no silent block for the four steps (40,965 errors)
   * - two-read rule cut to one read
     - fill plants
     - passes, because the next right read clears the flag before a second
       pulse is counted, so the script fails here
   * - restart as soon as the failure reaches ``dp_clk``
     - fill plants
     - restarts at ``c + 4``, and both slips and the pending restart restart
       links, 21 pulses on link 0 (18,924 errors)
   * - failure kept through the read side's reset
     - fill plants
     - every later flush and sequence restarts the link again, 5 pulses a
       link (55,301 errors)
   * - check counting the reads while the FIFO refills
     - soft resets
     - passes against the link with the flag cleared by a right read, so the
       script fails here
   * - pulse count kept while the failure flag is low, cleared only by the
       FIFO hold
     - fill plants
     - the second restart of each link is missed, and the soft reset case
       restarts link 0 at the slip (24,093 errors)
   * - FIFO stopped by its flags and the failure flag kept until a flush
     - fill plants
     - the first empty plant skips a pop and restarts link 0, and the full
       plants restart link 1 (3,711 errors)

``fill.sh`` in the same folder is the short run for the planted-fault table.
It builds the Verilator testbench in ``build/io/tx_fill`` and runs the fill
plants once, at seed 1 with block starts between ``ctl_clk`` edges, in about
16 s. It fails on a ``FAIL`` line and on a run that ends without its ``PASS``
line or takes more than 300 s. With the check off it fails with 40,965
errors.

Soft resets
-----------

Config steps ``{"soft_reset": "control"}``, ``"datapath"``, ``"adc0"``,
``"adc1"``, ``"out0"``, ``"out1"`` or ``"out_both"`` write ``SOFT_RESET``,
and ``{"spi_cut": {"write": register, "value": v, "bits": n}}`` drives a
write cut after ``n`` clocks (code 8). A list of names sets several bits in
one write (``["datapath", "control"]`` is 0x21). They
are placed like other SPI steps, and the next step starts at the earliest time
the interface allows. A write or soft reset with ``"phase_ns": p`` starts
``p`` ns later than its edge's usual time (code 1 argument ``c``), and a
write with ``"after_reset_ns": t`` is placed so that it arrives exactly ``t``
ns after the last datapath soft reset arrived. The model takes every arrival
from the specification's rule (Clocks and resets) and refuses a last rising
``spi_sclk`` edge within 2 ns of a ``ctl_clk`` edge where the outcome
depends on it. The model predicts every packet:

A soft reset or cut write waits until the automatic training after the board
reset has ended and the links are released, so the access that follows it
still comes at once.

* A control soft reset changes no packet. ``IRQ_ENABLE`` and ``IRQ_STATUS``
  read back as 0, ``GAIN`` and ``DELAY`` as kept.
* An ADC link soft reset zeroes the link from the first block boundary after
  the write arrives and rejoins it at the first block boundary after
  ``ADC_SOFT_REJOIN_NS``. The write is moved past any block marker that could
  meet it.
* Each datapath soft reset splits the case. The steps after it configure the
  new grid as after a board reset, with ``GAIN``, ``DELAY`` and
  ``IRQ_ENABLE`` kept, and ``blocks`` counts the blocks of the last grid. The
  write is placed so that the pins fall quiet at least 8 words into a packet,
  which both links mark with code 12, and code 13 gives the new origin, the
  first reference edge at or after the arrival plus ``DP_RESET_RELEASE_NS``
  and ``DP_RESET_SETTLE_NS``. A write to the datapath that arrives before the
  bridge opens (``DP_RESET_OPEN_NS`` after the release) waits and lands, and
  a read of the datapath is placed after the bridge opens. The hold bits and
  trained state carry over, and both ADC links rejoin at the first block
  boundary of the new grid after ``DP_RESET_ADC_READY_NS``, since the reset
  reruns their link start. The link clock keeps running through the reset,
  so the clock pairs go on toggling with zero data.
* A control soft reset with the datapath bit, or arriving during the hold,
  clears ``IRQ_ENABLE`` and leaves the origin alone. Output-link, both-links
  and ADC link requests arriving before the new origin act at block 0: the
  output link loses block 0, and the ADC link restarts its link start at
  block 0 and rejoins at the later of its own rejoin block and that of the
  datapath reset (block 2 at both sizes, so a request that was lost would
  not show; one taken at a later block would). A control soft reset while a
  write waits for the bridge, more waiting writes than the bridge holds,
  and an output-link reset still pending at a datapath reset are refused.
* An output-link reset (bit 3, bit 4, or both in one write) removes the
  packets of the silent block from the stream of each reset link, and
  ``STATUS`` reads inside that block expect its ``tx_up`` bit clear. The
  block is picked by the specification's rule from the write's arrival. A
  write that arrives within one cycle of the undefined cycle is refused when
  it has an ``at`` and moved otherwise, which at the testbench's usual SPI
  phase cannot happen, because those writes arrive on reference edges and
  the undefined cycle is half-way between two. A second request for the same
  links that arrives inside their silent block silences the first block
  after its own arrival as well. A second reset of other links before they
  have resumed and an output-link reset beside a board reset are not
  modelled.
* A cut write changes nothing.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``ADC_SOFT_REJOIN_NS``
     - 72,300 to 73,400
     - first zeroed grid sample of an ADC link soft reset to the link being
       ready, 72.84 and 72.85 us measured at the top level on the two links
       (0.91 to 0.93 us before the frame training); it must be measured again
       when the receive start sequence changes
   * - ``DP_RESET_PIN_STOP_NS``
     - 35 to 80
     - arrival of the ``SOFT_RESET`` write to the pins falling quiet, bounded
       by three write times at 37.5 and 77.5 ns
   * - ``DP_RESET_RELEASE_NS``
     - 4,060
     - arrival to ``dp_rst`` falling: 200 ``ctl_clk`` cycles of hold, the
       request register and the two release flops
   * - ``DP_RESET_SETTLE_NS``
     - 20,480
     - release to the earliest grid origin (2,048 cycles); the origin is the
       first reference edge at or after it
   * - ``DP_RESET_OPEN_NS``
     - 5,140
     - release to the bridge taking requests again, once the router has
       cleared its tables, measured at the top level
   * - ``DP_RESET_WAITING_WRITES``
     - 5
     - writes that can wait for the bridge, one in it and four queued
   * - ``DP_RESET_ADC_READY_NS``
     - 75,950 to 77,050
     - arrival of the ``SOFT_RESET`` write to both ADC links being ready
       again, 76.46 and 76.49 us measured at the top level (72.4 us after the
       release, frame training included)

.. list-table::
   :header-rows: 1

   * - Case
     - Reset
     - First access after it
   * - ``reset_control``
     - control, block 9
     - ``IRQ_ENABLE`` read whose address waits at the toggle synchronizer and
       is taken in the first ``ctl_clk`` cycle after the reset
   * - ``reset_control_reads``
     - control, three times
     - reads of ``WEIGHT[15][0]``, a schedule entry and a counter entry whose
       addresses cross in the hold, each refused with ``0xFFFF_FFFF`` and
       ``BRIDGE_STATUS`` bit 1 and read again with the model's word; a
       ``GAIN`` read crossing in the hold answered; a weight read crossing in
       the first ``ctl_clk`` cycle after the hold answered with its word
   * - ``bridge_control_reset``
     - control, its hold starting on the third ``ctl_clk`` edge of a drained
       weight write's request
     - both weights read back whole, the new word or the old one, and again
       after a rewrite; the bridge monitor (Events and injected errors) sees no
       held field move
   * - ``reset_datapath``
     - datapath, block 9, packet 259 of both links cut, clock pairs watched
       to the new origin
     - schedule entry writes arriving 4,020 ns after the ``SOFT_RESET`` write
       (the last control cycles of the hold) and 7,060 ns after it (tables
       clearing); both wait, land, read back and carry data packets in the
       schedule committed next without being written again, and
       ``CHANGE_STATUS`` shows no dropped write; both ADC links rejoin at
       block 2 of the new grid
   * - ``reset_datapath_phases``
     - datapath twice, started 20 ns and 38 ns after the usual SPI phase: the
       first arrives half-way between reference edges and restarts the grid on
       the edge of the usual phase, the second arrives a ``ctl_clk`` cycle
       later and restarts it one edge later
     - schedule entry writes arriving 4,060 ns after the first write (the
       first control cycle after the hold) and 9,180 ns after the second (the
       last cycle before the tables are cleared), read back and used as above
   * - ``reset_datapath_requests``
     - datapath four times: with the control bit in one write, then with bit 5
       in the hold, then with output link 0 and ADC link 1 in the hold, then
       with both output links in the hold
     - ``IRQ_ENABLE`` reads 0 after the first two; link 0 silent for block 0
       of the third grid; both links silent for block 0 of the fourth with the
       clock sequence inside it, ``STATUS`` read inside it; every origin
       checked at the pins
   * - ``reset_datapath_out1``
     - datapath, block 9, with an output link 1 reset written in the hold:
       link 1 silent for block 0 of the new grid, link 0 whole
     - ``STATUS`` read inside block 0 on the pins (link 1 down), then one
       started at the first edge the model allows after it, with its sample
       window beginning 18 cycles after slot 0 word 0 of block 1 is on link
       1's framer output (both up)
   * - ``reset_adc0``, ``reset_adc1``
     - ADC link, block 9, zeroed for blocks 10 and 11, rejoin at block 12
     - ``STATUS`` read 200 ns after the write; the first sample of the rejoin
       block is the first use of the link
   * - ``reset_spi``
     - writes cut after 55 and 12 clocks
     - ``GAIN`` write and read 200 ns after ``spi_cs_n`` rises
   * - ``reset_out0``, ``reset_out1``
     - one output link, arriving while block 8 is on the pins, block 9 silent
       on that link
     - ``STATUS`` read 200 ns after the write (both links up), then inside
       block 9 (the reset link down) and after it (both up)
   * - ``reset_out_both``
     - both output links in one write, block 9 silent on both, shared
       edge-clock sequence rerun; a second both-links write arriving 960 ns
       before block 10 reaches the framer silences block 10 as well, and the
       sequence runs again
     - as for one link, with both links down inside blocks 9 and 10 and up
       after them

The output-link cases run once for each start phase of the transmit divider.
The CLKDIVF model draws its phase from ``+clkdivf_seed`` and its instance
name, and the testbench prints the slip count each time the transmit clock
comes up. With the top-level instance names, seed 1 needs one slip at the
board reset and seed 2 none, and ``tests/test_top.py`` fails if the two seeds
ever give the same count. Both runs must match the model packet for packet,
with every packet at the pin offset of ``P`` after its block (51.00 us at
``SAMPLES = 16``, 173.88 us at 64).

.. list-table::
   :header-rows: 1

   * - Case, ``SAMPLES = 16``
     - Seed 1: checks passed, slips
     - Seed 2: checks passed, slips
   * - ``reset_out0``
     - 875, 1
     - 875, 0
   * - ``reset_out1``
     - 875, 1
     - 875, 0
   * - ``reset_out_both``
     - 844, 1 at the board reset, 0 and 1 at the two reruns
     - 844, 0 at the board reset, 1 and 0 at the two reruns
   * - ``reset_datapath_out1``
     - 1,205, 1
     - 1,205, 0

At ``SAMPLES = 64`` the same cases pass 3,467 checks (one link) and 3,340
(both links) at each seed, with the same slip counts. The packet counts at
``SAMPLES = 16`` are 416 on a reset link and 448 on the other (14 blocks of
32 slots), and 416 on each link of ``reset_out_both`` (15 blocks, two of
them silent). Three bad inputs were seen to fail: seeds
1 and 4 (one slip each), a ``meta.txt`` without the per-link counts, and an
expected stream that silences block 10 instead of 9. The figures of
``reset_out_both`` are from ``python3 -m pytest tests/test_top.py -k
reset_out_both``, with and without ``-m full``, at commit 3ba3890, and the
others from commit d77bea0.

The row of ``reset_datapath_out1`` comes from ``make tb TB_JOBS=3`` at commit
efbe927. At ``SAMPLES = 64`` it passes 4,757 checks at each seed with the same
slip counts, in the run with ``-m full`` named under Events and injected
errors. An expected stream with link 1 silent for block 1 of the new grid
instead of block 0 was seen to fail (624 failed checks at seed 1).

Datapath resets at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three datapath cases match the model packet for packet at both sizes,
with every restart on the edge that code 13 gives and both clock pins
toggling through every reset. The figures come from ``python3 -m pytest
tests/test_top.py -k reset_datapath``, with and without ``-m full``, at
commit 3ba3890. The run time is that of the pytest call at
``SAMPLES = 16``, model included, on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks, ``SAMPLES = 16``
     - Checks, ``SAMPLES = 64``
     - Restarts (edge), 16 and 64
     - Run time, 16
   * - ``reset_datapath``
     - 856
     - 3,096
     - 10729; 38377
     - 5.4 s
   * - ``reset_datapath_phases``
     - 1,057
     - 3,873
     - 10729, 15811; 38377, 55747
     - 6.8 s
   * - ``reset_datapath_requests``
     - 1,431
     - 5,303
     - 10729, 15810, 20891, 25972; 38377, 55746, 73115, 90484
     - 11.0 s

At the usual SPI phase the second write of ``reset_datapath_phases`` would
restart the grid at edge 15810 (55746 at ``SAMPLES = 64``), and the first
one at the same edge as it does. Each check was seen to fail on a bad input
at ``SAMPLES = 16``, the RTL faults in a copy of the design:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``reset_datapath`` on the register file before the bridge waited for
       the tables
     - both entries read 0, ``CHANGE_STATUS`` reads 0x30 and the 6 packets
       of their slots are idle (9 failures)
   * - ``reset_datapath`` with the detector toggle held by ``dp_rst``
     - both clock pins still at 405.375 us, 0.78 us after the arrival
       (2 failures), while every packet matches
   * - ``reset_datapath`` with code 13 one edge late
     - restart at edge 10729 against 10730 (1 failure)
   * - ``reset_datapath_phases`` with the second restart at the edge of the
       usual phase
     - restart at edge 15811 against 15810 (1 failure)
   * - ``reset_datapath_requests`` with the stretchers cleared by the control
       soft reset
     - restarts at edges 10629 and 15786, 100 and 24 edges early
       (696 failures)
   * - ``reset_datapath_requests`` with the stretchers counting down during
       the hold
     - link 0 sends block 0 of the third grid, no clock sequence runs in the
       fourth and ``STATUS`` reads both links up (389 failures)
   * - ``reset_out_both`` with the clock sequence asked for on the quiet level
     - block 11 lost on both links at both seeds (257 failures each)

Register bridge unit testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/dbfn_regs`` drives the SPI slave and the register file with a
model of the table owner. It holds the datapath in reset with the shadow not
ready, writes seven table words in one burst, releases the datapath and only
then reports the shadow ready. The five writes that the bridge and its queue
hold must reach the tables in order after that and the sixth and seventh must
be missing, and any
table, command or injection strobe before the shadow has first been ready
after a reset fails the run. A shadow that is not ready later on (a copy
after a switch) must leave the bridge open. With the wait taken out the run
fails with 5 strobes before the tables are cleared, and the register file
before this change fails with 22 errors. The burst keeps the first write in
the bridge for about 36.6 us, inside the control end's watchdog of 40.96 us.
Written as seven single writes, with the reads and control writes of the
burst case between them, the same hold keeps the first write waiting 48.35 us,
which no datapath reset of the device can make. The testbench runs this form
as a case of its own. The control end's watchdog gives the first write up
2,047 ``ctl_clk`` cycles after its request, as measured from the testbench,
and sets ``UPSET_STATUS`` bit 2 and ``IRQ_STATUS`` bit 9. After the datapath
is back, ``UPSET_STATUS`` reads 0x4 and ``BRIDGE_STATUS`` 0x1205_0003 (the
sixth write refused first, then the refused read of 0x1207). The read backs of
0x1200 to 0x1206 show 0x1200 lost, 0x1201 to 0x1204 made in order once the
shadow is ready, and 0x1205 and 0x1206 not made. The specification does not
say what becomes of writes queued behind a transfer that the watchdog gives
up, so for 0x1200 to 0x1204 the case checks only that each is made at most
once, in order and as its read back shows.

The read time-out is checked at its edge. The testbench forces the control
domain's copy of the bridge acknowledge low from the cycle of ``spi_read``, so
that the answer of a ``COUNT_PERIOD`` read reaches the control domain exactly
15, 16 or 17 cycles later, and it checks that cycle before it checks the
outcome. Answers in cycles 15 and 16 must be shifted out as the first word,
and one in cycle 17 must give ``0xFFFF_FFFF`` and ``BRIDGE_STATUS`` bit 1,
with the next read getting its own data. ``BROKEN=1`` expects the time-out a
cycle late and ``BROKEN=2`` holds each answer a cycle longer, and both runs
fail.


Router counters
---------------

The model keeps the router counters in ``model/counters.py``. It sums every
data packet that the fetch reads into its entry, places the periods by read
round with the switches, the ``COUNT_BLOCKS`` copy and the datapath resets of
the case, and closes each one in cycle ``C(b)``. What a read of the record or
of an entry returns then follows from the cycle in which the counters take
it. That cycle is not known exactly at the pins, so we bound it: after the
control domain takes the fetch (``spi_read_take_ns``) and before its time-out,
320 ns later, plus the two cycles that an update can hold an entry read. A
word whose bound holds a close could read either period. An unplaced read is
moved on by an edge until no word meets a close, and a placed one is refused,
so every counter word is compared on all 32 bits.

A ``COUNT_BLOCKS`` write reaches the datapath copy somewhere in the write's
usual arrival window (``REG_LATENCY_MAX``), and the model refuses a case in
which a period would begin inside that window. A datapath reset discards by
the counters' own copy of ``dp_rst``, which is high no later than
``DP_RESET_COUNTERS_NS`` (100 ns) after the ``SOFT_RESET`` write's arrival,
and the model refuses a reset whose window holds the start of a round or a
close.

Config steps for the counters:

* ``{"write": "COUNT_BLOCKS", "value": n}`` and ``{"read": "COUNT_BLOCKS"}``,
  which reads the control register and so the written value at once.
* ``{"read": "COUNT_PERIOD"}`` or any other counter register or entry, and
  ``{"burst_read": "0x3000", "count": n}``, each word as the counters give it.
* ``{"read": "IRQ_STATUS", "mask": 128}``, bit 7 alone, set from cycle
  ``C(b) + E`` rounded up to a ``ctl_clk`` edge and cleared by a write of 1
  to bit 7.
* ``{"read": "IRQ_STATUS", "mask": 256}`` (or 384 with bit 7), bit 8, set
  from ``t + E`` rounded up to a ``ctl_clk`` edge for a failing check seen in
  cycle ``t``, and cleared by a write of 1 to bit 8. A failure in the
  clearing write's own 40 ns margin is refused, and only a set or clear that
  changes the bit must keep clear of a read, because failing checks come in
  runs.
* ``{"square_flip": {"word": w, "bits": [i, ...]}}`` flips bits 0 to 22 of
  square table word ``w`` half a cycle before the edge of a grid cycle, 64
  cycles before the first round that starts after the steps so far (or
  before round ``"round": b``, or before grid cycle ``"cycle": c``). The
  testbench flips the word in the three RAM models at that time (event code
  18), and the model reads every later packet's squares from the flipped
  table. A sample read in cycle ``x`` whose ``|I|`` addresses a word with an
  even number of ones in bits 22 to 0 fails its check, seen in cycle
  ``x + P``, unless the counters' copy of ``dp_rst`` is high then. The mark
  goes into the first record closed at or after that cycle, or waits over a
  datapath reset for the next. The model refuses a flip that lands inside
  the reads of a data packet (from its first sample read to its update
  write), one that no data packet reads through ``|I|`` with a failing
  check, and, with ``"through": "q"``, one that a data packet reads through
  ``|I|`` or that none reads through ``|Q|``. A record whose mark could come
  from rounds past the end of the case is refused as well.
* ``{"count_read": {}}``, one closed period read as the interface's read
  protocol gives it: the record burst, the entry bursts, ``COUNT_PERIOD``
  again and ``BRIDGE_STATUS``. When a word was refused, the reader clears
  ``BRIDGE_STATUS`` bit 1 and reads the set again. When the period number
  moved, it clears ``IRQ_STATUS`` bit 7, waits for the next close, polls
  ``IRQ_STATUS`` until bit 7 is set, clears it and reads the set again. The
  model knows each outcome in advance, so the testbench simply runs the
  transactions that the protocol leads to, and every word of every attempt
  is checked. ``{"count_read": {"wait": true}}`` first waits for the next
  close in the same way, and ``{"count_read": {"before_close_ns": t}}``
  starts the set ``t`` ns before the next close, so that the close falls
  inside it.

Where ``IRQ_ENABLE`` holds bit 7 alone, the model also checks ``irq_n`` at
every set and clear of bit 7 (event code 17). The pin follows ``IRQ_STATUS``
one ``ctl_clk`` cycle later, so each change is checked 10 ns before and 10 ns
after that edge. The testbench pulls ``irq_n`` up, as the board does, and
logs every edge of it with its grid cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
   * - ``counters_full``
     - every slot of both links in use at the shortest period of 6 blocks,
       five whole periods read after ``IRQ_STATUS`` bit 7, tones at known
       power in known slices, and after ``GAIN`` 1023 every sample of the
       tone slices clipped, some at full scale (I = Q = -2048)
   * - ``counters_switch``
     - a PPS-timed switch one block after a period closes, with the read of
       that period running across it; the read passes its check, every packet
       matches, and the next record gives one discarded block and bit 16
   * - ``counters_swap``
     - a read whose entry burst meets a close 10 us in, so ``COUNT_PERIOD``
       moves under it, and the reread after the next close
   * - ``counters_length``
     - ``COUNT_BLOCKS`` lowered from 8 to 6 and raised to 11 in the middle of
       a period, with lengths 8, 8, 6, 6 and 11 in the records, and a write
       of 0 ignored
   * - ``counters_reset``
     - a datapath reset near the end of a period, a read whose first words
       are refused, the reread of the kept period, and the first record of
       the new grid with the discarded blocks and bit 17
   * - ``counters_events``
     - a read before the first close (all zero), a slot lost to a double error
       in its read-schedule word (no counts from its lost packets, zero in the
       first round of a period), and an output-link reset whose muted packets
       are counted
   * - ``counters_parity``
     - a clean period, bit 20 of the word of 345 flipped where only ``|Q|``
       reads it (the tone entry's power changes, no mark, bit 8 clear), then
       bit 20 of the word of 832 flipped where ``|I|`` reads it: the period
       before is clean, the first period that reads the word and the next
       carry ``COUNT_DISCARD`` bit 18, ``IRQ_STATUS`` bit 8 is set, cleared by
       a write of 1 and set again, and ``irq_n`` follows bit 8 with
       ``IRQ_ENABLE`` 256
   * - ``counters_back_to_back``
     - six next-block changes in a row, each committed and armed as soon as
       the shadow is ready, so that no period closes while they run, with
       bit 20 of the word of 832 flipped in the middle of them; only the
       tone slice reads that word, and the last change drops it. The first
       record afterwards gives the discarded blocks, bit 16 and bit 18,
       ``IRQ_STATUS`` bit 8 is set, and the record after it is clean

The design constants were measured on the RTL. The router unit testbench's
counter check finds ``D`` = 11 on every update write, and ``COUNT_PERIOD``
steps in ``C(b)`` itself. On the first counter RTL bit 7 of ``IRQ_STATUS``
was set in ``C(b) + 7``. The register file now registers the close on
arrival, so bit 7 sets at the first ``ctl_clk`` edge at or after
``C(b) + 8``, and the model takes ``E`` as 8. ``irq_n`` falls one
``ctl_clk`` cycle later, and it is checked at every close of the six cases at
both sizes. Before the counters were built, every packet of the six cases
matched and every counter word, bit 7 read and ``irq_n`` check that expects a
close failed, and with ``E`` one cycle off the ``irq_n`` checks fail at every
close.

The first counter RTL read bit 17 of ``COUNT_DISCARD`` set in the first
record after the board reset, where the specification clears the record and
the waiting discards, because the board reset holds ``dp_rst`` past the reset
of every domain. Only a datapath reset that begins after the reset of every
domain now sets the flag (design review row RC-15), and every case passes
(``make tb`` and ``make full-tb`` at commit 0234bfc):

.. list-table::
   :header-rows: 1

   * - Case
     - ``SAMPLES = 16``
     - ``SAMPLES = 64``
     - Failing words
   * - ``counters_full``
     - 3,266 passed
     - 12,610 passed
     -
   * - ``counters_switch``
     - 3,961 passed
     - 15,673 passed
     -
   * - ``counters_swap``
     - 2,794 passed
     - 10,794 passed
     -
   * - ``counters_length``
     - 4,741 passed
     - 16,453 passed
     -
   * - ``counters_reset``
     - 5,283 passed
     - 19,041 passed
     -
   * - ``counters_events``
     - 3,472 passed
     - 11,952 passed
     -

The case ``counters_parity`` was first run on the counters of release 3.0,
before their parity logic (commit 7c077b4, ``-k counters_parity`` at both
sizes). It failed in 8 checks at each size: the word of 832 did not hold its
parity bit before its flip, no record was marked and ``IRQ_STATUS`` bit 8
never set. Every power entry matched, including those that read the flipped
word of 345 through ``|Q|``. On the parity RTL (commit 9f10229) the other
six counter cases pass at ``SAMPLES = 16`` as before (``-k counters``), and
``counters_parity`` passes 3,898 checks and fails 5 at 16 and passes 15,162
and fails 5 at 64, because the checks follow ``|Q|`` reads (README known
issue 18). The other counter cases were not run at 64 on that RTL.

In ``counters_back_to_back`` the changes swap the tone slice (beam 5, subband
18) and a noise slice (beam 9, subband 47) between the links, and the sixth
keeps the noise slice alone. A change cannot follow the one before sooner,
because its commit waits for the copy into the shadow after the read-side
switch and the model allows 2,000 cycles for the commit's answer. So the
read side switches every three blocks at ``SAMPLES = 16``, where a block is
4,096 cycles, and every two at 64. With ``COUNT_BLOCKS`` 6 every switch
discards the period that the one before began. The flip lands during the
third discarded period, and its failing checks all come from tone packets
of rounds before the last switch (14 checks at 16, 35 at 64), so the mark
can only reach the first record through the discards. By the Discards
section of the specification that record gives the last switch round as its
first block, the rounds since the last close as discarded blocks, and bits
16 and 18. Both sizes pass (``python3 -m pytest -s -k "test_short and
counters_back_to_back" tests/test_top.py`` and the same with ``-m full`` and
``test_full``, at commit 05cb5ed):

.. list-table::
   :header-rows: 1

   * - ``SAMPLES``
     - Last close before
     - Read-side switches
     - First record after
     - Record after that
     - Checks
   * - 16
     - period 2, rounds 8 to 13
     - rounds 16, 19, 22, 25, 28, 31
     - period 3, ``COUNT_FIRST`` 31, ``COUNT_RECORD`` 0x00610006,
       ``COUNT_DISCARD`` 0x00050011 (rounds 14 to 30)
     - period 4, ``COUNT_FIRST`` 37, ``COUNT_DISCARD`` 0
     - 3,642 passed, 20 s
   * - 64
     - period 2, rounds 7 to 12
     - rounds 14, 16, 18, 20, 22, 24
     - period 3, ``COUNT_FIRST`` 24, ``COUNT_RECORD`` 0x00610006,
       ``COUNT_DISCARD`` 0x0005000B (rounds 13 to 23)
     - period 4, ``COUNT_FIRST`` 30, ``COUNT_DISCARD`` 0
     - 12,602 passed, 62 s

Two wrong expectations were seen to fail at ``SAMPLES = 16``. With the first
record's ``COUNT_DISCARD`` changed in ``events.txt`` to 0x00010011, as if the
mark had been lost with the discarded periods, or to 0x00050010, one
discarded block short, the run fails that word alone (3,641 passed, 1
failed).

Timestamps after a board reset
------------------------------

A case whose ``pps`` gives ``first_second`` names the payload computer's
second of its first pulse, and the testbench then checks every timestamp
against the pulses it drives. Pulse ``n`` is second ``first_second + n``,
and the right tick count of a grid cycle counts from the cycle in which the
timebase sees the pulse, three cycles after the first ``dp_clk`` edge that
samples it high (the specification, Timebase and PPS). For each link the
testbench prints the time from the release of ``reset_n`` to the first bit at
the pins of the first packet whose seconds and ticks are both right, beside
the recovery figures of the board-reset cases, and it fails on any later
packet whose timestamp is wrong. ``tests/test_top.py`` fails when a link
lacks the figure or the count of packets checked after it, and when the
figure lies outside 2 to 3 of the case's seconds, which is the
specification's figure for a real second. ``test_timestamp_check_fails_without_figure``
shows it failing on three broken logs.

The case ``pps_board_reset`` shortens the second to ten blocks, because a
real second is over 6,000 blocks even at ``SAMPLES = 64`` and the lock needs
two pulses a second apart. Its first pulse comes 300 reference edges after
the grid origin and is second 1000. The payload computer follows the reload
order of the specification (Configuration upsets). It reads ``STATUS`` bit 3
clear at block 9, before the lock on the second pulse, and set at block 11,
and only then writes ``SECONDS`` with 1002, the value of the next second. The
model knows bit 3 from its timebase where a read's mask names it, and refuses
a read within 16 cycles of a change of the lock.

.. list-table::
   :header-rows: 1

   * - ``SAMPLES``
     - Second
     - Header seconds by block
     - First right timestamp, both links
     - Checks
   * - 16
     - 409.6 us
     - 0 in blocks 0 to 9, 1 in block 10 (the free-running wrap), 2 in
       blocks 11 to 20 (the lock adds one), 1002 from block 21
     - 931.71 us after the release, block 21 slot 0, 2.27 seconds
     - 1,546 passed, 10 s
   * - 64
     - 1,638.4 us
     - the same
     - 3,635.07 us after the release, block 21 slot 0, 2.22 seconds
     - 6,154 passed, 34 s

Both come from ``python3 -m pytest -s -k "test_short and pps_board_reset"
tests/test_top.py`` and the same with ``-m full`` and ``test_full``, at
commit 05cb5ed. What is over two seconds is the 20.56 us to the grid origin,
the 12 us to the first pulse, the rest of block 20 after the third pulse and
the pin latency of block 21. At a real second these are under 0.4 ms, so the
specification's 2 to 3 s stands. The tick counts of the right packets follow
the third pulse (block 21 reads 2,892 ticks at 16 samples and 15,180 at 64).

Two wrong payload computers were seen to fail at ``SAMPLES = 16``. One writes
1001 instead of 1002. The other writes ``SECONDS`` before the lock, right after
the first ``STATUS`` read. Its value is taken at the free-running wrap of
block 10, the lock adds one, and block 21 reads 1004 against 1002, the
one-second error that the specification warns of. Neither run has a right
timestamp, and the test fails on the missing figure of link 0.

Table maintenance
-----------------

The unit testbenches of the weight lane and the router check the scrubbers
against the grids of the specification, cycle by cycle where the grid fixes
the cycle, and the requests that meet in the tables.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Check
   * - ``dbfn_weight``
     - every error event in the exact cycle that its visit gives, once, and
       no tick while the previous visit is still due
   * - ``dbfn_weight``
     - an injection in the row of its visit is counted by it, one a row later
       by the visit a pass on
   * - ``dbfn_weight``
     - a shadow write in the cycle of the write-back of the same entry: both
       land, and the write-back is seen to wait a cycle
   * - ``dbfn_weight``
     - a write-back that meets the datapath read of its address is seen to
       wait, and the shadow copy ends within 1,024 cycles
   * - ``dbfn_weight``, ``dbfn_router``
     - a table read is answered within 5 cycles of its request, inside the 7
       that the register bridge waits
   * - ``dbfn_router``
     - every error event inside the window of its visit and exactly once, a
       double error in the write map and in the read schedule across several
       passes included
   * - ``dbfn_router``
     - a shadow write meeting the read-schedule write-back of the same entry,
       an injection held back by a visit and a visit held back by an
       injection, and a write-map injection deferred by a visit, each seen to
       happen
   * - ``dbfn_router``
     - write-map visits exactly 65 cycles apart, and no missed read-schedule
       visit
   * - ``dbfn_router``
     - a commit in the cycle the switch marker enters the router is refused
       with code 4
   * - ``dbfn_timebase``
     - a commit and a disarm in the cycle the block marker is issued, the
       first refused with code 4 and the second with code 6
   * - ``dbfn_router`` (``shadow16``)
     - a double error in the schedule word of link 1 slot 1, injected 8
       cycles before the fetch of the switch block, lands in the new active
       region and is copied into the shadow: the slot is lost with its stored
       subband in blocks 3 to 5 and counted once, the shadow entry reads its
       stored bits, a commit of the shadow as it stands is refused with code
       1, and a commit after the entry is written anew brings the slot back
       at block 6
   * - ``dbfn_timebase``
     - arms for the second that a step brings: on flywheel steps, one
       reaching the timebase two ticks before the new second's tick 0 is
       armed, and ones in the last tick of the old second and in tick 0 are
       refused with code 5; on steps that a first lock puts at a block start,
       one three ticks before switches at that block and one two ticks before
       at the next block, each outcome asserted by the vector generator

In the router's unit testbench the injection request lands in the new active
region when it comes 1 to 32 cycles before the fetch, and the case fails with
the request 36 cycles before it (40 failed checks, the slot is not lost and
the shadow reads the scheduled entry) or at the fetch itself (33 failed
checks), as it does with the refused commit expected to pass. With the
timebase's compare of a held arm taken from the seconds count before the step
(a planted fault, its in-RTL checks compiled out), the vectors fail from the
arm in the last tick of the old second on (58,208 mismatches), which no
earlier vector showed. The passing runs are from ``make unit`` at commit
efbe927, and the failing variants were made by hand from the same commit.

Pair leads and training
-----------------------

The ADC boards of the testbench place the bits of every pair earlier than the
clock-centred position by the pair's lead, and leave the clock edges where they
are. A lead of 1,600 ps is the board's nominal one, which tap 64 of the input
delay cancels, so every pair at 1,600 ps on tap 64 sees the same timing as a
board without skew. A case's board delay places the clock-centred position,
as the specification measures it, so on a nominal board the data leave the
pins 1.6 ns before the time the board delay gives. On top of the lead, the
data of every pair of link ``l`` drifts against the link's clock by a
triangle of amplitude ``data_drift_ps<l>`` and a period of 131,072 samples
(5.24 ms). It rises first on link 0 and falls
first on link 1, so at sample 32,768 link 0's data leads by its amplitude more
and link 1's by its amplitude less. At 500 ps that is under 25 ps in 1,024
samples. The board drift of clock and data together stays as it was. In deskew
mode every data pair of the link sends 0xFF00 in each sample, as the frame pair
always does. A bit or clock edge that would not come after the previous one on
its pin is dropped.

.. list-table::
   :header-rows: 1

   * - Case key
     - Meaning
     - Default
   * - ``skew_ps``
     - leads in ps, ``[[9 of link 0], [9 of link 1]]``, pair 8 being the
       frame pair
     - 1,600 for every pair
   * - ``data_drift_ps``
     - amplitude of each link's data drift in ps
     - ``[0, 0]``
   * - ``deskew_auto``
     - train both links after every board reset
     - ``true``

Both links are held after a board reset until they are trained. So the model
trains them at the start of every epoch: it puts both ADCs in deskew mode and
writes ``DESKEW_CONTROL`` with both hold bits and both train bits, runs the
case's own steps up to the first one that has a time of its own or looks at
the links, then reads ``DESKEW_STATUS`` of each link, returns both ADCs to data
and clears the hold bits. A config step ``{"deskew": {"link": l, "train":
true}}`` trains one link, or a list of links, in mid-traffic the same way, with
a hold write first. The link leaves at the first block boundary after the hold
reaches the datapath, and its ADC enters deskew mode only after the last sample
that the link still carries. A trained link joins at the first block boundary
after the hold release reaches the datapath, and a failed link stays out and
flagged until a later training passes. The model moves a hold or release write
that could meet a block boundary, as it does for block markers. Training ends
about 290 us after a board reset, so at ``SAMPLES`` = 16 the links join at
block 7 or 8, and a board reset that comes earlier leaves every packet of its
epoch flagged.

A pair fails its training when its lead at the time of the training, drift
included, is outside 400 to 2,775 ps. The measured centre can be one tap off,
so the model predicts a pass from 425 to 2,750 ps and a failure below 350 or
above 2,825 ps, and refuses a case with a lead in between or with the frame
pair outside the range. It also refuses a case in which a pair of a joined
link comes further than 1,000 ps from the position that its tap cancels,
whether or not tracking has moved the tap with the frame pair.

A read of ``DESKEW_TAP[l][p]`` expects the pair's trained tap on a held link.
On a joined link tracking moves every tap with the frame pair, so the read
expects any tap from the trained one moved by the frame pair's whole lead
change since the training to one lagging it by up to 11 taps (the tracking
guard and one), but never beyond the trained tap. Either way the read allows 2
taps more each side. With no lead change and no drift that is the pair's lead
over 25 ps. A read of the frame pair's tap, in ``DESKEW_TAP[l][8]`` or in
``DESKEW_STATUS`` bits 30 to 24, is predicted the same way. On a link that
tracks, a probe moves the frame pair up to half its eye away for about 3.8 us
in every 44.8 us, and the model does not place the probes. The design shows
the tracked centre in that field while a probe has the pair away, so the read
does not depend on the probes. Before it did, a first version of
``deskew_board_reset`` read taps 79 and 78 there at ``SAMPLES = 64`` against
84.

Case ``deskew_probe_read`` reads the field of both tracking links, 40 times a
link over three probe periods, so that some reads meet a probe. With
``+probe_trace=N`` the testbench follows the word of every single read of the
field from its register in the ADC clock domain through the tap mirror to the
read, lists each read with whether a probe had the pair away from its centre
when the word was formed, and fails unless at least ``N`` reads of each link
did. ``tests/test_top.py`` runs the case with ``N`` = 1 and checks the two
counts in the log. Reads inside SPI bursts are not counted.
``DESKEW_STATUS[l]`` is read for its state and failing pairs, and for its frame
tap as well when the step has ``"frame_tap": true``. The SPI check compares
under a mask, so the model accepts the aligned block of taps that holds the
window and refuses a read whose block would be more than twice as wide as the
smallest one that could hold it. For example, a pair at 2,450 ps trained with
76 ps of drift and read with 158 ps expects taps 100.3 to 104.3, and the read
accepts taps 96 to 111.

The model predicts the offset field only where it knows it exactly, which is
0 before the first training after a board reset and a value written over SPI.
After a training a case checks it with its own ``expect`` and ``mask``. Case
``deskew_offset_range`` puts the frame pair of link 0 at 2,700 ps and pair 0
at 475 ps, an offset of -89 taps, and accepts bits 23 to 16 of
``DESKEW_TAP[0][0]`` from 0xA0 to 0xAF (-96 to -81). A 7-bit field would wrap
to +39 (0x27) there. The run reads 0x00A76413 (offset -89,
width 100, tap 19), and the same case expecting 0x20 in the top nibble fails.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``DESKEW_READY_AFTER_RESET_NS``
     - 154,000 to 159,000
     - ``reset_n`` or LOCK rising to the start of a training requested since
       the board reset, 156.38 to 156.40 us measured
   * - ``DESKEW_READY_AFTER_LEAVE_NS``
     - 72,000 to 74,000
     - block boundary at which a joined link leaves to the start of its
       training, 72.84 to 72.88 us measured (the link restarts and trains its
       frame pair first)
   * - ``DESKEW_TRAIN_NS``
     - 135,500 to 139,500
     - training start to ``DESKEW_STATUS`` showing its result, 136.06 to
       137.18 us measured on both links, passed and failed; the taps travel
       back to their centres at the end, which takes up to 2.5 us more
   * - ``DESKEW_HOLD_CYCLES``
     - 64
     - a hold or release write must reach the datapath this many cycles clear
       of a block boundary (20 ns from the control register to the datapath
       measured)

Offsets written over SPI, held requests and cut trainings
---------------------------------------------------------

A config step ``{"write": "DESKEW_TAP[l][p]", "value": v}`` writes bits 23 to
16 as the offset of data pair ``p``. The model keeps it, and on a trained or
joined link it moves the pair from its tap to the frame tap plus the offset,
limited to 0 to 127. Until ``DESKEW_STEP_NS`` a tap plus
``DESKEW_TAP_SETTLE_NS`` after the write's arrival it takes both ends as
possible, for the eye check and for a tap read alike, and it refuses a read of
the pair's offset in that time. A write to ``p`` = 8, or to the address of a
pair 9 to 15, changes nothing in the model, so the packets show whether the
design ignores it.

A ``DESKEW_CONTROL`` write among the config steps must keep the hold bits as
they are, since holds and releases belong to the deskew step. It can set
override, and a link that failed its training and has been released then
joins at the first block boundary after the write, on the frame tap (its lead
over 25 ps) plus the offsets it keeps: 0 after a board reset, the last ones
written, or those of the last training that passed. Train bits of a link
with hold 0 are dropped and change nothing. The model refuses an offset write
while the link trains, an override join of a link whose data drifts, and
clearing override on a link that joined by it.

A deskew step with ``"wait": false`` ends after its train request and leaves
the training running. A later ``{"deskew": {"link": l, "release": true}}``
reads its result, returns the ADC to data and releases the link. In between,
``DESKEW_STATUS[l]`` reads state 1 with the failing pairs of the training
before, from ``DESKEW_REQUEST_NS`` after the request's last rising
``spi_sclk`` edge, and the result once it can have been reported. A read that
may meet either change is refused, and a second train request waits for the
result of the first. On a link whose clock is stopped the training starts
``ADC_REJOIN_AFTER_START_NS`` after the clock returns. A clock stop
(``adc_stop``) inside the data sweep of a training ends it as failed with
every data pair flagged (0x0FF), within ``DESKEW_CUT_REPORT_NS`` of the first
missing sample, and a stop in any other part of a training is refused. The
zeros of a stop on a held link lie inside those of the hold.

Every tap counter is at 64 from a board reset or a loss of PLL lock until the
link start moves the frame pair and the data pairs follow it. Before the first
training of an epoch a read of ``DESKEW_TAP`` therefore expects tap 64 and
offset 0 under the mask 0xFF007F, for the frame pair up to
``DESKEW_FRAME_TAP_STILL_NS`` after ``reset_n`` or LOCK rises and for a data
pair up to ``DESKEW_DATA_TAP_STILL_NS``, and a later read is refused.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``DESKEW_REQUEST_NS``
     - 100
     - last rising ``spi_sclk`` edge of a train request to state 1, from the
       interface's 0.1 us
   * - ``DESKEW_DATA_SWEEP_NS``
     - 72,500 to 134,000
     - training start to the first and the last moment that are surely in its
       data sweep, which ran from 72.01 to 134.83 us
   * - ``DESKEW_CUT_REPORT_NS``
     - 0 to 5,000
     - first missing sample of a clock stop in the data sweep to
       ``DESKEW_STATUS`` reading failed, 1.28 us measured (one monitor window)
   * - ``DESKEW_FRAME_TAP_STILL_NS``
     - 82,000
     - ``reset_n`` rising to the first move of the frame tap, 84.0 us measured
       after both board resets of ``deskew_board_reset``
   * - ``DESKEW_DATA_TAP_STILL_NS``
     - 150,000
     - ``reset_n`` rising to the first move of a data tap, 156.0 us measured
   * - ``DESKEW_STEP_NS``
     - 20
     - one tap step, ``DIRECTION`` in one ``adcN_clk`` cycle and ``MOVE`` in
       the next
   * - ``DESKEW_TAP_SETTLE_NS``
     - 1,500
     - the last step of an offset write to ``DESKEW_TAP`` showing the new tap
       and offset; the 52-tap writes of ``deskew_override`` showed 1.66 us
       after the control register took them, 1.04 us of it in steps

The testbench compares every DELAYF model with its counter in the deskew
controller at each falling ADC clock edge once the first board reset has
ended, and fails on the first difference of each pair. Ten microseconds after
every board reset or loss of PLL lock ends it requires all 18 DELAYFs and
counters at tap 64 and prints one line for the reset, and ``tests/test_top.py``
counts these lines for ``deskew_board_reset`` and ``pll_lock_loss``. The netlist build leaves the check out, since its
hierarchy is flattened. In a copy of the RTL whose board reset never pulls
``LOADN`` low, ``deskew_board_reset`` fails with 17 errors: the DELAYF checks
at both board resets, and two tap reads after the second training that find
link 0 pair 0 at tap 64 and link 1 pair 2 at 65 where their leads ask for 102
and 108, because each counter was centred 38 and 43 taps off its DELAYF.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
     - ``SAMPLES = 16``
     - ``SAMPLES = 64``
   * - ``deskew_override``
     - Pairs 4 and 6 of link 0 at 300 and 2,900 ps fail the training after
       the board reset, and link 0 stays out. Five offsets are written with
       override set, two of them to taps 12 and 116, and link 0 joins at the
       predicted block with every tap and offset read back. Writes to the
       frame pair and to 0x0069 change no packet and 0x0069 reads 0. Offset
       -70 stops pair 4 at tap 0 with status bit 4 and IRQ bit 6 while state
       is still 3, and bit 4 clears when -56 is written back. Pair 7's lead
       then moves 350 ps and a write follows it under traffic.
     - 1,051 checks, 512 packets a link, 9 s
     - 4,123 checks, 2,048 packets a link, 36 s
   * - ``deskew_requests``
     - Both links are trained by a request written 100 us after the grid
       origin, inside the frame training of their link start, and read
       state 1 at once. A train request with hold 0 on link 0 is dropped. Link
       1's clock stops 15 us into the data sweep of its training in
       mid-traffic: state 3, failing pairs 0x0FF, IRQ bit 6, and pairs 2 and 5
       keep their trained offsets of +20 and -24 (read within 0x10 to 0x1F
       and 0xE0 to 0xEF). A request while the clock is stopped reads
       state 1 with 0x0FF, trains after the link start that follows the
       clock's return, and link 1 joins at block 23 (14 at 64).
     - 1,620 checks, 800 packets a link, 10 s
     - 6,420 checks, 3,200 packets a link, 39 s
   * - ``deskew_board_reset``
     - All 18 tap counters read 64 before the first training of each epoch,
       the pairs train to taps 26 to 108, and a board reset in block 10 brings
       every DELAYF and counter back to 64. The second training centres every
       pair read on its lead again.
     - 1,359 checks, 648 packets a link, 13 s
     - 5,199 checks, 2,568 packets a link, 49 s
   * - ``pll_lock_loss``
     - The PLL's LOCK falls 505 edges into block 10 of two joined links and
       rises 40 edges later, with every clock running. The pins fall quiet
       between two packets, every DELAYF and counter is at 64 after the
       relock, and the grid restarts 514 edges after LOCK rises, as after
       ``reset_n``. ``STATUS`` (PLL locked, both ADC links lost),
       ``IRQ_ENABLE`` 0, ``GAIN`` 16 and six tap counters at 64 read back
       before the links train again. Both epochs match packet for packet,
       every packet at the pin time of the first.
     - 1,347 checks, 648 packets a link, 15 s
     - 5,187 checks, 2,568 packets a link, 62 s
   * - ``deskew_probe_read``
     - Frame pairs at taps 60 and 44, 40 reads of the frame tap field on
       each link, each checked against the 8-tap block of its centre (the
       testbench counts 41 with the training's result read). Three reads of
       each link meet a probe, at the same edges at both sizes:
       link 0's pair at taps 100, 99 and 87 and link 1's at 55, 34 and 22,
       each read showing its centre.
     - 1,178 checks, 544 packets a link, 9 s
     - 4,442 checks, 2,176 packets a link, 49 s

Every case passed, with no packet missing or different, in ``pytest -k`` runs of
``tests/test_top.py`` (the cases' share of ``make tb`` and ``make full-tb``) at
commit 05c0373, and ``pll_lock_loss`` and ``deskew_probe_read`` at commit
8aae394. The times are those of the simulation alone, and the model adds about
a second.

Both new cases were seen to fail on a planted fault at ``SAMPLES = 16``. In a
copy of the RTL whose reset synchronizer takes ``reset_n`` alone,
``pll_lock_loss`` fails at the first packet after the lock drops (packet 296
of each link, 7 words). In a copy that shows the frame pair's tap as it is
during a probe, ``deskew_probe_read`` fails exactly on its six reads inside a
probe, which read taps 100, 99, 87, 55, 34 and 22 against the accepted blocks
56 to 63 and 40 to 47. With ``+probe_trace=4`` the unchanged case fails on
both links with three reads inside a probe each.

Deskew at unit level
--------------------

``tb/unit/dbfn_rx_link`` drives each pair with its own lead, a common drift,
optional edge jitter and steps, and checks the samples at the grid, the trained
taps against lead/25, and every tap counter against its DELAYF at every ADC
clock cycle. Its ``delay_ps`` runs from the sampling edge to the clock-centred
position at the pins with the ADC's 7 ns included, so the delays its cases
quote are the specification's board delay plus 7 ns. The figures the model needs are these.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - link-start frame training
     - 1,800 samples (72.00 us) from the release of the ADC logic reset
   * - link start to ready to join
     - about 1,900 samples (76 us): sequence, frame training and the aligner's
       8-sample confirm; the link joins at the next block boundary
   * - glitch inside the frame training
     - one more frame training, 1,800 samples
   * - hold, train or release write to its effect
     - within 0.1 us of the last SPI bit (two ``ctl_clk`` and two
       ``dp_clk`` synchronizer stages); a leave or join then waits for the
       next block boundary
   * - probe period
     - ``PROBE_SAMPLES`` samples, 1,024 in the product

A few cases cut a pattern training short, time a soft reset to the cycle or
join a failed link by override.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - clock stop in the data sweep
     - The clock stops for 200 samples at data tap 40, with the clock monitor
       and the reset controller's ADC requests wired as in the top level. The
       training ends in state 3 with failing pairs 0x0FF and an interrupt, the
       released link stays out for 1,000 samples with every offset still 0, and
       a second training passes and joins.
   * - link soft reset in the data sweep
     - the same with a 16-cycle leave request at data tap 40
   * - link soft reset 7 and 5 cycles before a block
     - The request level rises 4 cycles after the arrival, as from the reset
       controller, and the read of block 10's first sample is confirmed in
       the link. At 7 cycles block 10 is the first zeroed one, at 5 block 11.
   * - dropout at tap 60, frame centre 100
     - every lead at 2,500 ps, the link retrains once and joins with the frame
       tap within 2 of 100
   * - pair 2 below the range, then override
     - Pair 2 at 300 ps fails the training. Its offset of -52 is written,
       override is set and the link joins with every sample matching. Offset
       -70 then puts pair 2 at tap 0, still inside its eye, with status bit 4
       and exactly one interrupt, and writing -52 back clears the bit. Before
       the deskew interrupt rose with each alarm on its own, the case saw no
       interrupt, because the failed state already held the alarm high.

The clock-stop case brings the clock monitor in only after it first reports a
steady clock, so the first link start keeps the 1,900-sample timing of the
other cases. The ADC samples run to 16,384 for the two cut cases, which join
about 11,500 samples in.

The fill check's two-read rule has cases of its own. A step of the FIFO and
its whole crossing lands in the middle of a cycle before the read of grid
sample 2,750, so that read is the first to find a fill of 2. Made in the
link's own arrival phase (phase 0 at a testbench delay of 15 ns, phase 1 at
30 ns, which are board delays of 8 and 23 ns), or in the read
cycle at phase 0, the step gives zeros from sample 2,752, two reads later,
with one ``fill_mismatch`` pulse, and the link rejoins at 4,608 with the lag
of every reset. In the read cycle at phase 1 the step looks like an arrival
at phase 2, the alarm is up at the read of 2,751 and clears the first
failure, and the zeros start at 2,754. Made in the cycle right after the read
of 2,749, the step looks like an arrival at phase 3. At phase 0 the zeros
still start at 2,752. At phase 1 the alarm stays up through the read of
2,750, so the first failing read with the alarm clear is that of 2,751 and
the zeros start at 2,753. Both restart the link once. A flip of the first synchronizer stage
in the cycle before the read of 2,750, or of the second stage in that read
cycle, shows a fill of 2 to that read alone, and at both arrival phases
nothing restarts. The script also builds three copies of the receive core
with a fault planted. With the two-read rule cut to one read the steps drop
the link a read early (the step in phase 0 at 2,751 whether it is made before
or right after a read, the step after a read in phase 1 at 2,752) and the
flip restarts it. With the check off the step never restarts the link, and
with the check reading through the alarm the step after a read in phase 1
drops the link at 2,752. Each of these six runs must fail.

The script runs 49 cases and seven runs with a planted fault. Three of the cases are kept as
expected failures, each of which must fail with exactly its one error, and the
script fails when one of them passes or fails otherwise:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Reason
   * - delay 0 ps
     - lag 2, 3 expected
     - At a board delay of -7 ns the arrival is at phase 2 and the alarm is
       raised. The lag rule gives 2, and the case keeps the 3 it read before
       deskew.
   * - delay 35 ns
     - lag 3, 4 expected
     - At 28 ns the arrival is at phase 2 and the alarm is raised. The lag
       rule gives 3, and the case keeps the 4 of before deskew.
   * - cut eyes, W = 70
     - pair 5 measures 76 taps, 70 +- 4 expected
     - the eye finder checks 8 samples a tap, so a tap inside a jittered edge
       often sees no bad sample and counts as open

``tb/unit/dbfn_delayf`` steps one DELAYF model with the controller's
discipline (DIRECTION in one cycle, MOVE and the tap counter in the next, MOVE
high for one cycle) from 64 up to 127, down to 0 and back to 64, with
reversals on the way and twelve single steps that each reverse the last. After
every step the counter must equal the model's step count, after every leg the
delay from pin to output must be the counter times 25 ps, and no DIRECTION
change may come within 1 ns of MOVE. The same source runs under Icarus 13 and
Verilator (328 steps each). With ``+fault=1`` DIRECTION is set in the MOVE
cycle, and both simulators then step the wrong way at the first reversal, so
the script requires that run to fail in both.

Isolation at the pins
---------------------

The isolation cases judge their figures from the packets received at the pins.
Every block in which a data packet of either link carries a zero flag is left
out, which covers the blocks before and just after the links join after their
training. The first block left after that is a warm-up block, and at least 16
blocks must follow it. So ``isolation_subband`` runs 20 blocks after its
schedule change, and ``isolation_beam``, whose change takes effect five blocks
before the join, runs 23.

Four-state run
--------------

The Verilator testbench starts every register at a random value, so a
register that misses its reset can still look defined. The four-state run
(``tb/fourstate/tb_fourstate.sv``) simulates the whole top level at
``SAMPLES`` 16 under Icarus 13 instead, where every register of the design
starts as ``x``, and checks that no output the board depends on is unknown
through and after every reset that the specification lists. It has its own
small top and drives the pins much like the top-level testbench. ``ref_clk``
runs from time zero and ``reset_n`` is low for the first microsecond. Both ADC
boards send a counting pattern, with every pair 1,600 ps ahead of the
clock-centred position (the board's nominal lead, which tap 64 cancels) and
the frame pair at ``0xFF00``. ``pps`` rises 5 ns after every 750th reference
edge and stays high for 1 us, and the run writes ``PPS_PERIOD`` as 3,000 ticks
and ``PPS_WINDOW`` as 100 so that one of its seconds is 30 us. Every eighth
second has no pulse, and a spurious pulse follows every eighth pulse by 12 us.
``spi_cs_n`` is high between transfers. The testbench initialises no design
register. The primitive models in ``tb/primitives`` start at their
configuration values, as the device does.

.. list-table::
   :header-rows: 1

   * - Signal
     - Must be
   * - ``link0_clk``, ``link0_data``, ``link1_clk``, ``link1_data``
     - 0 or 1
   * - ``spi_miso``
     - 0 or 1 while ``spi_cs_n`` is low, ``z`` while it is high
   * - output enable of ``spi_miso``
     - 0 or 1, and the inverse of ``spi_cs_n``
   * - interrupt (``irq_active_n`` in ``dbfn_top``)
     - 0 or 1
   * - ``irq_n`` (open drain, no pull-up in the testbench)
     - 0 while the interrupt is asserted, ``z`` otherwise
   * - ``ctl_rst``, ``dp_rst``, ``adc_rst``, the output-link reset requests,
       transmit clock up, output links up
     - 0 or 1

The check is armed at the first moment after ``reset_n`` rises at which the
control domain's reset (``ctl_rst``) is low. That is two ``ctl_clk`` edges
after ``reset_n`` is high with the PLL locked, 1.04 us into the run. From
that moment every other domain is either held in reset by a control register
or already running, and its outputs must be defined in both cases, so we give
no domain a start-up allowance. The check then stays armed to the end of the
run, so every later reset is checked while it is asserted as well as after it
ends, a loss of PLL lock with its stopped clocks included. Every signal is
checked when the check is armed and again after every change (after ``#0``,
so that a pin's continuous assignment has settled).

Stages
~~~~~~

The run goes through the stages below in order. Each one starts when the
previous one has ended, and it fails the run if it has not ended within
400 us of simulated time or if no check ran in it. A reset written over SPI
is followed at once by an SPI access. The short run leaves out the stages
marked long, so the ADC links stay held and untrained and its packets
carry zero samples, and it ends after the loss of PLL lock.

.. list-table::
   :header-rows: 1

   * - Stage
     - What the run does
     - Ends when
   * - board reset
     - releases ``reset_n``, enables all seven interrupts, sets the PPS
       timing and commits a schedule of slots 0 and 16 on each link, armed
       for the next block; in the long run it first puts both ADCs in deskew
       mode and writes ``DESKEW_CONTROL`` as 0x33 (hold and train both links)
     - a data packet on each link
   * - output link 0
     - ``SOFT_RESET`` bit 3; while the link is silent it commits a second
       schedule (slots 5 and 21 added) armed for the second after next
     - link 0 silent and up again, two packets on it
   * - control
     - ``SOFT_RESET`` bit 5, then ``IRQ_ENABLE`` must read 0 and ``GAIN`` 16;
       interrupts cleared and enabled again
     - the last access
   * - SPI
     - a ``GAIN`` write cut after 55 clocks and one cut after 12, each
       followed by a read of 16
     - the last read
   * - output link 1
     - ``SOFT_RESET`` bit 4
     - link 1 silent and up again, two packets on it
   * - both output links
     - ``SOFT_RESET`` bits 3 and 4 in one write; ``STATUS`` must show PPS
       locked and ``PPS_COUNTS`` spurious and missing edges
     - both links silent, the transmit clock stopped and up again, two
       packets on each link
   * - deskew training and join (long)
     - both links must read trained in ``DESKEW_STATUS``; the ADCs return to
       data and the hold bits are cleared
     - both ADC links joined, a data packet on each link
   * - ADC link 0, then ADC link 1 (long, one stage each)
     - ``SOFT_RESET`` bit 1, or bit 2
     - the link out and joined again, a data packet on each link
   * - stopped ADC clock (long)
     - ``adc1_dclk`` and every pair of link 1 held low for 125 samples
       (5 us)
     - the clock monitor reports the clock lost and steady again, link 1
       out and joined again, a data packet on each link
   * - datapath
     - the PPS-timed schedule must be active first; ``SOFT_RESET`` bit 0,
       ``dp_rst`` must be asserted 200 ns after the transfer; the schedule of
       slots 0 and 16 is committed again once the grid runs
     - a data packet on each link (with both ADC links joined again in the
       long run)
   * - loss of PLL lock
     - ``ref_clk`` held low for 10 cycles; the PLL model drops its lock at
       the next edge and locks again 17 edges later, and the run starts up
       as after the board reset, in the long run with the training request
     - two packets on each link (a data packet on each in the long run)
   * - deskew training and join after the loss of lock (long)
     - as the first training, since the loss of lock has reset the taps and
       the ADC link domains
     - both ADC links joined, a data packet on each link
   * - PLL lock dropped, clocks running (long)
     - LOCK of the PLL model forced low for 1.6 us in data traffic with both
       ADC links joined, while every PLL clock runs on, then the start-up with
       the training request
     - a data packet on each link
   * - deskew training and join after the lock drop (long)
     - as the first training
     - both ADC links joined, a data packet on each link
   * - board reset in data traffic (long)
     - ``reset_n`` low for 1 us and the same start-up
     - two packets on each link

Runs
~~~~

With ``+plant`` the same build forces each watched output unknown for 20 ns
in turn once both output links are up, and then stops. It forces the clock
gearbox and one data gearbox of each link, the interrupt flop in
``dbfn_regs``, ``spi_cs_n`` (which gives the output enable of ``spi_miso`` an
unknown) and the SPI shift register during a read. ``make fourstate`` runs it
first and fails unless that run fails and names all seven signals. We saw the
target fail both ways once, with the interrupt left out of the plants
("planted unknown on interrupt not reported") and with no plant at all ("the
planted run did not fail").

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Simulated
     - Checks
     - Packets a link (data)
     - Result
   * - planted unknowns
     - first step of ``make fourstate`` and ``make fourstate-long``
     - 8.3 us
     - 2,707
     - 0
     - fails with 39 unknown values, all seven signals reported
   * - short
     - ``make fourstate`` (part of ``make test``)
     - 557.4 us
     - 221,805
     - 201 (13)
     - no unknown value
   * - long
     - ``make fourstate-long`` (part of ``make full``)
     - 1,685.0 us
     - 671,547
     - 970 (82)
     - no unknown value

The figures come from ``make fourstate`` and ``make fourstate-long`` at commit
07a46e9, where the long run gained the training after the loss of lock and the
lock drop with the clocks running. The short run gives the same figures as at
commit 492393d. Both took longer at 07a46e9 on a busier machine, 7 min 5 s and
20 min 34 s, against 4 min 9 s and 8 min 41 s at 492393d, of which the planted
run is about 2 s. Icarus uses one core. The earlier run, with the board reset
and two soft resets only, took 1 min 40 s here, so CI gains about two and a
half minutes. The long run would add at least ten minutes more.
A check is one look at a group of watched signals (the link pins, the SPI and
interrupt signals, or the resets) after one of them has changed. The checks of
each stage, from the same runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Short run: from (us)
     - Short run: checks
     - Long run: from (us)
     - Long run: checks
   * - board reset
     - 0
     - 44,868
     - 0
     - 44,870
   * - output link 0
     - 113.58
     - 33,343
     - 113.58
     - 33,343
   * - control
     - 196.78
     - 6,383
     - 196.78
     - 6,383
   * - SPI
     - 212.70
     - 4,272
     - 212.70
     - 4,272
   * - output link 1
     - 223.35
     - 22,154
     - 223.35
     - 22,154
   * - both output links
     - 278.70
     - 32,602
     - 278.70
     - 32,602
   * - deskew training and join
     -
     -
     - 360.62
     - 15,888
   * - ADC link 0
     -
     -
     - 400.30
     - 49,160
   * - ADC link 1
     -
     -
     - 523.18
     - 49,160
   * - stopped ADC clock
     -
     -
     - 646.06
     - 81,922
   * - datapath
     - 360.62
     - 49,172
     - 850.86
     - 49,170
   * - loss of PLL lock
     - 483.42
     - 29,011
     - 973.66
     - 44,888
   * - deskew training and join after the loss of lock
     -
     -
     - 1,087.34
     - 81,934
   * - PLL lock dropped, clocks running
     -
     -
     - 1,292.14
     - 44,872
   * - deskew training and join after the lock drop
     -
     -
     - 1,406.30
     - 81,934
   * - board reset in data traffic
     -
     -
     - 1,611.10
     - 28,995
   * - end of run
     - 557.42
     - 221,805 in all
     - 1,684.98
     - 671,547 in all

Nothing was unknown in either run, and the first-known times in the log show
the pins, the interrupt and the output enable defined from the start of the
run, before the check is armed. The link pins are defined from time zero because the gearbox models start at
their configuration value, and the control domain is in reset from time zero
because the PLL reports no lock until it has counted its reference edges.
Before the planted run existed, we removed the reset of ``send_word`` in
``dbfn_tx_link`` in a copy of the design. The gearboxes then loaded an
unknown word as soon as the edge clock started, and the run reported 2,320
unknown values on ``link0_data`` and ``link1_data`` from 1.59 us and failed.

What the run leaves out
~~~~~~~~~~~~~~~~~~~~~~~

The run checks only that values are known, not that they are right, which is
the bit-exact model's job. It makes one reset of each kind at the time that
its stages give (the long run two losses of PLL lock), and never two at once,
so soft resets written together or while the datapath is held (covered by
``tb_dbfn_tx_reset``) are not run.
The ADC boards keep running while ``ref_clk`` pauses, although on the board
they share the reference. Only link 1's clock is stopped, and only the long
run joins the ADC links, so in the short run no sample reaches the packets
and the ADC link resets, the stopped clock and the lock drop with the clocks
running are not run at all. A PPS
relock after missing seconds, error injection, the deskew override mode and
the output-link reset in the cycle whose outcome is not defined are not run.
Internal state that reaches none of the signals above is not checked, and
buffer words that were never written stay ``x`` by design.

The run needs Icarus 13, because Icarus 12 does not elaborate the constant
function of ``dbfn_fft_twiddle``. Icarus 13 in turn does not read unpacked
array parameters, ``inside``, named struct patterns, whole unpacked array
assignments, member selects on unpacked arrays of structs, or an enum
assigned from a conditional of enum values, so the RTL avoids these. The
filter bank coefficients are an initialised ROM for the same reason. Icarus
reports that it ignores ``unique`` on a case and that some ``always_comb``
blocks become sensitive to a whole vector, which changes nothing for this
run.
