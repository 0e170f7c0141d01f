Pin and bank plan
=================

The LFE5U-85F in CABGA554 carries embrun-dbfn on six banks. Each side of the
device is one board harness: the left side has ADC link 0 in bank 6 and output
link 0 in bank 7, and the right side has ADC link 1 in bank 3 and output link 1
in bank 2. These four banks run at 2.5 V for LVDS. The reference clock, SPI,
PPS, reset and interrupt sit in bank 0 at 3.3 V, and bank 1 is kept at 3.3 V
with no signal of the design.

.. list-table::
   :header-rows: 1

   * - Bank
     - VCCIO
     - Side
     - Signals
     - Pairs used
   * - 0
     - 3.3 V
     - top
     - ``ref_clk``, SPI, ``pps``, ``reset_n``, ``irq_n``
     - 8 single-ended pins
   * - 6
     - 2.5 V
     - left
     - ADC link 0
     - 10 of 24
   * - 7
     - 2.5 V
     - left
     - output link 0
     - 5 of 8 A/B pairs
   * - 3
     - 2.5 V
     - right
     - ADC link 1
     - 10 of 24
   * - 2
     - 2.5 V
     - right
     - output link 1
     - 5 of 8 A/B pairs

The choice of pins follows four rules, which ``flow/check_pins.py`` checks
against the package database of the Trellis project (``iodb.json``) on every
CI run:

* A forwarded ADC clock enters on a PCLK true pin of its own bank (PCLKT6_1,
  PCLKT3_1), so it reaches the bank's ECLKSYNCB on dedicated routing.
* True LVDS outputs exist only on the A/B pairs of the left and right banks, so
  every output pair sits on an A pin.
* ``ref_clk`` enters on the dedicated input of the upper-left PLL (A2), so
  the PLL's feedback keeps its 25 MHz output in phase with the pin.
* ``spi_sclk`` enters on a PCLK pin (PCLKT0_1), so it is a global clock.

The release 1.0 run (``make full`` on a clean clone of commit d77bea0) and the
release 2.0 run (the same at commit 1a72af8) placed and routed this pinout at
speed grades 8 and 7, with every port on its pin and
I/O standard, 38 of 365 I/O and 28 IOLOGIC sites in use (the 18 input delays
and gearboxes of the ADC links and the 10 output gearboxes). The input delays
are dynamic since the per-pair deskew, which needs no other pin. The timing
budget of every interface is in the I/O timing budgets document.

Every LVDS input has the on-die 100 ohm termination (``DIFFRESISTOR=100``).
``irq_n`` is open drain, ``spi_cs_n`` and ``reset_n`` have pull-ups so that a
missing master or a floating reset line leaves the device idle, and ``pps`` has
a pull-down.

Pins
----

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Complement
     - Bank
     - Standard
     - Pin function
   * - ``ref_clk``
     - A2
     - 
     - 0
     - LVCMOS33
     - ULC_GPLL1T_IN
   * - ``spi_sclk``
     - E11
     - 
     - 0
     - LVCMOS33
     - PCLKT0_1
   * - ``spi_cs_n``
     - B4
     - 
     - 0
     - LVCMOS33
     - 
   * - ``spi_mosi``
     - A4
     - 
     - 0
     - LVCMOS33
     - 
   * - ``spi_miso``
     - D5
     - 
     - 0
     - LVCMOS33
     - 
   * - ``pps``
     - C5
     - 
     - 0
     - LVCMOS33
     - 
   * - ``reset_n``
     - E6
     - 
     - 0
     - LVCMOS33
     - 
   * - ``irq_n``
     - D6
     - 
     - 0
     - LVCMOS33
     - 
   * - ``adc0_dclk``
     - H3
     - J3
     - 6
     - LVDS
     - PCLKT6_1
   * - ``adc0_frame``
     - K2
     - J1
     - 6
     - LVDS
     - GR_PCLK6_0
   * - ``adc0_data[0]``
     - K3
     - L3
     - 6
     - LVDS
     - GR_PCLK6_1
   * - ``adc0_data[1]``
     - L2
     - M1
     - 6
     - LVDS
     - 
   * - ``adc0_data[2]``
     - K1
     - L1
     - 6
     - LVDS
     - 
   * - ``adc0_data[3]``
     - N1
     - N2
     - 6
     - LVDS
     - 
   * - ``adc0_data[4]``
     - N3
     - M3
     - 6
     - LVDS
     - 
   * - ``adc0_data[5]``
     - P4
     - P5
     - 6
     - LVDS
     - 
   * - ``adc0_data[6]``
     - P6
     - N4
     - 6
     - LVDS
     - 
   * - ``adc0_data[7]``
     - R4
     - T5
     - 6
     - LVDS
     - 
   * - ``adc1_dclk``
     - H24
     - J24
     - 3
     - LVDS
     - PCLKT3_1
   * - ``adc1_frame``
     - K25
     - J26
     - 3
     - LVDS
     - GR_PCLK3_0
   * - ``adc1_data[0]``
     - K24
     - L24
     - 3
     - LVDS
     - GR_PCLK3_1
   * - ``adc1_data[1]``
     - L25
     - M26
     - 3
     - LVDS
     - 
   * - ``adc1_data[2]``
     - K26
     - L26
     - 3
     - LVDS
     - 
   * - ``adc1_data[3]``
     - N26
     - N25
     - 3
     - LVDS
     - 
   * - ``adc1_data[4]``
     - N24
     - M24
     - 3
     - LVDS
     - 
   * - ``adc1_data[5]``
     - P23
     - P22
     - 3
     - LVDS
     - 
   * - ``adc1_data[6]``
     - P21
     - N23
     - 3
     - LVDS
     - 
   * - ``adc1_data[7]``
     - R23
     - T22
     - 3
     - LVDS
     - 
   * - ``link0_clk``
     - J6
     - K6
     - 7
     - LVDS
     - 
   * - ``link0_data[0]``
     - D4
     - D3
     - 7
     - LVDS
     - 
   * - ``link0_data[1]``
     - D2
     - E1
     - 7
     - LVDS
     - 
   * - ``link0_data[2]``
     - F2
     - F1
     - 7
     - LVDS
     - 
   * - ``link0_data[3]``
     - F5
     - F4
     - 7
     - LVDS
     - 
   * - ``link1_clk``
     - J21
     - K21
     - 2
     - LVDS
     - 
   * - ``link1_data[0]``
     - D23
     - D24
     - 2
     - LVDS
     - 
   * - ``link1_data[1]``
     - D25
     - E26
     - 2
     - LVDS
     - 
   * - ``link1_data[2]``
     - F25
     - F26
     - 2
     - LVDS
     - 
   * - ``link1_data[3]``
     - F22
     - F23
     - 2
     - LVDS
     - 

That is 30 LVDS pairs and 8 single-ended pins, 68 pins in all. The
ADC data pairs of each link use the first eight free true pins after the frame
pair in the DQS groups next to the clock pin, so the receive logic of a link
stays in one corner of its bank.
