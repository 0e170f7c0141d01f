embrun-dbfn specification
=========================

embrun-dbfn takes 16 antenna elements from two ADC boards, splits each element
into 64 subbands with a polyphase filter bank, forms 16 beams in every subband
with a spatial FFT, and sends a scheduled set of up to 256 of the 1,024
beam-subband slices as packets on two LVDS links. The device is an LFE5U-85F in
CABGA554. Everything between the receive FIFOs and the transmit FIFOs runs on
one 100 MHz datapath clock (``dp_clk``) in four lanes with no idle cycle.

This document fixes the arithmetic, the timing and the behaviour that the RTL,
the bit-exact model (``model/``) and the testbench share. The ports, pins,
registers and the packet layout are in the interface document. Every number
that verification needs is given here or there once.

Build parameter
---------------

``SAMPLES`` is the number of samples of one slice in a packet. The product is
built with ``SAMPLES = 64``. The short-frame build used in continuous
integration sets ``SAMPLES = 16``. A block is ``SAMPLES`` frames, and the slot
grid follows the block length:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - Product (64)
     - Short frame (16)
   * - frames per block
     - ``SAMPLES``
     - 64
     - 16
   * - cycles per block
     - ``256 * SAMPLES``
     - 16,384 (163.84 us)
     - 4,096 (40.96 us)
   * - slots per link and block
     - ``2 * SAMPLES``
     - 128
     - 32
   * - cycles per slot
     - 128
     - 128
     - 128
   * - slices per schedule
     - ``4 * SAMPLES``
     - 256
     - 64
   * - payload words per packet
     - ``3 * SAMPLES / 2``
     - 96
     - 24

Everything else is the same in both builds.

Lanes and order
---------------

Element ``e`` is on pair ``e mod 8`` of ADC link ``e div 8``. Lane ``L`` (0 to
3) carries elements ``4L`` to ``4L+3``. The grid counter ``g`` counts
``dp_clk`` cycles from the grid origin. In grid cycle ``g`` lane ``L`` holds
element ``4L + (g mod 4)``, sample ``g div 4``. We call ``g mod 4`` the sample
phase. Grid sample ``n`` of every element therefore enters the coarse delay in
cycles ``4n`` to ``4n+3``.

A frame is 64 samples of every element (256 cycles). Frame ``m`` holds samples
``64m`` to ``64m+63``. Block ``b`` is frames ``SAMPLES*b`` to
``SAMPLES*b + SAMPLES - 1``.

Every unit after the coarse delay keeps the four-cycle element interleave, so
each lane carries one complex sample a cycle and each unit works on four
elements in turn. Each unit passes on two markers with the data: ``frame``,
high in the first cycle of a frame, and ``block``, high in the first cycle of a
block. Units switch tables on the ``block`` marker, never on the grid counter.

Arithmetic
----------

All values are two's complement integers. "Round" is round half up, computed as
``(x + 2**(s-1)) >> s`` with an arithmetic shift. "Saturate to w bits" clamps
to ``[-2**(w-1), 2**(w-1) - 1]``. A complex product is computed exactly and
rounded once per component, so a three-multiplier and a four-multiplier form
give the same bits. No stage truncates in any other way. Every multiplier is
one MULT18X18D with its input and output registers in use (``dbfn_mult18``),
two cycles from operands to product, and a three-multiplier complex product
forms its operand sums in the fabric straight into the DSP's input registers,
so those sums are 17 bits or fewer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Input
     - Operation
     - Output
   * - receive
     - 8-bit I and Q
     - zeroed while the link is lost
     - 8-bit I and Q and a zero bit
   * - coarse delay
     - 8-bit
     - ``x[n - d]``, ``d`` from 0 to 255
     - 8-bit and the zero bit
   * - filter bank
     - 8-bit
     - 8 taps, 18-bit coefficients, exact sum, round by 10, saturate
     - 16-bit
   * - subband FFT
     - 16-bit
     - 6 radix-2 stages, each halved with rounding, twiddles after stages 2 and 4
     - 16-bit, bit-reversed
   * - corner turn
     - 16-bit
     - reorder to natural subband order
     - 16-bit
   * - weight
     - 16-bit
     - times a Q15 weight, round by 15, saturate
     - 16-bit
   * - spatial FFT
     - 16-bit
     - 2 radix-4 stages, each divided by 4 with rounding, one twiddle between
     - 16-bit
   * - requantization
     - 16-bit
     - times the 10-bit gain, round by 8, saturate
     - 12-bit I and Q and a saturation bit

Filter bank
~~~~~~~~~~~

The prototype filter ``h[i]``, ``i`` from 0 to 511, is a Kaiser window of
beta 6.0 over the 512 points times ``sinc((i - 255.5)/64)``, with
``sinc(x) = sin(pi*x)/(pi*x)``, so its cutoff is at half a subband spacing
(``1/128`` of the sample rate). It is scaled so that its largest coefficient
is ``2**17 - 1`` and rounded half up to 18-bit integers. Tap ``t`` multiplies
the frame that is ``t`` frames old, so the stored table is
``c[64t + p] = h[64(7 - t) + p]`` and the window runs in time order over the
eight frames. ``model/prototype.py`` designs the filter and
writes ``c`` to ``rtl/dbfn_pfb_coeffs.svh``, which is committed with a header
line naming its generator. Branch ``p`` (0 to 63) of frame ``m`` for one
element is::

    v[p][m] = sat16(round10( sum over t = 0..7 of c[64t + p] * x[64(m - t) + p] ))

Note that pairing ``h[64t + p]`` with the frame ``t`` frames old would reverse
the window inside every frame. The response at subband centres would be
unchanged, but a tone a quarter of a subband off centre would leak 4 dB into
its neighbour, which no centre-tone test shows.

Input samples before the grid origin are zero. The beta of 6.0 is chosen in
``model/prototype.py`` for the isolation targets below, and the figures it
gives are recorded with the run that made them.

Subband FFT
~~~~~~~~~~~

For each element and frame, ``X[k] = sum_p v[p] * exp(-2j*pi*k*p/64) / 64``,
computed as a radix-2\ :sup:`2` decimation-in-frequency FFT with every
butterfly output halved. In terms of an in-place array ``a[0..63]`` holding
``v`` in natural order:

1. For span ``s`` in 32, 16, 8, 4, 2, 1 (stages 1 to 6), for every pair
   ``(i, i+s)`` with ``i mod 2s < s``: ``u = a[i]``, ``w = a[i+s]``. In stages
   2, 4 and 6 (spans 16, 4 and 1), if bit ``log2(2s)`` of ``i`` is set, first
   replace ``w`` by ``-j*w`` (exact: ``(re, im) -> (im, -re)``). Then
   ``a[i] = round1(u + w)`` and ``a[i+s] = round1(u - w)``, per component.
2. After stage 2, each ``a[i]`` is multiplied by ``W64 ** (n3 * q)`` with
   ``n3 = i mod 16`` and ``q = bitrev2(i div 16)``, so ``q`` is 0, 2, 1, 3 for
   the four quarters.
3. After stage 4, each ``a[i]`` is multiplied by ``W16 ** (n3 * q)`` with
   ``n3 = i mod 4`` and ``q = bitrev2((i div 4) mod 4)``.
4. ``a[i]`` then holds ``X[bitrev6(i)]``.

``round1(y)`` is ``(y + 1) >> 1``. A rounded butterfly or radix-4 sum can
reach ``+32768`` only from full-scale operands, and it is saturated to
``+32767`` in both FFTs. A twiddle ``W_N ** r = exp(-2j*pi*r/N)`` is
stored as ``(round(32768 cos), round(-32768 sin))``, which needs 17 bits for
``+32768``. A twiddle product is rounded by 15 and saturated to 16 bits. A
twiddle with ``r = 0`` is skipped (no rounding). The model checks this
definition against a floating-point FFT.

Subband ``k`` is centred on ``k * 390.625 kHz`` for ``k < 32`` and on
``(k - 64) * 390.625 kHz`` for ``k >= 32``, relative to the ADC's complex
baseband.

Weights
~~~~~~~

Each element ``e`` and subband ``k`` has a complex weight ``w[e][k]`` of two
16-bit Q15 components (``32767`` is just below one). The weighted sample is
``z = sat16(round15(X * w))`` per component. After a datapath reset every
weight is ``(32767, 0)``. The weight carries the phase slope of the element's
fractional delay, its phase offset and any amplitude taper. For a fractional
delay ``tau`` (in samples) and phase offset ``phi`` the weight is
``A * exp(-2j*pi*f_k*tau + j*phi)`` with ``f_k`` the subband's centre in
cycles per sample.

Spatial FFT
~~~~~~~~~~~

For each subband and frame the 16 weighted elements give 16 beams,
``B[b] = sum_e z[e] * exp(-2j*pi*b*e/16) / 16``, in two radix-4 stages. With
``e = c + 4L`` and ``b = k1 + 4*k2``:

1. ``A[c][k1] = round2( sum over L of z[c + 4L] * (-j) ** (L*k1) )``, where
   ``round2(y) = (y + 2) >> 2`` and the powers of ``-j`` are exact.
2. ``A[c][k1]`` is multiplied by ``W16 ** (c*k1)``, rounded by 15 and
   saturated to 16 bits, except where ``c*k1 = 0``.
3. ``B[k1 + 4*k2] = round2( sum over c of A[c][k1] * (-j) ** (c*k2) )``.

In cycle ``c`` of a subband the spatial FFT takes elements ``c, c+4, c+8,
c+12`` on lanes 0 to 3, and in its output cycle ``c`` it gives beams ``c, c+4,
c+8, c+12`` on lanes 0 to 3. A 4x4 register transpose sits between the stages.

Requantization
~~~~~~~~~~~~~~

``y = sat12(round8(B * gain))`` per component, with ``gain`` the unsigned
10-bit ``GAIN`` register (16 is unity, 1023 the largest). A new gain takes
effect at the next block boundary at the requantizer. The saturation bit of a
sample is set when either component was clipped, and a packet's saturation
flag is set when any of its samples has it.

Beam and subband geometry
~~~~~~~~~~~~~~~~~~~~~~~~~

The elements form a uniform line. A plane wave whose phase advances by
``psi`` radians from element ``e`` to ``e+1`` (``x_e = exp(j*psi*e)``) lands in
beam ``b = round(16 * psi / (2*pi)) mod 16`` when the weights are uniform. For
half-wavelength spacing, ``psi = pi * sin(theta)``, so beam ``b`` points at
``sin(theta) = b/8`` for ``b < 8`` and ``(b - 16)/8`` for ``b >= 8``. A tone of
``f`` cycles per sample lands in subband ``round(64 f) mod 64``. The model's
``predict_slice`` gives both.

Isolation targets
-----------------

A tone at a subband centre, at full scale less 3 dB on the 8-bit input and
quantized with triangular dither of one LSB, must leave every subband other
than its own and its two neighbours at least 50 dB below its own subband, and
each neighbour at least 40 dB below. A tone at a beam centre must leave every
other beam in that subband at least 30 dB below its own beam. Power is averaged
over at least 16 blocks, in the bit-exact model, and the same tones are run
through the RTL testbench. These targets were fixed before any RTL and are
never eased.

Receive
-------

Each pair carries 16 bits a sample at 400 Mb/s, most significant bit first:
``I[7]`` to ``I[0]`` then ``Q[7]`` to ``Q[0]``. The frame pair carries
``1111111100000000`` in step with every sample. An IDDRX2F on the 200 MHz edge
clock gives four bits a pair per ``adcN_clk`` cycle, and the word aligner picks
the bit offset (0 to 15) at which the frame pair reads ``0xFF00``. After
alignment the frame pattern is checked on every sample. A mismatch is handled
as a lost clock.

The receive FIFO is written in the ADC clock domain and read in ``dp_clk``.
Each link's FIFO is read once a sample, in the grid cycle whose sample phase
equals the link's ``RX_READ_POINT`` register, and the read takes the oldest
complete sample. Because the ADCs sample on the same reference as the PLL, the
number of samples waiting at the read point is fixed by the board. The link's
arrival phase (the sample phase at which the newest word became readable) is
reported in ``RX_STATUS``, and an alarm is set when it is within one cycle of
the read point.

The receive lag ``Lrx`` of a link is the number of samples between the ADC
sampling instant and the grid sample that carries it. It depends on the board
delay ``d``, the time in ns from the ADC clock edge that samples a word to the
clock-centred position of its bits at the pins, less the ADC's own 7 ns. The
clock-centred position is where the forwarded clock's edges sit in the middle
of the bits, and we measure to it because the receive clock is divided from
the forwarded clock, so the arrival follows the clock and not the data. A board
laid out for the nominal lead of 1,600 ps (see Deskew) has its data at the pins
1.6 ns before that position. For example, a nominal board whose data leave
the pins 32.64 ns after the sampling edge has ``d`` = 27.24 ns, just past the
band of no alarm at read point 2 in the table below. Every board delay in this
document and in the top-level test cases is measured this way. With read
point ``r`` the lag is::

    Lrx = 3 + floor((d - 10 * (r - 2) + 0.75) / 40)

At the default read point of 2 the lag is therefore 3 up to 39.25 ns, and each
read point later moves the steps 10 ns later. Away from a step the lag is a
constant of the board and the read point, kept across resets and clock
recoveries. Within 3 ns of a step it is not defined, and a board must not sit
there.

The margin comes from the ADC edge clock's divider. At every link start the
CLKDIVF begins on either of two edge-clock cycles, so the word boundary moves
by two bits. The bit offset in ``RX_STATUS`` then ends in 3 or in 1, and the
arrival moves by 5 ns, which can move the arrival phase by one between link
starts. With an offset ending in 3 the arrival phase steps at board delays of
6.75 + 10k ns, and with one ending in 1 at 1.75 + 10k ns, each measured to
0.25 ns. The lag steps where the arrival passes the read point, which at read
point 2 is 36.75 ns on one divider start and 41.75 ns on the other. A board at
41.5 ns, for example, runs at lag 3 after some link starts and at lag 4 after
others. Within 3 ns of a step the alarm is raised on both divider starts.

Each divider start is clear of the alarm over a 20 ns window of board delay,
and the two windows are 5 ns apart. The board delays at which no link start
raises the alarm are therefore 15 ns wide, from ``10 * r - 8.25`` to
``10 * r + 6.75`` ns. The lag is 3 throughout the table:

.. list-table::
   :header-rows: 1

   * - ``RX_READ_POINT``
     - No alarm on any link start
     - No alarm on some link starts
   * - 0
     - 0 to 6.75 ns
     - 0 to 11.75 ns
   * - 1
     - 1.75 to 16.75 ns
     - 0 to 21.75 ns
   * - 2
     - 11.75 to 26.75 ns
     - 6.75 to 31.75 ns
   * - 3
     - 21.75 to 36.75 ns
     - 16.75 to 41.75 ns

A board below about 11.75 ns is set to read point 1, or to read point 0 below
6.75 ns, and keeps lag 3. Read point 3 does not help there, because every link
start raises its alarm from 1.75 to 16.75 ns. Most test cases use 20 ns with
300 ps of drift, inside the read point 2 window.

Deskew
~~~~~~

Every pair, the frame pair included, passes through its own DELAYF before the
gearbox. The DELAYF delays data only, in 128 taps (0 to 127) of 25 ps. The tap
step is an assumed figure, and the port set and its use are taken from Lattice's
ECP5 and ECP5-5G High-Speed I/O Interface technical note (section Input/Output
DELAY) and the ECP5 and ECP5-5G Family Data Sheet (section Input/Output DELAY).
We call a pair's lead ``s`` the time by which its data reaches the gearbox ahead
of the clock-centred position. Tap ``t`` centres the sample when ``25 t = s``
ps. One UI (2,500 ps) is 100 taps. The board is laid out for a lead of
1,600 ps, which is tap 64, and with every pair at tap 64 the gearbox sees
exactly the timing it saw before deskew, so ``Lrx`` and the read point are
unchanged.

A pair's eye centre must fall in taps 16 to 111, a lead of 400 to 2,775 ps
(nominal less 1,200 ps to nominal plus 1,175 ps). That leaves 16 taps (400 ps)
at each end for drift. A pair outside this range fails its training, the link's
``DESKEW_STATUS`` shows the failing pair, ``IRQ_STATUS`` bit 6 is set, and the
link stays out (zeroed and flagged) until a training succeeds. A pair is never
left silently on the wrong bit.

An eye is found by sweeping a pair over all 128 taps. At each tap the pair is
moved, three samples are skipped while the gearbox and word history flush, and
eight samples are checked. A tap counts when ``0xFF00`` sat at the same bit
position on all eight. Consecutive counting taps at one position form a run.
A run with both edges seen is centred on its middle, rounded down. When a run
is cut at tap 0 or 127, the sweep uses its crossing with the neighbouring bit's
eye instead, because the two eyes meet 50 taps from either centre whatever the
eye width: the centre is the middle of the crossing, rounded down, plus or
minus 50. Runs shorter than 4 taps are taken as edge noise. A run must span at least 40 taps.
The eye width is the run length for a full eye and twice the distance from the
seen edge to the centre for a cut one.

Frame training runs at every link start, after the edge-clock sequence and
before the word aligner confirms. The frame pair walks to tap 0, is swept to
127, and exactly one run must give a centre in 16 to 111. The pair then moves
there and must hold the frame word at that position for 32 samples. The
training always lasts 1,800 samples (72.00 us) from the release of the ADC
logic reset, padded by a timer, so the model can place joins. Its work takes
at most about 1,700 samples. If the check fails (a glitch, a lost word, no or
two centres), the link start reruns on its own with the frame pair flagged and
the interrupt raised. Data pairs then move to the frame centre plus their
trained offsets, and the aligner confirms as before.

Pattern training is requested over SPI while the ADC is in its deskew mode and
the link is held. It runs a frame training and then sweeps the eight data pairs
together, each against ``0xFF00`` at the frame pair's bit position. Each data
pair must show exactly one run at that position with a centre in 16 to 111. Its
offset is its centre less the frame centre. Offsets change only when all eight
pairs pass and the frame word held its position through the sweep. The result
is reported once every pair sits at its new tap.

While the link is idle the frame pair alone is probed every 1,024 samples
(``PROBE_SAMPLES``, a build parameter of ``dbfn_rx_link``). It moves to
``c + h`` and ``c - h``, with ``h`` half the measured width less a guard of 10
taps, and checks four samples at each. When the upper probe fails and the lower
passes the centre moves down one tap, and the other way round. Every data pair
moves with it. A probe that would leave the line is replaced by two probes on
the other side at ``h`` and ``h + 20``, the near one must pass and the far one
must fail. Tracking follows the frame pair only, so a data pair's drift against
the frame pair must stay within half its eye less the guard. Status bit 5 warns
when the frame tap has moved more than 16 taps from its last pattern training,
and status bit 4 when any pair's wanted tap, or the frame tap, reaches a line
end. From the first move of a probe to three samples after the last move back,
the frame pair can sit up to a bit late against the data while its tap is above
the centre, and up to a bit early while it is below. The frame check and the
FIFO write gate then leave out the bit on that side of each of the frame word's
two transitions (bits 15 and 7 above the centre, 8 and 0 below, bit 15 being
the oldest). A failing probe thus loses no sample. A dropout always brings the
bits two or more early, which fails the check on either side, so a dropout of
one or two edge-clock cycles during a probe is handled as a lost clock, exactly
as outside one.

The offset of a data pair can also be written over SPI (``DESKEW_TAP``). The
controller keeps the written value as the pair's trained offset, so the pair
steps to the frame tap plus that offset, one tap every two ``adcN_clk``
cycles, and from then on follows the frame pair like a trained one. The write
is taken whether the link is held, out or joined, and a later pattern training
that passes replaces it. With override set in ``DESKEW_CONTROL`` a link joins
without a passed training, on the offsets it keeps. This is how a board with a
pair outside the covered range can still be run, because the covered range
only bounds what a training accepts and a written tap is not held to it. For
example, a pair with a lead of 300 ps fails its training, and an offset that
puts it at tap 12 centres it. Such a pair has less than 400 ps left for drift
at that end. A tap that would lie below 0 or above 127 stops at the line end
and raises status bit 4, and the pair stays there for as long as the frame tap
plus its offset lies past the end. A write to the frame pair (``p`` = 8) is ignored, since the frame pair
has no offset, and the addresses of ``p`` = 9 to 15 are not registers.

``IRQ_STATUS`` bit 6 is set when any of its conditions rises: a failed
training, status bit 4, status bit 5 or a failed frame training. It is set
even while another of them stands, so a line-end alarm of a link that joined
by override after a failed training still interrupts.

Tap counters live in the ADC domain and step in the same cycle as their own
MOVE, with DIRECTION set a cycle earlier. Only the board reset and a loss of PLL
lock reset the counters, the trained frame tap (64) and the offsets (0), and
that reset holds LOADN low so that every DELAYF loads tap 64 with it. The
control soft reset, the datapath reset, an ADC link reset and the edge-clock
sequence keep them. A pattern training also starts by loading tap 64 into
every DELAYF and tap counter of its link (Protection of long-lived state), but
it keeps the frame centre and the offsets. A reset of the ADC domain ends a running training: it ends
as failed, and the next link start begins a frame training from the taps as
they are.

Lost ADC clock
--------------

Each ADC clock is divided by 16 in its own domain, and a 4-bit Gray count
steps on every edge of the divided clock, once every 8 ``adcN_clk`` cycles. The
count is taken into ``ctl_clk`` by two flops, and the monitor counts its steps
in windows of 64 ``ctl_clk`` cycles (1.28 us, so 16 steps at 100 MHz). A window
with fewer than 10 or more than 22 steps marks the clock lost. A link is also lost when
its FIFO runs dry at a read point, when a read finds more than one sample
waiting (Protection of long-lived state), or when its frame pattern mismatches.

While a link is lost, its eight elements enter the coarse delay as zeros with
the zero bit set. This includes the time after a board reset until the link
has been trained and its hold released, because both links are held from the
board reset until trained. With the training requested at once, it starts
about 156.4 us after ``reset_n`` rises and reports its result about 136 us
later, so the links are ready to join about 308 us after ``reset_n`` and the
first blocks after a reset carry the zero flags of both links (the first seven
or eight at ``SAMPLES = 16``).

Zeros start two samples before the first sample that the stopped clock did
not deliver, because those two are still in the receive gearing when the
clock stops. A clock that returns before the first of those two samples is
read (a dropout of one or two edge-clock cycles, 5 or 10 ns) delivers both in
time, and they go out right. The first sample not delivered whole fails the
frame check and is not written, so the link drops at the read that finds the
FIFO dry, and zeros and ``LOST_FRAMES`` start with that sample. The link's ``LOST`` flag in ``STATUS`` and the interrupt are
set. When the clock has been steady for 64 windows, the link's edge-clock
sequence, word alignment and frame-pair training restart on their own, and the
link rejoins at the first block boundary after that with its ``RX_READ_POINT``,
so ``Lrx`` is as before. A clock that returns is ready to join again about
155.8 us after its first edge, and a short dropout that the clock monitor does
not see about 72.9 us after the dropout.

The zero bit travels through the coarse delay with its sample. When the filter
bank takes a sample with the zero bit set into frame ``m``, frames ``m`` to
``m+7`` of that link are tainted, and every block holding a tainted frame
carries the link's zero flag in all its packets. The first and last zeroed grid
frame of the latest event are kept in ``LOST_FRAMES``. No reset is needed.

Coarse delay
------------

Element ``e`` is delayed by ``DELAY[e]`` samples, 0 to 255. The delay lines are
cleared when the datapath leaves reset, so samples before the grid origin are
zero. A delay written over SPI takes effect at the next block boundary.

Router and reorder buffer
-------------------------

The buffer has four banks of 8,192 words. A word is 25 bits: the 12-bit I and Q
of a sample and its saturation bit. Each bank is 13 DP16KD in 8192 x 2 mode,
52 EBR in all. The plan's 16 EBR a bank in 512 x 36 mode would need 64 for the
buffer and 5 more for the tables and the commit scratch, 69 against the
router's budget of 66, while the 8192 x 2 organisation fits in 57 and needs no
read multiplexer. A bank word address is ``{half, slot, sample}`` (1, 6 and 6
bits). Block ``b`` is written into half ``b mod 2``.

In each cycle the four lanes carry four slices of one subband, a write group:
beams ``c, c+4, c+8, c+12`` of subband ``k`` in output cycle ``4k + c`` of the
frame. The slice index is ``64*beam + subband``.

Allocation
~~~~~~~~~~

At commit the allocator walks the 256 write groups in order (subband ``k`` from
0 to 63, then ``c`` from 0 to 3). It gives the kept slices of the group, lane 0
first, to distinct banks, each time taking the bank with the fewest slices so
far and the lowest index among equals, and the slice's slot is that bank's
count before it. With at most four slices a group, bank loads never differ by
more than one after any group, so 256 slices never put more than 64 in a bank.
The allocator still checks the count and refuses the schedule if it is
exceeded.

Written flags and lost slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A written flag is kept for each half, bank and slot. It is cleared when the
writer enters the half and set by the write of the slot's last sample. A slot
goes out as an empty packet marked lost, and the link's ``LOST_SLOTS`` counter
counts it, when its flag is clear as its fetch starts, when its schedule word
is uncorrectable, or when it is used and its bank location is uncorrectable.
An unused slot with a bad bank location stays idle, since it reads no bank.

Slot grid
~~~~~~~~~

Let ``W(b)`` be the cycle in which the writer writes the first word of block
``b``, six cycles after the block marker reaches the router. The fetch of slot ``j`` of block ``b`` starts at ``R(b) + 128*j`` with
``R(b) = W(b) + 256*SAMPLES + 16``, and reads sample ``s`` of the slice in
cycle ``R(b) + 128*j + 2*s + link``. Packet ``j`` is sent in the slot after
its fetch. Word 0 of packet ``j`` leaves the framer 136 cycles after its fetch
starts, on both links. The schedule entry of slot ``j`` is looked up in cycle
``R(b) + 128*j - 32`` for link 0 and 4 cycles later for link 1, so block
``b`` uses the word as it stands in that cycle.

The last write of block ``b`` is at ``W(b) + 256*SAMPLES - 1``, so the first
fetch starts 17 cycles after it. The writer comes back into the half at
``W(b+2) = W(b) + 512*SAMPLES`` and writes sample ``s`` of any slice no earlier
than ``W(b+2) + 256*s``. The last fetch of block ``b`` reads sample ``s`` at
``R(b) + 128*(2*SAMPLES - 1) + 2*s + 1 = W(b) + 512*SAMPLES - 111 + 2*s``, so
the read is ahead of the write by ``111 + 254*s`` cycles, 111 at sample 0.

Power and overflow counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router keeps three counts for every schedule entry over a period of
``COUNT_BLOCKS`` blocks, so that the payload computer can set ``GAIN`` and find
a clipping carrier without looking at the links. The counters sit on the read
side of the buffer and take the samples that the fetch reads, one a cycle, link
0 in even cycles and link 1 in odd cycles. They live in two banks of 256
entries. One bank, the active bank, takes the updates of the running period,
and the other, the closed bank, holds the last complete period for SPI reads
together with its record. The write side and its crossbar are not touched.

What is counted
^^^^^^^^^^^^^^^

Entry ``e = 128*l + j`` belongs to slot ``j`` of link ``l``, the same index as
the schedule table's. For every data packet of the entry in the period, with
``I[s]`` and ``Q[s]`` the 12-bit values of sample ``s`` as they are sent:

.. list-table::
   :header-rows: 1

   * - Count
     - Added by each data packet
     - Largest in one packet
     - Bits for 2,047 blocks
   * - power
     - ``floor((sum over s of I[s]**2 + Q[s]**2) / SAMPLES)``
     - ``2**23``
     - 34
   * - clipped samples
     - number of samples whose saturation bit (buffer word bit 24) is set
     - ``SAMPLES``
     - 17
   * - data packets
     - 1
     - 1
     - 11

A data packet is one whose packet record has ``rec_valid`` set. Idle and lost
packets add nothing, even though their slots read the buffer like any other
(``smp_valid`` is high for them too), and a lost packet is still counted in
``LOST_SLOTS``. The counts follow the fetch and not the pins, so a packet that
an output-link reset mutes on the pins is counted. Only the ``2*SAMPLES`` slots
of each link exist, and the entries of the others (``j >= 2*SAMPLES``, at
``SAMPLES = 16`` entries 32 to 127 and 160 to 255) are never written and read
as zero.

The power of a packet is its mean sample power, floored once per packet, so it
is a shift of 6 at ``SAMPLES = 64`` and of 4 at 16. For example, at
``SAMPLES = 16`` two packets whose squares sum to 105 each add 6 and 6, and the
entry reads 12, not 13. A sample at full scale (``I = Q = -2048``) gives
``2**23``, a packet of them ``2**29`` before the shift (30 bits) and ``2**23``
after it (24 bits). An entry gets at most one packet a block, so a period of
``N`` blocks needs ``24 + floor(log2 N)`` bits of power,
``7 + floor(log2 N)`` of clipped samples at 64 samples a packet and
``1 + floor(log2 N)`` of packets. At the longest period (2,047 blocks) that is
34 + 17 + 11 = 62 bits, and no field can wrap in a period of that length. Only
an upset in the period length can make a longer one (Upsets). Samples that are
zero because an ADC link is lost are counted as they are, with zero power.

Periods
^^^^^^^

A block belongs to a period by its read round, the ``2*SAMPLES`` fetches that
start at ``R(b)`` (Slot grid). A period is ``N`` consecutive rounds, where
``N`` is the datapath copy of ``COUNT_BLOCKS`` in the cycle ``R(b0)`` of its
first round ``b0``. The copy is taken into ``dp_clk`` like ``GAIN`` and holds
1 to 2,047 (2,047 after a board reset or a loss of PLL lock). So a write to
``COUNT_BLOCKS`` changes the length of the next period to begin, never of the
running one, and the running period never runs past 2,047 blocks. The first
period after a board reset, a loss of lock or a datapath reset begins with the
round of block 0. After that each period begins with the round after the last
round of the one before, unless a schedule switch starts it (Discards).

Banks and updates
^^^^^^^^^^^^^^^^^

When a packet's last sample has been read, its three counts go to its entry in
the bank of its period. Each update carries its period, latched with the
packet's record at the start of its fetch: the bank it goes to and whether it
belongs to the period's first round. That is needed because at ``SAMPLES = 64``
the last packets of a round end after the next round has begun. A period's bank
is the one that does not hold the last period to end without a discard, whether
that period has closed or is still waiting for its close (bank 1 before the
first close). The last closed period is not enough here, because at
``SAMPLES = 64`` the period before has not closed when the new one begins. A
data packet in the first round of a period writes its counts without using the
old ones, and an idle or lost packet in that round writes zero. In every later
round a data packet adds its counts to the entry, and idle and lost packets
leave it as it is. Since every slot is fetched once in every round, no clearing
pass is needed, and the bank never holds counts of an earlier period after a
period's first round.

The update of slot ``j`` of link ``l`` in round ``b`` is written to its bank in
cycle ``R(b) + 128*j + 2*SAMPLES - 2 + l + D``, both of its words in that
cycle. The last sample is read at ``R(b) + 128*j + 2*SAMPLES - 2 + l``, and
``D`` is a design constant of the counter pipeline. It is 11: 4 cycles to the
sample bus, 1 to a register beside the counters, 4 through the magnitudes, the
square table and the sum of the two squares, 1 for the packet sum and 1 to the
write register. The router unit testbench measures it on every update write
(``make unit``), and the model takes that value. Updates of the two links land
one cycle apart, on different entries, and at most two land in any 128 cycles.

Every packet reads its entry in cycle ``R(b) + 128*j + l + 7``, as its first
sample reaches the packet sum, which then starts from the entry's counts
instead of zero. That is ``2*SAMPLES + 2`` cycles before its write, one cycle
per link. In a period's first round the value read is dropped. The packet sum
holds the power moved up by the shift, so the floor of the packet's mean falls
out of its top bits and the entry's add needs no adder of its own.

The swap is at the read side's block boundary. From ``R(b0)`` the new
period's updates go to the other bank, and the bank of the period that has just
ended becomes the closed bank once that period's last update has landed. The
first update of the new period lands at ``R(b0) + 2*SAMPLES - 2 + D``, after
the close of the period before (below), so a bank is never written while it is
the closed bank. Before the first close after a board reset bank 0 is active
and bank 1 counts as closed.

Close
^^^^^

A period whose last round is ``b`` closes in cycle::

    C(b) = R(b) + 256*SAMPLES + 2*SAMPLES - 128 + D

the cycle after the update of link 1's last slot lands. That is
``R(b+1) + 11`` at ``SAMPLES = 64`` and ``R(b+1) - 85`` at 16, with ``D`` at
its intended value. In cycle ``C(b)``, and in no other:

* the closed bank becomes the one that held the period,
* ``COUNT_PERIOD`` steps by one (modulo ``2**16``),
* ``COUNT_FIRST``, ``COUNT_RECORD`` and ``COUNT_DISCARD`` take the period's
  record,
* a close event goes to the control domain.

The close event sets ``IRQ_STATUS`` bit 7 through the same stretched-pulse
crossing as the other datapath events, after a register where it reaches the
register file. Bit 7 reads as set from cycle ``C(b) + E``, where ``E`` is a
second design constant, 8 ``dp_clk`` cycles rounded up to the next ``ctl_clk``
edge. In the RTL bit 7 sets on the third ``ctl_clk`` edge after the ``dp_clk``
edge that begins ``C(b) + 3``, which with the two clocks in phase, as the PLL
gives them, is the first ``ctl_clk`` edge at or after ``C(b) + 8``. The
``dbfn_regs`` unit testbench checks that edge with the close in both phases
(``make unit``).

A datapath reset does not drop the event of a close. The register that takes
the close in the register file, its stretcher and the level register after it
sit on a ``dp_clk`` copy of the board reset, not on ``dp_rst``, because the
control domain first samples the level four or five cycles after the close.
So when ``dp_rst`` rises in cycle ``t``, a close made in any cycle up to
``t + 1`` (Discards) sets bit 7 at its usual edge, and the next record has bit
17 of ``COUNT_DISCARD`` set.

A read of a counter register takes its value in the cycle in which the
datapath end of the register bridge presents it to the counters. A read of an
entry takes its value in the cycle in which it reads the bank RAMs, which is
the cycle it is presented unless a packet reads its entry then, and at most
two cycles later. A read taken before ``C(b)`` sees the closed period before,
and one taken in ``C(b)`` or later sees the new one, the record and the
entries alike. No read can see half an entry's update, because the closed
bank takes no updates.

The record of a closed period holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - period number (``COUNT_PERIOD``)
     - closed periods since the last board reset or loss of lock, modulo
       ``2**16``, so 1 for the first
   * - first block (``COUNT_FIRST``)
     - sequence number of the period's first round, ``b0`` modulo ``2**24`` as
       in the packet headers
   * - blocks (``COUNT_RECORD`` bits 10 to 0)
     - ``N``, the period's length
   * - schedule identifier (``COUNT_RECORD`` bits 23 to 16)
     - the identifier in the headers of the period's packets
   * - discarded blocks (``COUNT_DISCARD`` bits 10 to 0)
     - rounds that began after the last round of the closed period before and
       before ``b0``, saturating at 2,047
   * - switch flag (``COUNT_DISCARD`` bit 16)
     - a read-side schedule switch discarded a period in that time
   * - reset flag (``COUNT_DISCARD`` bit 17)
     - a datapath reset was asserted after the close of the period before
   * - parity mark (``COUNT_DISCARD`` bit 18)
     - a square-table read failed its parity check in a cycle after the
       close before, up to this close (Square table parity)

The record is zero from a board reset or a loss of lock until the first close.
Every entry reads as zero until then, so no unknown RAM content reaches the SPI
output. The gate is a flag set by the first close and cleared only with the
record, not a test of ``COUNT_PERIOD`` for zero, because the number comes back
to 0 at every 65,536th close and that period's entries must be read as
counted. The period number is cleared by nothing else, so a reader can tell
two closed periods apart by it.

Discards
^^^^^^^^

A read-side schedule switch at round ``bs`` (the fetch of block ``bs``'s slot
0 uses the new tables) discards the running period, unless that period ended
with round ``bs - 1``, in which case it closes as usual. A discarded period
leaves the closed bank and the record as they were, so a switch near a period
end never erases the period that is being read, and no period mixes two
schedules. A new period begins at ``R(bs)`` in the same active bank, and its
first round overwrites the discarded counts.

A datapath reset discards every period that has not closed when the counters'
copy of ``dp_rst`` is asserted. At ``SAMPLES = 64`` that includes a period whose last round has begun
but whose close at ``R(b+1) + 11`` has not come. The bank select, the closed
bank, the record, the period number and the discard count, flags and parity
mark waiting for the next record sit on the reset of every domain (board reset
and loss of lock), so a datapath reset leaves them as they are. These kept registers take
the close from logic that ``dp_rst`` clears at once, so the counters use a copy
of ``dp_rst`` registered in ``dp_clk``, asserted on a clock edge as well as
released on one. A reset then falls between two cycles, and a close is made
whole or not at all. A ``dp_rst`` that rises in cycle ``t`` reaches the copy
at the edge that ends ``t``, which is the edge that makes a close due in
``t + 1``, so that close is made, and a close due in ``t + 2`` or later is
discarded. The closed period stays readable once the register bridge
answers datapath reads again, and the first period of the new grid begins with
the round of block 0.

The next record to close says what was lost before it. For example, at
``SAMPLES = 16`` with ``COUNT_BLOCKS`` 8, a period closes with blocks 100 to
107, and a PPS-timed switch takes effect at round 109. Round 108 is discarded,
the next period runs from 109 to 116, and its record gives first block 109, 8
blocks, the new schedule identifier, 1 discarded block and the switch flag. Had
the switch come at round 108 instead, nothing would be discarded and the record
would give 0 and no flag. If, after the switch at 109, a datapath reset is
asserted during round 111, rounds 109 to 111 are discarded as well. The first
period of the new grid runs from block 0 to 7, and its record gives first block
0, 4 discarded blocks (108 to 111) and both flags, since nothing closed in
between.

Resets
^^^^^^

.. list-table::
   :header-rows: 1

   * - Reset
     - Counters
   * - board reset, loss of PLL lock
     - everything cleared: ``COUNT_PERIOD`` 0, record and waiting discards 0,
       bank 0 active, ``COUNT_BLOCKS`` 2,047
   * - datapath
     - running period discarded, the rest kept (above)
   * - control, SPI, ADC link, output link
     - none; the counts follow the packets that the router fetches

The banks carry no SECDED. An upset spoils one entry of one period and is gone
at the next period's first round, while an upset in the weight or schedule
tables misroutes a carrier until the table is reloaded. The square table is
protected differently, because it is a constant that only a configuration of
the device loads. Its words carry a parity bit, checked as below.

Square table parity
^^^^^^^^^^^^^^^^^^^

An upset in the square table gives a wrong square for every sample of one
magnitude, in every slice and every period, until the device is configured
again. For example, bit 20 of the square of 1,000 is clear (1,000,000 is
``0xF4240``), and a flip there adds ``2**20`` to each sample whose ``|I|`` or
``|Q|`` is 1,000.

Bit 22 of each word is an odd parity bit over bits 21 to 0, so the 23 bits 22
to 0 of every stored word hold an odd number of ones. A word of all zeros, as a
RAM that has lost its content would give, fails the check too. The word of 0,
which ``-2048`` also reads, therefore stores a 1 in bit 22. Bits 26 to 23 stay
zero and are not checked. Any even number of flips in one word leaves its
parity as it was and passes the check. The word is spread over the three RAMs,
9 bits in each, so two flips in one RAM's part of a word, such as two adjacent
bits, go unseen.

The check is made on every read of port A, the port addressed by ``|I|``. It
takes the word from the fabric register that follows the RAM, like the square
itself, and it counts only for the samples of data packets (``rec_valid``),
the same samples whose squares are summed. Idle and lost packets add nothing,
so their reads are not checked. Port B (``|Q|``) is not checked, to keep the
counters under their bar. Both ports read the same words, so a word is checked
whenever its magnitude comes by ``|I|`` in a data packet of any slice.

A flip in a word that is read only through ``|Q|`` is not seen. For example,
take a slice whose carrier sits at the constant complex value (300, 1000), and
no other slice in which ``|I|`` reaches 1,000. With bit 20 of the word of 1,000
flipped, every sample of that slice counts 2,138,576 instead of 1,090,000, so
its packet power nearly doubles, and no parity check fails. With noise on the
carriers the magnitudes spread over both axes, and a word in use on one axis
is soon read on the other.

Sample ``s`` of slot ``j`` of link ``l`` in round ``b`` is read in cycle
``R(b) + 128*j + 2*s + l`` (Slot grid), and the result of its check is seen in
cycle::

    R(b) + 128*j + 2*s + l + K

``K`` is a third design constant of the counter pipeline beside ``D`` and
``E``. The router unit
testbench measures it on every failure (``make unit``), and the model takes
that value. A failure whose check would be seen in a cycle in which the
counters' registered copy of ``dp_rst`` is asserted is not seen at all. When
``dp_rst`` rises in cycle ``t``, those are the cycles from ``t + 1`` to the
cycle after ``dp_rst`` falls. No other reset gates the check.

A failure seen in cycle ``f`` sets a sticky flag that marks the record of the
first close at or after ``f`` with ``COUNT_DISCARD`` bit 18, and that close
clears the flag. A failure seen in ``C(b)`` itself goes into the record made
in ``C(b)``. So bit 18 says that a square-table read failed its check since the
close before, which covers any period discarded in between. The flag waits
over a datapath reset like the discard count and flags, and is cleared with
the record by the board reset and a loss of PLL lock.

The failure also sets ``IRQ_STATUS`` bit 8 through the same register,
stretcher and crossing as the close event of bit 7, so bit 8 reads as set from
cycle ``f + E``, with ``E`` as for bit 7, and the ``dbfn_regs`` unit
testbench checks that edge in both clock phases. A datapath reset does not
drop it either. When ``dp_rst`` rises in cycle ``t``, a failure seen in any
cycle up to ``t`` marks the record and sets bit 8 at ``f + E``, which the
``dbfn_regs`` unit testbench checks from ``t - 4`` to ``t + 1``. A write of 1 clears bit 8, but a failure
that sets it at the ``ctl_clk`` edge at which the clearing write takes effect
leaves it set, as for every ``IRQ_STATUS`` bit. The control soft reset, the
board reset and a loss of PLL lock clear it with the other ``IRQ_STATUS``
bits. The control soft reset holds the register file for 80 ``ctl_clk``
cycles. A failure seen in a cycle that begins 1,500 ns or more after its
arrival sets bit 8 at ``f + E`` or 1,640 ns after the arrival, whichever is
later, and an earlier failure leaves bit 8 clear. The interface document
lists these cases under Where requests meet.

The counts are not corrected. The square is used as it is read, so the counts
of a marked period must not be trusted. The remedy is to configure the device
again and reload its tables and registers (Upsets).

Size
^^^^

The squares come from a table in block RAM, addressed by ``|I|`` on one port
and ``|Q|`` on the other: 2,048 words of 22 bits and a parity bit in three
DP16KD in 2048 x 9 mode, with ``2048**2`` (only from ``-2048``) handled beside
the table. The two
banks share two DP16KD in 512 x 36 mode, one for word 0 and one for word 1 of
every entry, each addressed by ``{bank, e}``. In that mode a DP16KD has one
write port and one read port, so an update writes one word to each RAM in its
cycle, and a bank in a RAM of its own could not take the two words of one
update and the next link's update a cycle later. The read port of each RAM
serves both the packets' reads of the active bank and the SPI reads of the
closed bank, and an SPI read waits while a packet reads. Every one of the
five RAMs is read through its own output register (``OUTREG``), which takes
the place of the fabric register that followed it before, so no read moves
by a cycle. Without it a RAM output has 5.05 ns of clock-to-out at grade 7,
and the route from the RAM row to its register decided the router's margin
out of context. With it the clock-to-out is 0.84 ns, and the RAMs feed the
square sum, the parity tree, the packet loops and the SPI answer directly.
No multiplier is used. One packet accumulator and one clip counter, each a
two-register loop, serve both links in alternate cycles.

The output register cannot be cleared for a packet of a period's first round
without also clearing the read in the cycle after it, which can be an SPI
read, because the DP16KD reset also clears the read stage in front of the
output register (as the shared primitive model has it). Such a packet
therefore starts from the other register of its loop, which is cleared in the
cycle before, instead of from the entry's counts.

The counters are the module ``dbfn_router_counters`` inside the router, and
the unit table of the utilisation script gives them their own row. Their bar
is a tenth of the router as built for release 2.0 (3,028 LUT4 with each CCU2C
as two, 57 DP16KD): under 303 LUT4 counted the same way, at most 5 DP16KD and
no MULT18X18D. The count by part before the RTL, with each CCU2C as two LUT4:

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4
   * - absolute values of I and Q
     - 24
   * - sum of the two squares
     - 24
   * - packet accumulator (30 bits)
     - 30
   * - clip count
     - 8
   * - update adders (34, 17 and 11 bits)
     - 64
   * - block count and compare
     - 21
   * - period number
     - 16
   * - word select and record into the register read path
     - 40
   * - bank RAM read address select and wait
     - 12
   * - discarded block count (11 bits, saturating)
     - 13
   * - control
     - 15
   * - square table parity tree (23 bits), with its data-packet and reset
       gate
     - 9
   * - parity flag and event
     - 3
   * - total
     - 279

As built, with the square table's parity check, the counters take 293 LUT4
counted the same way (137 LUT4 and 78 CCU2C), 947 flip-flops, 5 DP16KD and no
MULT18X18D (``make synth`` at ``SAMPLES = 64``, commit 1d55dd2, and the same
293 LUT4 with 937 flip-flops in ``make full`` at commit 4f154b1). The parity
tree with its data-packet and reset gate takes 9 of those LUT4. The count at
commit ee9c634 (285 LUT4 counted the same way, 939 flip-flops) included three
flip-flops of the register file's close crossing, which synthesis had named
after the counters' close output. The magnitudes and the packet loops are
CCU2C chains with their selects folded into each bit's LUT, one chain each for
the power, the clipped samples and the packets, and the update adders of the
table are gone because the loops start from the entry's counts.

At release 3.0 the counters took 283 LUT4 counted the same way (127 LUT4 and
78 CCU2C) and 933 flip-flops (``make full`` at commit 0234bfc).

With the RAMs' output registers in use the counters take 297 LUT4 by the unit
script (139 LUT4 and 79 CCU2C) and 835 flip-flops, against 302 and 945 before
(``make synth`` at ``SAMPLES = 64``). Alone they go from 294 to 293 LUT4
counted the same way and from 930 to 822 flip-flops (``runs/ooc_router_grade7``).

A parity failure is seen ``K`` = 9 cycles after the read cycle of its sample
(``R(b) + 128*j + 2*s + l``). That is 4 cycles to the sample bus, 1 to the
register beside the counters, 1 to the magnitudes, 1 into the square table,
1 to its output register and 1 for the check. The router unit
testbench measures it on every failure with a flipped table bit, at both sizes
(``make unit``, commit 1d55dd2). ``IRQ_STATUS`` bit 8 takes the same arrival
register, stretched pulse and crossing as bit 7, so it reads as set from the
failure's cycle plus ``E``, the same 8 ``dp_clk`` cycles rounded up to the next
``ctl_clk`` edge.

Packets
-------

Every slot of both links carries one 128-word packet, one 16-bit word a cycle.
A slot with a scheduled slice sends a data packet, an unscheduled slot an idle
packet, and a slot that failed its written flag or its schedule check a lost
packet. All three have the same framing, so a receiver can align from idle
packets alone. The layout and the CRC are in the interface document. Before the
first slot of block 0, a link sends zero words.

The header fields are latched when the packet's fetch starts. The timestamp is
the seconds count and the tick count at the grid cycle in which the block's
first sample entered the coarse delay (``256*SAMPLES*b``). The sequence number
is ``b`` modulo ``2**24``.

Timebase and PPS
----------------

The timebase runs on ``dp_clk``. A tick is one ``dp_clk`` cycle. The tick
count runs from 0 to ``PPS_PERIOD - 1`` and wraps, and the seconds count
increments at each wrap. ``PPS_PERIOD`` is ``100,000,000`` after reset and can
be lowered for test. A board or datapath reset clears the PPS lock and both
counts, which run free from 0 at grid cycle 0 until the first lock. Until the
first wrap or lock, block ``b`` therefore carries second 0 and tick
``256*SAMPLES*b``, and ``SECONDS`` reads 0.

The grid's sample phase comes from the PLL's 25 MHz feedback output, which the
PLL keeps in phase with ``ref_clk``. The grid origin is the first rising edge
of that output at least 2,048 ``dp_clk`` cycles after the datapath leaves
reset. The delay lines, filter bank history and tables are cleared in those
2,048 cycles. The grid never waits for a PPS.

The PPS pin is taken into ``dp_clk`` by two flops and an edge register. An
edge is seen in the cycle after the edge register, which is three cycles after
the first ``dp_clk`` rising edge that samples it high. Qualification:

* First lock takes two edges ``PPS_PERIOD`` apart within ``PPS_WINDOW`` ticks.
  At the second edge the tick count steps to 0, reading 0 in the cycle in
  which the edge is seen, and the seconds count increments. A first-lock edge
  seen in the cycle of a wrap increments the seconds count once.
* Once locked, an edge with the tick count within ``PPS_WINDOW`` of the wrap
  is accepted. An early edge increments the seconds and sets the tick count to
  0. A late edge sets the tick count to 0 and leaves the seconds, since the
  wrap has already incremented them.
* Any other edge is counted as spurious and ignored.
* A second with no accepted edge by tick ``PPS_WINDOW`` is counted as missing,
  and the flywheel carries on.
* After ``PPS_RELOCK`` (3 after reset) missing seconds in a row the timebase
  falls back to first lock while the flywheel runs. A relock that moves the
  tick count sets the ``PPS_STEP`` flag. The first lock after a board or
  datapath reset does not set it.

A write to ``SECONDS`` sets the seconds count at the next second.

Schedule and table changes
--------------------------

The weight table and the schedule tables each have an active and a shadow
copy. The payload computer writes the shadow over SPI, commits it, and arms the
change for a PPS second or for the next block boundary.

A commit is refused, and changes nothing, when the shadow schedule names a
slice out of range, names a slice twice on one link, the allocator's check
fails, or a change is already in flight. The reason is in ``CHANGE_STATUS``. An
arm for a second that the seconds count has already reached is refused in the
same way. ``DISARM`` withdraws an armed change until its block marker is
issued. If a disarm and the marker meet in one cycle, the marker wins and the
disarm is refused.

An armed change takes effect at block ``b``, the first block whose start
cycle is at or after the second event that brings the seconds count to the
armed value, or the first block starting after the arm for a next-block arm.
The marker of block ``b`` carries the switch down the pipeline. The weights
switch when the marker reaches the weight multiplier, the write map when it
reaches the buffer writer, and the read tables and header fields when the fetch
of block ``b``'s slot 0 begins. No packet is lost or mixes tables.

After the read side has switched, the new active tables are copied into the
shadow before the shadow accepts writes, so entries that the next change does
not write keep their current values. ``CHANGE_STATUS`` shows when the shadow is
ready. A shadow write while it is not ready is dropped and sets a sticky error
bit. After a board or datapath reset the register bridge holds every access
until the tables have been cleared, so no write is dropped there.

The timebase compares an arm's second with the seconds count in the cycle
after the ``ARM`` write reaches it, and the change is armed from the cycle
after that. An arm for second ``S`` that reaches the timebase in the last tick
of second ``S - 1``, the cycle in which the count steps, or later is therefore
refused with code 5. One that reaches it in the tick before is armed in
tick 0 of second ``S``, too late for a block that starts in that tick, so the
change takes effect at the next block. One that reaches it earlier still takes
effect at a block that starts in tick 0.

SECDED and scrubbing
--------------------

Every weight entry (32 data bits) and schedule entry (11 data bits) is stored
with an extended Hamming code. Check bit ``i`` covers the data bits whose
position (counting from 1 and skipping powers of two) has bit ``i`` set, and an
overall parity bit covers the whole word. A weight is stored as 39 bits
(parity in bit 38, check bits in 37 to 32, data in 31 to 0) and a schedule
entry as 16 bits (parity in 15, check bits in 14 to 11, data in 10 to 0).
Readers correct single errors. An uncorrectable weight reads as zero and an
uncorrectable schedule entry as a lost slot, and both raise the interrupt.
A read-schedule word holds the schedule entry and the slice's bank location,
each with its own code, and each half is corrected on its own. A scrub visit
counts the word once, as uncorrectable when either half is and otherwise as
corrected when either half has a single error. One flip in each half is
therefore one corrected word, and both halves are written back.

Three scrubbers in ``dp_clk`` walk the active tables. A visit reads one entry,
counts a single or double error in ``ECC_COUNTS`` and its address in
``ECC_LAST``, and writes a corrected word back in a cycle in which the
datapath does not read that address. Each scrubber starts with the first frame
or block marker that reaches it after the datapath leaves reset, and no other
request holds a visit back by more than a few cycles, so the visits sit on a
fixed grid from the grid origin.

.. list-table::
   :header-rows: 1

   * - Table
     - Visit ``n``
     - Pass
     - First visit
   * - weights, lane ``L``
     - lane entry ``n mod 256`` (``64*(e mod 4) + k``) at frame position
       ``16*(n mod 16) + 4L``
     - 4,096 cycles
     - grid cycle 811
   * - write map
     - write group ``65*n mod 256``, when the writer decodes it
     - 16,640 cycles
     - grid cycle 842
   * - read schedule
     - entry ``n mod 256`` of the active region, 64 cycles apart
     - 16,384 cycles
     - grid cycle 844

So weight ``(e, k)`` is visited in grid cycle ``811 + 4L + 16i + 4096m`` with
``L = e div 4`` and ``i = 64*(e mod 4) + k``, and write group ``g`` (subband
``k``, beam ``b``, ``g = 4k + (b mod 4)``) in grid cycle ``842 + 65n`` for
every ``n`` with ``65n mod 256 = g``. The first cycles were measured on the RTL
and are design constants. The block marker reaches the router in grid cycle
838, the write-map visits start 4 cycles after it and the read-schedule visits
6 cycles after it. The lanes tick 4 cycles apart so that their reports never
meet.

Visits of different tables that count within 32 cycles of each other can
reach ``ECC_COUNTS`` in either order, so ``ECC_LAST`` may then keep either
address. Three things in the RTL set the order. A weight or read-schedule
visit reaches the counters 6 cycles after its grid cycle and a write-map visit
2 cycles after, so a write-map visit up to 3 cycles behind a weight visit is
counted first. A weight visit waits behind an injection already under way in
its lane and behind register reads and writes of the lane's table, and a
read-schedule visit behind register reads of the schedule and an injection
under way, as well as behind the read side's lookups. The router also has one
event register, in which a read-schedule event goes ahead of a write-map
event due in the same cycle. Register accesses and injections arrive when the
SPI master sends them, with no fixed phase to the grid, so the order of two
close visits does not follow from the grid. Both counts are exact in any
order. We leave the order free rather than delay every event to its longest
wait or sort events by visit, which would add registers to every scrubber's
report path for the sake of two errors in different tables found within 32
cycles of each other. Events that meet in one cycle are each counted, and
each ``ECC_LAST`` field whose count changes then takes the address of the
highest weight lane among them, or the router's if no lane reports.

An uncorrectable entry is counted once, by the first visit that finds it, and
again only after the entry has been written anew. A weight is written back as
zero and a write-map lane as an entry that keeps no slice, the values the
datapath already uses for them, so later visits find a good word. A read
schedule entry is left as it is, because the read side must keep sending its
slot as lost, and a flag per entry of both committed regions marks it as
counted. The flag is cleared when a commit writes the entry and when
``ECC_INJECT`` writes it, and after reset. The SPI writes themselves only
reach the shadow, so a new weight or schedule entry written over SPI replaces
a bad active one when its commit switches in. Each count saturates at 65,535.

A change replaces every active table at its switch, so a bad entry is good
again from the switch even when the payload computer has not written it.
For example, a double error in a write-map entry or a schedule word loses its
slot up to the block before the change's block, and from that block the slot
sends data again. The copy left behind keeps its bad word until the next
commit overwrites it, and the scrubbers visit only the active copy, so an
error that no visit has counted by the switch is never counted. The copy
into the shadow after a switch takes every word as the active copy holds it.
A weight that the scrubber has written back as zero is copied as zero, so it
stays zero through the next change unless it is written anew. An
uncorrectable half of a schedule word is copied as it is, the shadow entry
reads with its stored bits, and a commit is refused with code 1 until the
entry is written anew. Such a copy needs an upset in the new active copy
after the switch and before the copy reaches the entry, which for a weight is
the block between the weight switch and the read switch, and for the read
schedule the 32 cycles between the read side's first lookup of the switch
block and the start of the copy.

``ECC_INJECT`` flips one or two bits of a stored word of the active copy for
test. In the weights and the read schedule it is one read-modify-write that a
scrub visit never splits, and it ends within 16 cycles of the write reaching
the datapath. In the write map the word is changed when the writer
next reads its group, unless that read is a scrub visit, in which case it
waits a frame. The interface document gives the outcome where an injection
meets a visit, under Where requests meet.

The lane of element ``e`` reads its weight for subband ``k`` and grid frame
``f`` in grid cycle ``811 + 256*f + 4k + (e mod 4)``, the frame position of
the sample it multiplies. An uncorrectable weight therefore multiplies as zero
from the first of these reads after its word changes, and every beam of
subband ``k`` loses that element from there. For example, a double error that
lands between the reads of frames 130 and 131 leaves frame 130 as it was and
changes frame 131 onwards, which at ``SAMPLES = 16`` is block 8 from its
fourth frame.

Upsets
------

An upset matters for as long as the state it hits keeps its value. Most of the
datapath holds a sample for one pass and then overwrites it, so a flip there
spoils a few samples and is gone. What needs a plan is the state that outlives
a packet: the tables, the registers that the payload computer writes, the
counters, the state machines that only a reset or a condition brings back, and
the FPGA's configuration memory. For each we ask what the flip does, how long
it lasts, what sees it and what the payload computer does about it. The weight
and schedule tables carry SECDED and are scrubbed (SECDED and scrubbing), the
square table carries a parity bit (Square table parity), and everything else
is either overwritten by the design, rewritten by the payload computer or
reset by a configuration of the device.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 14 18

   * - State
     - An upset there
     - Lasts
     - Seen by
     - Payload computer
   * - Weight table, active copy (``table_mem`` of each ``dbfn_weight``
       lane)
     - A single error is corrected on every read and written back by the
       next visit. A double error multiplies as zero and the visit writes
       zero back.
     - single: at most one pass (4,096 cycles); double: until the next
       change
     - ``ECC_COUNTS``, ``ECC_LAST``, ``IRQ_STATUS`` bit 2 for a double
     - recommits the tables
   * - Read schedule and write map, active copies (``dbfn_router_sched``,
       ``dbfn_router_writer``)
     - A single error is corrected and written back. A double error sends
       the slot as a lost packet.
     - single: at most one pass (16,384 or 16,640 cycles); double: until the
       next change
     - ``ECC_COUNTS``, ``ECC_LAST``, ``LOST_SLOTS``, ``IRQ_STATUS`` bit 2
     - recommits the tables
   * - Weight shadow, schedule shadow and the committed region
     - Not scrubbed. A commit checks the schedule shadow, corrects a single
       error and refuses a double (code 1). The weight shadow is checked
       only once it is active.
     - until rewritten or the next commit
     - ``CHANGE_STATUS`` for the schedule
     - writes every shadow entry before each commit
   * - Clear flags (``clearing``, ``clearing_shadow`` of each weight lane,
       the router engine's clear state)
     - A clear that reruns writes unity weights over an active half, or
       zeros over the active schedule and write map. The flags are voted,
       and the router's voted cleared flag stops a clear state at once.
     - the flipped copy to the next edge; a flipped engine state one cycle
     - nothing needs to
     - nothing
   * - Change flags outside the timebase (``switch_wait`` of each weight
       lane, ``switch_pending``, ``map_commit_valid`` and the table engine of
       the router)
     - The flags are voted. A stuck engine state refuses later commits and
       drops shadow writes until its watchdog returns it to idle.
     - flags: the flipped copy to the next edge; engine at most 4,096 cycles
     - ``UPSET_STATUS`` bit 9, ``IRQ_STATUS`` bit 9
     - writes the shadow, commits and arms again
   * - Copy selects (``half_now`` of each weight lane, ``act_sel`` and
       ``map_sel`` of the router), three voted copies each
     - outvoted, so the lane and the router keep their active copy
     - the flipped copy to the next edge
     - nothing needs to
     - nothing
   * - Registers in the control domain: ``GAIN``, ``DELAY[e]``,
       ``RX_READ_POINT[l]``, ``COUNT_BLOCKS``, ``PPS_PERIOD``,
       ``PPS_WINDOW``, ``PPS_RELOCK``, ``IRQ_ENABLE``, hold and override
       bits of ``DESKEW_CONTROL``
     - wrong setting
     - until rewritten
     - a read back
     - reads back and rewrites
   * - Datapath copies of the same (``cfg_*`` in ``dbfn_regs``), three voted
       copies each
     - outvoted, so every block keeps its setting
     - the flipped copy to the next edge
     - nothing needs to
     - rewrites them at every visit, which also carries a fixed control copy
       into the datapath
   * - Block copies (each lane's ``active_delay``, the requantizer's
       ``gain``)
     - wrong setting for one block
     - to the next block boundary
     - nothing
     - nothing
   * - Deskew trained offsets and frame centre (``offsets``,
       ``frame_centre`` in ``dbfn_rx_deskew``)
     - An offset moves its pair off centre. The frame centre moves the
       whole link, and tracking pulls it back a tap a probe, or the frame
       check fails and the link restarts.
     - offset: until rewritten or a pattern training passes
     - ``DESKEW_TAP`` bits 23 to 16
     - reads back and rewrites the offsets
   * - Deskew tap counters (``taps`` in ``dbfn_rx_deskew``)
     - The counter and its DELAYF differ by a fixed number of taps, so the
       pair samples off centre.
     - position: until tracking or a pattern training re-centres it;
       counter: until the next pattern training, which loads every DELAYF to
       its reset tap first
     - nothing until the eye is left, then frame errors (link lost)
     - pattern training on a report from the ground
   * - Timebase seconds (``seconds``, ``seconds_upcoming``)
     - A flip in ``seconds`` lasts to the next second event, and one in
       ``seconds_upcoming`` gives every later second wrong.
     - up to 1 s, or until ``SECONDS`` is written
     - a read of ``SECONDS``, the headers
     - compares ``SECONDS`` with its own time and writes it
   * - Timebase tick count (``ticks_plus_one``)
     - The tick count moves. A locked PPS puts it back at the next edge if
       it is inside the window, otherwise by relock.
     - 1 s, or ``PPS_RELOCK`` + 2 s with a relock; without PPS until reset
     - ``PPS_COUNTS``, ``IRQ_STATUS`` bits 3 and 4
     - nothing with PPS
   * - Armed change (``state``, ``armed_second``, ``arm_held_data``,
       ``commit_busy`` in ``dbfn_timebase``)
     - The change switches at another block or is lost, or a switch marker
       goes out with no commit behind it, which swaps the weight halves. A
       set ``commit_busy``, or a ``SWITCHING`` state with no switch under
       way, refuses later commits with code 4 until its watchdog expires.
     - until the next change; ``commit_busy`` at most 4,097 cycles (refusal
       code 8), ``SWITCHING`` at most ``1024*SAMPLES + 1`` cycles
     - ``UPSET_STATUS`` bits 0 and 1, ``IRQ_STATUS`` bit 9; ``CHANGE_STATUS``
       for the other two
     - checks ``CHANGE_STATUS``, disarms and arms again, or after
       ``UPSET_STATUS`` bit 0 or 1 writes the shadow, commits and arms
   * - Grid position and running flag (``position``, ``grid_running`` in
       ``dbfn_timebase``), three voted copies each
     - outvoted, so the markers keep their place
     - the flipped copy to the next edge
     - nothing needs to
     - nothing
   * - Block and frame numbers (``block_count``, ``grid_frame_count``)
     - A number flip offsets the sequence numbers or ``LOST_FRAMES``.
     - until a datapath reset
     - the headers
     - datapath soft reset on a report from the ground
   * - Phase count (``phase_count``) and PPS qualifier (``locked``,
       ``candidate``, ``missing_run`` and the window flags)
     - The phase count is realigned by every phase reference edge, but a
       read point missed or doubled meanwhile leaves a receive FIFO a sample
       fuller or emptier (below). A wrong qualifier state rejects or misses
       edges.
     - 4 cycles; qualifier: to the next accepted edge or relock
     - ``STATUS`` bit 3, ``PPS_COUNTS``
     - nothing
   * - Counter banks (two DP16KD)
     - one entry of one period wrong
     - until the bank's next first round, at most two periods
     - nothing
     - nothing
   * - Counter records, bank selects and period number (``running_record``,
       ``waiting_record``, ``closed_record``, ``closed_bank``,
       ``round_bank``, ``ended_bank``, ``opened``, ``period_number``)
     - A wrong record or closed bank is read, or updates land in the closed
       bank. A flip of ``ended_bank`` puts the period that begins after the
       next discard into the closed bank, where it overwrites the entries
       being read. The period number keeps its offset, which the reader's
       check does not mind.
     - to the next close, or two; ``ended_bank`` to the next period that
       ends without a discard; the number until a board reset
     - the record checks (below)
     - does not use a period that fails them
   * - Counter period length (``cfg_count_blocks``, ``length_delay``,
       ``round_count``)
     - A flip of ``round_count`` ends the running period early or stretches
       it to as many as 4,093 rounds, while its record gives ``N``. With
       ``COUNT_BLOCKS`` a power of two, one flip in ``length_delay`` can make
       the length 0, and the period then lasts 2,048 rounds with a record of
       0 blocks. Past 2,047 rounds each field wraps on its own. At
       ``SAMPLES = 64``, 2,048 full-scale packets sum to ``2**34`` of power,
       ``2**17`` clipped samples and ``2**11`` packets, which read 0 in their
       34, 17 and 11 bits, so the most clipped carrier reads as empty.
       The datapath copy of ``COUNT_BLOCKS`` is voted.
     - that period; a wrong copy every period until a configuration
       register is written or a datapath reset
     - the record checks (below)
     - does not use a period that fails them, and rewrites ``COUNT_BLOCKS``
       at every visit
   * - Square table (three DP16KD)
     - a wrong square for every sample of one magnitude
     - until the device is configured
     - parity on ``|I|`` reads of data packets, unless an even number of
       bits of one word flipped: ``IRQ_STATUS`` bit 8, ``COUNT_DISCARD``
       bit 18
     - configures the device and reloads it
   * - Status counts and flags (``LOST_SLOTS``, ``LOST_FRAMES``,
       ``PPS_COUNTS``, ``ECC_*``, ``IRQ_STATUS``, ``BRIDGE_STATUS``,
       ``BRIDGE_LOST``)
     - wrong count or a false flag
     - until cleared, or a datapath reset for the counts
     - a read
     - clears the flag after checking its cause
   * - Data memories: coarse delay lines, filter bank history, FFT feedback
       memories, corner turn buffers, reorder buffer and its written flags,
       framer packet buffers, FIFO contents, counter pipeline
     - a wrong sample or word, or a lost packet for a written flag. The
       reorder buffer has no code, and the CRC covers the wrong value.
     - one pass: up to 256 samples in a delay line, 8 frames in the filter
       history, one block in the buffer
     - nothing (``LOST_SLOTS`` for a flag)
     - nothing
   * - Receive links: word aligner, bit offset, FIFO pointers, join and
       restart flags, edge-clock sequencer
     - Most flips fail the frame check or run the FIFO dry, and the link
       restarts as after a lost clock. A FIFO left a sample fuller fails the
       fill check at its next two reads, and one left emptier runs dry at its
       next read, and the link restarts either way.
     - about 73 us
     - ``STATUS``, ``IRQ_STATUS`` bits 0, 1 and 9, ``UPSET_STATUS`` bits 4
       and 5 for a fuller FIFO, the zero flags
     - nothing
   * - Clock monitors (``lost``, ``steady``, ``good_run``)
     - A false bad window loses the link for one restart. ``lost`` and
       ``steady`` are voted, and a flip of the run count changes nothing on
       a running link, since the count stops at 64.
     - one restart for a window counter; a flag or count flip nothing
     - ``STATUS`` bits 1 and 2, ``IRQ_STATUS`` bits 0 and 1
     - board reset if a link stays lost with its clock running
   * - Transmit clock sequencer, framer
     - The sequencer reruns and both links pause. The framer restarts with
       the next packet.
     - one run of the sequencer; the packet
     - the ground (CRC errors)
     - nothing
   * - Transmit FIFO pointers and their crossings (``dbfn_tx_link``)
     - A pointer left a word ahead or behind moves the link's words by one
       cycle at the pins. The fill check restarts that link as its soft
       reset does, and it is silent for one block. A synchronizer flop that
       flips spoils the fill of one read and nothing else.
     - until the first block start after the restart, then one silent block
     - ``UPSET_STATUS`` bits 6 and 7, ``IRQ_STATUS`` bit 9
     - nothing
   * - Reset controller (stretchers, requests, synchronizer chains)
     - acts as a reset of its domain, and the control domain's own chain as
       a board reset
     - as for that reset
     - as for that reset; a datapath reset shows in ``COUNT_DISCARD`` bit 17
       at the next close
     - reloads the tables and registers after a reset it did not ask for
   * - SPI slave and register bridge
     - The SPI frame state starts again at ``spi_cs_n``. A flip of the write
       toggle or its edge detector repeats the last word written, and a
       flip of the queue count repeats old queued writes. A flip of a
       handshake line is overwritten by its end's state at the next edge. A
       flip of a bridge state that leaves an end waiting refuses datapath
       reads until its watchdog expires.
     - frame: one transaction; a waiting end at most 40.96 us
     - ``BRIDGE_STATUS``, ``BRIDGE_LOST``, ``UPSET_STATUS`` bits 2 and 3,
       ``IRQ_STATUS`` bit 9
     - ends each sequence with a harmless write, repeats the transfer that
       ``BRIDGE_LOST`` names
   * - FPGA configuration memory (logic, routing, the LUT ROMs of the filter
       coefficients and twiddles)
     - anything, from nothing to a wrong function
     - until the device is configured
     - nothing on chip
     - configures the device periodically (below)

A few rows still last until a rewrite or a reset, or have nothing on chip
that sees them, and for each a cheaper protection does not fit. The seconds,
the block and frame numbers and the counters' period number are 24 to 32-bit
counts whose only effect is on labels; a vote would sit at the head of each
increment's carry chain on the timestamp path, while the payload computer
already compares ``SECONDS`` with its own time at every visit and the ground
sees a jump in the sequence. The counter banks and the data memories are
overwritten by the next pass or period, sooner than any check could repair
them. The square table is rewritten only by a configuration, so its parity
marks the records instead. The configuration memory has no detector that the open flow can build
(Configuration upsets). A tick count without a PPS has no reference to
return to, which is not normal operation.

The payload computer keeps its own copy of every register and table it has
written, and visits the chip on a fixed period. A visit reads the status
registers of the table above, then reads back every register that can be read
back and writes it again from its own copy, the trained offsets included. It
writes them even when they read right, because a write of any configuration
register also reloads the datapath's copies, which no read shows. It then
writes every shadow entry of the weights and the schedule, commits, and arms
the change for the next block boundary once ``IRQ_STATUS`` bit 7 is set
(below). The change replaces every active table and clears any double error. The interface document lists the registers and their
read back. At 20 MHz the registers take about 0.2 ms of SPI and the tables about
2.1 ms (1,280 words). Writing a register with the value it holds changes
nothing at the pins, and a switch to the same tables loses no packet.

The switch does cost counts. A read-side switch discards the running counter
period unless it falls on the period's first round (Discards), so visits that
come more often than the periods close leave nothing to read. For example,
with ``COUNT_BLOCKS`` 2,047 (0.335 s at ``SAMPLES = 64``) and a visit every
0.3 s, every period is discarded, ``COUNT_PERIOD`` never moves, bit 7 is never
set and no parity mark ever reaches a record. The visit interval must be at
least two counter periods, so that a whole period closes between two visits
even when a visit's arm misses the window below.

To lose as few counts as it can, a visit arms its change as soon as it sees
``IRQ_STATUS`` bit 7 after its commit. A period
whose last round is ``b`` closes 871 cycles into grid block ``b + 2`` at
``SAMPLES = 64`` (775 at 16), since ``R(b+1)`` is 860 cycles after that block
starts. An arm that reaches the timebase within 155 us of bit 7 (33 us at
``SAMPLES = 16``) is taken before block ``b + 3`` starts, so the read side
switches at round ``b + 3``. That discards rounds ``b + 1`` and ``b + 2`` of
the period that has just begun, and the next record gives 2 discarded blocks
and the switch flag. Each block that the arm comes later costs one more
round. With ``COUNT_BLOCKS`` ``N`` of 3 or more and a visit every two periods,
a visit costs 2 blocks of counts in ``2N + 2``, which is 0.05 % at ``N`` =
2,047 and 14 % at the shortest period that holds a whole read, 6 blocks.

The counters' own state carries no error code, so the payload computer checks
every record it reads:

* ``COUNT_RECORD`` bits 10 to 0 equal the ``COUNT_BLOCKS`` value in force when
  the period began.
* When ``COUNT_PERIOD`` has moved by one since the last record read,
  ``COUNT_FIRST`` equals the last record's ``COUNT_FIRST`` plus its blocks
  plus the new record's discarded blocks, modulo ``2**24``. This does not
  hold after a datapath reset (bit 17) or with the discarded blocks
  saturated at 2,047.
* No entry counts more packets than the record has blocks.

A record that fails a check comes from an upset in the counters' state, and
its period is not used.

Protection of long-lived state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the tables, a handful of small registers live long enough for an
upset to matter, and until now nothing saw them. They fall into a few kinds,
and each kind gets one method. Every method acts within a bounded time and
changes nothing at the pins in normal operation.

**Voted registers.** A select, flag or control word that decides for a whole
block or longer is held in three copies with a majority vote (``dbfn_vote``).
Every copy loads the same next value in every cycle, worked out from the vote,
so a flip in one copy is outvoted in the cycle it happens and overwritten at
the next edge. A copy never loads on an enable of its own, since a copy that
holds would keep its flip. The copies carry a keep attribute, because
synthesis would otherwise merge three flops with one input, and a check on the
synthesized netlist counts three flops for every voted bit (``make synth``).
The check finds each voted register by the names of its copies
(``copy_a``, ``copy_b``, ``copy_c``) and also fails when a register of the
table below is missing or has another width, or when it finds none at all.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Bits
     - Next value
   * - ``half_now``
     - each ``dbfn_weight`` lane
     - 1
     - vote, toggled at a switch marker
   * - ``clearing``, ``clearing_shadow``
     - each ``dbfn_weight`` lane
     - 1 each
     - vote, cleared when the clear ends and never set again before a reset
   * - ``switch_wait``
     - each ``dbfn_weight`` lane
     - 1
     - vote, set and cleared as before
   * - ``act_sel``
     - ``dbfn_router_sched``
     - 1
     - vote, toggled at the read-side switch
   * - ``switch_pending``, ``map_commit_valid``, the engine's cleared flag
     - ``dbfn_router_sched``
     - 1 each
     - vote, set and cleared as before; the cleared flag is set when the
       reset-time clear ends, and the engine leaves a clear state at once
       without writing while it is set
   * - ``map_sel``
     - ``dbfn_router_writer``
     - 1
     - vote, toggled at the write-side switch
   * - ``grid_running``
     - ``dbfn_timebase``
     - 1
     - vote, set at the grid start
   * - ``position``
     - ``dbfn_timebase``
     - 12 at ``SAMPLES = 16``, 14 at 64
     - vote plus the running flag, so zero until and at the grid start
   * - ``lost``, ``steady``
     - each ``dbfn_clock_monitor``
     - 1 each
     - vote, changed at a window's end as before
   * - ``cfg_*``
     - ``dbfn_regs``
     - 225
     - vote, or the control copy in the cycle of a transfer

The vote is a LUT3 of the three copies. Where the next value is the vote with
one toggle term, both fit one LUT4, so a toggle that depends on several
signals is first registered a cycle ahead into one flop. Every reader of the
register sees one LUT level more than before. That matters where the register
starts a critical path: the weight lane's port A address, the router's map
read address (``map_raddr``) and schedule table read address, and the
timebase's block and frame marks. Each is timed out of context at grade 7.
For ``position`` the vote sits in front of the carry chain of the increment,
and it fits. Timed out of context at grade 7, the control unit's worst
``dp_clk`` path does not pass through the position, so the position is voted
rather than checked against the phase reference, and ``UPSET_STATUS`` bit 8 is
never set. The running flag costs more, because nearly every decision of the
tick and seconds counts reads it. With the register file's voted copies also
in, the control unit's worst ``dp_clk`` path ran from the running flag's
copies across the vote into the PPS qualifier, and the unit missed its 133 MHz
target at grade 7 on seeds 1 and 3. The seconds count's wrap flag
(``wrap_due``) now takes the running flag a cycle ahead from the vote's next
value, so the vote reaches only the last LUT of the counts. A flip of
``wrap_due`` acts as a flip of the wrap flag it replaces, one of the PPS
qualifier's window flags in the table above. The change registers and the
PPS check are also decided in a flat form, and the armed-second compares are
read from carry chains, with every output unchanged in every cycle. The
control unit then makes 142.96 to 148.96 MHz at grade 7 on seeds 1 to 3. The
run record of the control unit's protection (``runs/ooc_control_protection``)
gives both grades.

The router's two selects toggle on terms of three signals: ``act_sel`` on a
lookup that carries the switch while ``switch_pending`` is set, and
``map_sel`` on a switch marker while ``map_commit_valid`` is set. Neither term
can be registered a cycle ahead, because the block marker is an input of the
router and the fetch makes its lookup flops only in the cycle before. Each
select's feedback therefore takes two LUT levels from flop to flop, which is
short. What matters are the block RAM read addresses behind them. Each
address takes its copy bit from two flops that are loaded every cycle with the
select's next value without and with the cycle's switch (``region_now`` and
``region_switched`` for the schedule table, ``read_sel`` and
``read_sel_switched`` for the write map). The switch input picks one of them
in one LUT, as it picked the toggle before, so neither address gains a level.
A flip of one of these flops spoils at most the one read of its cycle, like a
flip of any pipeline register in front of the memory. They carry a keep
attribute, because synthesis would otherwise merge ``region_now`` and
``read_sel`` with a copy of their select. Timed out of context at grade 7,
the router makes 145.56 MHz on seed 1 and 133.40 MHz on seed 3 against
145.75 and 143.53 MHz before, and 144.82 MHz at grade 8 on seed 1 against
165.34. The worst path of seed 3 now runs from an engine register through the
cleared flag's vote, which gates the clear's writes, into the write enable of
the scrubber's counted flags, six LUT levels with 0.02 ns in hand. The run
record of the router protection (``runs/ooc_router_protection``) gives the
paths.

A clock monitor's run count ``good_run`` stops once its bit 6 is set (64
windows). A flip of the count on a running link then either leaves it at or
above 64 or sends it back to count up again, and neither changes the voted
``steady`` or ``lost``. Every good window that ends on a saturated count also
sets ``steady`` and clears ``lost`` again. In normal operation they already
hold those values there, and a flip of two copies of one flag is repaired
within one window (1.28 us).

The ``cfg_*`` copies take the control copies only in the cycle in which the
transfer that a register write makes arrives, as before, and in the first
cycle after a datapath reset. Nothing refreshes them from the control side.
The control copies are plain flops with the same exposure, and a periodic
refresh would carry a flip in one of them into the datapath (``GAIN`` 16 read
as 272 would clip every beam until the next visit). A control copy's flip
stays visible to a read back and reaches the datapath with the next
configuration write, as before.

**Watchdogs.** A busy or waiting state that ends on an answer from elsewhere
is timed. Once it has lasted longer than its longest legal run, it returns to
idle, sets its ``UPSET_STATUS`` bit and, where a request waits, answers it as
refused. The count is compared a cycle ahead, and the expiry is a flop that
enters the state's logic as a forged answer, so the existing cones (the worst
``dp_clk`` path of grade 7 seed 4 runs from ``commit_busy`` to the timebase
state) gain no input from the counter. Each counter restarts whenever its
state is entered. A flip in a counter moves its expiry by at most the weight
of the counter's top bit, so each expiry exceeds the longest legal run by more
than that weight, and one flip cannot end a legal run.

.. list-table::
   :header-rows: 1

   * - State
     - Longest legal run
     - Expiry, top bit
     - On expiry
   * - ``commit_busy`` (``dbfn_timebase``)
     - the router's commit answer, about 1,670 ``dp_clk`` cycles after the
       commit's arrival with the engine's other work ahead of it
     - 4,096 cycles, 2,048
     - forged commit answer with refusal code 8, ``UPSET_STATUS`` bit 0
   * - ``SWITCHING`` (``dbfn_timebase``)
     - ``256*SAMPLES + 860`` ``dp_clk`` cycles, from the switch marker to the
       fetch of the block's slot 0
     - ``1024*SAMPLES`` cycles, ``512*SAMPLES``
     - forged read-side switch, state 0, ``UPSET_STATUS`` bit 1
   * - router engine out of idle (``dbfn_router_sched``)
     - a commit that passes its check, about 1,430 ``dp_clk`` cycles and
       one more for each table read that waits (below)
     - 4,096 cycles, 2,048
     - engine to idle, ``UPSET_STATUS`` bit 9
   * - bridge control end, requesting or releasing (``dbfn_regs``)
     - a transfer held through two datapath resets written less than 12 us
       apart, 18.4 us (920 ``ctl_clk`` cycles), and the handshake after it
     - 2,048 ``ctl_clk`` cycles (40.96 us), 1,024
     - back to idle, a waiting read refused as after its time-out,
       ``UPSET_STATUS`` bit 2, and from the requesting state the transfer
       in ``BRIDGE_STATUS`` bits 2 and 3 and ``BRIDGE_LOST``
   * - bridge datapath end, reading a table or acknowledging (``dbfn_regs``)
     - a table read of at most 8 cycles, then the acknowledge until the
       request has fallen, 10 or 11 cycles (31 in all in the unit testbench,
       where an answer is held back 17 ``ctl_clk`` cycles)
     - 2,048 ``dp_clk`` cycles, 1,024
     - acknowledge low at once, back to idle once the request has fallen,
       ``UPSET_STATUS`` bit 3

In the timebase both expiry flops are laid over the change registers behind
the cycle's decision instead of entering it. The commit expiry clears
``commit_busy`` and ``arm_held`` and loads refusal 8, and the switching expiry
loads state 0. The decision logic of ``state`` and ``refusal`` thus keeps its
six LUT levels from ``commit_busy`` and ``commit_ack`` (the timebase
synthesized alone, before and after), and only the last LUT of each of these
registers gains an input. A command that arrives in the cycle of an expiry is
decided as if the state still held and is then overridden, so a commit
written in that cycle is lost and the payload computer sees refusal 8, to
which it answers as after any expiry. The forged answer comes 4,096 cycles
after ``commit_busy`` is set, which therefore reads set for 4,097 cycles, and
a switching state likewise reads 3 for ``1024*SAMPLES + 1`` cycles. The
commit watchdog's margin over its longest legal run is 2,426 cycles and the
switching watchdog's is ``768*SAMPLES - 860`` (11,428 cycles at
``SAMPLES = 16``, 48,292 at 64), each above its top bit. A flip of an expiry
flop ends its state at once, as a flip of the state itself would.

The router's table engine leaves idle for one of four jobs. A commit runs its
check (two cycles a shadow entry, 512 cycles and a few of pipeline), then for
a commit that passes the allocation (nine cycles a subband, 576 cycles) and
the placement (256 reads), and after its answer it wipes the seen words (64
cycles), about 1,430 cycles in all. A refused commit ends after its check and
the wipe, about 590 cycles. A copy into the shadow after a switch reads 256
entries in about 260 cycles, an injection reads and writes one word, and the
clear after reset takes 512 cycles. Every engine read that meets a lookup, a
register read or a scrub read waits a cycle, a few dozen cycles in a commit.
In the router unit testbench a passing commit is out of idle for 1,421 to
1,431 cycles, a refused one for 583 or 584, a copy for 268 and an injection
for 4 to 6. The longest, 1,431 cycles, leaves 2,665 to the expiry, more than
the age's top bit of 2,048. A simulation check in the schedule unit reports
any run that ends by itself after 2,048 cycles or more.

The age counts the cycles out of idle and restarts whenever the engine is
idle, so its expiry flop rises in the 4,096th cycle of a run and the engine
is idle in the next. It then drops its pending commit, copy and injection, and
keeps only a request that arrives in that cycle. The clear after reset is
timed as well and ends long before the expiry.

A commit that the engine holds when it expires gets no answer from the
router. The timebase's commit watchdog answers it with refusal 8. That count
started when ``commit_busy`` was set, at least two cycles before the engine
could leave idle for the commit, so for a commit under way the forged answer
has already come. A commit still waiting behind a stuck copy is answered
within 4,096 cycles of its own arrival. The router never answers a commit
after the timebase has, which would otherwise be taken as the answer to the
next commit.

Each end of the bridge takes its handshake line straight from a bit of its
own state register. The request is high only in the requesting state and the
acknowledge only in the acknowledging state, so a flip of either line is
overwritten at the next edge. The states of each end are coded two flips
apart (control end 000, 011 and 110, datapath end 0000, 0110, 1010, 1100 and
0011). An illegal code at the control end returns it to idle and sets
``UPSET_STATUS`` bit 2. An illegal code at the datapath end drops the
acknowledge, waits for the request to fall, then waits for ``shadow_ready`` as
after a reset and sets bit 3. The datapath end leaves its watchdog the same
way, because going straight to idle with the request still high would make
the held transfer a second time.

Each end acts on the other's line only once its synchronizer has shown it high
in enough cycles running. The control end takes the acknowledge after two
``ctl_clk`` cycles. The datapath end takes the request after three ``dp_clk``
cycles, because a flipped control-end flop holds the request for a whole
``ctl_clk`` cycle, which is two ``dp_clk`` samples. The datapath end also
takes the request as fallen only after two low cycles, and the control end
starts a new transfer only after two low cycles of the acknowledge. A single
flip in any of these flops therefore can neither replay a held write (a
``SECONDS`` write would set every later timestamp back) nor hand the SPI slave
an old answer as new. This adds one ``ctl_clk`` cycle and two ``dp_clk``
cycles to every read, 40 ns inside the read time-out, and no answer at the
pins moves.

We checked the longest legal runs in the RTL. The control end waits longest on
a write held through a datapath reset: 200 ``ctl_clk`` cycles of reset, the
router's clear of 512 ``dp_clk`` cycles while the datapath end sits in
``D_CLEAR``, and a few cycles of handshake, about 9.2 us. A second datapath
reset written before the first one's clear ends doubles that, which gives the
figure in the table. A read waits no longer, since it takes the same path and
only its answer is dropped. The datapath end's watchdog leaves out
``D_CLEAR``, which after a reset lasts about 514 cycles and ends on
``shadow_ready`` under the router engine's own watchdog, and the abort state,
which ends when the control end drops its request, at the latest at the
control end's own expiry.

**FIFO fill checks.** A receive link that has joined reads its FIFO once a
sample, in the cycle whose sample phase equals ``RX_READ_POINT``. The link
compares the synchronized fill (``read_level``) in every read cycle, before the
pop, with 1, with no tolerance, while it is joined and its read point alarm is
clear. A fill above 1 acts only when the read before it found a fill above 1
as well, so two reads running (four cycles apart) must fail. A read that
finds the fill right, or that runs with the alarm raised or the link out,
clears the first failure. The link then drops in the cycle after the second
failing read and pulses ``fill_mismatch``, which sets ``UPSET_STATUS`` bit 4
or 5. It restarts as after a lost clock, with the edge-clock sequence, word
alignment and frame training, and rejoins at the first block boundary after
it is aligned with the lag of every reset. The samples of both failing reads
still go out unflagged, and zeros start with the read after the second.

We wait for the second read because a flip of a synchronizer flop spoils the
fill of one read and leaves the FIFO as it was, while a FIFO left a sample
fuller stays so and fails every read. We then drop the link at once rather
than at the next block boundary, as an ADC link soft reset does, because
every sample from a fuller FIFO is already a sample late. A fill of 0 is the
dry read, which drops the link at its first read as before and sets no
``UPSET_STATUS`` bit, since a stopped clock gives it too. A flip that makes
the synchronized write pointer equal the read pointer shows the FIFO empty,
so it is a dry read. That restarts the link at once, and it has to, because
the skipped pop leaves the FIFO a sample fuller.

For example, take a FIFO left a sample fuller just after the read of grid
sample ``g - 1``. The read of sample ``g`` finds a fill of 2 and its sample
goes out. The read of ``g + 1`` finds 2 again, its sample goes out too, and
the link drops in the next cycle, so zeros start at ``g + 2``. Before the
two-read rule they started at ``g + 1``. A flip of the last synchronizer
stage that shows a fill of 2 at the read of ``g`` alone is followed by a fill
of 1 at ``g + 1`` and does not restart the link. It still moves the
arrival phase for a moment and raises the read point alarm for two or three
cycles, which sets ``IRQ_STATUS`` bit 5, as in release 3.2. The step of the write pointer can also
look like an arrival at another phase, which raises the read point alarm for
a read and clears the first failure. In the top-level case
``upset_rx_fill`` the step lands one cycle after a read point, the second
read runs with the alarm raised, and the link drops after the fourth read.
In general the drop follows the second failing read counted from the first
read with the alarm clear. With read point 2 and lead 2 a fuller FIFO seen
just after the read of ``g - 1`` gives zeros from ``g + 2``. With lead 1 the
same step looks like an arrival at phase 3, the alarm stays up through the
read of ``g``, and zeros start at ``g + 3``.
Its samples all go out: the first two right, the third from the slot that
the write pointer skipped (the word written eight samples earlier) and the
fourth a sample late.

The fill is fixed at the read for both arrival phases that the read point
allows. Take read point 2. With the arrival at phase 0 (lead 2), the word of
sample ``n`` becomes readable at phase 0 and the fill is 1 at phases 0, 1 and
2. The read at phase 2 pops it, the fill is 0 at phase 3, and the next word
arrives at phase 0. With the arrival at phase 1 (lead 1) the word becomes
readable one cycle later and the fill at the read is again 1. A board at the
edge between these two phases (21.75 ns on a divider start whose bit offset
ends in 1, 16.75 ns on one whose offset ends in 3) moves between them each
time its drift crosses the edge, and the fill at the read stays 1 throughout.
The top-level case ``drift_arrival_edge`` places its links at 21.7 and 16.7 ns
with 300 ps of drift for this. The other two phases are the ones the alarm
covers. At phase 2 (lead 0) the word arrives in the read cycle itself. A drift
to phase 3 then leaves the read with nothing (dry), and a drift back from
phase 3 to phase 2 brings two words into one read (fill 2). Both happen only
with the alarm raised, because the alarm follows the arrival phase, so the
check is off there.

A write that changes ``RX_READ_POINT`` restarts a joined link in the same
way, without the ``UPSET_STATUS`` bit. The read is decided a cycle ahead from
the datapath copy, so a change in that cycle can skip a read or make a second
one and leave the FIFO a sample fuller or dry. The link compares the copy with
its value of the cycle before. The copy takes a written value 3 ``dp_clk``
cycles after the write's arrival, so reads from 4 cycles after the arrival
are decided at the new point. A change drops the link in that cycle, 4 cycles
after the arrival, so the first read at the new point is zeroed, and it
blocks a join in that cycle.
The link then rejoins at the new point with the lag of a reset there. A link
that is not joined keeps no more than one waiting sample, so it simply joins at
the new point. A write of the value already held changes nothing.

The transmit FIFOs have a fill check of their own (Transmit fill check
below).

**Deskew tap counters.** A pattern training starts by loading every DELAYF of
its link to tap 64, so a counter that an upset moved away from its DELAYF
agrees again after the next training. A one-cycle flop drives the counters'
own reset, which returns them to 64 and holds LOADN low for about two
``adcN_clk`` cycles. A step under way is dropped, and the next MOVE comes at
least two cycles after LOADN rises. The
frame pair then trains from tap 64, which changes nothing, because the frame
part of a training is padded to 1,800 samples. The data pairs step back to
the frame centre plus their offsets during the frame part, so the data sweep
starts from the same taps as without the load and its results and timing are
unchanged. Only a pattern training requested while the data pairs were still
moving after a link start ends a little earlier than before (13 samples in
the receive link testbench), because they now reach their taps first.

Transmit fill check
~~~~~~~~~~~~~~~~~~~

Each output link compares the fill of its transmit FIFO (``read_level``, the
write pointer after its crossing less the read pointer) with 2 in every
``link_clk`` cycle in which it reads, with no tolerance. The value is set by
the hand-over. Each word and its mute pass a write register in ``dp_clk``
before the FIFO, so that the mute decision does not have to reach the
FIFO's RAM in the same cycle. After a flush or a clock sequence the write
side writes one word in every ``dp_clk`` cycle, the first one cycle after
its reset ends. Its pointer reaches the read side through the Gray source
register in ``dp_clk`` and two ``link_clk`` flops, and the detector keeps the
``link_clk`` edges half-way between the ``dp_clk`` edges, so a word written
at a ``dp_clk`` edge is counted on the read side 25 ns later. The read side
registers a fill of 1 (``START_LEVEL``) 10 ns after the first word is
counted, and from then on it pops one word at every edge while one more
arrives. Every read therefore finds 2 words, from either divider start phase
and after every sequence and flush, because the read side is always out of
reset before the first word is counted. The write register delays every word
by one cycle and the read side starts one word lower, so each word leaves
the pins at the same time as it did without the register. The write side's
own fill (``wr_level``) is 7 in the same way, since the read pointer comes
back through a ``link_clk`` source register and two ``dp_clk`` flops, and it
only drives the full flag at 16. The check rests on the hand-over bound of
the clock and reset plan (Transmit hand-over), since a pointer bit that
reaches ``link_clk`` a cycle early or late also reads as a wrong fill.

A fill other than 2 counts only when the read before it found one too. The
second failing read sets a failure flag in ``link_clk``. A read that finds
2 clears it again, and so do the link's flush and the FIFO hold (clock down
or datapath reset). A flip of a synchronizer stage spoils one read and
leaves the pointers as they were, so the next read finds 2 and nothing
happens. A FIFO left a word fuller or emptier stays so and fails every read.
Once it reads, the FIFO pops in every ``link_clk`` cycle and writes in every
``dp_clk`` cycle whatever its empty and full flags say, so a flip that shows
it empty or full for one read moves no pointer either, and a flip of the
failure flag itself is cleared by the next read.

The flag then waits for the phase detector. Each detector window that ends
with both toggles moved and no coincidence flips a toggle in the
``link_eclk`` domain. ``dbfn_tx_clock`` takes it into ``dp_clk`` through two
flops and gives both links a one-cycle pulse, ``phase_confirmed``, one
window (32 ``dp_clk`` cycles) apart while the phase is good. The failure flag
crosses into ``dp_clk`` through two flops of its own, and the link counts the
pulses that come while it is high. The restart is made at the second one.
The count is cleared in every cycle in which the flag is low in ``dp_clk``,
and it stops once the restart has been made, so every failure starts from a
count of zero and a restart comes only on the step from one to two. A count
left over from a failure that a flush cleared could otherwise make the first
pulse of the next failure the restart pulse. That pulse closes a window that began after the first pulse's window had
ended, which is no earlier than 5 ns before the failure flag was set, so the
whole window lies after the first failing read and after whatever caused it.
A restart thus needs one full window, begun after the failure was seen, in
which the detector found the phase good.

This is what keeps a divider slip from restarting anything. After a slip
with the clock up the ``link_clk`` edges move by 5 ns to sit close to the
``dp_clk`` edges, and ``clock_up`` stays high for about 0.4 us until the
detector reacts. Meanwhile the Gray bits can be taken a cycle early or late,
and the reads fail. The window in which the slip falls can still end good
and give one pulse, when the slip comes in its last cycles. The next window
lies wholly in the coincident phase and ends with ``phase_wrong`` set, so it
gives no pulse and the count cannot reach two. About 80 ns after the first
window that ends wrong, ``clock_up`` falls. The FIFO
hold then resets the failure flag, its synchronizer and the count, which is
how every pending restart ends when a clock sequence overtakes it. Neither
link restarts and no bit is set, and both links resume after the sequence as
after any sequence. The same hold keeps the check off while the clock is
down, and the read side's reset keeps it off during a flush. A check that
had acted at once would have restarted both links and set bits 6 and 7 for
pointer upsets that never happened.

The restart enters the link's reset logic (Output-link resets) at the point
where a soft reset request leaves its synchronizer, as a one-cycle
``fill_restart``, and from there it is the soft reset. The link writes zeros
from the next block start, flushes its FIFO after 16 words and resumes at
the block start after that at the pin times of every reset, and the other
link and the shared clock are untouched. The same pulse is the link's
``fill_mismatch``, which sets ``UPSET_STATUS`` bit 6 (link 0) or 7 (link 1)
and ``IRQ_STATUS`` bit 9. The restart is taken while the link sends and
while it waits for its resume block. In the waiting state the FIFO has just
been refilled, so a failure there is new, and the restart keeps the link
silent for the next block as well, as a soft reset request does there. While
the link is armed, muted or flushing the restart is held back. The flush
that is coming rebuilds the FIFO and clears the flag, so no bit is set and
the link is silent for one block only.

The check rests on the hand-over band over the assumed clock cell delays. On
a device whose cells lie outside it, so that a Gray bit is taken a cycle off
after every flush, every refill fails in the waiting state, the link
restarts at every block and never sends again, and ``UPSET_STATUS`` shows
repeated pointer upsets. Without the check such a link would send its words
10 ns off.

Between the upset and the silent block the link keeps sending from the
shifted FIFO, so its words leave one cycle (10 ns) late for a pointer a word
ahead and one cycle early for a pointer a word behind. A pointer a word ahead
sends the slot it skipped, which holds the word written 16 cycles before,
and a pointer a word behind loses the word written in the cycle before the
upset. An upset inside a packet therefore also spoils that packet's CRC.

Counted from the grid cycle ``c`` before whose edge a testbench plant steps
the write pointer and every stage of its crossing by one, the restart runs
as below. A flip of the write pointer alone is seen two cycles later, after
the Gray source register and the two stages.

.. list-table::
   :header-rows: 1

   * - Step
     - ``dp_clk`` cycles after the edge of grid cycle ``c``
   * - first failing read, at a ``link_clk`` edge
     - 0.5
   * - second failing read, failure flag set
     - 1.5
   * - failure flag out of its synchronizer in ``dp_clk``
     - 3
   * - first ``phase_confirmed`` counted
     - 4 + ``j``, with ``j`` from 0 to 31 the phase of the detector window
   * - second ``phase_confirmed`` counted
     - 36 + ``j``
   * - ``fill_restart`` and ``fill_mismatch`` pulse
     - 37 + ``j``
   * - link armed, acting on a block start
     - 38 + ``j``

The first silent block is the first one whose slot 0 word 0 is on the
framer output in a cycle starting 38 + ``j`` or more cycles after the edge of
grid cycle ``c``. The window phase ``j`` is fixed from the board reset but
not known outside the simulation, so a case must place its plant so that no
block's slot 0 word 0 reaches the framer output 37 to 70 cycles after ``c``.
The link acts 38 to 69 cycles (0.38 to 0.69 us) after the plant.

The cases below show the rule at work.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Case
     - The check sees
     - Outcome
   * - Write pointer a word ahead, divider started on either edge (no slip
       or one slip)
     - 3 at every read from the plant on
     - ``fill_restart`` 37 + ``j`` cycles after ``c``, bit 6 or 7, one silent block; the
       start phase plays no part, since both end half-way and the fill is 2
       either way; after the silent block the fill is 2 and word 0 leaves
       77.5 ns after its ``dp_clk`` edge again
   * - Write pointer a word behind
     - 1 at every read
     - the same restart, bit and silent block
   * - Flip of the write pointer's Gray source register, or of either
       ``link_clk`` stage, at bit 0
     - 1 or 3 at one read
     - nothing
   * - Two bits of the write pointer's crossing flipped so that it equals
       the read pointer (at a fill of 2 no single bit can), or a flip of the
       failure flag
     - an empty flag, or a set flag, for one read
     - nothing; the free-running FIFO pops as before, and the next right
       read clears the flag
   * - Flip of the read pointer's source register in ``link_clk``, or of
       either ``dp_clk`` stage
     - nothing; ``wr_level`` reads 7 and drives only the full flag
     - nothing; a ``wr_level`` of 16 or more for one cycle (bits 3 and 4)
       drops no write
   * - Divider slip with the clock up
     - failing reads until the clock goes down
     - no pulse from a window after the slip, count at most one, cleared by
       the FIFO hold with ``clock_up``; no restart, no bit
   * - Clock sequence (both links reset, or a lost phase) while a restart
       is pending
     - failure flag set, fewer than two pulses
     - cleared by the FIFO hold; no bit; the sequence rebuilds both FIFOs
   * - Soft reset of the link while a restart is pending
     - failure flag set
     - the soft reset arms the link, the restart is held back and the flush
       clears it; one silent block and no bit. Once the restart has been
       made the link is armed, and a soft reset request arriving then is
       taken by the same silent block, as one arriving while the link is
       silent silences the next block too
   * - Receive FIFO a sample fuller
     - 2 at the reads of samples ``g`` and ``g + 1``, or later pairs when
       the alarm rises between them
     - the link drops after the second read of a pair, zeros from the read
       after it, bit 4 or 5
   * - Receive synchronizer flip at one read
     - 2 at that read alone, or an empty FIFO
     - nothing for a fill of 2; a dry read restarts the link at once as
       before, with no bit

Status of the protection
~~~~~~~~~~~~~~~~~~~~~~~~

Every expiry and fill mismatch sets its bit of ``UPSET_STATUS``, and the rise
of any bit sets ``IRQ_STATUS`` bit 9. Both are kept in the control domain, so
they can be read while the bridge is stuck. A vote that outvotes a flip sets
nothing, since nothing has to be done.

.. list-table::
   :header-rows: 1

   * - ``UPSET_STATUS`` bit
     - Set when
   * - 0
     - the commit watchdog forged an answer (``CHANGE_STATUS`` refusal 8)
   * - 1
     - the switching watchdog returned the change state to idle
   * - 2
     - the bridge's control end returned to idle
   * - 3
     - the bridge's datapath end returned to idle
   * - 4, 5
     - receive link 0 or 1 restarted on a fill mismatch
   * - 6, 7
     - output link 0 or 1 restarted on a fill mismatch
   * - 8
     - never, since the grid position is voted rather than realigned
   * - 9
     - the router's table engine returned to idle

A payload computer that finds ``UPSET_STATUS`` set reads it and clears it
with a write of 1. After bit 0, 1 or 9 no change is in flight any more, so it
writes the shadow again, commits and arms. If refusal 8 or 4 comes back again for a
commit written more than 20 us after the one before, it resets the datapath.
After bit 2 or 3 a transfer that was waiting in the bridge may or may not
have been made. The control end records a transfer that it gives up before
taking its acknowledge in ``BRIDGE_STATUS`` bits 2 and 3 and its word address
in ``BRIDGE_LOST`` (the interface document, Registers). A datapath end that
gives up always leaves such a transfer to the control end, unless the answer
had already been taken, so only the control end records. Writes queued
behind it stay queued and are made in order once the datapath end can take
them (``dbfn_regs`` unit testbench, the queue-full case as single writes, in
which the first write is given up after 2,047 cycles), so the payload
computer repeats the transfer that ``BRIDGE_LOST`` names and any refused
read. Bits 4 to 7 need nothing from it, since the link rejoins or resumes by
itself.

The counters keep the clipped samples and the packets on carry chains of
their own, because on one chain the clip count's carry out of its 17 bits
would land in the packet count. A period that an upset stretches past 2,047
rounds then wraps each of the three fields on its own, as Periods gives, and
at ``SAMPLES = 64`` an entry of 2,048 full-scale packets reads 0 power, 0
clipped samples and 0 packets. ``IRQ_STATUS`` bits 7 and 8 are kept for a
close or a parity failure seen in the cycles around a datapath reset.

Configuration upsets
~~~~~~~~~~~~~~~~~~~~

Configuration upsets are not detected on chip. The ECP5 has a soft-error
detector (SEDGA), but the run record of the soft-error detector probe
(``runs/sedga``) concludes that the open flow cannot build it, because
nextpnr-ecp5 0.11 places the cell and its bitstream writer has no encoding for
it. The block RAMs are loaded by a configuration but keep their contents in
the RAMs, outside the configuration memory, so SEDGA would not watch them
either. The square table, the only one of them that holds a constant, has its
own row in the table above.

The payload computer therefore configures the device again on a period of the
operator's choice. We take 100 ms for the configuration itself, an assumed
figure. The board-reset sequence then runs, and the ADC links are trained and
join as after any board reset. Both links are ready to join about 308 us after
``reset_n`` rises (Lost ADC clock). A packet free of zero flags needs the first
block that no zeroed sample taints, at most two blocks later, and leaves the
pins 173.88 us after that block starts (Latency). So we expect the first good
packet at most about 0.81 ms after ``reset_n`` at ``SAMPLES = 64`` (308 us and
two blocks of 163.84 us, then 173.88 us). The board-reset cases of the
top-level testbench measure that time at the pins, and the run record of the
soft-error detector probe gives their figures (From configuration to the
first good packet).

Afterwards the payload computer reloads every table and register, because a
configuration leaves them at their reset values:

* ``GAIN``, ``DELAY[e]``, ``RX_READ_POINT[l]``, ``COUNT_BLOCKS``,
  ``PPS_PERIOD``, ``PPS_WINDOW``, ``PPS_RELOCK`` and ``IRQ_ENABLE``,
* the trained offsets, either by a pattern training with the ADCs in their
  deskew mode or by ``DESKEW_TAP`` writes of its own copy with override set,
  and then the hold bits of ``DESKEW_CONTROL``,
* every weight and schedule entry, with a commit and an arm,
* ``SECONDS``, with the value of the next second, once ``STATUS`` bit 3 shows
  the PPS locked.

The tables can be written while the links train. With 0.2 ms of registers,
2.1 ms of tables, the switch at the next block boundary and 173.88 us to the
pins, data packets with the payload computer's tables leave about 2.6 ms after
``reset_n`` rises. A configuration therefore costs about 103 ms of data, some
630 blocks at ``SAMPLES = 64``, nearly all of it the assumed configuration
time. The counters start again from period 0 with the record cleared.

The timestamps take longer. The timebase locks to the PPS on the second of two
edges a second apart, 1 to 2 s after the grid starts, and until then its tick
count runs free. A ``SECONDS`` write is taken at the next second, which before
the lock can be a free-running wrap or the lock itself, so a value written
then can end up one second off. Written once ``STATUS`` bit 3 shows the lock,
it is taken at the next PPS edge. With a PPS present the timestamps are
therefore right from 2 to 3 s after ``reset_n``, and a configuration costs up
to about 3.1 s of timestamps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``ref_clk``
     - 25 MHz
     - board reference, PLL input
   * - ``dp_clk``
     - 100 MHz
     - PLL CLKOP
   * - ``link_eclk``
     - 200 MHz
     - PLL CLKOS through ECLKBRIDGECS to one ECLKSYNCB, ECLK1 of banks 7 and 2
   * - ``link_clk``
     - 100 MHz
     - one CLKDIVF of the bridged edge clock, shared by both output links
   * - ``ctl_clk``
     - 50 MHz
     - PLL CLKOS2
   * - phase reference
     - 25 MHz
     - PLL CLKOS3, the feedback path
   * - ``adc0_eclk``, ``adc1_eclk``
     - 200 MHz
     - forwarded ADC clock, ECLKSYNCB
   * - ``adc0_clk``, ``adc1_clk``
     - 100 MHz
     - CLKDIVF of the ADC edge clock
   * - ``spi_sclk``
     - up to 20 MHz
     - SPI master

Each domain has its own reset, asserted asynchronously and released in step
with its clock. The SPI shift register and bit counter are held in reset while
``spi_cs_n`` is high, so a write cut short by ``spi_cs_n`` rising leaves no
trace and the next transaction works 200 ns later. The board reset and a loss
of PLL lock reset every domain. The PLL's LOCK output enters the control
domain's reset synchronizer beside ``reset_n``, so a loss of lock acts as a
board reset that ends when LOCK rises again. The tap counters and offsets, the
registers and every other domain start again from their reset values, and the
grid restarts as many reference edges after LOCK rises as after ``reset_n``
rises, so the latency is the same.

Soft resets are timed from the write's arrival. The write's toggle is taken by
the first ``ctl_clk`` edge after its last rising ``spi_sclk`` edge, and the
register file acts on it two ``ctl_clk`` cycles later, the arrival. Because
``ctl_clk`` rises on every reference edge and half-way between them, the
arrival of a write is known to the cycle from the time of its last bit. A last
rising edge within 2 ns of a ``ctl_clk`` edge may be taken by either edge.

``SOFT_RESET`` resets one domain alone, and no port accepts a transfer while
the logic behind it is in reset:

* Control (bit 5). The register file's transfer and interrupt state is
  cleared: the bridge to the datapath, ``IRQ_STATUS`` and ``IRQ_ENABLE``. An
  access in flight on the bridge is either made or dropped, never half made.
  The configuration registers (``GAIN``, ``DELAY``, ``RX_READ_POINT``,
  ``PPS_*``), the clock monitors, the edge-clock sequencers and the reset
  controller with its soft-reset stretchers are kept, so the other domains
  and the packets carry on untouched, and a datapath reset in progress keeps
  its full hold (0x21, or bit 0 and then bit 5, holds the datapath for 4 us
  from the datapath write). An SPI write, or a read of a control-domain
  register, that crosses while the reset is held waits and is taken in the
  first ``ctl_clk`` cycle after it. A datapath read that crosses then is
  refused in that cycle with ``0xFFFF_FFFF`` and ``BRIDGE_STATUS`` bit 1,
  because its answer could not be in place when the SPI slave loads its first
  data bit. The bridge keeps the held write flag, address and data through the
  reset, so an access that the datapath end has begun to take is made whole.
* Datapath (bit 0). ``dp_rst`` is asserted 40 ns after the arrival and
  released 4.06 us after it, at the end of a 200-cycle ``ctl_clk`` hold. The
  delay lines, filter history and tables are then cleared, and the grid
  restarts as after a board reset, on the first phase-reference edge at least
  2,048 cycles after the release, with blocks counting from 0. The timebase
  loses its PPS lock and both counts (Timebase and PPS), so timestamps are
  right again only after the PPS has locked and ``SECONDS`` has been written.
  A change that is committed, armed or switching is dropped, and
  ``CHANGE_STATUS`` reads state 0 and identifier 0. Register and
  table accesses that reach the bridge meanwhile wait in the control domain,
  and the bridge takes them in order once the router has cleared its tables,
  5.14 us after the release. So a shadow write made during the reset lands in
  the cleared shadow. A read of a datapath register gets no answer before
  then, so the bridge refuses it after its 320 ns time-out with the value
  ``0xFFFF_FFFF`` and a flag in ``BRIDGE_STATUS`` (the interface document,
  Where requests meet, gives the limits). ``dp_rst`` resets the read side of
  both transmit FIFOs at once, which cuts the packet on the pins of each link.
  Every bit that leaves the pins 47.5 ns or more after the arrival is zero
  (steps below), and the link stays quiet until the first packet of the new
  grid. The link clock keeps running,
  so both clock pairs toggle and both ``tx_up`` bits stay set throughout, and
  no edge-clock sequence runs. The reset also restarts the link start of both ADC
  links, frame-pair training included, while their hold bits and trained
  offsets are kept. They are ready again about 72.4 us after the release and
  join at the first block boundary after that (block 2 at ``SAMPLES = 16``).
  An ADC link, output link or both-links request written while the datapath
  is held takes effect at block 0 of the new grid (the ADC link is zeroed
  from block 0, the output link is silent for block 0).

  The cut is counted from the arrival as for an output-link reset:

  .. list-table::
     :header-rows: 1

     * - Step
       - ``dp_clk`` cycles after arrival
     * - ``dp_rst`` asserted, read side of both transmit FIFOs and its word
         register into the output gearboxes cleared
       - 4
     * - first zero word taken by the gearboxes, at a ``link_clk`` edge
       - 4.5
     * - first zero bit on the pins
       - 4.75 (47.5 ns)

  The last word sent whole leaves the pins from 37.5 to 47.5 ns after the
  arrival.

  The origin depends on the arrival's ``ctl_clk`` phase. For example, a
  write whose last rising edge comes 25 ns after a reference edge arrives
  55 ns after that rising edge, on a reference edge, and the grid restarts
  24,560 ns after the arrival. Started 20 ns later, the write arrives
  half-way between reference edges, and the grid restarts 24,540 ns after it,
  on the same edge as before. Started 38 ns later, its last rising edge comes
  3 ns after that half-way ``ctl_clk`` edge, so it arrives one ``ctl_clk``
  cycle later still and the grid restarts one reference edge later.
* ADC link ``l`` (bit 1 + ``l``). The request is taken into ``dp_clk``, and
  the link leaves at the next block boundary at its read point, zeroed and
  flagged from the first sample of that block as for a lost clock. The
  link's edge-clock sequence, word alignment, frame-pair training and FIFO
  then restart, which takes about 72.8 us from the first zeroed sample, and
  it rejoins at the first block boundary after it is aligned, with its read
  point, so the receive lag is unchanged. The trained offsets are kept. The
  other link is untouched. The request takes the same path and time as an
  output-link request (the table under Output-link resets). The first zeroed
  block is the first one whose first sample is read at the read point in a
  cycle starting 7 or more cycles after the arrival. A block whose first
  sample is read 5 or fewer cycles after the arrival is kept whole and the
  next one is zeroed, and at exactly 6 cycles the outcome is not defined.

After each transmit edge-clock sequence the CLKDIVF
output phase is checked against ``dp_clk``, and a wrong phase is corrected by
slipping the divider one edge-clock cycle and checking again, so the link hands
over at a fixed offset from either start phase.

Both output links share one edge clock and one divider. On each side the ADC
link and the output link must use different edge-clock indices, because each
of the side's two CLKDIVF takes one index, and a link clock taken from the PLL
without the bridge lands on ECLK0 beside the ADC link. Through the bridge the
output links take ECLK1 on both sides from one ECLKSYNCB, and the ADC links keep
ECLK0 (the clock and reset plan gives the runs). The shared edge-clock sequence
runs after a control-domain reset (board reset or loss of PLL lock), after a
loss of the divider phase, and when both output links are reset in one write.
Nothing else stops the link clock. A datapath reset leaves it running.

Output-link resets
~~~~~~~~~~~~~~~~~~

A reset of an output link (``SOFT_RESET`` bit 3 for link 0, bit 4 for link 1)
silences exactly one block of that link and leaves everything else alone. We
count from the write's arrival, the ``ctl_clk`` edge at which the register
file raises its one-cycle ``SOFT_RESET`` pulse. Every figure below is in
``dp_clk`` cycles after that edge (``ctl_clk`` edges are also ``dp_clk``
edges):

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles after arrival
   * - request level raised in the control domain
     - 4
   * - request out of the two-flop synchronizer in ``dp_clk``
     - 6
   * - link acting on a block start
     - 7

The first silent block is the first block whose slot 0 word 0 is on the
framer output in a cycle starting 7 or more cycles after the arrival. A block
whose word 0 is there 5 or fewer cycles after the arrival is sent whole, and
the next one is silent. At exactly 6 cycles the outcome is not defined, because
the request crosses from ``ctl_clk`` into ``dp_clk`` at an edge that both
clocks share, so a case must not place a write there. Word 0 leaves the pins
77.5 ns after the ``dp_clk`` edge that puts it on the framer output, so in pin
terms block ``n`` is the first silent one when the first bit of its slot 0
leaves the pins at least 147.5 ns after the arrival, and block ``n + 1`` is
when that bit leaves 127.5 ns or less after it.

For a reset of one link, in order:

* The packet on the pins when the request arrives, and every later packet of
  block ``n - 1``, is sent whole.
* Every word of block ``n`` (``256 * SAMPLES`` cycles from slot 0 word 0) is
  zero on the link's four data pairs, at the pin times the words would have
  had. The clock pair keeps running.
* During block ``n`` the link's transmit FIFO (both sides) and its link-clock
  registers are reset, and the FIFO accepts no word while either side is in
  reset.
* The link sends again from slot 0 word 0 of block ``n + 1``, at the same pin
  time as before the reset.
* The other link's words and pin times are not touched, and the link clock
  does not stop, so the divider phase plays no part.
* ``STATUS`` shows the link down (``tx_up`` bit clear) from the start of block
  ``n`` to the start of block ``n + 1``.

When both bits are set in one write, both links go silent from slot 0 of the
same block ``n`` by the rule above. When both have drained together (17
cycles after that block start) the shared edge-clock sequence reruns: edge
clock stopped, divider reset and released, phase check and slips. Both clock pairs stop and
every data pair is zero meanwhile. Both links send again from slot 0 of the
first block whose slot 0 word 0 reaches the FIFOs after the clock is up again,
at the same pin times as before, from either divider start phase. The
sequence takes 1.92 us without a slip and 1.44 us more for each slip (three
at most), so the clock is always up well inside block ``n`` and both links
resume with block ``n + 1``.

The transmit fill check restarts a link through the same logic, entering
where a request leaves its synchronizer (Transmit fill check), so from there
on a fill restart is timed exactly as a soft reset.

A few less common cases follow the same rules. A request that arrives while
its link is silent (from the start of block ``n`` to the start of block
``n + 1``) also silences the first block after its own arrival, so the link
stays silent until a block starts with no request pending. This holds for a
both-links write as well. When both links are already silent, the sequence
does not start on the write's arrival but 17 cycles after the next block
start, so both links are silent for exactly that one block more. For example,
a second both-links write that arrives 960 ns before block ``n + 1`` starts
silences blocks ``n`` and ``n + 1``, and both links send again from block
``n + 2``. A request waits for the next block start for as long as none
comes, for example while the grid is stopped. A datapath reset clears an
output-link reset that was pending or running when the datapath write
arrived, and the link then behaves as for the datapath reset alone. A request
written while the datapath is held is kept until the datapath is released and
silences block 0 of the new grid.

Latency
-------

The sample-to-packet latency of every slot is a constant of the design after
every reset and every clock recovery, and it is below 500 us. We measure it from
the ADC sampling instant of a block's first sample to the first bit of the
packet at the pins. With ``Lrx`` samples of receive lag and a coarse delay of
``d`` samples, slot ``j`` leaves after::

    latency(j) = Lrx * 40 ns + d * 40 ns + P + j * 1.28 us

``P`` is the time from the grid cycle of the block's first sample to the first
bit of slot 0 of that block, which the top-level testbench measures on every
packet and requires to be the same for all of them:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
     - Product (``SAMPLES = 64``)
   * - block fill
     - ``256 * SAMPLES``
     - 163.84 us
   * - receive gearing, filter bank, subband FFT, corner turn, weights,
       spatial FFT, requantizer, buffer write, fetch offset, framer and
       transmit hand-over
     - 1,003.75
     - 10.04 us
   * - ``P``
     -
     - 173.88 us

With ``Lrx = 3`` at the default read point, the worst slot (``j = 127``) at the
largest coarse delay (``d = 255``) leaves after 0.12 + 10.20 + 173.88 +
162.56 = 346.76 us, so the margin to the 500 us limit is 153 us. Slot 0 at
zero delay leaves after 174.00 us. The figure of 1,003.75 cycles was measured
at ``SAMPLES = 16`` (``P`` = 51.00 us there) and at 64, and does not depend on
``SAMPLES``.
