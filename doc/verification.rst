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
  released at a given edge.
* ``rx_lag[l]``: grid sample ``n`` of link ``l`` carries ADC sample
  ``grid_origin + n - rx_lag[l]``. It depends on the board delay of the link
  and its ``RX_READ_POINT``.

A PPS rising edge is driven 5 ns after its reference edge, and an SPI
transaction that starts at reference edge ``k`` drops ``spi_cs_n`` 10 ns after
it, clocks ``spi_sclk`` at 20 MHz (first rising edge 25 ns after ``spi_cs_n``
falls) and raises ``spi_cs_n`` 25 ns after the last falling edge. SPI events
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
       arguments without a prefix (0 where unused), sorted by edge
   * - ``link0.pkt``, ``link1.pkt``
     - the expected packets of each link from slot 0 of block 0, one 16-bit
       word a line in hex, 128 lines a packet
   * - ``meta.txt``
     - ``name value`` lines: ``samples``, ``grid_origin``, ``rx_lag0``,
       ``rx_lag1``, ``adc_delay_ps0``, ``adc_delay_ps1``, ``packets`` (per
       link), ``end_edge``

Event codes:

.. list-table::
   :header-rows: 1

   * - Code
     - Event
     - Arguments
   * - 1
     - SPI write
     - ``a`` address, ``b`` data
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
   * - 9
     - end of the case
     -

The testbench fails on any packet that differs from the model's, on a missing
packet, on an alignment or CRC error, on a failed SPI read check, and when
``grid_origin`` differs from what it measures. It passes when every expected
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
     - ``link``, ``at``
     - 7, the board delay 10 ns shorter from ``at``
   * - ``reset``
     - ``at``
     - 6, then the config steps again from the new grid origin
   * - ``adc_delay``
     - ``link``, ``at`` inside a reset pulse, ``ps``
     - 7

A 10 ns step back in the board delay makes the testbench drive the next
sample over the last four bits of the previous one, so the link loses two
edge-clock cycles and four bits. This is the shortest dropout that the
testbench can drive, because codes 4 and 5 act on whole samples.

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
     - 82,000 to 84,600
     - restart edge to the link being ready, 82.70 to 83.94 us measured over
       the 32 phases of the monitor window; it joins at the next block start
   * - ``ADC_GLITCH_FIRST_ZERO``
     - 0
     - first zeroed grid sample, less the one that carries the cut sample
   * - ``ADC_GLITCH_REJOIN_NS``
     - 680 to 1,280
     - dropout edge to the link being ready, 980 ns measured, since the clock
       monitor stays steady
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
     - write of ``ECC_INJECT`` to the changed word
   * - ``LOST_COUNT_LEAD``
     - 512
     - ``LOST_SLOTS`` counts a lost packet no earlier than this before it
       leaves the pins

The pins fall silent within one bit of ``reset_n`` falling, so a reset must
fall in the zero words after the CRC of the packet in flight. That packet is
the last one seen before the reset, and the next grid starts again at
sequence 0. A double error in the write map entry of a slice loses its slot
from the block whose last frame the writer takes after the injection. The
write-map scrubber visits every entry once in 16,640 cycles at a phase that
the model does not know, so a double error is counted ``n`` or ``n + 1``
times, and the model reads ``ECC_COUNTS`` only where ``n`` is even and then
masks the lowest bit of the uncorrectable count. A corrected weight is counted
once, within 4,096 cycles.

A soft reset of an output link is not modelled. Both links pause while the
shared edge-clock sequence reruns and resume at the same pin time, but the
pause is two or three slots long, depending on whether the divider starts on
the wrong edge and has to be slipped once, so the set of missing slots is not
known in advance.

Four-state run
--------------

The Verilator testbench starts every register at a random value, so a
register that misses its reset can still look defined. The four-state run
(``tb/fourstate/tb_fourstate.sv``) simulates the whole top level at
``SAMPLES`` 16 under Icarus 13 instead, where every register of the design
starts as ``x``, and checks that no output the board depends on is unknown
once the design is out of reset. It has its own small top and drives the pins
much like the top-level testbench: ``ref_clk`` runs from time zero, ``reset_n`` is low for
the first microsecond, both ADC boards send a counting pattern with the frame
pair at ``0xFF00``, ``pps`` stays low and ``spi_cs_n`` is high between
transfers. The testbench initialises no design register. The primitive models
in ``tb/primitives`` start at their configuration values, as the device does.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Simulated
     - Wall time
     - Result
   * - idle packets
     - ``make fourstate`` (part of ``make test``)
     - 167.4 us
     - 1 min 35 s to 2 min 0 s
     - 66,174 checks, no unknown value
   * - data packets
     - ``make fourstate FOURSTATE_PLUSARGS=+schedule``
     - 216.0 us
     - 2 min 33 s
     - 85,660 checks, no unknown value

"After reset" starts at the first moment after ``reset_n`` rises at which the
control domain's reset (``ctl_rst``) is low. That is two ``ctl_clk`` edges
after ``reset_n`` is high with the PLL locked, 1.04 us into the run. From
that moment every other domain is either held in reset by a control register
or already running, and its outputs must be defined in both cases, so we give
no domain a start-up allowance. The check covers the datapath's 2,048-cycle
clear, the shared transmit edge-clock sequence and phase check, and the
first packets without a gap. It stays armed to the end of the run, through
both soft resets. Every signal below is checked at that moment and again after
every change (after ``#0``, so that a pin's continuous assignment has settled).

.. list-table::
   :header-rows: 1

   * - Signal
     - Must be
   * - ``link0_clk``, ``link0_data``, ``link1_clk``, ``link1_data``
     - 0 or 1
   * - ``spi_miso``
     - 0 or 1 while ``spi_cs_n`` is low, ``z`` while it is high
   * - output enable of ``spi_miso``
     - the inverse of ``spi_cs_n``
   * - interrupt (``irq_active_n`` in ``dbfn_top``)
     - 0 or 1
   * - ``irq_n`` (open drain, no pull-up in the testbench)
     - 0 while the interrupt is asserted, ``z`` otherwise
   * - ``ctl_rst``, ``dp_rst``, ``adc_rst``, ``link_rst``, transmit clock up,
       output links up
     - 0 or 1

The run goes through the steps below and fails if it has not finished after
400 us of simulated time:

#. Board reset, control release, datapath release and both output links up
   (4.46 us).
#. SPI read of ``ID``, write and read back of ``IRQ_ENABLE`` (all six
   interrupts enabled), then two packets on each link. The first packets
   leave about 72 us into the run.
#. ``SOFT_RESET`` bit 3 in mid-traffic. ``link_rst[0]`` must be asserted when
   the transfer ends, and the run waits until link 0 is up again and has
   sent two more packets.
#. ``SOFT_RESET`` bit 0 in mid-traffic. ``dp_rst`` must be asserted when the
   transfer ends, and the run waits for the grid to restart and for two
   packets on each link, then reads ``ID`` again.

A packet is found on the pins by its first four words. With ``+schedule`` the
run also loads slots 0 and 16 of each link, commits and arms the change for
the next block, waits for a data packet (valid bit set) on each link before
the output-link reset, and for another on link 0 after it.

Nothing was unknown in either run, not even before the check is armed. The
link pins are defined from time zero because the gearbox models start at
their configuration value, and the control domain is in reset from time zero
because the PLL reports no lock until it has counted its reference edges.

To see the check fail, we removed the reset of ``send_word`` in
``dbfn_tx_link`` in a copy of the design. The gearboxes then load an unknown
word as soon as the edge clock starts, and the run reported 2,320 unknown
values on ``link0_data`` and ``link1_data`` from 1.59 us and failed.

The run does not cover a loss of PLL lock, a soft reset of an ADC link or of
output link 1 alone, a stopped ADC clock or a PPS pulse. It checks only that
values are known, not that they are right, which is the bit-exact model's job.
The plain run sends idle packets, whose payload is zero, so sample values
reach the pins only with ``+schedule``. Internal state that reaches none of
the signals above is not checked, and buffer words that were never written
stay ``x`` by design.

The run needs Icarus 13, because Icarus 12 does not elaborate the constant
function of ``dbfn_fft_twiddle``. Icarus 13 in turn does not read unpacked
array parameters, ``inside``, named struct patterns, whole unpacked array
assignments, member selects on unpacked arrays of structs, or an enum
assigned from a conditional of enum values, so the RTL avoids these. The
filter bank coefficients are an initialised ROM for the same reason. Icarus
reports that it ignores ``unique`` on a case and that some ``always_comb``
blocks become sensitive to a whole vector, which changes nothing for this
run.
