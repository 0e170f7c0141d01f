Configuration upsets and the recovery after a configuration
============================================================

Soft-error detector on the open flow
------------------------------------

The ECP5 has one soft-error detector (SEDGA) that reads back the
configuration memory and flags a CRC mismatch. We wanted to know whether our
flow can build it, because without it an upset in the configuration memory is
not seen on chip. The probe (``sedga_probe.sv``) instantiates SEDGA with
``SED_CLK_FREQ`` 2.4, ``CHECKALWAYS`` enabled and ``DEV_DENSITY`` 85K, drives
its enable, start and force-error inputs from pins and takes its error, done
and in-progress outputs into three flip-flops that drive pins. Every pin is
in bank 1, which the pin and bank plan leaves without a signal, and
``probe.lpf`` constrains all seven, so no allow-unconstrained option is used.
The ``NO_SED`` build is the same probe without the detector.

``bash runs/sedga/run.sh`` repeats everything in about 20 s with the
installed tools (Yosys 0.69, nextpnr-ecp5 0.11.1, Project Trellis
1.4-12-ge821bcb for ``ecppack`` and ``ecpunpack``), for the LFE5U-85F in
CABGA554 at speed grade 8. The lines below come from its run at commit
461d444.

Yosys has no SEDGA in its ECP5 cell library, so the probe declares the black
box itself (``sedga_cell.v``). With it, ``synth_ecp5`` keeps the cell and its
three parameters::

    synthesis: u_sed - CHECKALWAYS=ENABLED DEV_DENSITY=85K SED_CLK_FREQ=2.4
    synthesis: stat counts 1 SEDGA

nextpnr-ecp5 knows the bel. It places the cell, routes all six of its nets
and exits with 0 when no configuration is asked for::

    place and route: SEDGA: 1/ 1 100%
    place and route: X4/Y94/SEDGA
    place and route: SEDERR on sed_error, 31 pips

The same run with ``--textcfg`` stops in the bitstream writer, after routing,
and writes no configuration file, so ``ecppack`` has nothing to pack::

    configuration: nextpnr exit 134
    configuration: Assertion failure: unsupported cell type (/.in/nextpnr/ecp5/bitstream.cc:1559)

The nextpnr source is not installed here, but the binary holds the setting
names that its writer emits for the other configuration cells (``OSC.DIV``,
``DTR.MODE``, ``GSR.GSRMODE``) and no ``SED.`` name. The Trellis database has
three settings for the detector, all in tile ``MIB_R95C6:EFB2_PICB0``, and
none for ``DEV_DENSITY``::

    database: EFB2_PICB0 SED.CHECKALWAYS, default DISABLED: DISABLED ENABLED
    database: EFB2_PICB0 SED.CLK_FREQ, default NONE: 19.4 2.4 38.8 4.8 62.0 9.7 NONE
    database: EFB2_PICB0 SED.SEDEXCLK_USED, default YES: NO YES

To see what the packer does with them, the script writes two of them by hand
into the control build's configuration. ``ecppack`` packs it, ``ecpunpack``
reads both back, and the bitstream differs from the control's in 9 bytes. The
control's own configuration has no ``SED.`` setting.

.. list-table::
   :header-rows: 1

   * - Stage
     - SEDGA probe
     - Control build
   * - ``synth_ecp5``
     - 1 SEDGA, parameters kept (own black box)
     - no SEDGA
   * - ``nextpnr-ecp5`` without ``--textcfg``
     - placed at ``X4/Y94/SEDGA``, routed, exit 0
     - exit 0
   * - ``nextpnr-ecp5 --textcfg``
     - assertion ``unsupported cell type``, exit 134, no file
     - configuration written, no ``SED.`` setting
   * - ``ecppack``
     - not reached
     - packs; with two ``SED.`` lines added by hand it packs them and
       ``ecpunpack`` reads them back

The claim holds on this machine's tools: nextpnr-ecp5 0.11 places and routes
SEDGA but its bitstream writer cannot encode it, so the flow cannot build the
detector, and configuration upsets are not detected on chip. The gap is in
nextpnr alone, since the database and the packer carry the three settings. We
do not take the hand-edited configuration as a way round it. No flow step
edits a configuration, the detector's routed inputs and outputs would be
missing from it, and what those bits do in a device was not checked (no
board).

``run.sh`` prints ``sedga: not encoded`` and exits 0 only when every stage's
output was read and the verdict is the recorded one. It was seen to fail with
``NEXTPNR=/bin/true`` (``FAIL no nextpnr-ecp5``), with a yosys stand-in that
writes no netlist (``FAIL cannot read probe.json``) and with a nextpnr
stand-in that dies with another message at the configuration stage
(``FAIL configuration stage not understood (exit 139)``).

From configuration to the first good packet
-------------------------------------------

A device that has just been configured starts as after a board reset, so we
measure from the release of ``reset_n``, or from LOCK rising after a loss of
PLL lock, which the testbench treats the same way. The top-level testbench
prints, for each release and link, the time from the release to the first bit
at the pins of the first packet, of the first packet with both zero flags
clear that matches the model, and of the first such data packet. The test
``tests/test_top.py`` checks these lines in ``deskew_board_reset`` (2
releases), ``reset_pairing`` (4) and ``pll_lock_loss`` (2) and fails when one
is missing or out of order (``test_recovery_check_fails_short`` shows it
failing on a log without one line). Every other case prints them for its
starting reset.

In the cases the model's payload computer starts the same way after each
release. It reads ``ID`` and ``BUILD``, puts both ADCs in deskew mode and
writes ``DESKEW_CONTROL`` with both hold bits and both train bits. The case's
own configuration steps (registers, the schedule with its ``COMMIT`` and
``ARM``) run while the links train, up to the first step that has a time of its
own or looks at the links. It then reads ``DESKEW_STATUS`` of both links,
returns the ADCs to data and clears the hold bits. The grid starts 20.555 us
after the release and block 0 leaves the pins ``P`` later (51.00 us at 16
samples, 173.88 us at 64). Until the schedule switches every slot sends an
idle packet. Both links join at the first block boundary after the hold
release, and that block still carries both zero flags because its filter
history holds zeroed samples, so the block after it is the first good one.

Runs at commit 127eb94, each after building the testbench of its size as
``make tb`` and ``make full-tb`` do: ``python3 -m pytest -n 2 -m "not full"
tests/test_top.py``, which is ``make tb`` with two jobs (every case at
``SAMPLES`` 16, 50 passed), and at ``SAMPLES`` 64 the four cases
``deskew_board_reset``, ``reset_pairing``, ``pll_lock_loss`` and
``tone_noise`` with ``-m full -k`` (4 passed). In the cases of the table both
links give the same figures, and every release of a case gives the same
figures as its first.

.. list-table::
   :header-rows: 1

   * - ``SAMPLES``
     - Cases
     - Hold release written
     - First packet
     - First good packet
     - Blocks with zero flags
   * - 16
     - 22, among them ``tone_noise`` and the three board-reset cases
     - 305.4 us (330.0 us in ``full_schedule``)
     - 71.55 us, block 0
     - 440.19 us, block 9
     - 0 to 8, 368.64 us
   * - 64
     - ``deskew_board_reset``, ``pll_lock_loss``
     - 305.4 us
     - 194.43 us, block 0
     - 685.95 us, block 3
     - 0 to 2, 491.52 us
   * - 64
     - ``tone_noise``, ``reset_pairing``
     - 856.9 us
     - 194.43 us, block 0
     - 1,341.31 us, block 7
     - 0 to 6, 1,146.88 us

All times are from the release. The first good packet is the first with both
zero flags clear, and in these cases it is also the first data packet. Four
more cases at 16 samples have their first packet without zero flags at
440.19 us and their first data packet later, because their schedule switches
later, and the others have another event (a datapath reset, a stopped clock, a
failed training, an output-link reset) before the links join.

Where the case loads a short schedule, the links' training sets the time. At
64 samples the ``tone_noise`` and ``reset_pairing`` payload computer writes a
full schedule of 256 entries, one word per SPI transaction (about 3 us each),
before it reads the training result, so its hold release comes 0.55 ms later
and the first good packet four blocks later. A payload computer that clears
the hold bits as soon as the links are trained and loads the schedule
afterwards gets the shorter figure. The cases load no weights, because every
weight is (32767, 0) after a reset. A payload computer with its own weights
writes all 1,024 of them as well, which takes at least 1.64 ms at 20 MHz in
one burst (8 + 16 + 1,024 x 32 bits). That figure is arithmetic and was not
run.

So after each configuration the data of the blocks before the first good one
is lost, which is 9 blocks at 16 samples and 3 blocks at 64 with the short
load, together with the 20.555 us before the grid starts and the time the
device spends being configured. That last time depends on the configuration
port and its clock and was not measured.

After a configuration the payload computer reloads these, each from its reset
value (the interface document, Registers):

.. list-table::
   :header-rows: 1

   * - What
     - Registers
     - After the reset
   * - coarse delays
     - ``DELAY[e]``, 16 elements
     - 0
   * - gain
     - ``GAIN``
     - 16
   * - receive read points, where the board needs another
     - ``RX_READ_POINT[l]``
     - 2
   * - interrupt enables
     - ``IRQ_ENABLE``
     - 0
   * - time of day
     - ``SECONDS``
     - 0
   * - PPS qualification, where not at the reset values
     - ``PPS_PERIOD``, ``PPS_WINDOW``, ``PPS_RELOCK``
     - 100,000,000 ticks, 2,000 ticks, 3 seconds
   * - counter period
     - ``COUNT_BLOCKS``
     - 2,047
   * - deskew
     - ``DESKEW_CONTROL`` (train with the ADCs in deskew mode, then clear
       the hold bits), and ``DESKEW_TAP[l][p]`` offsets with the override
       bit for a link that joins by override
     - both links held, offsets 0
   * - weights
     - ``WEIGHT[e][k]``, 1,024 words, then ``COMMIT`` and ``ARM``
     - every weight (32767, 0)
   * - schedule
     - ``SCHEDULE[l][j]``, ``2 * SAMPLES`` slots a link, with the weights'
       ``COMMIT`` and ``ARM``
     - cleared, so every slot idle

The square table of the counters is part of the configuration and comes back
with it. ``COUNT_PERIOD`` starts again from 0, so a reader of the counters
sees the period number restart.

Not run: the remaining cases at 64 samples, a configuration of a device, and
a payload computer that loads weights or releases the links before its table
load.
