"""Design constants shared by the model and the top-level testbench."""

# Clock ratios
REF_PERIOD_NS = 40
DP_PERIOD_NS = 10
DP_PER_EDGE = 4

# Board reset
RESET_PULSE_EDGES = 25  # reset_n is held low 1 us from the edge of its event
RESET_OFFSET_PS = 5000  # reset_n falls this long after the edge of its event
RESET_MARGIN_PS = 20000  # reset_n keeps this far from the last CRC bit and the next packet
GRID_ORIGIN_AFTER_RESET = 514  # edges from reset_n release to grid cycle 0, measured on the RTL

# Loss of PLL lock
# The testbench pulls LOCK low and back up this long after the edges of its event,
# as it does reset_n. Both reach the control domain through the same reset
# synchronizer, so the grid starts GRID_ORIGIN_AFTER_RESET edges after LOCK rises.
LOCK_OFFSET_PS = RESET_OFFSET_PS

# ADC clock stop and restart
# A stop must last two monitor windows, so that one whole window counts no steps.
ADC_STOP_MIN_EDGES = 64
ADC_STOP_FIRST_ZERO = -2  # first zeroed grid sample less the one that would carry the stop edge's sample, design constant measured on the RTL
# The link start of a restart includes the frame pair's training of 72.9 us.
ADC_REJOIN_AFTER_START_NS = (154900, 157500)  # restart edge to the link being ready to join, design constant measured on the RTL at 82.70 to 83.94 us before deskew, 155.76 us with it and 155.77 us with deskew and the soft resets

# Dropout of one or two edge-clock cycles, made by a 5 or 10 ns step back in the
# board delay, which cuts the first two or four bits of the sample at the step.
# Either slip is taken as a lost clock, inside a tracking probe as outside, so
# the zeros start at the first sample not delivered whole and the link reruns
# its link start, ready to join about 72.9 us after the dropout (specification,
# Lost ADC clock). The 10 ns figures were measured on the RTL at 72.91 us with
# deskew and 72.92 us with deskew and the soft resets (980 ns before deskew).
ADC_GLITCH_PS = 10000
ADC_GLITCH_FIRST_ZERO = {5000: 0, 10000: 0}  # first zeroed grid sample less the one that carries the first cut sample
ADC_GLITCH_REJOIN_NS = {5000: (72000, 74000), 10000: (72000, 74000)}  # dropout edge to the link being ready to join
LOST_FRAME_OFFSET = 0  # LOST_FRAMES less the grid frame of the zeroed sample, design constant measured on the RTL

# Soft resets
# A SOFT_RESET write reaches the receive read point at most this many grid
# cycles after the end of its arrival window, so a block marker within it
# leaves the block of an ADC link soft reset undecided.
SOFT_LEAVE_LATENCY = (0, 16)
# First zeroed grid sample of an ADC link soft reset to the link being ready
# to join, design constant measured on the deskew RTL merged with the soft
# resets, with the top-level testbench (reset_adc0 and reset_adc1) at 72.84
# and 72.85 us, 0.91 to 0.93 us before deskew. It covers the edge-clock
# sequence, the frame pair's training, the aligner's confirm and the FIFO
# restart, so it must be measured again whenever one of them changes.
ADC_SOFT_REJOIN_NS = (72300, 73400)

# Datapath soft reset
# Times count from the write's arrival (spi_write_arrival_ns). The pins fall
# quiet 37.5 to 77.5 ns after it, measured on the RTL at three write times
# against the packet words that were still sent.
DP_RESET_PIN_STOP_NS = (35, 80)
# The counters take dp_rst through a register of their own, so their copy is high
# by this long after the arrival at the latest.
DP_RESET_COUNTERS_NS = 100
# The datapath is held for 200 ctl_clk cycles, and dp_rst falls one request
# register and two release flops later.
DP_RESET_RELEASE_NS = 4060
# The grid origin is the first reference edge at least 2,048 dp_clk cycles
# after the release, so the arrival's ctl_clk phase decides whether it lands
# one edge later.
DP_RESET_SETTLE_NS = 20480
# The release to the register bridge taking requests again, once the router
# has cleared its tables (512 cycles and its own pipeline), measured on the RTL.
# A write that waits meanwhile lands then, and a read of a datapath register
# is answered only then.
DP_RESET_OPEN_NS = 5140
# Writes that can wait in the control domain, one in the bridge and four in the queue
DP_RESET_WAITING_WRITES = 5
# A packet cut within its first words may not be seen at all, so the pins must
# fall quiet at least this many words into a packet.
DP_RESET_CUT_MIN_WORDS = 8
# A datapath soft reset arriving this long before the grid origin of the one before
# it keeps that grid from starting.
DP_RESET_EARLY_MARGIN_NS = 1000
# The arrival to both ADC links being ready to join again, design constant
# measured on the deskew RTL merged with the soft resets, with the top-level
# testbench (reset_datapath) at 76.46 and 76.49 us. The reset restarts the link
# start of both links, so the frame pair's training is included and the links
# join a few blocks into the new grid.
DP_RESET_ADC_READY_NS = (75950, 77050)


def dp_reset_origin(arrival_ns):
    """Reference edge of grid cycle 0 after a datapath soft reset that arrived at arrival_ns."""
    earliest = arrival_ns + DP_RESET_RELEASE_NS + DP_RESET_SETTLE_NS
    return -(-earliest // REF_PERIOD_NS)


# Output-link soft reset
# Slot 0 word 0 of block b is on the framer output in grid cycle
# 256 * SAMPLES * (b + 1) + TX_FRAMER_CYCLES and leaves the pins TX_PIN_PS later.
# A SOFT_RESET write that arrives TX_RESET_SILENT or more cycles before that cycle
# silences block b, one that arrives TX_RESET_WHOLE or fewer before it does not,
# and the cycle in between is not defined. TX_STATUS_MARGIN covers the tx_up
# bit's way into STATUS around each block start.
TX_PIN_PS = 77500
TX_RESET_SILENT = 7
TX_RESET_WHOLE = 5
TX_STATUS_MARGIN = 16

# PPS pin
PPS_OFFSET_NS = 5
PPS_SEEN_CYCLES = 4  # grid cycles from the reference edge to the cycle whose tick reads 0

# SPI as the testbench drives it
SPI_BIT_NS = 50
SPI_START_NS = 10  # spi_cs_n falls this long after the event's reference edge
SPI_LEAD_NS = 25  # spi_cs_n falling to the first rising spi_sclk edge
SPI_TRAIL_NS = 25  # last falling spi_sclk edge to spi_cs_n rising
SPI_GAP_NS = 200
SPI_READ_SAMPLE_BITS = (8 + 16, 8 + 16 + 8)  # read data is taken between these bit counts
SPI_PHASE_LIMIT_NS = 40  # a write may start up to this much later than its edge's usual time

# SPI write arrival
# The control clock takes a write's toggle at the first ctl_clk edge after the
# last rising spi_sclk edge, and the register file acts on it two cycles later,
# which we call the write's arrival. ctl_clk rises on every reference edge and
# half-way between them. A last rising edge within SPI_CAPTURE_MARGIN_NS of a
# ctl_clk edge may be taken by either, so the model refuses it where it matters.
CTL_PERIOD_NS = 20
SPI_ARRIVAL_CYCLES = 2
SPI_CAPTURE_MARGIN_NS = 2

# Register and table paths
REG_LATENCY_MAX = 2000  # ns from spi_cs_n rising until a write has reached its datapath register
COMMIT_LATENCY_MAX = 2000  # dp cycles from the commit request to the allocator's answer
MARKER_LATENCY_MAX = 1024  # dp cycles from a block's first grid cycle to its marker at the buffer writer
SHADOW_COPY_MAX = 1024  # dp cycles to copy the active tables into the shadow
END_MARGIN = 1024  # dp cycles after the last expected packet before the case ends

# Receive lag
# At read point r a link carries lag 3 for board delays in [B - 40, B) ns with
# B = 39.25 + 10 (r - 2). The step falls where the arrival passes the read
# point, and the divider's start moves it by 5 ns, so at read point 2 it is at
# 36.75 or 41.75 ns on the RTL. B is their middle, and within 3 ns of it the
# lag is not defined. The alarm is raised there on every divider start.
RX_WINDOW_EDGE_PS = 39250
RX_EDGE_MARGIN_PS = 3000


def rx_lag(adc_delay_ps, read_point=2):
    """Samples between the ADC sampling edge and the grid sample that carries it."""
    if read_point not in (0, 1, 2, 3):
        raise ValueError(f"read point {read_point} is not 0 to 3")
    low = RX_WINDOW_EDGE_PS + 10000 * (read_point - 2) - 40000
    offset = adc_delay_ps - low
    inside = offset % 40000
    if min(inside, 40000 - inside) < RX_EDGE_MARGIN_PS:
        raise NotImplementedError(
            f"board delay {adc_delay_ps} ps is within {RX_EDGE_MARGIN_PS} ps of the read point "
            f"{read_point} window edge, where the receive lag is not defined")
    return 3 + offset // 40000


def grid_origin(reset_edge):
    return reset_edge + RESET_PULSE_EDGES + GRID_ORIGIN_AFTER_RESET


def grid_origin_after_relock(relock_edge):
    """Reference edge of grid cycle 0 after the PLL LOCK output rises at relock_edge."""
    return relock_edge + GRID_ORIGIN_AFTER_RESET


def edge_ns(edge):
    return REF_PERIOD_NS * edge


def edge_ps(edge):
    return 1000 * REF_PERIOD_NS * edge


def grid_cycle(time_ns, origin):
    """Grid cycle whose dp_clk rising edge is the last one at or before time_ns."""
    return (time_ns - edge_ns(origin)) // DP_PERIOD_NS


def grid_edge(cycle, origin):
    """Reference edge at or after grid cycle `cycle`."""
    return origin + -(-cycle // DP_PER_EDGE)


def pps_seen_cycle(edge, origin):
    return DP_PER_EDGE * (edge - origin) + PPS_SEEN_CYCLES


def spi_bits(read=False, words=1):
    return 8 + 16 + (8 if read else 0) + 32 * words


def spi_duration_ns(read=False, words=1):
    """spi_cs_n low time of one transaction."""
    return SPI_LEAD_NS + SPI_BIT_NS * (spi_bits(read, words) - 1) + SPI_BIT_NS // 2 + SPI_TRAIL_NS


def spi_next_edge(end_ns):
    """First reference edge at which a transaction may start after one that ended at end_ns."""
    return -(-(end_ns + SPI_GAP_NS - SPI_START_NS) // REF_PERIOD_NS)


def spi_last_rise(start_ns, word=0):
    """Last rising spi_sclk edge of word `word` of a write, a one-word write by default."""
    return start_ns + SPI_LEAD_NS + SPI_BIT_NS * (spi_bits() - 1 + 32 * word)


def spi_write_arrival_ns(start_ns, word=0):
    """ctl_clk edge at which the register file acts on word `word` of a write."""
    last_rise = spi_last_rise(start_ns, word)
    capture = (last_rise // CTL_PERIOD_NS + 1) * CTL_PERIOD_NS
    if min(capture - last_rise, last_rise + CTL_PERIOD_NS - capture) < SPI_CAPTURE_MARGIN_NS:
        raise NotImplementedError(f"the write's last rising spi_sclk edge at {last_rise} ns is "
                                  f"within {SPI_CAPTURE_MARGIN_NS} ns of a ctl_clk edge")
    return capture + SPI_ARRIVAL_CYCLES * CTL_PERIOD_NS


def spi_start_for_arrival(arrival_ns):
    """Start of a one-word write that arrives at arrival_ns, its last rising edge mid-cycle."""
    if arrival_ns % CTL_PERIOD_NS:
        raise ValueError(f"an arrival at {arrival_ns} ns is not on a ctl_clk edge")
    last_rise = arrival_ns - SPI_ARRIVAL_CYCLES * CTL_PERIOD_NS - CTL_PERIOD_NS // 2
    return last_rise - SPI_LEAD_NS - SPI_BIT_NS * (spi_bits() - 1)


def spi_write_window(start_ns, word=0):
    """Earliest and latest time at which word `word` of a write reaches its datapath register."""
    last_rise = spi_last_rise(start_ns, word)
    return last_rise, last_rise + SPI_BIT_NS // 2 + SPI_TRAIL_NS + REG_LATENCY_MAX


# SPI read fetches
# The slave toggles the fetch of word 0 on the last address bit and that of
# word k on the first bit of word k - 1, and loads each word on the falling
# edge before its first bit. A read of n words therefore also fetches word n.
def spi_read_toggle_ns(start_ns, word=0):
    """Rising spi_sclk edge that toggles the fetch of word `word` of a read."""
    bit = SPI_READ_SAMPLE_BITS[0] - 1 if word == 0 else 32 * word
    return start_ns + SPI_LEAD_NS + SPI_BIT_NS * bit


def spi_read_take_ns(start_ns, word=0):
    """ctl_clk edge that ends the cycle in which the control domain takes a fetch (spi_read)."""
    toggle = spi_read_toggle_ns(start_ns, word)
    return (toggle // CTL_PERIOD_NS + 1 + SPI_ARRIVAL_CYCLES) * CTL_PERIOD_NS


def spi_start_for_take(take_ns):
    """Start of a read whose word 0 is taken at take_ns, its toggle mid-cycle."""
    if take_ns % CTL_PERIOD_NS:
        raise ValueError(f"a take at {take_ns} ns is not on a ctl_clk edge")
    toggle = take_ns - SPI_ARRIVAL_CYCLES * CTL_PERIOD_NS - CTL_PERIOD_NS // 2
    return toggle - SPI_LEAD_NS - SPI_BIT_NS * (SPI_READ_SAMPLE_BITS[0] - 1)


def spi_read_window(start_ns, word=0):
    """Interval in which the register value of word `word` of a read is taken."""
    if word == 0:
        first, last = SPI_READ_SAMPLE_BITS
        return start_ns + SPI_LEAD_NS + SPI_BIT_NS * (first - 1), start_ns + SPI_LEAD_NS + SPI_BIT_NS * last
    return spi_read_toggle_ns(start_ns, word), start_ns + SPI_LEAD_NS + SPI_BIT_NS * (32 * word + 32)


# Register bridge refusals
# A datapath read that is not answered this long after its take is refused
# with the refusal value, and a datapath write that finds DP_RESET_WAITING_WRITES
# waiting is refused. Once the bridge opens it makes one waiting write at most
# every BRIDGE_WRITE_NS (220 ns measured in the dbfn_regs unit testbench, with
# room for a refused read that holds the bridge). A read or write within
# BRIDGE_MARGIN_NS of an edge that decides its outcome is refused by the model.
BRIDGE_READ_TIMEOUT_NS = 16 * CTL_PERIOD_NS
BRIDGE_REFUSAL_VALUE = 0xFFFF_FFFF
BRIDGE_WRITE_NS = 320
BRIDGE_MARGIN_NS = 60
# A control soft reset holds the transfer state, BRIDGE_STATUS included, for the
# reset controller's 80 ctl_clk cycles after its arrival, with a cycle in hand.
# A read taken meanwhile waits at the toggle synchronizer until it ends.
CONTROL_RESET_NS = 81 * CTL_PERIOD_NS
# The hold covers the ctl_clk cycles that begin from one cycle after the arrival
# to CONTROL_RESET_NS after it, measured on the RTL (reset_control). A read
# whose fetch crosses, in the cycle before its take, inside the hold is taken in
# the first cycle after it, and a datapath read is then refused there. One that
# crosses in that first cycle is answered as usual. A fetch that crosses in the
# cycle of the arrival itself is not modelled.
CONTROL_HOLD_NS = (CTL_PERIOD_NS, CONTROL_RESET_NS)


# Error injection and scrubbing
# Every scrubber starts with the first frame or block marker that reaches it
# after the datapath reset, so its visits sit on a fixed grid from the origin.
# Lane L visits its entry i at WEIGHT_SCRUB_FIRST + 4*L + 16*i + 4096*m, the
# write map visits write group 65*n mod 256 at MAP_SCRUB_FIRST + 65*n and the
# read schedule visits entry n mod 256 at TABLE_SCRUB_FIRST + 64*n. The weight
# multiplier reads weight (e, k) of grid frame f in cycle
# WEIGHT_SCRUB_FIRST + 256*f + 4*k + e mod 4.
ECC_APPLY_CYCLES = 512  # an injected write-map word changes at its group's next read, at most two frames after the write
# A weight or read-schedule injection is one read-modify-write, which may wait
# for a scrub visit first. It ends this many cycles after the ECC_INJECT write
# reaches the datapath at most (8 and 5 measured on the RTL).
ECC_RMW_CYCLES = 16
WEIGHT_SCRUB_STEP = 16
WEIGHT_SCRUB_LANE = 4
WEIGHT_SCRUB_CYCLES = 256 * WEIGHT_SCRUB_STEP
WEIGHT_SCRUB_FIRST = 811  # grid cycle of the first weight visit, design constant measured on the RTL
MAP_SCRUB_STEP = 65
MAP_SCRUB_CYCLES = 256 * MAP_SCRUB_STEP
MAP_SCRUB_FIRST = 842  # grid cycle of the first write-map visit, design constant measured on the RTL
TABLE_SCRUB_STEP = 64
TABLE_SCRUB_CYCLES = 256 * TABLE_SCRUB_STEP
TABLE_SCRUB_FIRST = 844  # grid cycle of the first read-schedule visit, entry 0, design constant measured on the RTL
SCRUB_COUNT_SPAN = 32  # visit to ECC_COUNTS, with room for a visit held back by an injection
LOST_COUNT_LEAD = 512  # LOST_SLOTS counts a lost packet at its fetch, at most this long before it leaves the pins

# Slot latency
# From the grid cycle of a block's first sample to the first bit of its slot 0 at
# the pins: the block itself plus 1,003.75 dp_clk cycles of pipeline, measured by
# the top-level testbench on every packet at SAMPLES 16 and 64.
PIPELINE_PS = 10037500
# Some runs hand over one dp_clk cycle later, so pin times are known to within this.
PIPELINE_SPREAD_PS = 10000
# Fetch of slot 0 of block b in grid cycle FETCH_FIRST + 256 * SAMPLES * (b + 1), and the
# schedule lookup of slot j LOOKUP_LEAD cycles before its fetch, 4 cycles later on link 1.
FETCH_FIRST = 860
LOOKUP_LEAD = 32
# A change at block b switches the weight lanes in grid cycle WEIGHT_SCRUB_FIRST + 256 * SAMPLES * b,
# the write map with the block marker at the router, MAP_SWITCH_FIRST cycles into block b, and the
# read schedule at the lookup of block b's slot 0, FETCH_FIRST - LOOKUP_LEAD cycles into block b + 1.
# The copy into the shadow starts LOOKUP_LEAD cycles after that. An injection or a scrub visit
# this close to a switch may act on either copy.
MAP_SWITCH_FIRST = 838
SWITCH_MARGIN = 16


def slot_latency_ns(slot, samples, delay, adc_delay_ps=20000, read_point=2):
    """ADC sampling instant of a block's first sample to the first bit of slot `slot` at the pins."""
    lag = rx_lag(adc_delay_ps, read_point)
    picoseconds = (lag + delay) * REF_PERIOD_NS * 1000 + 256 * samples * DP_PERIOD_NS * 1000 \
        + PIPELINE_PS + 128 * slot * DP_PERIOD_NS * 1000
    return picoseconds / 1000


def tx_framer_cycle(block, samples):
    """Grid cycle in which slot 0 word 0 of `block` is on the framer output."""
    return 256 * samples * (block + 1) + (PIPELINE_PS - TX_PIN_PS) // (1000 * DP_PERIOD_NS)


def tx_silent_block(arrival, samples):
    """Block that an output-link reset arriving in grid cycle `arrival` silences, None if not defined."""
    block = 0
    while tx_framer_cycle(block, samples) - arrival <= TX_RESET_WHOLE:
        block += 1
    if tx_framer_cycle(block, samples) - arrival < TX_RESET_SILENT:
        return None
    return block


# Input delay training
# A pair's lead is how much earlier than the clock-centred position its data
# reaches the pins. Tap t of the input delay cancels a lead of t * DESKEW_TAP_PS.
DESKEW_TAP_PS = 25
DESKEW_NOMINAL_LEAD_PS = 1600
DESKEW_PAIRS = 9  # eight data pairs and the frame pair, pair 8
DESKEW_RANGE_TAPS = (16, 111)
# The measured centre may be one tap off, so a lead within a tap of a range end
# is sure to pass, one two taps outside is sure to fail, and the model refuses
# a lead in between.
DESKEW_PASS_PS = (425, 2750)
DESKEW_FAIL_PS = (350, 2825)
# A pair further than this from the position its tap cancels may sample the
# neighbouring bit, so the model does not predict its samples.
DESKEW_EYE_LIMIT_PS = 1000
DESKEW_TAP_TOLERANCE = 2  # taps between a tap read back and the one its lead asks for, at rest
DESKEW_TRACKING_LAG_TAPS = 11  # tracking keeps a joined link's taps this close behind the frame pair's lead
DESKEW_MODE_MARGIN_EDGES = 2  # deskew mode starts this long after the last sample of a joined link

# Training times, design constants measured on the deskew RTL at SAMPLES 16 with the
# top-level testbench: 156.38 to 156.40 us from reset_n rising to the start, 72.84 to
# 72.88 us from the block boundary at which a joined link leaves to the start (its link
# restarts and trains its frame pair first), and 136.06 to 137.18 us from the start to
# the result, on both links, passed and failed. The last one grows with the distance
# that the taps travel back to their centres at the end, up to 2.5 us. Measured again
# on the deskew RTL merged with the soft resets: 156.40 and 156.42 us, 72.90 us
# (deskew_retrain) and 136.06 to 136.28 us (tone_noise, deskew_retrain, deskew_out_of_range).
DESKEW_READY_AFTER_RESET_NS = (154000, 159000)  # reset_n rising to the start of a training requested since the board reset
DESKEW_READY_AFTER_LEAVE_NS = (72000, 74000)  # leave boundary of a joined link to the start of its training
DESKEW_TRAIN_NS = (135500, 139500)  # training start to DESKEW_STATUS showing its result
DESKEW_HOLD_CYCLES = 64  # a hold or release write reaching the datapath this close to a block start may meet it
DESKEW_REQUEST_NS = 100  # last rising spi_sclk edge of a train request to DESKEW_STATUS reading state 1

# Trainings cut short and taps written over SPI, design constants measured on the RTL
# with the top-level testbench. The data sweep of a pattern training runs from 72.01 to
# 134.83 us after its start, and a clock stop in it shows as failed 1.28 us after the
# first missing sample. After a board reset the frame tap leaves 64 at 84.0 us and the
# data taps at 156.0 us.
DESKEW_DATA_SWEEP_NS = (72500, 134000)  # training start to the first and last sure moment of its data sweep
DESKEW_CUT_REPORT_NS = (0, 5000)  # first missing ADC sample to DESKEW_STATUS showing the failure
DESKEW_FRAME_TAP_STILL_NS = 82000  # reset_n rising to the first possible move of the frame tap
DESKEW_DATA_TAP_STILL_NS = 150000  # reset_n rising to the first possible move of a data tap
DESKEW_STEP_NS = 20  # one tap step: DIRECTION in one adc_clk cycle and MOVE in the next
DESKEW_TAP_SETTLE_NS = 1500  # offset write's arrival to its tap and offset in DESKEW_TAP, past the steps

# Data drift of the testbench's ADC boards against their own clock
DATA_DRIFT_SAMPLES = 131072


def data_drift_ps(link, sample, amplitude_ps):
    """Triangle of DATA_DRIFT_SAMPLES samples, rising first on link 0 and falling first on link 1."""
    quarter = DATA_DRIFT_SAMPLES // 4
    position = sample % DATA_DRIFT_SAMPLES
    if position < quarter:
        shape = position
    elif position < 3 * quarter:
        shape = 2 * quarter - position
    else:
        shape = position - 4 * quarter
    value = abs(amplitude_ps * shape) // quarter
    if amplitude_ps * shape < 0:
        value = -value
    return value if link == 0 else -value

# Upset protection
# Each watchdog counts from the cycle its state is entered and expires after
# its bound, compared a cycle ahead, so the model allows a few cycles either way.
COMMIT_WATCHDOG_CYCLES = 4096
SWITCH_WATCHDOG_BLOCKS = 4  # 1024 * SAMPLES dp_clk cycles
WATCHDOG_SPREAD_CYCLES = (-2, 8)
# A bridge end's illegal state or a failing fill read makes its repair event
# within UPSET_CAUSE_CYCLES, and the event reaches UPSET_STATUS and IRQ_STATUS
# bit 9 in the control domain through a stretcher and a synchronizer, assumed
# within UPSET_STATUS_NS.
UPSET_CAUSE_CYCLES = 16
UPSET_STATUS_NS = (0, 400)
# A planted upset is placed at least this long after the last SPI transaction
# has ended, so every write before it has reached the datapath.
PLANT_MARGIN_NS = 3000
# A receive FIFO left one word fuller fails the fill check at two read points
# running. The testbench's step also moves the arrival phase that the read
# point alarm follows, and the alarm raised at the second read clears the
# first failure, so the link drops after the fourth read. A plant one cycle
# after the read point of grid cycle 4g + r - 4 is seen first by the read
# that carries grid sample g, and FILL_FIRST_ZERO is the first zeroed grid
# sample less g, design constant measured on the RTL with the top-level
# testbench (upset_rx_fill). All four samples go out, the third from the slot
# that the write pointer skipped, which holds the word written
# FILL_STALE_SAMPLES samples before, and the fourth a sample late.
FILL_FIRST_ZERO = 3
FILL_STALE_SAMPLES = 8
# A transmit plant lands this long before the edge of its grid cycle, clear of
# the link_clk edge half-way between the dp_clk edges.
TX_PLANT_LEAD_NS = 3
# A transmit FIFO stepped a word either way before the edge of grid cycle c
# fails its second read at c + 1.5, and the failure reaches dp_clk at c + 3.
# The restart waits for the second phase_confirmed pulse after that, and the
# link acts on a block start from cycle c + TX_FILL_ACT_CYCLES[0] + j, with
# the detector window's phase j from 0 to 31 (specification, Transmit fill
# check). fill_mismatch pulses a cycle earlier.
TX_FILL_ACT_CYCLES = (38, 69)
# Cycles in which CHANGE_STATUS is not read around a change of state or refusal
CHANGE_STATUS_MARGIN = 16
