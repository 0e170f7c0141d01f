embrun-dbfn interface
=====================
This document gives what is seen at the pins and in the registers of
embrun-dbfn. The arithmetic and the timing behind it are in the specification.
Pin numbers and banks are in the pin and bank plan.

Ports
-----

Every LVDS port is named by its true pin. The complement pin is implied by the
I/O standard.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Bank
     - Use
   * - ``ref_clk``
     - in
     - LVCMOS33
     - 0 or 1
     - 25 MHz reference, PLL input
   * - ``reset_n``
     - in
     - LVCMOS33
     - 0 or 1
     - board reset, low active
   * - ``pps``
     - in
     - LVCMOS33
     - 0 or 1
     - pulse per second, rising edge
   * - ``spi_sclk``
     - in
     - LVCMOS33
     - 0 or 1
     - SPI clock, PCLK pin
   * - ``spi_cs_n``
     - in
     - LVCMOS33
     - 0 or 1
     - SPI chip select, low active
   * - ``spi_mosi``
     - in
     - LVCMOS33
     - 0 or 1
     - SPI data in
   * - ``spi_miso``
     - out
     - LVCMOS33
     - 0 or 1
     - SPI data out, high impedance while ``spi_cs_n`` is high
   * - ``irq_n``
     - out
     - LVCMOS33
     - 0 or 1
     - interrupt, low active, open drain, driven low from the ``ctl_clk``
       cycle after a bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE`` and
       released otherwise
   * - ``adc0_dclk``
     - in
     - LVDS
     - 6
     - forwarded 200 MHz ADC clock, PCLKT6 pin
   * - ``adc0_frame``
     - in
     - LVDS
     - 6
     - frame pair
   * - ``adc0_data[7:0]``
     - in
     - LVDS
     - 6
     - elements 0 to 7, 400 Mb/s
   * - ``adc1_dclk``
     - in
     - LVDS
     - 3
     - forwarded 200 MHz ADC clock, PCLKT3 pin
   * - ``adc1_frame``
     - in
     - LVDS
     - 3
     - frame pair
   * - ``adc1_data[7:0]``
     - in
     - LVDS
     - 3
     - elements 8 to 15, 400 Mb/s
   * - ``link0_clk``
     - out
     - LVDS
     - 7
     - forwarded 200 MHz link clock
   * - ``link0_data[3:0]``
     - out
     - LVDS
     - 7
     - link 0 lanes, 400 Mb/s
   * - ``link1_clk``
     - out
     - LVDS
     - 2
     - forwarded 200 MHz link clock
   * - ``link1_data[3:0]``
     - out
     - LVDS
     - 2
     - link 1 lanes, 400 Mb/s

That is 30 LVDS pairs and 8 single-ended pins, 68 pins in all.

Link wire format
----------------

Each link sends one 16-bit word per ``linkN_clk`` cycle (100 MHz). Pair ``p``
carries bits ``4p+3`` down to ``4p`` of the word, most significant first, at
400 Mb/s. ``linkN_clk`` is the 200 MHz clock driven from the same ODDRX2F
gearing with the pattern ``1010``, so its edges line up with the bit
boundaries.

Packet layout
-------------

A packet is 128 words. ``P = 3 * SAMPLES / 2`` is the payload length in words
(96 in the product).

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0, 1
     - ``0xFFFF``
   * - 2
     - ``0x0000``
   * - 3
     - ``0xBA98``: pair ``p`` sends nibble ``8 + p``
   * - 4
     - bit 15 valid, bit 14 lost, bit 13 link, bits 12 to 6 slot, bits 5 to 0 zero
   * - 5
     - bits 15 to 12 beam, bits 11 to 6 subband, bit 5 zero flag of ADC link 0,
       bit 4 zero flag of ADC link 1, bit 3 saturation, bits 2 to 0 zero
   * - 6
     - bits 15 to 8 schedule identifier, bits 7 to 0 sequence bits 23 to 16
   * - 7
     - sequence bits 15 to 0
   * - 8, 9
     - seconds, high word first
   * - 10, 11
     - ticks, high word first
   * - 12 to 15
     - zero
   * - 16 to ``15 + P``
     - payload
   * - ``16 + P``, ``17 + P``
     - CRC-32, high word first
   * - ``18 + P`` to 127
     - zero

A data packet has valid set and lost clear. An idle packet (no slice in the
slot) has both clear, beam, subband and saturation zero, and a zero payload. A
lost packet has valid clear and lost set, carries the scheduled beam and
subband, and has a zero payload. A slot lost to an uncorrectable schedule word
carries the beam and subband bits as they are stored, because the true ones
cannot be recovered, so a flipped data bit shows in its header (subband 58 for
a scheduled subband 62 with bit 2 flipped). The zero flags, schedule
identifier, sequence and timestamp are filled in every packet.

The payload holds samples 0 to ``SAMPLES - 1`` of the slice, each 24 bits
(``I[11:0]`` then ``Q[11:0]``), packed most significant bit first, so two
samples fill three words.

The CRC is CRC-32 with the polynomial ``0x04C11DB7``, initial value
``0xFFFFFFFF``, no bit reflection and a final XOR with ``0xFFFFFFFF``
(the check value of the ASCII string ``123456789`` is ``0xFC891918``). It
covers words 4 to ``15 + P``, each word most significant bit first.

SPI
---

SPI is mode 0 (data sampled on the rising edge of ``spi_sclk``, changed on the
falling edge), most significant bit first, at up to 20 MHz. A transaction is
framed by ``spi_cs_n`` low:

.. list-table::
   :header-rows: 1

   * - Bits
     - Write
     - Read
   * - 8
     - command ``0x02``
     - command ``0x03``
   * - 16
     - word address
     - word address
   * - 8
     - (none)
     - dummy clocks, ``spi_miso`` undefined
   * - 32 each
     - data words
     - data words

A burst carries on with consecutive addresses until ``spi_cs_n`` rises. A
write takes effect when the 32nd bit of its word has been sampled, and a
partial word is dropped. Another command byte is ignored to the end of the
transaction. A transaction that starts while the control domain is in reset is
ignored. The last edge of ``spi_cs_n`` must be at least 200 ns before the next
falling edge.

Registers
---------

All registers are 32 bits. Unlisted bits read as zero and are ignored on
write. Unlisted addresses and the write-only registers read as zero, and
writes to unlisted addresses are ignored. Addresses are word addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - R
     - ``0xDBF0_0001``
   * - 0x0001
     - ``BUILD``
     - R
     - bits 7 to 0 ``SAMPLES``
   * - 0x0002
     - ``SOFT_RESET``
     - W
     - pulses: bit 0 datapath, bit 1 ADC link 0, bit 2 ADC link 1, bit 3
       output link 0, bit 4 output link 1, bit 5 control transfer and
       interrupt state (the specification gives what each does); bits may be
       combined, and bits 3 and 4 in one write rerun the shared transmit
       clock sequence
   * - 0x0003
     - ``STATUS``
     - R
     - bit 0 PLL locked, bit 1 ADC link 0 lost, bit 2 ADC link 1 lost (each
       set while the link's clock is lost or, with the grid running, the link
       is not joined, so also while it is held, trains or restarts), bit 3 PPS
       locked, bit 4 output link 0 up, bit 5 output link 1 up, bit 6 grid
       running
   * - 0x0004
     - ``IRQ_STATUS``
     - R, write 1 to clear
     - bit 0 ADC link 0 lost, bit 1 ADC link 1 lost (set when ``STATUS``
       bit 1 or 2 rises), bit 2 uncorrectable entry, bit 3 PPS missing, bit 4
       PPS step, bit 5 read point alarm, bit 6 deskew failed or deskew alarm
       (either link), bit 7 a counter period has closed (``COUNT_PERIOD``
       moved), bit 8 a square-table read failed its
       parity check, bit 9 a bit of ``UPSET_STATUS`` rose (at the edge that
       sets it, an event at the edge of a write of 1 that clears it
       included); a bit that is set at the ``ctl_clk`` edge at which a
       write of 1 would clear it stays set. Cleared by the board reset, a loss
       of PLL lock and the control soft reset
   * - 0x0005
     - ``IRQ_ENABLE``
     - RW
     - same bits as ``IRQ_STATUS``, zero after reset
   * - 0x0006
     - ``BRIDGE_STATUS``
     - R, write 1 to clear
     - bit 0 a datapath write was refused, bit 1 a datapath read was refused,
       bit 2 a transfer was given up (the control end of the bridge returned
       to idle, by its watchdog or from an illegal state, with a request sent
       and no acknowledge taken), bit 3 the transfer given up was a write (1)
       or a read (0), valid while bit 2 is set and for the same transfer as
       ``BRIDGE_LOST``, bits 31 to 16 word address of the first write refused
       since bit 0 was last cleared (zero while bit 0 is clear); writing 1 to
       bit 0 clears bit 0 and the address, writing 1 to bit 1 clears bit 1,
       writing 1 to bit 2 clears bits 2 and 3 and ``BRIDGE_LOST``, and a
       refusal or a give-up in the cycle of the clearing write sets its bits
       again. Cleared by the board reset, a loss of PLL lock and the control
       soft reset
   * - 0x0007
     - ``UPSET_STATUS``
     - R, write 1 to clear
     - bit 0 commit watchdog expired, bit 1 switching watchdog expired, bit 2
       bridge control end returned to idle, bit 3 bridge datapath end
       returned to idle, bits 4 and 5 ADC link 0 and 1 restarted on a FIFO
       fill mismatch, bits 6 and 7 output link 0 and 1 restarted on a FIFO
       fill mismatch, bit 9 router table engine returned to idle (the
       specification,
       Protection of long-lived state); an event in the cycle of the
       clearing write sets its bit again. Held in the control domain, so it
       answers at once even while the bridge is stuck. A datapath event sets
       its bit at the first ``ctl_clk`` edge at or after 8 ``dp_clk`` cycles,
       as for ``IRQ_STATUS`` bit 7, and a datapath reset does not drop it.
       Bit 8 is kept for a grid realignment that this build does not have,
       and reads as zero.
       Cleared by the board reset, a loss of PLL lock and the control soft
       reset. A datapath event seen less than 1,500 ns after the control soft
       reset's arrival is lost, as for ``IRQ_STATUS`` bit 8
   * - 0x0008
     - ``GAIN``
     - RW
     - bits 9 to 0, 16 after reset
   * - 0x0009
     - ``BRIDGE_LOST``
     - R
     - bits 15 to 0 word address of the first transfer given up since
       ``BRIDGE_STATUS`` bit 2 was last cleared, zero while that bit is clear.
       Held in the control domain and cleared with ``BRIDGE_STATUS`` bit 2
   * - 0x0010 to 0x001F
     - ``DELAY[e]``
     - RW
     - bits 7 to 0, coarse delay of element ``e``, zero after reset
   * - 0x0020, 0x0021
     - ``RX_READ_POINT[l]``
     - RW
     - bits 1 to 0, sample phase of the FIFO read, 2 after reset; a write
       that changes it drops a joined link, which restarts and rejoins at the
       new phase as after a lost clock
   * - 0x0022, 0x0023
     - ``RX_STATUS[l]``
     - R
     - bits 1 to 0 arrival phase, bit 4 aligned, bit 5 alarm, bits 11 to 8
       bit offset
   * - 0x0024, 0x0025
     - ``LOST_FRAMES[l]``
     - R
     - bits 31 to 16 last zeroed frame, bits 15 to 0 first zeroed frame,
       modulo ``2**16``
   * - 0x0026, 0x0027
     - ``LOST_SLOTS[l]``
     - R
     - lost packets sent by output link ``l``
   * - 0x0028
     - ``DESKEW_CONTROL``
     - RW
     - bit 0 hold link 0, bit 1 hold link 1 (both 1 after a board reset), bits
       5 and 4 train link 1 and link 0 (write 1, read as 0), bits 9 and 8
       override link 1 and link 0 (offsets from ``DESKEW_TAP`` writes count as
       trained)
   * - 0x002A, 0x002B
     - ``DESKEW_STATUS[l]``
     - R
     - bits 1 to 0 state (0 untrained, 1 training, 2 trained, 3 failed), bit 4
       a wanted tap or the frame tap at a line end, bit 5 frame tap moved more
       than 16 taps since the last pattern training that passed (before the
       first, since tap 64), bits 16 to 8 failing pairs
       (bit 8 + ``p``, ``p`` = 8 the frame pair), bits 30 to 24 frame pair tap
       now, shown at the tracked centre while a probe has the pair away
   * - 0x0060 + 16\ ``l`` + ``p``, ``p`` = 0 to 8
     - ``DESKEW_TAP[l][p]``
     - RW
     - read: bits 6 to 0 tap now (for ``p`` = 8 the tracked centre while a
       probe has the pair away), bits 14 to 8 eye width in taps, bits 23 to 16
       trained offset from the frame pair (two's complement, 0 for ``p`` = 8);
       write: bits 23 to 16 offset, kept as the trained offset (ignored for
       ``p`` = 8)
   * - 0x0030
     - ``COMMIT``
     - W
     - bits 7 to 0 schedule identifier; any write commits the shadow
   * - 0x0031
     - ``ARM``
     - W
     - bit 31 set: next block boundary; clear: bits 30 to 0 are the second
   * - 0x0032
     - ``DISARM``
     - W
     - any write withdraws an armed change
   * - 0x0033
     - ``CHANGE_STATUS``
     - R
     - bits 1 to 0 state (0 idle, 1 committed, 2 armed, 3 switching), bit 4
       shadow ready, bit 5 dropped shadow write (sticky, cleared by a commit),
       bits 11 to 8 last refusal, bits 23 to 16 active schedule identifier
   * - 0x0034
     - ``COUNT_BLOCKS``
     - RW
     - bits 10 to 0, counter period length in blocks, 1 to 2,047, 2,047 after
       a board reset or a loss of PLL lock; a write of 0 is ignored, and a
       write takes effect when the running period ends
   * - 0x0035
     - ``COUNT_PERIOD``
     - R
     - bits 15 to 0 number of the closed period, counting closes since the
       last board reset or loss of PLL lock, modulo ``2**16``; 0 until the
       first period closes
   * - 0x0036
     - ``COUNT_FIRST``
     - R
     - bits 23 to 0 sequence number of the closed period's first block
   * - 0x0037
     - ``COUNT_RECORD``
     - R
     - bits 10 to 0 blocks in the closed period, bits 23 to 16 its schedule
       identifier
   * - 0x0038
     - ``COUNT_DISCARD``
     - R
     - bits 10 to 0 blocks discarded between the close of the period before
       and the start of this one (saturating at 2,047), bit 16 a read-side
       schedule switch discarded a period, bit 17 a datapath reset discarded a
       period, bit 18 a square-table read failed its parity check since the
       close before
   * - 0x0040
     - ``SECONDS``
     - RW
     - read: seconds count; write: value taken at the next second
   * - 0x0041
     - ``TICKS``
     - R
     - tick count when ``SECONDS`` was last read
   * - 0x0042
     - ``PPS_PERIOD``
     - RW
     - bits 31 to 0, ticks a second, 100,000,000 after reset
   * - 0x0043
     - ``PPS_WINDOW``
     - RW
     - bits 31 to 0, acceptance half-width in ticks, 2,000 after reset
   * - 0x0044
     - ``PPS_RELOCK``
     - RW
     - bits 7 to 0, missing seconds in a row before relock, 3 after reset
   * - 0x0045
     - ``PPS_COUNTS``
     - R
     - bits 15 to 0 spurious edges, bits 31 to 16 missing seconds
   * - 0x0050
     - ``ECC_COUNTS``
     - R
     - bits 15 to 0 corrected, bits 31 to 16 uncorrectable, each saturating
       at 65,535. An error is counted once, by the first scrub visit that
       finds it
   * - 0x0051
     - ``ECC_LAST``
     - R
     - bits 15 to 0 last corrected address, bits 31 to 16 last uncorrectable,
       as register addresses; a write-map entry reads as ``0x2400`` plus the
       slice index
   * - 0x0052
     - ``ECC_INJECT``
     - W
     - bits 12 to 0 table address, bits 19 to 14 first bit, bits 25 to 20
       second bit, bit 26 flip the second bit too, bits 29 to 28 table
       (0 weights, 1 read schedule, 2 write map)
   * - 0x1000 to 0x13FF
     - ``WEIGHT[e][k]``
     - RW
     - shadow weight at ``0x1000 + 64e + k``, bits 31 to 16 real, bits 15 to 0
       imaginary
   * - 0x2000 to 0x20FF
     - ``SCHEDULE[l][j]``
     - RW
     - shadow entry of link ``l`` slot ``j`` at ``0x2000 + 128l + j``: bit 10
       used, bits 9 to 6 beam, bits 5 to 0 subband
   * - 0x3000 to 0x31FF
     - ``COUNT_ENTRY[e][w]``
     - R
     - closed bank, entry ``e = 128l + j`` of link ``l`` slot ``j`` at
       ``0x3000 + 2e + w``: word 0 power bits 31 to 0; word 1 bits 1 to 0
       power bits 33 to 32, bits 20 to 4 clipped samples, bits 31 to 21 data
       packets

``ECC_INJECT`` acts on the active copy of the table it names. The table address
is the entry index: ``64e + k`` for a weight, ``128l + j`` for a read schedule
entry (bits 0 to 15 are the stored schedule word, bits 16 to 31 the stored bank
location), and the slice index ``64*beam + subband`` for the write map. Bit
indices past the stored word flip nothing.

A link joins only while its hold bit is 0 and it is trained (state 2, or
override set). Writing hold 1, or anything else that stops it being allowed to
join, makes the link leave at its next block boundary as for a lost clock. A
train write is taken only while the link's hold bit is 1, reads as state 1 at
once, and starts once the link has left and is aligned again, so after a clock
stop it runs after the next link start. It takes one frame training (72.00 us)
and a data sweep, about 140 us in all. A hold, train or release write reaches the
link within 0.1 us of the last SPI bit, and a released link joins at the first
block boundary after that.

A ``DESKEW_TAP`` write moves its pair to the frame tap plus the written offset
at one tap every 20 ns, whether the link is held, out or joined, and the
register shows the new tap and offset within 1.5 us of the last step. The tap
is not held to the covered range of 16 to 111. One that would lie below 0 or
above 127 stops at the line end and sets ``DESKEW_STATUS`` bit 4 and
``IRQ_STATUS`` bit 6. Addresses 0x0069 to 0x006F and 0x0079 to 0x007F are not
registers. ``IRQ_STATUS`` bit 6 is set
by the rise of any one deskew condition, even while another stands.

While a link tracks, a probe moves its frame pair up to half its eye to each
side of the centre for about 3.8 us in every 44.8 us. The frame pair's tap
(``DESKEW_TAP[l][8]`` bits 6 to 0 and ``DESKEW_STATUS`` bits 30 to 24) reads
as the tracked centre for the whole probe, and a centre step that the probe
decides shows at the probe's end, so a read gives the same value whether or
not a probe is under way. Outside probes the field follows the pair's tap, so
during a link-start training it shows the sweep. The data pairs stay where
they are during a probe, so their tap fields and ``DESKEW_STATUS`` bit 4,
which is worked out from the tracked centre and the offsets, never depend on a
probe either. An offset write that arrives during a probe starts its steps
when the probe ends.

The ADC boards must offer a deskew mode, an assumed feature: while the payload
computer holds an ADC in it, every data pair sends ``0xFF00`` each sample, in
step with the frame pair. Pattern training is run only in this mode, with the
link held, and the ADC is returned to data before hold is cleared.

Refusal codes in ``CHANGE_STATUS``: 1 slice out of range (a used slot beyond
the build's slot count) or an uncorrectable shadow entry, 2 slice twice on one
link, 3 allocator overflow, 4 change in flight, 5 arm for a second already
reached, 6 disarm too late, 7 arm without a commit, 8 commit not answered
within 4,096 ``dp_clk`` cycles (the commit watchdog expired). A disarm with
nothing armed is refused with code 6, except in state 1, where it changes
nothing.

Counter reads
-------------

The counter registers and entries are read from the datapath and hold the last
closed period (the specification gives what is counted and when a period
closes). ``IRQ_STATUS`` bit 7 is set at every close, including one made as a
datapath reset begins (up to cycle ``t + 1`` when ``dp_rst`` rises in cycle
``t``), whose next record has bit 17 of ``COUNT_DISCARD`` set (the
specification, Close). Writes to 0x0035 to
0x0038 and 0x3000 to 0x31FF are ignored. Entries of slots that the build does
not have (``j >= 2*SAMPLES``) read as zero. The record reads zero until the
first close after a board reset or a loss of PLL lock, and so does every
entry. ``COUNT_PERIOD`` also reads 0 after every 65,536th close, and the
entries of that period read as counted. A register word is taken from the
counters in one ``dp_clk`` cycle, and an entry word in the cycle in which it
reads the bank RAMs, at most two cycles later when a packet is reading its own
entry from them.
Both answer well inside the register bridge's read time-out.

A datapath read that has not been answered 16 ``ctl_clk`` cycles (320 ns)
after the control domain takes it is refused. The word ``0xFFFF_FFFF`` is
shifted out instead, ``BRIDGE_STATUS`` bit 1 is set, and the answer, if it
comes later, is dropped. For the first word of a read the refusal is in
place at most 400 ns after the last rising ``spi_sclk`` edge of the address,
25 ns before the first data bit is loaded at 20 MHz, so the data of an
earlier read never leave in its place. A datapath read whose address crosses
while the control soft reset is held is refused in the same way, in the first
``ctl_clk`` cycle after the hold.

A reader takes one closed period in four steps:

1. Read 0x0035 to 0x0038 in one burst (period number and record).
2. Read the entries that exist: 0x3000 to 0x31FF in one burst at
   ``SAMPLES = 64``, or 0x3000 to 0x303F and 0x3100 to 0x313F in two bursts at
   ``SAMPLES = 16``.
3. Read ``COUNT_PERIOD`` again, then ``BRIDGE_STATUS``.
4. If ``BRIDGE_STATUS`` bit 1 shows a refused read, clear bit 1 and read the
   set again. If the period number moved, clear ``IRQ_STATUS`` bit 7 and read
   the set again once bit 7 is set by the next close.

The payload computer should start after ``IRQ_STATUS`` bit 7, so that a whole
period lies ahead of the read. The read must then end before the next close,
which comes ``COUNT_BLOCKS`` blocks later. At 20 MHz a read burst of ``n``
words takes ``8 + 16 + 8 + 32n`` bits of 50 ns, and transactions are at least
200 ns apart:

.. list-table::
   :header-rows: 1

   * - Transaction
     - ``SAMPLES = 64``
     - ``SAMPLES = 16``
   * - record, 4 words
     - 8.0 us
     - 8.0 us
   * - entries
     - 512 words, 820.8 us
     - two bursts of 64 words, 2 x 104.0 us
   * - ``COUNT_PERIOD`` again
     - 3.2 us
     - 3.2 us
   * - ``BRIDGE_STATUS``
     - 3.2 us
     - 3.2 us
   * - gaps of 200 ns
     - 0.6 us
     - 0.8 us
   * - whole read
     - 835.8 us
     - 223.2 us
   * - block
     - 163.84 us
     - 40.96 us
   * - whole read in blocks
     - 5.10
     - 5.45

The shortest period that holds a whole read is therefore 6 blocks at both
sizes, which leaves 147.2 us at ``SAMPLES = 64`` and 22.6 us at 16 for the
interrupt to be served. A shorter period is allowed, but no read of it can pass
the period-number check.

The squares that the power counts use come from a table that only a
configuration of the device loads, and its words carry a parity bit (the
specification, Square table parity). A failed check sets ``IRQ_STATUS`` bit 8
and bit 18 of ``COUNT_DISCARD`` in the record of the first close at or after
it, so bit 18 covers every period since the close before, discarded ones
included. The counts are not corrected, so the power of a marked period must
not be trusted. The remedy is to configure the device again and reload its
tables and registers. Until then every period can carry the same wrong square,
and only the periods whose samples read the word through ``|I|`` are marked.
The control soft reset clears bit 8 with the rest of ``IRQ_STATUS`` but leaves
bit 18 alone. A failure seen just before a datapath reset sets bit 8 and marks
the record (Where requests meet).

Registers after an upset
------------------------

Registers held in flip-flops keep an upset until they are written again. The
payload computer keeps its own copy of every value it writes and, at every
visit, reads back what can be read back and writes its copy. Writing the value
a register already holds changes nothing at the pins.

.. list-table::
   :header-rows: 1

   * - Register
     - Read back
     - At a visit
   * - ``GAIN``, ``DELAY[e]``, ``RX_READ_POINT[l]``, ``COUNT_BLOCKS``,
       ``PPS_PERIOD``, ``PPS_WINDOW``, ``PPS_RELOCK``, ``IRQ_ENABLE``
     - the value written
     - Written from the copy even when it reads right. The datapath works
       from its own copies of the first seven, which no read shows, and any
       write of one of them reloads them all.
   * - ``DESKEW_CONTROL``
     - hold and override bits as written, train bits as 0
     - written from the copy with the train bits 0
   * - ``DESKEW_TAP[l][p]``, ``p`` = 0 to 7
     - bits 23 to 16 the trained offset, beside the tap now and the eye
       width
     - The copy's offset is written in bits 23 to 16. The copy is taken from
       a read after every training that passes, and no offset is written
       while a training of the link runs, so an old offset never replaces a
       trained one.
   * - ``SECONDS``
     - the seconds count now, not the value written
     - Compared with the payload computer's own time while ``STATUS`` bit 3
       shows the PPS locked. When it differs, the value of the next second is
       written, and the count takes it at that second. Before the lock a
       written value can end up one second off.
   * - ``WEIGHT[e][k]``, ``SCHEDULE[l][j]``
     - the shadow only, never the active copy
     - Every shadow entry is written once ``CHANGE_STATUS`` bit 4 shows the
       shadow ready, then ``COMMIT``, and ``ARM`` for the next block boundary
       at the next ``IRQ_STATUS`` bit 7.
   * - ``COMMIT``, ``ARM``, ``DISARM``
     - write only; ``CHANGE_STATUS`` gives the state, last refusal and active
       schedule identifier
     - The visit commits only while no change is in flight, waits for
       ``IRQ_STATUS`` bit 7 and then arms at once, so that the switch
       discards only two blocks of counts (the specification, Upsets).
       ``CHANGE_STATUS`` must then come back to idle with the identifier of
       the commit. A change armed for a PPS second is disarmed and armed
       again, because the armed second cannot be read. Visits are at least
       two counter periods apart.
   * - ``SOFT_RESET``, ``ECC_INJECT``
     - write only, pulses
     - never written again
   * - ``TICKS``, ``PPS_COUNTS``, ``ECC_COUNTS``, ``ECC_LAST``, ``LOST_*``
     - read only
     - read and compared with the last visit
   * - the counter record
     - read only
     - checked at every read (below)
   * - ``IRQ_STATUS``, ``BRIDGE_STATUS``, ``UPSET_STATUS``
     - sticky flags
     - cleared by a write of 1 once their cause is handled

A few upsets need a step of their own (the specification, Upsets):

* Every sequence of writes ends with a write of ``IRQ_ENABLE`` at its own
  value. An upset in the write toggle of the SPI slave, or in its edge
  detector in the register file, repeats the last word written, and this
  keeps that word harmless. A repeated ``SOFT_RESET``, ``COMMIT``, ``ARM``
  or ``ECC_INJECT`` would act again.
* A bridge that an upset leaves waiting returns by its own watchdog within
  40.96 us and sets ``UPSET_STATUS`` bit 2 or 3. Datapath reads are refused
  (``BRIDGE_STATUS`` bit 1) until then. When the control end gives up a
  transfer whose answer it has not taken, it sets ``BRIDGE_STATUS`` bit 2,
  bit 3 for a write, and puts the word address in ``BRIDGE_LOST``. A
  datapath end that gives up leaves the request unanswered, so the control
  end gives the same transfer up in turn and records it, unless the answer
  had already arrived and the transfer was made. The payload computer reads
  ``BRIDGE_STATUS`` bits 2 and 3 and ``BRIDGE_LOST`` to know which transfer
  to repeat. A given-up write may or may not have been made, so the payload
  computer reads back what it can (shadow entries, ``CHANGE_STATUS``) before
  writing it again. It repeats a given-up read, and then clears bit 2.
  Only the first transfer given up since bit 2 was cleared is named. Only
  when reads are still refused after another 41 us, with no datapath reset
  running, does it write the control soft reset and then the datapath soft
  reset, and reload the tables. It reads ``IRQ_STATUS``, ``UPSET_STATUS``,
  ``BRIDGE_STATUS`` and ``BRIDGE_LOST`` first, because the control soft
  reset clears them.
* At a normal change ``CHANGE_STATUS`` reads state 3 (switching) from the
  block start at which the change takes effect until the fetch of that
  block's slot 0 begins, ``256*SAMPLES + 860`` ``dp_clk`` cycles later
  (172.44 us at ``SAMPLES = 64``, 49.56 us at 16), a little over one block.
  A switching state that an upset left with no switch under way is returned
  to idle by its watchdog after ``1024*SAMPLES`` cycles (655.36 us at 64,
  163.84 us at 16), which sets ``UPSET_STATUS`` bit 1.
* The router answers a commit within 2,000 ``dp_clk`` cycles (20 us) of its
  arrival. A commit that passes takes about 1,370 cycles and a refused one
  about 520 (router unit testbench), and the engine's other work that can
  wait ahead of it (the copy into the shadow after a switch, an injection or
  the clearing after the commit before) adds less than 300. A commit written
  while the one before is still checked is refused with code 4 as a change
  in flight. A commit flag that an upset set, or a commit that the router
  never answers, is answered by the commit watchdog 4,096 cycles (40.96 us)
  after the flag was set, with refusal 8 and ``UPSET_STATUS`` bit 0.
* A router table engine that an upset keeps out of idle (a copy or a check
  that never ends) is returned to idle by its watchdog 4,096 ``dp_clk``
  cycles (40.96 us) after it left idle, which sets ``UPSET_STATUS`` bit 9.
  Until then ``CHANGE_STATUS`` bit 4 reads low, shadow writes are dropped
  (bit 5) and a commit waits. The engine drops the commit, copy or
  injection that it held, and the commit watchdog answers the commit with
  refusal 8.
* After ``UPSET_STATUS`` bit 0, 1 or 9 the change that was in flight is lost.
  The payload computer clears the bit and, once ``CHANGE_STATUS`` shows no
  change armed or switching, writes every shadow entry, commits and arms, as
  at a visit. Only a repeat calls for a datapath reset, that is refusal 8 or
  4 again for a commit written more than 20 us after the one before it, or
  the bit set again by the next change.
* A counter record whose blocks differ from the ``COUNT_BLOCKS`` value in
  force when its period began, whose ``COUNT_FIRST`` does not follow the
  record before, or one of whose entries counts more packets than the record
  has blocks comes from an upset in the counters' state, and its period is
  not used. The specification (Upsets) gives the checks and when the
  ``COUNT_FIRST`` check does not apply.
* A datapath reset that the payload computer did not ask for clears the
  tables, and the next record shows it in bit 17 of ``COUNT_DISCARD``. The
  tables and registers are then reloaded.
* An ADC link that stays lost while its clock runs is brought back by a board
  reset or a configuration of the device.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SPI write to a shadow entry and the scrubber's write-back of the same
       entry
     - The order is free. SPI writes only the shadow and the scrubber only the
       active copy, so they never change one word. Where both need the memory
       port in one cycle, the SPI write goes first and the write-back a cycle
       later.
   * - SPI write and the copy of active into shadow after a switch
     - the write is dropped and flagged, the copy completes
   * - copy of active into shadow and a scrub write-back of the same entry
     - The order is free. The copy takes the active word as it finds it, and a
       weight copied with a single error is corrected on every read and by the
       scrubber once that copy is active again.
   * - ``ECC_INJECT`` and a scrub visit of the same weight or read-schedule
       entry
     - Each is a whole read-modify-write and they never interleave. A visit
       goes ahead of an injection that has not started, so an injection that
       arrives in the cycle of the visit's tick or later is counted by the
       next visit, one pass later. An injection already under way finishes
       first and the visit counts it.
   * - ``ECC_INJECT`` and a scrub visit of the same write-map group
     - The visit reads the word as it was. The injection waits for the
       group's next read, a frame later, and the next visit, one pass later,
       counts it.
   * - ``ECC_INJECT`` and a later table change
     - The change's switch replaces the injected word with the committed
       copy, whether or not the entry was written over SPI, and an error
       that no visit has counted by then is never counted (case
       ``ecc_table_change``).
   * - ``ECC_INJECT`` and the copy of active into shadow after a switch
     - An injection that lands in the new active copy before the copy reaches
       its entry is copied with it: a weight as the scrubber has left it (zero
       after a double error), a schedule word with its uncorrectable half as
       it is, which a commit then refuses with code 1 until the entry is
       written anew. For the read schedule that needs the injection inside the
       32 cycles before the copy starts (case ``ecc_table_change``, unit test
       ``dbfn_router``).
   * - scrub visits of different tables that count within 32 cycles of each
       other
     - Both are counted. The order in which they reach ``ECC_COUNTS`` is
       free, so ``ECC_LAST`` may keep either address (the specification gives
       what sets the order, under SECDED and scrubbing).
   * - scrub write-back and a switch of the active copy between the visit's
       read and its write
     - The read schedule drops the write-back. A weight or write-map
       write-back lands in the copy that has just become inactive, which the
       copy after the switch or the next commit overwrites.
   * - commit while a change is armed or switching
     - refused with code 4
   * - ``ARM`` written while its commit is still being checked
     - The arm is held for the router's answer. It is armed once the commit
       is accepted, its second checked then as for any arm, and dropped if the
       commit is refused, which leaves the commit's refusal code in
       ``CHANGE_STATUS``. A disarm while it is held withdraws it.
   * - commit in the cycle the block marker is issued
     - The change is still armed in that cycle, so the marker goes out and the
       commit is refused with code 4.
   * - disarm in the cycle the block marker is issued
     - the marker wins, the disarm is refused with code 6
   * - ``ARM`` for second ``S`` and the step of the seconds count to ``S``
     - Refused with code 5 when it reaches the timebase in the last tick of
       second ``S - 1`` or later. In the tick before, it is armed in tick 0
       and a block starting in that tick keeps the old tables (unit test
       ``dbfn_timebase``).
   * - two links reading one bank
     - never in one cycle: link 0 reads in even cycles, link 1 in odd cycles
   * - scrubber write and datapath read of one address
     - the scrubber waits a cycle
   * - register write during a reset of the datapath
     - The write waits in the control domain until the datapath is out of
       reset and the router has cleared its tables, 9.2 us after the
       ``SOFT_RESET`` write's arrival, and then lands in order. The control
       domain never acknowledges a transfer it cannot make. Five writes can
       wait, one in the bridge and four queued, and at 20 MHz a burst brings
       at most four words into that window. A write that finds five waiting
       is refused. It is not applied, ``BRIDGE_STATUS`` bit 0 is set and, if
       that bit was clear, bits 31 to 16 take its word address. The writes
       before and after it land in order. Datapath soft resets should be
       written at least 12 us apart, because one written while writes still
       wait adds a second window in which later writes are refused (cases
       ``reset_datapath``, ``reset_datapath_phases``, ``bridge_burst_hold``
       and ``bridge_queue_full``, unit test ``dbfn_regs``).
   * - register read of the datapath (tables, ``RX_STATUS``, ``LOST_*``,
       ``CHANGE_STATUS``, ``SECONDS``, ``TICKS``, ``PPS_COUNTS``, ``ECC_*``,
       counters) during a reset of the datapath
     - The read is refused. Every datapath read has a time-out of 16
       ``ctl_clk`` cycles (320 ns), counted from the cycle in which the
       control domain takes it (``spi_read``), and a read whose answer has
       not reached the control domain by the end of the 16th cycle after it
       is refused. Its SPI data are ``0xFFFF_FFFF`` and ``BRIDGE_STATUS``
       bit 1 is set. A live datapath answers a status read 7 cycles and a
       table read 10 cycles after ``spi_read``, which leaves 9 and 6 cycles
       in hand. The bridge takes each handshake line only after it has been
       high for two ``ctl_clk`` or three ``dp_clk`` cycles (the
       specification, Protection of long-lived state), which is part of
       these figures. They were measured on the RTL in the top-level
       testbench, with 10 status and 550 table reads in the cases
       ``counters_events`` and ``bridge_read_refusal`` at ``SAMPLES = 16``.
       Every status read took 7 cycles, and the table reads took 9, 10 or 11
       cycles as the counters answered. A table read that the datapath does
       not answer within 8 ``dp_clk`` cycles is answered with zero by the
       datapath end, which bounds a table read at about 12 cycles, so a live
       datapath with no write waiting never has a read refused. The SPI slave takes the data
       425 ns after the last address edge at 20 MHz, so the refusal value is
       in place before it is shifted out. During the reset and until the tables are cleared, 9.2 us
       after the ``SOFT_RESET`` write's arrival, every datapath read is
       refused. A refused read that still waits for the bridge is withdrawn
       and never made, so a refused ``SECONDS`` read leaves ``TICKS`` alone.
       One that has entered the bridge completes at the datapath later, and
       its answer is dropped. The value and flag are the same for every
       datapath address. A read also waits behind any waiting write and its
       time-out runs meanwhile, so a read taken while writes queued during
       the reset are still being applied can be refused too (cases
       ``bridge_read_refusal`` and ``bridge_queue_full``, unit test
       ``dbfn_regs``). Control-domain registers answer at once.
   * - datapath and control soft resets in one write (0x21), or a control
       soft reset written while the datapath is held
     - the datapath is held for its full 4 us from the datapath write and the
       new grid origin is unchanged; the control soft reset does its own work
       beside it, and drops any write that waits in the bridge (case
       ``reset_datapath_requests``, unit test ``dbfn_tx_link``)
   * - output-link, both-links or ADC link soft reset written while the
       datapath is held
     - the request is kept until the datapath is released and acts at block 0
       of the new grid: the output link is silent for block 0, both links are
       silent for block 0 with the clock sequence inside it, and the ADC link
       is zeroed from block 0 (cases ``reset_datapath_requests`` and
       ``reset_datapath_out1``, unit test ``dbfn_tx_link``)
   * - ADC link soft reset and the block boundary at which the link would
       leave
     - the block is zeroed when its first sample is read at the read point in
       a cycle starting 7 or more ``dp_clk`` cycles after the write's arrival,
       and kept whole (with the next block zeroed) at 5 or fewer; at exactly
       6 the order is not defined, as for an output-link reset
   * - both-links soft reset while both links are already silent
     - both links mute once more at the next block start and the shared clock
       sequence runs 17 cycles after it, so both are silent for exactly one
       more block (case ``reset_out_both``, unit test ``dbfn_tx_link``)
   * - shadow write made while the datapath is held in reset or clearing its
       tables
     - the write lands once the tables are cleared, and bit 5 of
       ``CHANGE_STATUS`` stays clear (cases ``reset_datapath`` and
       ``reset_datapath_phases``, writes arriving 4,020, 4,060, 7,060 and
       9,180 ns after the ``SOFT_RESET`` write)
   * - control soft reset and an SPI word crossing into ``ctl_clk``
     - a write or a control-domain register read waits at the toggle
       synchronizer and is taken in the first cycle after the reset, and a
       datapath read is refused in that cycle with ``0xFFFF_FFFF`` and
       ``BRIDGE_STATUS`` bit 1 (unit test ``dbfn_regs``, case ``reset_control``)
   * - control soft reset and a datapath access on the bridge
     - the request is dropped and its write flag, address and data are held
       until the next request rises, which is only after the request has been
       low for two ``ctl_clk`` cycles and the acknowledge reads low, so the
       access is made or dropped whole
   * - datapath reset and an answer on the bridge
     - the answer is held through the reset, so an acknowledge that the
       control end still sees high after the reset lands gives the word that
       went with it
   * - soft reset during an SPI transfer
     - the soft reset does not touch the SPI shift register, which is held
       only by ``spi_cs_n``, so the transfer completes; a control soft reset
       holds its word at the toggle synchronizer until the reset ends, and a
       datapath soft reset holds a datapath write in the control domain
       (cases ``reset_control`` and ``reset_datapath``)
   * - ``spi_cs_n`` rising in the middle of a word
     - the partial word is dropped and nothing is written; the next
       transaction 200 ns later works (case ``reset_spi``)
   * - a deskew train request while the ADC link is lost (clock stopped) or
       held in reset
     - the request is kept, state reads 1, and the training runs after the
       next link start once the link is aligned; a loss during a training ends
       it as failed (state 3, unfinished pairs flagged, interrupt) (case
       ``deskew_requests``)
   * - a deskew train request while hold is 0
     - dropped, ``DESKEW_STATUS`` unchanged (case ``deskew_requests``)
   * - a ``DESKEW_TAP`` write and the end of a pattern training of the same
       link
     - a training that passes replaces every offset, the written one
       included; one that fails keeps the written offset (read from the RTL,
       not tested, and the model refuses such a case)
   * - SPI read of a counter register or entry and the close of a period
     - The word is taken in one cycle, so it belongs to one period. Taken
       before the close cycle it reads the period before, and from the close
       cycle on the new one. An entry word is taken when it reads the bank
       RAMs, which a packet's read can delay by up to two cycles, so a word
       presented just before the close can read the new period. The closed
       bank takes no updates, so an entry never reads half updated.
   * - burst read of the counters across the close of a period
     - The words taken before the close belong to the period before and the
       rest to the new one. The ``COUNT_PERIOD`` read that ends the set
       differs from the one that began it, and the reader reads the set again.
       The new period stays closed for the next period's length, so a reread
       passes only if it ends before the next close. At ``SAMPLES = 64`` and
       ``COUNT_BLOCKS`` 6 that is a reread begun within 147.2 us of the close.
       A reader that finds the period number moved therefore clears
       ``IRQ_STATUS`` bit 7 and waits for it to be set again before the reread
       (case ``counters_swap``).
   * - ``COUNT_BLOCKS`` write in the middle of a period
     - The running period keeps its length, and the next period to begin takes
       the new value, lower or higher. A write reaches the datapath copy within
       2 us of its last SPI bit, so one made less than 2 us before a period's
       first block may apply to that period or to the next. The register
       reads the written value at once (case ``counters_length``).
   * - read-side schedule switch and the counters
     - A switch at the first block of a period discards nothing. A switch at
       any other block discards the running period: the closed period and its
       record stay readable, a burst running across the switch passes its
       period-number check, and the next record gives the discarded blocks and
       bit 16 of ``COUNT_DISCARD`` (case ``counters_switch``).
   * - datapath reset and the counters
     - Datapath reads are refused from the reset until the router has cleared
       its tables, each with ``0xFFFF_FFFF`` and ``BRIDGE_STATUS`` bit 1, so a
       burst across the reset fails its check and is read again. The running
       period is discarded, and ``COUNT_PERIOD``, the record and the closed
       entries read as before the reset. The first period of the new grid
       starts at block 0, and its record gives the discarded blocks and bit 17
       of ``COUNT_DISCARD`` (case ``counters_reset``). A close made as the
       reset begins, up to ``t + 1`` when ``dp_rst`` rises in cycle ``t``, is
       kept and sets ``IRQ_STATUS`` bit 7 at its usual edge (read from the
       RTL; the ``dbfn_regs`` unit testbench checks the same path for bit 8
       from ``t - 4`` to ``t + 1``).
   * - square-table parity failure and a datapath reset
     - Take ``dp_rst`` rising in cycle ``t`` and the failure seen in cycle
       ``f``, its read cycle plus ``K``. A failure seen in ``t`` or earlier
       sets bit 18 and ``IRQ_STATUS`` bit 8 as usual. One seen from ``t + 1``
       to the cycle after ``dp_rst`` falls is not seen at all. A mark kept over the reset goes into the record of
       the first close at or after ``f``, which is a close made as the reset
       begins, if there is one, or else the first close of the new grid
       (counters and ``dbfn_regs`` unit testbenches).
   * - square-table parity failure and a write of 1 to ``IRQ_STATUS`` bit 8
     - The set wins. When the failure sets bit 8 at the ``ctl_clk`` edge at
       which the write takes effect, the bit stays set. Set at an earlier
       edge, it is cleared by the write, and at a later edge it is set again.
       Bit 18 is not touched (``dbfn_regs`` unit testbench).
   * - square-table parity failure and a control soft reset
     - The reset clears ``IRQ_STATUS`` and holds the register file for 80
       ``ctl_clk`` cycles. A failure seen in a cycle that begins 1,500 ns or
       more after the reset's arrival sets bit 8 at its usual edge or
       1,640 ns after the arrival, whichever is later. After any earlier
       failure bit 8 reads clear once the reset is over. Bit 18 is not touched, since the
       counters do not see the control reset (``dbfn_regs`` unit testbench
       for bit 8).
   * - output-link reset and the counters
     - none: the packets that the reset mutes on the pins are counted, since
       the router fetched them (case ``counters_events``)
   * - read of the counters before the first close after a board reset or a
       loss of PLL lock
     - ``COUNT_PERIOD``, the record and every entry read as zero (case
       ``counters_events``)
