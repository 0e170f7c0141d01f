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
     - PLL CLKOS
     - edge clock, bank 7 direct and bank 2 through ECLKBRIDGECS
     - ECLKSYNCB of each output link
   * - ``link0_clk``, ``link1_clk``
     - 100 MHz
     - CLKDIVF of each link's edge clock
     - global
     - ODDRX2F gearing, transmit FIFO read side
   * - ``ctl_clk``
     - 50 MHz
     - PLL CLKOS2
     - global
     - register file, clock monitors, reset sequencing, edge-clock sequences
   * - phase reference
     - 25 MHz
     - PLL CLKOS3, also the PLL feedback
     - global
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

That is eight global clocks, four CLKDIVF, four ECLKSYNCB and one ECLKBRIDGECS.

One PLL, both sides
~~~~~~~~~~~~~~~~~~~

The upper-left PLL cannot drive the right side's edge clock on dedicated
routing by itself. nextpnr-ecp5 refuses it with "Unable to route edge clock
source ... using dedicated routing". Through an ECLKBRIDGECS, with both inputs
on CLKOS and SEL low, it places and routes (``runs/eclk_reach``). The bridge
adds a fixed delay on the right side's edge clock, which each output link
absorbs, because each checks its own CLKDIVF phase against ``dp_clk`` after
every edge-clock sequence. Fabric routing of an edge clock was rejected
because its skew is not determined.

Transmit divider phase
~~~~~~~~~~~~~~~~~~~~~~

CLKDIVF divides the 200 MHz edge clock by two and may start on either edge, so
``linkN_clk`` rises either with ``dp_clk`` or 5 ns after it. Repeating the
edge-clock sequence cannot fix a wrong phase, because the sequence runs from
``ctl_clk``, which is exactly four edge-clock cycles long, so every repeat
starts on the same edge. After each sequence the link samples ``linkN_clk``'s
phase with ``dp_clk`` and, if it is wrong, pulses ALIGNWD, which holds the
divider for one edge-clock cycle, and samples again. Either start phase then
ends on the wanted one, and the transmit FIFO hands over at a fixed offset.

Crossings
---------

Every crossing between clock domains is one of the structures below. The
two-flop synchronizers are instances of ``dbfn_sync`` and ``dbfn_gray_sync``,
so their first flops can be found by name in the netlist.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Structure
     - Bound on routed delay
   * - ``adcN_clk``
     - ``dp_clk``
     - receive samples
     - asynchronous FIFO, Gray pointers through two flops
     - pointer bits within one ``dp_clk`` period (10 ns) of each other
   * - ``dp_clk``
     - ``linkN_clk``
     - packet words
     - asynchronous FIFO, Gray pointers through two flops
     - pointer bits within one ``linkN_clk`` period (10 ns)
   * - ``ctl_clk``
     - ``dp_clk``
     - register and table access
     - request and acknowledge toggles through two flops, data held
     - data settled before the request arrives: below two ``dp_clk`` periods
   * - ``spi_sclk``
     - ``ctl_clk``
     - write data, read requests
     - toggle through two flops, data held until the next transaction
     - below one ``ctl_clk`` period (20 ns)
   * - ``ctl_clk``
     - ``spi_sclk``
     - read data
     - held register, valid before the first data bit (8 dummy clocks)
     - below 400 ns less the control round trip
   * - ``adcN_clk``
     - ``ctl_clk``
     - clock monitor
     - Gray count of the clock divided by 16, two flops
     - Gray bits within one ``ctl_clk`` period (20 ns)
   * - pins
     - ``dp_clk``, ``ctl_clk``
     - ``pps``, ``reset_n``
     - two flops
     - none needed
   * - PLL
     - ``ctl_clk``
     - LOCK
     - two flops
     - none needed

Resets
------

Each domain has its own reset, asserted asynchronously and released by a
two-flop synchronizer on its own clock. The board reset (``reset_n``) and a
loss of PLL lock reset every domain. The ``SOFT_RESET`` register pulses the
datapath, an ADC link or an output link alone.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - What it does alone
     - Ports held off
   * - control
     - clears the register file to its reset values and restarts the reset
       sequence of every other domain
     - SPI transactions are ignored until it ends
   * - datapath
     - clears the delay lines, filter history and tables to their reset
       values within 2,048 cycles, then restarts the grid on the phase
       reference; the block sequence starts again at 0
     - register and table access waits in the control domain
   * - ADC link
     - restarts the link's edge-clock sequence, word alignment and receive
       FIFO; the link's elements are zeroed and flagged until it rejoins at a
       block boundary with its read point
     - the receive FIFO is not read
   * - output link
     - restarts the link's edge-clock sequence, phase check and transmit FIFO;
       the slots sent while it is down are lost on that link only
     - the transmit FIFO accepts no word
   * - SPI
     - held while ``spi_cs_n`` is high, so every transaction starts from a
       clean shift register and takes the first ``spi_sclk`` edge
     - none
