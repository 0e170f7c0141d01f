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
