I/O timing budgets
==================

Every external interface of embrun-dbfn is either source synchronous (the ADC
links and the output links), sampled by its own slow clock (SPI), or taken in
through synchronizers (PPS and ``reset_n``). The reference clock only feeds the
PLL. This document gives the timing budget of each, so that a board can be laid
out and its parts chosen against it. Figures from the routed design are those
of the committed grade 8 seed in ``runs/pnr_grade8``. A figure marked
*assumed* is our working value, either a board choice or a device figure we
have not confirmed, and must be checked before the board is released. Device
figures are cited by document title and section.

Each table ends in a margin. A negative margin means the budget does not close
as it stands.

ADC links
---------

Each ADC link has a forwarded 200 MHz clock on a PCLK pin, which drives the
bank's ECLKSYNCB and clocks every IDDRX2F of the link, and nine data pairs
(eight elements and the frame pair) at 400 Mb/s, so one unit interval (UI) is
2,500 ps. Each data pair passes through a DELAYF before its IDDRX2F. DELAYF
delays data only, and the edge clock is never delayed.

The deskew works in taps of the DELAYF. We take the tap step as 25 ps
(*assumed*, we found no figure per tap in the ECP5 and ECP5-5G High-Speed
I/O Interface technical note or the family data sheet).
So one UI is 100 taps. A pair's lead is how much earlier than the
clock-centred position its data reaches the gearbox, and tap ``t`` centres the
sample when ``t`` times the tap step equals the lead. The board is laid out for
a nominal lead of 1,600 ps (tap 64). Training must find every pair's eye centre
in taps 16 to 111, which is a lead of 400 to 2,775 ps (nominal -1,200 to
+1,175 ps). The 16 taps left at each end are kept for drift tracking. A pair
whose centre falls outside this range fails training and raises the deskew
alarm, and its link stays out.

Static skew
~~~~~~~~~~~

The static skew of a pair is everything that moves its lead away from the
nominal 1,600 ps and stays put once the board is warm. Training takes it out,
so it only has to fit in the covered range.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - ADC clock to data skew at the ADC pins
     - ±300 ps
     - *assumed*, ADC data sheet
   * - pair-to-pair skew at the ADC pins
     - ±150 ps
     - *assumed*, ADC data sheet
   * - clock to data trace mismatch on the board and cable
     - ±100 ps
     - *assumed*, layout rule (about ±15 mm)
   * - clock path against data path inside the FPGA (package, input buffer,
       PCLK to ECLKSYNCB against pin to DELAYF)
     - ±400 ps
     - *assumed*, no device figure found
   * - total
     - ±950 ps
     -
   * - covered range about the nominal lead
     - -1,200 to +1,175 ps
     - deskew design, at 25 ps a tap
   * - margin
     - 225 ps (upper end)
     -

The covered range is fixed in taps, so it shrinks if the tap step is smaller
than assumed. Each picosecond less per tap takes 111 ps off the upper end
(tap 111), so the margin is gone at a tap step of 23 ps. The frame pair's tap
and the eye width of every pair in taps can be read in ``DESKEW_TAP`` after
training, which gives the board's real figures.

Eye after deskew
~~~~~~~~~~~~~~~~

Once trained, every pair is sampled at the centre of its own eye. What is left
of the UI after the dynamic terms is the eye the sampler sees.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - unit interval at 400 Mb/s
     - 2,500 ps
     -
   * - ADC data jitter and duty-cycle distortion at the pins
     - -350 ps
     - *assumed*, ADC data sheet
   * - forwarded clock jitter, not common to the data
     - -100 ps
     - *assumed*, ADC data sheet
   * - intersymbol interference and crosstalk on the board
     - -100 ps
     - *assumed*
   * - IDDRX2F setup and hold at the pins (0.32 + 0.32 ns)
     - -640 ps
     - ECP5 and ECP5-5G Family Data Sheet, External Switching
       Characteristics (generic DDR x2 centred receive, at its maximum speed)
   * - centre found to within one tap
     - -50 ps
     - ±25 ps, deskew design
   * - drift of one pair against the frame pair after training, not tracked
     - -100 ps
     - *assumed*
   * - common drift until the tracking step follows it (one tap)
     - -25 ps
     - deskew design
   * - eye left
     - 1,135 ps
     -
   * - margin on each side of the sample point
     - 567 ps
     -

The sampler figures are those given for the interface's maximum speed, which
is conservative at our 200 MHz edge clock.

Drift range
~~~~~~~~~~~

Drift tracking moves the frame tap, and every data tap with it, one tap at a
time. A pair trained at the end of the covered range has 16 taps (400 ps)
before its tap reaches 0 or 127 and the range alarm is raised.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - drift guard at each end (16 taps)
     - 400 ps
     - deskew design
   * - clock to data drift of a link over temperature and supply
     - ±200 ps
     - *assumed*
   * - margin
     - 200 ps
     -

Output links
------------

Each output link drives four data pairs and its ``linkN_clk`` pair from ODDRX2F
gearing on one edge clock, so the clock is edge aligned with the data at the
pins (the clock pair sends ``1010``). The receiver must place its sampling
point half a UI (1,250 ps) after each clock edge, by delaying the clock or by
its own deskew. We assume it does so to within ±200 ps and needs 500 ps of
setup and hold together.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - unit interval at 400 Mb/s
     - 2,500 ps
     -
   * - data invalid before and after the clock edge at the pins
       (0.16 + 0.16 ns, gearing and package)
     - -320 ps
     - ECP5 and ECP5-5G Family Data Sheet, External Switching
       Characteristics (generic DDR x2 aligned transmit, at its maximum
       speed)
   * - clock to data trace mismatch on the board and cable
     - -200 ps
     - *assumed*, ±100 ps
   * - PLL output jitter, not common to clock and data
     - -50 ps
     - *assumed*
   * - receiver sampling point error
     - -400 ps
     - *assumed*, ±200 ps
   * - receiver setup and hold
     - -500 ps
     - *assumed*
   * - margin on each side of the sample point
     - 515 ps
     -

SPI
---

SPI runs in mode 0 at up to 20 MHz, so each half period is 25 ns. We allow
for a clock duty cycle of 45 to 55 % (*assumed*), which leaves a worst half
period of 22.5 ns. ``spi_sclk`` enters on a PCLK pin and drives a global
clock. The routed design gives the pin to flop delays of the data paths and
the delay from the ``miso`` flop to its output cell. The delay of ``spi_sclk``
from its pin to the flops is not reported by nextpnr, and we take it as 2 to
4 ns (*assumed*).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Margin
   * - ``spi_mosi`` setup: master drives on the falling edge (8 ns,
       *assumed*), board skew 0.5 ns (*assumed*), pin to flop 5.97 ns
       (routed, worst input into a rising-edge ``spi_sclk`` flop), less the
       shortest clock insertion of 2 ns, against 22.5 ns
     - 22.5 - 8 - 0.5 - 5.97 + 2
     - 10.0 ns
   * - ``spi_mosi`` hold: data held to the next falling edge (22.5 ns), less
       the longest clock insertion of 4 ns, the flop hold of 0.23 ns and the
       board skew
     - 22.5 - 4 - 0.23 - 0.5
     - 17.8 ns
   * - ``spi_miso`` to the master: clock insertion 4 ns, flop to output cell
       4.98 ns (routed), output buffer 3 ns (*assumed*), board out and back
       1 ns (*assumed*), master setup 5 ns (*assumed*), against 22.5 ns
     - 22.5 - 4 - 4.98 - 3 - 1 - 5
     - 4.5 ns
   * - ``spi_cs_n`` falling to the first rising ``spi_sclk``: cs_n pin to its
       flop 3 ns (*assumed*), hold release to the ``spi_sclk`` flops 2.04 ns
       (routed), recovery 0.3 ns (*assumed*), less 2 ns of clock insertion,
       against 25 ns from the master (*assumed*)
     - 25 - 3 - 2.04 - 0.3 + 2
     - 21.7 ns

Read path
~~~~~~~~~

A read request leaves the SPI slave at the rising edge that samples the last
address bit. The read data is loaded into the output shift register at the
falling edge that ends the dummy byte, 8.5 periods later, which is 425 ns at
20 MHz. In between, the request crosses into ``ctl_clk``, the register is read
(through the datapath bridge where the register lives in ``dp_clk``), and the
held read data crosses back.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - time from the last address bit to the load of the read data
     - 425 ns
     - 8.5 periods at 20 MHz
   * - request to held read data, simulation
     - -298 ns
     - top-level testbench
   * - phase of the request against ``ctl_clk`` and ``dp_clk``, not seen in
       simulation (one period of each)
     - -30 ns
     -
   * - routed ``spi_sclk`` to ``ctl_clk`` crossing
     - -7.36 ns
     - ``runs/pnr_grade8``, seed 1
   * - routed ``ctl_clk`` to falling ``spi_sclk`` crossing (read data)
     - -3.96 ns
     - ``runs/pnr_grade8``, seed 1
   * - margin
     - 85.7 ns
     -

PPS and reset_n
---------------

``pps`` is taken into ``dp_clk`` by two flops. An edge is seen when one
``dp_clk`` edge samples the pin low and a later one samples it high, so each
level must last one ``dp_clk`` period (10 ns) plus the sampling aperture. The
tick given to an edge is uncertain by one tick because the pin is asynchronous.
Once locked, an edge is accepted when it lands within ``PPS_WINDOW`` ticks
(2,000 ticks, 20 us, after reset) of the wrap. The wrap is counted on
``dp_clk``, which comes from ``ref_clk``, so the reference's frequency error
moves the wrap against the true second.

.. list-table::
   :header-rows: 1

   * - Item
     - Need
     - Given
     - Margin
   * - ``pps`` high and low width
     - 11 ns (one period and the aperture)
     - 1 us or more (*assumed*, GPS receiver)
     - 989 ns
   * - edge within the window of the wrap: reference error ±5 ppm
       (*assumed*) is 5 us a second, PPS jitter 0.1 us (*assumed*), one tick
       of sampling 0.01 us
     - 5.11 us
     - 20 us
     - 14.9 us

``reset_n`` asserts the control domain's reset at once through its two-flop
reset synchronizer, and the release is taken on ``ctl_clk``. Every other domain
follows from the control domain. There is no filter, so a glitch on
``reset_n`` resets the whole device, and the board must hold it steady and
free of glitches while high. The release needs no timing window because the
grid origin is taken from the PLL's phase reference at least 2,048 cycles
after the datapath leaves reset, so the latency after a reset does not depend
on when ``reset_n`` rises.

.. list-table::
   :header-rows: 1

   * - Item
     - Need
     - Given
     - Margin
   * - ``reset_n`` low width
     - 1 ns (flop reset pulse width, *assumed*)
     - 100 ns (*assumed*, board supervisor)
     - 99 ns

ref_clk
-------

``ref_clk`` (25 MHz, LVCMOS33) enters the upper-left PLL on its dedicated
input. The PLL runs with an input divider of 1 and closes its loop through
CLKOS3 (divider 24), so the VCO runs at 25 MHz times 24, which is 600 MHz.
The other outputs divide it by 6 (``dp_clk``), 3 (``link_eclk``) and 12
(``ctl_clk``).

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Design
     - Margin
   * - PLL input frequency
     - 8 to 400 MHz
     - 25 MHz
     - 17 MHz
   * - VCO frequency
     - 400 to 800 MHz
     - 600 MHz
     - 200 MHz at either end
   * - input jitter accepted by the PLL
     - 200 ps peak to peak (*assumed*)
     - 50 ps peak to peak (*assumed*, oscillator)
     - 150 ps

The frequency limits are those of the ECP5 and ECP5-5G Family Data Sheet,
sysCLOCK PLL Timing. We did not find the PLL's input jitter tolerance there,
so that line stands on assumed figures. The first build ran the VCO at
400 MHz (feedback divider 16), exactly on its lower limit, where a reference
slightly below 25 MHz would have taken it out of range. The dividers were
moved to 24, 6, 3 and 12, which keep every output frequency and phase.
