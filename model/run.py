"""Turn a case definition into the files of a testbench run.

python3 -m model.run CASE.json OUTDIR [--samples N]

A case is a JSON object. Edges are reference edges, and ``at``, ``first`` and
``extra`` count them from the grid origin. A config step or event that also
has ``block`` counts ``at`` from the start of that block, and after a board
reset config steps count from the new grid origin.

======================  ==============================================================
Key                     Meaning
======================  ==============================================================
samples                 SAMPLES of the build, replaced by ``--samples``
reset_edge              edge of the board reset pulse (default 10)
adc_delay_ps            board delay of each ADC link in ps, to the clock-centred position
                        (default [20000, 20000])
read_point              ``RX_READ_POINT`` of each link (default [2, 2])
skew_ps                 lead of every pair in ps, ``[[9 of link 0], [9 of link 1]]``, pair 8
                        the frame pair (default 1600 each)
data_drift_ps           amplitude of each link's data drift against its clock (default [0, 0])
deskew_auto             train both links after every board reset (default true)
sources                 summed and quantized once to 8 bits, each one of
                        ``{"tone": {"beam": b, "subband": k}, "amplitude_dbfs": a}``,
                        ``{"tone": {"f": cycles per sample, "psi": radians}, ...}``,
                        ``{"noise": rms in LSB, "seed": s}``
dither, seed            triangular dither of one LSB (default true) and its seed (0)
pps                     ``period`` in ticks or ``period_blocks``, ``window``, ``relock``,
                        ``first`` pulse, ``count`` (default: to the end), ``skip``
                        (pulse numbers), ``extra`` (noise pulses), ``first_second``
                        (the payload computer's second of the first pulse, which the
                        testbench checks the timestamps against). Registers that
                        differ from their reset values are written first.
config                  SPI steps, each as early as allowed or exactly at ``at``
blocks_after_change     blocks after the last change takes effect (default 8)
blocks                  total blocks, instead of ``blocks_after_change``
events                  each one of
                        ``{"type": "adc_stop", "link": l, "at": e, "edges": n}``,
                        ``{"type": "adc_glitch", "link": l, "at": e}`` (a dropout of
                        ``"ps"`` 10000 by default or 5000, with ``"in_probe": true``
                        where a tracking probe must be under way on the link),
                        ``{"type": "skew", "link": l, "pair": p, "at": e, "ps": s}``,
                        ``{"type": "reset", "at": e}``,
                        ``{"type": "lock_loss", "at": e, "edges": n}`` (PLL LOCK low
                        from edge e to edge e + n) and, inside a reset pulse,
                        ``{"type": "adc_delay", "link": l, "at": e, "ps": d}``.
                        After every reset and every relock the config steps run again.
comment                 free text
======================  ==============================================================

Config steps:

* ``{"write": register, "value": v}`` for ``GAIN``, ``DELAY[e]``, ``SECONDS``,
  ``PPS_*``, ``IRQ_ENABLE``, ``IRQ_STATUS`` and ``UPSET_STATUS``. A ``DELAY[e]``
  write of the value it holds changes no delay but reloads every datapath copy.
* ``{"read": register}`` with ``expect`` and ``mask`` where the model does not
  know the value (it knows ``STATUS``, ``LOST_FRAMES``, ``LOST_SLOTS``,
  ``ECC_COUNTS``, ``ECC_LAST``, ``IRQ_ENABLE``, ``IRQ_STATUS`` after a control
  soft reset, ``DESKEW_STATUS[l]``, with its frame tap if ``frame_tap`` is
  true, ``DESKEW_TAP[l][p]``, ``UPSET_STATUS``, ``IRQ_STATUS`` with mask 512
  (bit 9) and ``CHANGE_STATUS`` with its state, refusal and active identifier
  while none of them changes). ``STATUS`` bit 3, the PPS lock, is checked
  only where ``mask`` names it.
* ``{"write": "0x2000"..., "value": v}`` and ``{"read": "0x2000"...}`` for a
  shadow schedule entry
* ``{"soft_reset": "control" | "datapath" | "adc0" | "adc1"}``. Each datapath
  soft reset splits the case: the steps after it configure the new grid, and
  ``blocks`` or ``blocks_after_change`` count from the last origin.
* ``{"soft_reset": "out0" | "out1" | "out_both"}``, an output-link reset
  (``SOFT_RESET`` bit 3, bit 4 or both in one write). The link loses the
  packets of one block, and ``STATUS`` reads show it down meanwhile.
* ``{"soft_reset": [names]}``, several bits in one write: ``datapath`` with
  ``control``, or link and control resets written before the grid origin of
  a datapath soft reset
* ``phase_ns`` on a write or soft reset starts it up to 39 ns after its edge's
  usual time, and ``after_reset_ns`` on a write or soft reset places its
  arrival that long after the arrival of the last datapath soft reset (on a
  read, the cycle in which the control domain takes it). ``after_control_ns``
  on a read places its take that long after the arrival of the last control
  soft reset. A datapath read whose fetch crosses during a control soft
  reset's hold is refused in the first cycle after it.
* A control soft reset that meets shadow writes waiting in the bridge makes
  each one whole or drops it, so a read of such an entry accepts its written
  word or the word of the cleared shadow until the entry is written again, and
  no change may come before that.
* ``{"burst_write": "0x2005", "values": [v, ...]}``, one transaction writing
  consecutive shadow schedule or weight entries, each word with its own
  arrival
* ``{"burst_read": register, "count": n}``, one transaction reading ``n``
  consecutive words, with ``expect`` (a list) and ``mask`` (one value or a
  list) where the model does not know the words. Every word is checked with
  its mask, and the slave also fetches the word after the last one.
* ``{"write": "COUNT_BLOCKS", "value": n}``. Reads of ``COUNT_BLOCKS``, of the
  counter record and entries (single or burst) and of ``IRQ_STATUS`` with mask
  128 (bit 7), 256 (bit 8) or 384 are known from the counters, and each counter
  word is kept clear of a close.
* ``{"square_flip": {"word": w, "bits": [i, ...]}}`` flips bits 0 to 22 of a
  word of the counters' square table ``FLIP_LEAD`` cycles before the first
  round that starts after the steps so far, or before round ``"round": b`` or
  grid cycle ``"cycle": c``. Some data packet must read the word through |I|
  with a failing check, or with ``"through": "q"`` through |Q| alone.
* ``{"count_read": {}}``, one closed period read by the interface's read
  protocol, again after a refusal or a move of the period number;
  ``{"count_read": {"wait": true}}`` first waits for the next close, and
  ``{"count_read": {"before_close_ns": t}}`` starts ``t`` ns before it.
* ``{"write": "BRIDGE_STATUS", "value": v}`` clears bits, and reads of
  ``BRIDGE_STATUS`` and ``BRIDGE_LOST`` are known. Bits 2 and 3 and
  ``BRIDGE_LOST`` read zero, because no bridge watchdog expires with a
  transfer in the bridge in any case. A datapath read that the bridge refuses
  (its time-out passes while the datapath is in reset or clearing its
  tables) expects the refusal value whatever ``expect`` says, and a datapath
  write that finds five writes waiting is refused and leaves its entry alone.
* ``{"spi_cut": {"write": register, "value": v, "bits": n}}``, a write whose
  ``spi_cs_n`` rises after ``n`` clocks
* ``{"delays": [16 values]}``
* ``{"inject": {"table": "weights", "element": e, "subband": k, "bits": [i]}}``,
  ``{"inject": {"table": "write_map", "beam": b, "subband": k, "bits": [i, j]}}`` or
  ``{"inject": {"table": "read_schedule", "link": l, "slot": j, "bits": [i, j]}}``, one
  or two bits; bits 16 to 31 of a read schedule word are its bank location, and one bit
  in each half is a single error in each
* ``{"wait": edges}``, ``{"wait": "settled"}`` until the change state has settled,
  or ``{"wait": "expiry"}`` until every planted watchdog has expired and set its
  ``UPSET_STATUS`` bit
* ``{"plant": {"target": t, "copy": "a" | "b" | "c", "bit": i}}``, a single
  upset half a cycle before the edge of a grid cycle: ``"cycle": c``,
  ``"switch": k`` cycles after the last change's switch of the target's table,
  ``"wrap": b`` (with ``"offset"``) from the start of block ``b``, or by default
  after the steps so far. The targets are those of the testbench's table:
  voted registers (``cfg``, ``half[l]``, ``act_sel``, ``map_sel``, ``running``,
  ``position``, a negative bit counting from the top), which change nothing,
  and plain flops without ``copy``. ``gain`` flips the ``GAIN`` control copy,
  which a read shows at once and the next configuration write carries into
  the datapath. ``commit_busy`` (idle state) refuses a ``COMMIT`` with code 4
  until its watchdog answers with code 8, and ``change_state`` bit 1 of a
  committed state gives state 3 until its watchdog returns it to idle, each
  setting its ``UPSET_STATUS`` bit. A flip of ``bridge_state`` or ``dp_state``
  (bit 0 is the end's handshake line) while the bridge is idle returns that
  end to idle at once and sets ``UPSET_STATUS`` bit 2 or 3, with no write
  made again and no lost transfer recorded. ``rx_fill[l]`` leaves the link's FIFO one word fuller, so the
  link is zeroed from the read after its next two read points and restarts as
  after an ADC link soft reset. ``tx_fuller[l]`` and ``tx_emptier[l]`` step the
  output link's FIFO a word either way in the idle words between two packets
  (the plant moves to the next such cycle), so the packets up to the restart
  leave a word late or early, and the link is silent for one block as after
  its soft reset. ``tx_stage1[l]`` and ``tx_stage2[l]`` flip a bit of the
  write pointer's synchronizer stages in ``link_clk`` (bit 0 only), and
  ``tx_return[l]`` one of the read pointer's second stage in ``dp_clk`` (bits
  0 to 2), which spoils one fill and changes nothing at the pins.
* ``{"write": "COMMIT", "value": id}`` while a planted ``commit_busy`` or
  ``change_state`` refuses it
* ``{"deskew": {"link": l, "train": true}}``, with ``l`` one link or a list:
  hold, ADC deskew mode, train, result read, data mode, hold release. With
  ``"wait": false`` the step ends at the train request and the training runs
  on, and a later ``{"deskew": {"link": l, "release": true}}`` reads its
  result and releases the link.
* ``{"write": "DESKEW_TAP[l][p]", "value": v}``, an offset kept as trained, and
  ``{"write": "DESKEW_CONTROL", "value": v}`` with the hold bits as they are:
  override bits, or train bits of a link with hold 0, which are dropped
* ``{"change": {"id": n, "schedule": spec, "weights": spec, "arm": arm}}`` with
  schedule spec ``{"full": {"seed": s, "include": [[b, k], ...]}}``,
  ``{"slices": [[b, k], ...]}``, ``{"beam": b}`` or ``{"subband": k}`` (split
  over both links), ``{"links": [[[b, k] or null, ...], [...]]}`` or
  ``{"reshuffle": {"seed": s, "replace": n}}`` of the previous schedule, weight
  spec ``{"tau": [16], "phi": [16], "taper": [16]}``, and arm ``"next"``,
  ``{"second": s}``, ``{"seconds_ahead": n}`` or ``"none"`` (committed only).
"""

import argparse
import json
import sys
import time
from pathlib import Path

import numpy as np

from model import counters, dsp, geometry, packets, schedule, stimulus, timing
from model.timebase import Timebase

REGISTERS = {
    "ID": 0x0000, "BUILD": 0x0001, "SOFT_RESET": 0x0002, "STATUS": 0x0003,
    "IRQ_STATUS": 0x0004, "IRQ_ENABLE": 0x0005, "BRIDGE_STATUS": 0x0006, "UPSET_STATUS": 0x0007,
    "GAIN": 0x0008, "BRIDGE_LOST": 0x0009,
    "COMMIT": 0x0030, "ARM": 0x0031, "DISARM": 0x0032, "CHANGE_STATUS": 0x0033,
    "SECONDS": 0x0040, "TICKS": 0x0041, "PPS_PERIOD": 0x0042, "PPS_WINDOW": 0x0043,
    "PPS_RELOCK": 0x0044, "PPS_COUNTS": 0x0045,
    "ECC_COUNTS": 0x0050, "ECC_LAST": 0x0051, "ECC_INJECT": 0x0052,
    "COUNT_BLOCKS": 0x0034, "COUNT_PERIOD": 0x0035, "COUNT_FIRST": 0x0036, "COUNT_RECORD": 0x0037,
    "COUNT_DISCARD": 0x0038,
}
for _element in range(16):
    REGISTERS[f"DELAY[{_element}]"] = 0x0010 + _element
for _link in range(2):
    REGISTERS[f"RX_READ_POINT[{_link}]"] = 0x0020 + _link
    REGISTERS[f"RX_STATUS[{_link}]"] = 0x0022 + _link
    REGISTERS[f"LOST_FRAMES[{_link}]"] = 0x0024 + _link
    REGISTERS[f"LOST_SLOTS[{_link}]"] = 0x0026 + _link
    REGISTERS[f"DESKEW_STATUS[{_link}]"] = 0x002A + _link
    for _pair in range(9):
        REGISTERS[f"DESKEW_TAP[{_link}][{_pair}]"] = 0x0060 + 16 * _link + _pair
REGISTERS["DESKEW_CONTROL"] = 0x0028
NAMES = {address: name for name, address in REGISTERS.items()}

ID_VALUE = 0xDBF00001
RESET_PPS = {"PPS_PERIOD": 100_000_000, "PPS_WINDOW": 2000, "PPS_RELOCK": 3}
PLAIN_WRITES = {"IRQ_ENABLE", "IRQ_STATUS", "BRIDGE_STATUS", "UPSET_STATUS"}
TIMEBASE_WRITES = {"SECONDS", "PPS_PERIOD", "PPS_WINDOW", "PPS_RELOCK"}
WEIGHT_BASE = 0x1000
ARM_NEXT = 1 << 31
MAX_BLOCKS = 4096

SPI_WRITE, SPI_READ, PPS_PULSE, ADC_STOP, ADC_START, BOARD_RESET, ADC_DELAY, END = 1, 2, 3, 4, 5, 6, 7, 9
SPI_CUT, CUT_PACKET, GRID_RESTART = 8, 12, 13
# Bursts: address, start offset and the words (a read gives each word with its mask)
SPI_BURST_WRITE, SPI_BURST_READ = 14, 15
PLL_LOCK_LOSS = 16
# irq_n pin check: a is 1 where the pin must be driven low, b the offset in ns from the edge
IRQ_PIN = 17
# Square table flip: a the word, b the bits to flip, c the offset in ns from the edge
SQUARE_FLIP = 18
# Planted upset: a is 4 * target + copy (3 for a plain flop), b the bit, c the offset in ns
PLANT = 19
# Packets that a transmit plant moves: a is the link, plus 2 for a word early, b the first
# and c the end of the moved packets, counted as block * slots + slot
TX_SHIFT = 20
# SPI read that must return one of two words: a the address, b and c the words
SPI_READ_EITHER = 21

# Plant targets, numbered as in the testbench's table. Voted registers give their width.
PLANT_TARGETS = ["cfg", "half[0]", "half[1]", "half[2]", "half[3]", "act_sel", "map_sel",
                 "running", "position", "gain", "commit_busy", "change_state", "bridge_state",
                 "dp_state", "rx_fill[0]", "rx_fill[1]", "tx_fuller[0]", "tx_fuller[1]",
                 "tx_emptier[0]", "tx_emptier[1]", "tx_stage1[0]", "tx_stage1[1]",
                 "tx_stage2[0]", "tx_stage2[1]", "tx_return[0]", "tx_return[1]"]
VOTED_WIDTHS = {"cfg": 225, "half[0]": 1, "half[1]": 1, "half[2]": 1, "half[3]": 1,
                "act_sel": 1, "map_sel": 1, "running": 1}
COPIES = {"a": 0, "b": 1, "c": 2}
# State widths of the bridge ends, whose bit 0 is the end's handshake line
BRIDGE_WIDTHS = {"bridge_state": 3, "dp_state": 4}
PLAIN_COPY = 3
# Grid cycles between two plants
PLANT_SPACING = 4
# Tables whose switch a plant can be placed against, as Case.switch_cycles names them
SWITCH_TABLES = {"half[0]": "weights", "half[1]": "weights", "half[2]": "weights",
                 "half[3]": "weights", "map_sel": "write_map", "act_sel": "read_schedule"}

# UPSET_STATUS bits and IRQ_STATUS bit 9
UPSET_COMMIT, UPSET_SWITCH, UPSET_BRIDGE_CONTROL, UPSET_BRIDGE_DATAPATH = 0, 1, 2, 3
UPSET_RX_FILL = (4, 5)
UPSET_TX_FILL = (6, 7)
# Highest bit of a transmit synchronizer stage whose flip can change nothing but the fill
TX_SYNC_SAFE_BITS = {"tx_stage1": 0, "tx_stage2": 0, "tx_return": 2}
UPSET_IRQ_BIT = 1 << 9
UPSET_BITS = 0x3FF
IRQ_BITS = 0x3FF
# CHANGE_STATUS states and the refusals that planted upsets give
COMMITTED_STATE, SWITCHING_STATE = 1, 3
REFUSAL_IN_FLIGHT, REFUSAL_WATCHDOG = 4, 8

# The SPI slave loads the first data word of a read 425 ns after the last address edge
# (the interface, Where requests meet), which is this long after the fetch's take.
SPI_LOAD_AFTER_TAKE_NS = 425 - (timing.spi_read_take_ns(0) - timing.spi_read_toggle_ns(0))

# SOFT_RESET bits
SOFT_RESET_BITS = {"datapath": 1 << 0, "adc0": 1 << 1, "adc1": 1 << 2, "control": 1 << 5,
                   "out0": 1 << 3, "out1": 1 << 4, "out_both": 1 << 3 | 1 << 4}
OUTPUT_RESETS = {"out0": (0,), "out1": (1,), "out_both": (0, 1)}

DESKEW_MODE, PAIR_LEAD = 10, 11

# DESKEW_CONTROL, DESKEW_STATUS and DESKEW_TAP fields
HOLD_BITS = 0x3
TRAIN_SHIFT = 4
OVERRIDE_SHIFT = 8
DATA_PAIRS = 0xFF
TAP_BASE = 0x0060
UNTRAINED_TAP = 64
TRAINING, TRAINED, FAILED = 1, 2, 3
DESKEW_STATUS_RESULT = 0x1FF03

# Stored word widths of the weight and schedule tables
ECC_WEIGHT_BITS = 39
ECC_SCHEDULE_BITS = 16

# STATUS with the PLL locked, both output links up and the grid running; PPS lock is not known
STATUS_STEADY = 0x71
STATUS_KNOWN = 0x77
STATUS_PPS_LOCKED = 0x08
# grid cycles around a STATUS read that the PPS lock must keep still, for its crossing
PPS_LOCK_MARGIN = 16


OUT = 1 << 62  # end of a zeroed run of a link that never rejoins


class CaseError(ValueError):
    pass


def datapath_side(address, write=False):
    """True for a register or table entry that the control domain passes to the datapath."""
    table = 0x1000 <= address <= 0x13FF or 0x2000 <= address <= 0x20FF
    if write:
        return table or address in (0x0030, 0x0031, 0x0032, 0x0040, 0x0052)
    return table or counters.is_counter(address) or 0x0022 <= address <= 0x0027 \
        or address in (0x0033, 0x0040, 0x0041, 0x0045, 0x0050, 0x0051)


def register(name):
    if isinstance(name, int):
        return name
    if name in REGISTERS:
        return REGISTERS[name]
    try:
        return int(name, 0)
    except ValueError:
        raise CaseError(f"unknown register {name!r}") from None


class Case:
    def __init__(self, spec, samples=None, cut_edge=None, lead_changes=None, origin=None,
                 carry=None, relock_edge=None):
        self.spec = spec
        self.cut_edge = cut_edge
        self.samples = int(samples or spec["samples"])
        if self.samples % 2 or not 2 <= self.samples <= 64:
            raise CaseError(f"SAMPLES = {self.samples} is not a build size")
        self.block_cycles = 256 * self.samples

        unknown = set(spec) - {"name", "samples", "reset_edge", "adc_delay_ps", "read_point",
                               "sources", "dither", "seed", "pps", "config",
                               "blocks_after_change", "blocks", "events", "comment",
                               "datapath_reset_last", "skew_ps", "data_drift_ps", "deskew_auto"}
        if unknown:
            raise CaseError(f"unknown case keys {sorted(unknown)}")

        # An epoch begins with a board reset at reset_edge, or with a loss of PLL lock
        # there that ends at relock_edge. Every domain is reset either way.
        self.reset_edge = int(spec.get("reset_edge", 10))
        if relock_edge is None:
            self.release_edge = self.reset_edge + timing.RESET_PULSE_EDGES
            self.origin = timing.grid_origin(self.reset_edge) if origin is None else origin
        else:
            self.release_edge = relock_edge
            self.origin = timing.grid_origin_after_relock(relock_edge)
        # A grid restarted by a datapath soft reset, with the control domain kept
        self.soft_epoch = origin is not None
        self.datapath_reset = None
        self.delay_ps = [int(v) for v in spec.get("adc_delay_ps", [20000, 20000])]
        self.read_point = [int(v) for v in spec.get("read_point", [2, 2])]
        self.lag = [timing.rx_lag(d, r) for d, r in zip(self.delay_ps, self.read_point)]
        self.board_delay_ps = list(self.delay_ps)

        self.events = [(self.reset_edge, BOARD_RESET, 0, 0, 0) if relock_edge is None
                       else (self.reset_edge, PLL_LOCK_LOSS, relock_edge, 0, 0)]
        self.spi_end_ns = None
        self.timebase_writes = []
        self.pps_arms = []
        self.gain = dsp.RESET_GAIN
        self.gains = []
        self.delays = np.zeros(16, dtype=np.int64)
        self.delay_changes = []
        self.shadow_schedule = schedule.empty(self.samples)
        self.shadow_weights = geometry.beam_weights_uniform()
        self.changes = []
        self.ready_cycle = 0
        self.registers = dict(RESET_PPS)
        self.notes = []
        self.stops = []
        # Grid samples of a link taken from another sample: (link, sample, source)
        self.stale = []
        # Packets of an output link that a transmit step moves a word early: (link, first)
        self.early = []
        self.injections = []
        # shadow entries that a copy after a switch changes, and the cycle the copy has ended
        self.shadow_settled = {}
        self.irq_enable = 0
        self.control_reset_cycle = None
        # Arrivals of the control soft resets, in ns, and the shadow entries that a write made
        # whole or dropped by one leaves at either word, as {address: (old, new)}
        self.control_arrivals = []
        self.either_entries = {}
        self.silences = []
        self.bridge_open_ns = None
        self.waiting_writes = []
        self.waiting_entries = []
        # BRIDGE_STATUS changes as (earliest, latest ns, kind, data), and refused reads to
        # give the refusal value as (event index, word)
        self.bridge_log = []
        self.refused_reads = []
        self.read_refused = False
        # Router counters: the state kept through datapath resets, COUNT_BLOCKS writes as
        # (arrival window in cycles, value), and the reads whose words the counters give.
        # IRQ_STATUS bit 7 and irq_n follow the closes, the clears and IRQ_ENABLE, in ns.
        self.counter_kept = counters.Kept()
        self.count_blocks = counters.LONGEST
        self.count_blocks_start = counters.LONGEST
        self.count_blocks_writes = []
        self.counter_reads = []
        self.irq_reads = []
        self.irq_clears = []
        self.irq_enables = []
        self.irq_sets_before = []
        # Planted flips of the square table, in ns, and IRQ_STATUS bit 8 reads and clears
        self.square_flips = []
        self.parity_reads = []
        self.parity_clears = []
        # Planted upsets: UPSET_STATUS events as (earliest, latest ns, bit), the clears of
        # UPSET_STATUS and IRQ_STATUS bit 9 as (ns, bits), CHANGE_STATUS changes as
        # (first, last grid cycle, state, refusal) with None where a field is kept, the
        # watchdogs running and a GAIN control copy that differs from the datapath's
        self.upset_events = []
        self.upset_clears = []
        self.irq_upset_clears = []
        self.change_log = []
        self.watchdogs = {}
        self.plant_cycles = []
        self.gain_flipped = False
        self.committed = None
        self.setup_leads(lead_changes)
        if carry is not None:
            self.events = []
            self.reset_arrival_ns = carry["reset_arrival_ns"]
            self.bridge_open_ns = (self.reset_arrival_ns + timing.DP_RESET_RELEASE_NS
                                   + timing.DP_RESET_OPEN_NS)
            self.bridge_log = list(carry["bridge_log"])
            self.waiting_writes = list(carry["waiting_writes"])
            self.waiting_entries = list(carry["waiting_entries"])
            self.read_refused = carry["read_refused"]
            self.spi_end_ns = carry["spi_end_ns"]
            self.irq_enable = carry["irq_enable"]
            self.counter_kept = carry["counter_kept"]
            self.count_blocks = self.count_blocks_start = carry["count_blocks"]
            self.irq_clears = list(carry["irq_clears"])
            self.irq_enables = list(carry["irq_enables"])
            self.irq_sets_before = list(carry["irq_sets"])
            self.gain = carry["gain"]
            if self.gain != dsp.RESET_GAIN:
                self.gains.append((0, self.gain))
            self.delays = carry["delays"].copy()
            self.delay_changes = [(0, element, int(value)) for element, value in enumerate(self.delays)
                                  if value]
            self.carry_deskew(carry)
            # Shadow writes that waited through this reset land in the cleared shadow.
            for address, value in self.waiting_entries:
                self.shadow_entry(address, value)
        self.irq_clears_carried = len(self.irq_clears)
        self.carried_delays = list(self.delay_changes)

    # time conversion
    def block_edge(self, item):
        """Edge of an ``at`` that counts from the start of ``block`` (default 0)."""
        return self.origin + 64 * self.samples * int(item.get("block", 0)) + int(item["at"])

    def cycle_floor(self, time_ns):
        return timing.grid_cycle(time_ns, self.origin)

    def cycle_ceil(self, time_ns):
        return -((timing.edge_ns(self.origin) - time_ns) // timing.DP_PERIOD_NS)

    def first_block_after(self, cycle):
        return cycle // self.block_cycles + 1

    def boundary_conflict(self, low, high, latency):
        """Block whose marker may arrive within [low, high], the value's arrival window."""
        block = max(0, -(-(low - 1 - latency[1]) // self.block_cycles))
        if self.block_cycles * block + latency[0] <= high + 1:
            return block
        return None

    # pair leads
    def setup_leads(self, lead_changes):
        leads = self.spec.get("skew_ps", [[timing.DESKEW_NOMINAL_LEAD_PS] * timing.DESKEW_PAIRS] * 2)
        if len(leads) != 2 or any(len(link) != timing.DESKEW_PAIRS for link in leads):
            raise CaseError("skew_ps holds nine leads for each of the two links")
        self.initial_leads = [[int(v) for v in link] for link in leads]
        drift = self.spec.get("data_drift_ps", [0, 0])
        if len(drift) != 2 or min(drift) < 0:
            raise CaseError("data_drift_ps holds one amplitude of at least 0 for each link")
        self.data_drift = [int(v) for v in drift]
        self.lead_changes = sorted(lead_changes or [])
        self.deskew_auto = bool(self.spec.get("deskew_auto", True))
        self.deskew_control = HOLD_BITS
        # Both links are held from the board reset until trained
        self.holds = [{"link": link, "first": 0, "join": None, "since_reset": True}
                      for link in (0, 1)]
        self.trained = [None, None]
        self.results = [None, None]
        self.joined_runs = []
        # An offset is an int where it is known exactly (0 after the board reset, or
        # written), and None where a passed training set it.
        self.offsets = [[0] * 8, [0] * 8]
        self.offset_read_from = [[0] * 8, [0] * 8]
        self.last_trained = [None, None]
        self.tap_writes = [[], []]
        self.pending = [None, None]
        self.in_deskew_mode = [False, False]

    def lead_ps(self, link, pair, edge):
        """Lead of a pair in ADC sample `edge`, data drift included."""
        lead = self.initial_leads[link][pair]
        for moment, changed_link, changed_pair, value in self.lead_changes:
            if moment <= edge and (changed_link, changed_pair) == (link, pair):
                lead = value
        return lead + timing.data_drift_ps(link, edge, self.data_drift[link])

    def lead_span(self, link, pair, first, last):
        """Lowest and highest lead of a pair over ADC samples first to last."""
        edges = {first, last}
        edges |= {moment for moment, _, _, _ in self.lead_changes if first <= moment <= last}
        quarter = timing.DATA_DRIFT_SAMPLES // 4
        edges |= {k * quarter for k in range(first // quarter + 1, last // quarter + 1)}
        values = [self.lead_ps(link, pair, edge) for edge in edges]
        values += [self.lead_ps(link, pair, edge - 1) for edge in edges if first < edge]
        return min(values), max(values)

    # SPI
    def spi(self, code, address, data=0, mask=0, at=None, earliest=None, latency=None, phase=0,
            exact=False):
        """Place one transaction and return its arrival (write) or sample (read) window in cycles.

        With a latency range the write is moved past any block marker that could meet it. A
        write may start ``phase`` ns after its edge's usual time, and with ``exact`` its window
        is the cycle of its arrival instead of the span from its last bit to REG_LATENCY_MAX.
        """
        name = NAMES.get(address, hex(address))
        if not 0 <= phase < timing.SPI_PHASE_LIMIT_NS or (phase and code != SPI_WRITE):
            raise CaseError(f"SPI {name} cannot start {phase} ns after its edge")
        ready_ns = timing.edge_ns(self.origin) + timing.SPI_START_NS if self.spi_end_ns is None \
            else self.spi_end_ns + timing.SPI_GAP_NS
        if earliest is not None:
            ready_ns = max(ready_ns, timing.edge_ns(earliest) + timing.SPI_START_NS)
        if at is not None:
            edge = -(-(ready_ns - timing.SPI_START_NS - phase) // timing.REF_PERIOD_NS)
            if at < edge:
                raise CaseError(f"SPI {name} at edge {at} overlaps the previous transaction, the "
                                f"first free edge is {edge}")
            edge = at
        else:
            # A read of the datapath waits until the bridge answers it, unless placed.
            if code == SPI_READ and self.bridge_open_ns is not None and datapath_side(address):
                ready_ns = max(ready_ns, self.bridge_open_ns,
                               self.bridge_free_ns() + timing.BRIDGE_MARGIN_NS
                               - (timing.spi_read_take_ns(ready_ns) - ready_ns))
            edge = -(-(ready_ns - timing.SPI_START_NS - phase) // timing.REF_PERIOD_NS)

        while True:
            start = timing.edge_ns(edge) + timing.SPI_START_NS + phase
            if code == SPI_READ:
                low, high = timing.spi_read_window(start)
            elif exact:
                low = high = timing.spi_write_arrival_ns(start)
            else:
                low, high = timing.spi_write_window(start)
            window = (self.cycle_floor(low), self.cycle_ceil(high))
            block = None if latency is None else self.boundary_conflict(*window, latency)
            if block is None:
                break
            if at is not None:
                raise CaseError(
                    f"SPI write of {NAMES.get(address, hex(address))} at edge {edge} reaches the "
                    f"datapath in grid cycles {window[0]} to {window[1]}, which holds the marker "
                    f"of block {block}, so its block is not determined")
            clear = self.block_cycles * block + latency[1] + 2
            edge += max(1, -(-(clear - window[0]) // timing.DP_PER_EDGE))

        self.events.append((edge, code, address, data & 0xFFFFFFFF,
                            (phase if code == SPI_WRITE else mask) & 0xFFFFFFFF))
        self.refused = self.bridge_words(code, address, start, 1, len(self.events) - 1)
        self.spi_end_ns = start + timing.spi_duration_ns(read=code == SPI_READ)
        return window

    def burst(self, code, address, words, at=None, earliest=None, phase=0, check=None):
        """Place a burst of `words` (write values, or read (value, mask) pairs) and return the
        arrival (write) or sample (read) window of each word in cycles. An unplaced burst
        moves on by an edge while check(start) finds a problem, and a placed one fails."""
        name = NAMES.get(address, hex(address))
        if not words or address + len(words) > 0x10000:
            raise CaseError(f"a burst at {name} holds 1 to {0x10000 - address} words")
        if not 0 <= phase < timing.SPI_PHASE_LIMIT_NS:
            raise CaseError(f"the burst at {name} cannot start {phase} ns after its edge")
        ready_ns = timing.edge_ns(self.origin) + timing.SPI_START_NS if self.spi_end_ns is None \
            else self.spi_end_ns + timing.SPI_GAP_NS
        if earliest is not None:
            ready_ns = max(ready_ns, timing.edge_ns(earliest) + timing.SPI_START_NS)
        edge = -(-(ready_ns - timing.SPI_START_NS - phase) // timing.REF_PERIOD_NS)
        if at is not None:
            if at < edge:
                raise CaseError(f"the burst at {name} at edge {at} overlaps the previous "
                                f"transaction, the first free edge is {edge}")
            edge = at
        elif code == SPI_READ and self.bridge_open_ns is not None and datapath_side(address):
            ready_ns = max(ready_ns, self.bridge_open_ns,
                           self.bridge_free_ns() + timing.BRIDGE_MARGIN_NS
                           - (timing.spi_read_take_ns(ready_ns) - ready_ns))
            edge = -(-(ready_ns - timing.SPI_START_NS - phase) // timing.REF_PERIOD_NS)
        while True:
            start = timing.edge_ns(edge) + timing.SPI_START_NS + phase
            problem = None if check is None else check(start)
            if problem is None:
                break
            if at is not None:
                raise CaseError(f"the burst at {name} at edge {edge}: {problem}")
            edge += 1

        windows = []
        for word in range(len(words)):
            if code == SPI_READ:
                low, high = timing.spi_read_window(start, word)
            else:
                low, high = timing.spi_write_window(start, word)
            windows.append((self.cycle_floor(low), self.cycle_ceil(high)))
        values = tuple(words) if code == SPI_WRITE else tuple((v & m, m) for v, m in words)
        self.events.append((edge, SPI_BURST_WRITE if code == SPI_WRITE else SPI_BURST_READ,
                            address, phase, values))
        self.refused = self.bridge_words(code, address, start, len(words), len(self.events) - 1)
        self.spi_end_ns = start + timing.spi_duration_ns(read=code == SPI_READ, words=len(words))
        return windows

    # register bridge
    def bridge_free_ns(self):
        """Time by which the bridge has made every write that waits for it, and a refused read."""
        pending = len(self.waiting_writes) + int(self.read_refused)
        return self.bridge_open_ns + timing.BRIDGE_WRITE_NS * pending

    def bridge_words(self, code, address, start, count, index):
        """Refusals of the words of one transaction, which starts at `start` ns and is event
        `index`. A read also fetches the word after its last one."""
        refused = []
        for word in range(count + (code == SPI_READ)):
            target = address + word
            if code == SPI_WRITE:
                refused.append(not self.bridge_write(target, start, word))
                continue
            take = timing.spi_read_take_ns(start, word)
            held = self.control_hold(target, take)
            if held is not None:
                take = held + timing.CONTROL_HOLD_NS[1] + timing.CTL_PERIOD_NS
            if target == REGISTERS["BRIDGE_STATUS"] and word < count:
                self.bridge_status_read(index, word, take)
            if held is not None and datapath_side(target):
                # Refused in the first cycle after the hold, without entering the bridge
                self.bridge_log.append((take - timing.CTL_PERIOD_NS, take, "read", target))
                self.notes.append(f"read of {NAMES.get(target, hex(target))} crosses during the "
                                  f"control soft reset and is refused at {take} ns")
                answered = False
            else:
                answered = self.bridge_read(target, take)
            if word < count:
                refused.append(not answered)
                if not answered:
                    self.refused_reads.append((index, word))
        return refused

    def control_hold(self, address, take):
        """Arrival of the control soft reset whose hold a fetch taken at `take` ns crosses in,
        or None when it is taken as usual."""
        crossing = take - timing.CTL_PERIOD_NS
        name = NAMES.get(address, hex(address))
        for arrival in self.control_arrivals:
            # A datapath answer still on its way, or an answer that the reset clears before
            # the SPI slave loads it, is not modelled.
            answer = timing.BRIDGE_READ_TIMEOUT_NS if datapath_side(address) else 0
            if arrival - answer - SPI_LOAD_AFTER_TAKE_NS <= crossing < arrival + timing.CONTROL_HOLD_NS[0]:
                raise NotImplementedError(f"the read of {name} taken at {take} ns meets the "
                                          f"control soft reset arriving at {arrival} ns")
            if crossing < arrival + timing.CONTROL_HOLD_NS[1]:
                held = arrival + timing.CONTROL_HOLD_NS[1] + timing.CTL_PERIOD_NS
                if take + SPI_LOAD_AFTER_TAKE_NS < held + timing.BRIDGE_MARGIN_NS:
                    raise NotImplementedError(f"the read of {name} crossing in the control soft "
                                              f"reset's hold is answered at {held} ns, after the "
                                              f"SPI slave has loaded its data")
                return arrival
        return None

    def bridge_read(self, address, take):
        """True when a fetch taken at `take` ns is answered, False when it is refused."""
        if self.bridge_open_ns is None or not datapath_side(address):
            return True
        timeout = take + timing.BRIDGE_READ_TIMEOUT_NS
        if timeout + timing.BRIDGE_MARGIN_NS <= self.bridge_open_ns:
            self.bridge_log.append((timeout, timeout + timing.CTL_PERIOD_NS, "read", address))
            self.read_refused = True
            self.notes.append(f"read of {NAMES.get(address, hex(address))} taken at {take} ns is "
                              f"refused")
            return False
        if take >= self.bridge_free_ns() + timing.BRIDGE_MARGIN_NS:
            return True
        raise CaseError(f"the read of {NAMES.get(address, hex(address))} taken at {take} ns may "
                        f"be answered or refused, the bridge opens at {self.bridge_open_ns} ns and "
                        f"has made its waiting writes by {self.bridge_free_ns()} ns")

    def bridge_write(self, address, start, word):
        """True when a write is taken, False when it finds the queue full and is refused."""
        if address == REGISTERS["BRIDGE_STATUS"]:
            arrival = timing.spi_write_arrival_ns(start, word)
            self.bridge_log.append((arrival, arrival, "clear", self.pending_data(word)))
            return True
        if self.bridge_open_ns is None or not datapath_side(address, write=True):
            return True
        arrival = timing.spi_write_arrival_ns(start, word)
        if arrival >= self.bridge_free_ns() + timing.BRIDGE_MARGIN_NS:
            return True
        name = NAMES.get(address, hex(address))
        full = len(self.waiting_writes) >= timing.DP_RESET_WAITING_WRITES
        if full and arrival + timing.BRIDGE_MARGIN_NS <= self.bridge_open_ns:
            self.bridge_log.append((arrival, arrival, "write", address))
            self.notes.append(f"write of {name} arriving at {arrival} ns finds "
                              f"{timing.DP_RESET_WAITING_WRITES} writes waiting and is refused")
            return False
        if full:
            raise CaseError(f"the write of {name} arriving at {arrival} ns may find the queue "
                            f"full or not, the bridge opens at {self.bridge_open_ns} ns")
        self.waiting_writes.append(arrival)
        if 0x1000 <= address < 0x2200:
            self.waiting_entries.append((address, self.pending_data(word)))
        return True

    def bridge_carry(self, arrival):
        """Writes still waiting when a datapath soft reset arrives, which wait on for the next
        table clearing, and whether a refused read may still be in the bridge."""
        if self.bridge_open_ns is None or arrival >= self.bridge_free_ns() + timing.BRIDGE_MARGIN_NS:
            return {"waiting_writes": [], "waiting_entries": [], "read_refused": False}
        if arrival + timing.BRIDGE_MARGIN_NS <= self.bridge_open_ns:
            return {"waiting_writes": self.waiting_writes, "waiting_entries": self.waiting_entries,
                    "read_refused": self.read_refused}
        raise CaseError(f"the datapath soft reset arriving at {arrival} ns meets the waiting "
                        f"writes as the bridge makes them")

    def pending_data(self, word):
        """Data of word `word` of the transaction being placed, the last event."""
        event = self.events[-1]
        return event[4][word] if event[1] == SPI_BURST_WRITE else event[3]

    def bridge_status(self, low, high, what):
        """BRIDGE_STATUS as read between `low` and `high` ns."""
        value = 0
        for first, last, kind, data in sorted(self.bridge_log):
            if first > high:
                break
            # A read taken during a control soft reset is held until the reset ends.
            if last >= low and not (kind == "reset" and first < low):
                raise CaseError(f"{what} meets a change of BRIDGE_STATUS at {first} to {last} ns")
            if kind == "write" and not value & 1:
                value |= 1 | data << 16
            elif kind == "read":
                value |= 2
            elif kind == "clear":
                value &= ~((0xFFFF0001 if data & 1 else 0) | (2 if data & 2 else 0)
                           | (0xC if data & 4 else 0)) & 0xFFFFFFFF
            elif kind == "reset":
                value = 0
        return value

    def bridge_status_read(self, index, word, take):
        """Put the expected BRIDGE_STATUS into word `word` of event `index`."""
        value = self.bridge_status(take - 2 * timing.CTL_PERIOD_NS, take + timing.CTL_PERIOD_NS,
                                   f"the BRIDGE_STATUS read taken at {take} ns")
        event = self.events[index]
        if event[1] == SPI_BURST_READ:
            words = list(event[4])
            words[word] = (value, 0xFFFFFFFF)
            self.events[index] = event[:4] + (tuple(words),)
        else:
            self.events[index] = event[:3] + (value, 0xFFFFFFFF)

    def apply_refusals(self):
        """Refused reads show the refusal value, whatever their register would hold."""
        for index, word in self.refused_reads:
            event = self.events[index]
            if event[1] == SPI_BURST_READ:
                words = list(event[4])
                words[word] = (timing.BRIDGE_REFUSAL_VALUE, 0xFFFFFFFF)
                self.events[index] = event[:4] + (tuple(words),)
            else:
                self.events[index] = event[:3] + (timing.BRIDGE_REFUSAL_VALUE, 0xFFFFFFFF)
        self.refused_reads = []

    def write(self, name, value, refusable=False, **placement):
        window = self.spi(SPI_WRITE, register(name), value, **placement)
        if self.refused[0] and not refusable:
            raise NotImplementedError(f"a refused write of {NAMES.get(register(name), name)} is "
                                      f"not modelled")
        return window

    def read(self, name, expect, mask=0xFFFFFFFF, **placement):
        return self.spi(SPI_READ, register(name), expect & mask, mask, **placement)

    # router counters
    def last_arrival_ns(self):
        """Arrival of the write placed last, a one-word write."""
        edge, _, _, _, phase = self.events[-1]
        return timing.spi_write_arrival_ns(timing.edge_ns(edge) + timing.SPI_START_NS + phase)

    def count_blocks_at(self, cycle):
        """The datapath copy of COUNT_BLOCKS in grid cycle `cycle`, where a period begins."""
        value = self.count_blocks_start
        for (low, high), written in self.count_blocks_writes:
            if low - 2 <= cycle <= high + 2:
                raise CaseError(f"the COUNT_BLOCKS write of {written} reaches the datapath in grid "
                                f"cycles {low} to {high}, which holds the start of a period in "
                                f"cycle {cycle}")
            if high < cycle:
                value = written
        return value

    def counter_epoch(self, end_cycle, reset=None, counts=None, failures=None):
        switches = [(change["block"], change["id"]) for change in self.changes]
        try:
            return counters.Epoch(self.samples, self.counter_kept, switches, self.count_blocks_at,
                                  end_cycle, reset, counts, failures)
        except counters.CounterError as error:
            raise CaseError(str(error)) from None

    def reset_window(self):
        """Grid cycles in which the counters' copy of dp_rst may first be high, or None."""
        if self.datapath_reset is None:
            return None
        arrival = self.datapath_reset["arrival"]
        return self.cycle_floor(arrival), self.cycle_ceil(arrival + timing.DP_RESET_COUNTERS_NS)

    def counter_window(self, start, word):
        """Grid cycles in which word `word` of a read starting at `start` ns may be taken from
        the counters: after the control domain takes it, and before its time-out, with the
        wait behind an update."""
        take = timing.spi_read_take_ns(start, word)
        return (self.cycle_floor(take - timing.CTL_PERIOD_NS),
                self.cycle_ceil(take + timing.BRIDGE_READ_TIMEOUT_NS) + counters.READ_WAIT_CYCLES)

    def counter_check(self, address, words):
        """A check for burst placement that keeps every counter word clear of a close."""
        def check(start):
            windows = [self.counter_window(start, word) for word in words]
            epoch = self.counter_epoch(max(high for _, high in windows))
            for word, (low, high) in zip(words, windows):
                closes = epoch.closes_in(low, high)
                if closes:
                    return (f"word {word} ({address + word:#06x}) is taken in grid cycles {low} to "
                            f"{high}, which holds the close in cycle {closes[0]}")
            return None
        return check

    def note_counter_words(self, address, words, masks):
        index = len(self.events) - 1
        edge, _, _, phase, _ = self.events[index]
        start = timing.edge_ns(edge) + timing.SPI_START_NS + phase
        for word in words:
            self.counter_reads.append({"index": index, "word": word, "address": address + word,
                                       "mask": masks[word], "refused": self.refused[word],
                                       "window": self.counter_window(start, word)})

    def set_read_word(self, index, word, value, mask):
        event = self.events[index]
        if event[1] == SPI_BURST_READ:
            words = list(event[4])
            words[word] = (value & mask, mask)
            self.events[index] = event[:4] + (tuple(words),)
        else:
            self.events[index] = event[:3] + (value & mask, mask)

    def irq_set_ns(self, epoch):
        """Times at which closes set IRQ_STATUS bit 7, in ns, the grids before this one first."""
        origin = timing.edge_ns(self.origin)
        return self.irq_sets_before + [origin + timing.DP_PERIOD_NS * cycle
                                       for cycle in epoch.irq_cycles()]

    def read_irq_closed(self, placement):
        """IRQ_STATUS bit 7, which the model knows from the closes and the clears."""
        if self.control_reset_cycle is not None:
            raise NotImplementedError("IRQ_STATUS bit 7 after a control soft reset is not modelled")
        self.read("IRQ_STATUS", 0, counters.IRQ_BIT, **placement)
        edge = self.events[-1][0]
        low, high = timing.spi_read_window(timing.edge_ns(edge) + timing.SPI_START_NS)
        self.irq_reads.append((len(self.events) - 1, low, high))

    def read_irq_parity(self, mask, placement):
        """IRQ_STATUS bit 8, with bit 7 where the mask holds it, known from the failing checks."""
        if self.control_reset_cycle is not None:
            raise NotImplementedError("IRQ_STATUS bit 8 after a control soft reset is not modelled")
        self.read("IRQ_STATUS", 0, mask, **placement)
        edge = self.events[-1][0]
        low, high = timing.spi_read_window(timing.edge_ns(edge) + timing.SPI_START_NS)
        self.parity_reads.append((len(self.events) - 1, low, high))
        if mask & counters.IRQ_BIT:
            self.irq_reads.append((len(self.events) - 1, low, high))

    def entry_bursts(self):
        """The entries that exist, one burst a link, or one burst when they meet."""
        words = 2 * schedule.slots(self.samples)
        if words == 2 * counters.LINK_ENTRIES:
            return [(counters.ENTRY_BASE, 2 * words)]
        return [(counters.ENTRY_BASE + 2 * counters.LINK_ENTRIES * link, words) for link in (0, 1)]

    def count_wait(self, placement):
        """Poll IRQ_STATUS once the next close has set bit 7, then clear the bit."""
        ready = timing.edge_ns(self.origin) + timing.SPI_START_NS if self.spi_end_ns is None \
            else self.spi_end_ns + timing.SPI_GAP_NS
        if "at" in placement:
            ready = max(ready, timing.edge_ns(placement["at"]) + timing.SPI_START_NS)
        horizon = self.cycle_ceil(ready) + 2 * (counters.LONGEST + 1) * self.block_cycles
        later = [moment for moment in self.irq_set_ns(self.counter_epoch(horizon)) if moment >= ready]
        if not later:
            raise CaseError(f"no counter period closes after {ready} ns")
        opens = timing.spi_read_window(0)[0]
        earliest = -(-(later[0] + counters.IRQ_MARGIN_NS - opens - timing.SPI_START_NS)
                     // timing.REF_PERIOD_NS)
        self.read_irq_closed({"earliest": earliest})
        self.step_write("IRQ_STATUS", counters.IRQ_BIT, {})

    def edge_before_close(self, lead):
        """Edge at which a read starts `lead` ns before the next close that it can meet."""
        ready = timing.edge_ns(self.origin) + timing.SPI_START_NS if self.spi_end_ns is None \
            else self.spi_end_ns + timing.SPI_GAP_NS
        horizon = self.cycle_ceil(ready) + 2 * (counters.LONGEST + 1) * self.block_cycles
        origin = timing.edge_ns(self.origin)
        closes = [origin + timing.DP_PERIOD_NS * close
                  for close, _ in self.counter_epoch(horizon).closes]
        later = [moment for moment in closes if moment - lead >= ready]
        if not later:
            raise CaseError(f"no counter period closes {lead} ns or more after {ready} ns")
        return (later[0] - lead - timing.SPI_START_NS) // timing.REF_PERIOD_NS

    def count_set(self, placement):
        """Read the record, the entries, COUNT_PERIOD again and BRIDGE_STATUS. Return the
        period numbers at both ends, or None when a read was refused."""
        first = len(self.counter_reads)
        self.step_burst_read(counters.RECORD_BASE, counters.RECORD_WORDS, None, 0xFFFFFFFF,
                             placement)
        refused = any(self.refused[:counters.RECORD_WORDS])
        for address, count in self.entry_bursts():
            self.step_burst_read(address, count, None, 0xFFFFFFFF, {})
            refused |= any(self.refused[:count])
        self.step_burst_read(counters.RECORD_BASE, 1, None, 0xFFFFFFFF, {})
        refused |= self.refused[0]
        self.step_read("BRIDGE_STATUS", None, 0xFFFFFFFF, {})
        if refused:
            return None
        ends = (self.counter_reads[first]["window"][1], self.counter_reads[-1]["window"][1])
        return [self.counter_epoch(cycle).state(cycle).record.period for cycle in ends]

    def step_count_read(self, options, placement):
        """One closed period read as the interface's read protocol gives it, again while the
        period number moves under it or a read is refused."""
        if not isinstance(options, dict) or set(options) - {"wait", "before_close_ns"} \
                or len(options) > 1:
            raise CaseError(f"a count_read step takes {{}}, {{\"wait\": true}} or "
                            f"{{\"before_close_ns\": t}}, not {options}")
        wait = bool(options.get("wait", False))
        if "before_close_ns" in options:
            if placement:
                raise CaseError("a count_read step with before_close_ns has no other placement")
            placement = {"earliest": self.edge_before_close(int(options["before_close_ns"]))}
        for _ in range(counters.READ_ATTEMPTS):
            if wait:
                self.count_wait(placement)
                placement = {}
            periods = self.count_set(placement)
            placement = {}
            if periods is None:
                self.notes.append("counter read refused, BRIDGE_STATUS bit 1 cleared and the set "
                                  "read again")
                self.step_write("BRIDGE_STATUS", 2, {})
                wait = False
            elif periods[0] != periods[1]:
                self.notes.append(f"counter read moved from period {periods[0]} to {periods[1]}, "
                                  f"read again after the next close")
                self.step_write("IRQ_STATUS", counters.IRQ_BIT, {})
                wait = True
            else:
                self.notes.append(f"counter read of period {periods[0]} ends at "
                                  f"{self.spi_end_ns} ns")
                return
        raise CaseError(f"no counter read holds together in {counters.READ_ATTEMPTS} attempts")

    def data_packets(self, block):
        """(link, slot, beam, subband) of every data packet that round `block` fetches."""
        active = [change for change in self.changes if change["block"] <= block]
        plan = active[-1]["schedule"] if active else schedule.empty(self.samples)
        for link in (0, 1):
            for slot, entry in enumerate(plan[link][:schedule.slots(self.samples)]):
                lost = any(item.get("link") == link and item["slot"] == slot
                           and block >= item["block"] for item in self.injections)
                if entry is not None and not lost:
                    yield (link, slot) + tuple(entry)

    def flip_cycle(self, flip):
        """First grid cycle whose square table reads see a flip."""
        return -((timing.edge_ns(self.origin) - flip["ns"]) // timing.DP_PERIOD_NS)

    def flipped_at(self, cycle):
        """{word: bits} of the flips that reads in grid cycle `cycle` see."""
        flipped = {}
        for flip in self.square_flips:
            if self.flip_cycle(flip) <= cycle:
                flipped[flip["word"]] = flipped.get(flip["word"], 0) ^ flip["bits"]
        return {word: bits for word, bits in flipped.items() if bits}

    def round_counts(self, result, block):
        """Power and clipped samples of each data packet that round `block` fetches, by entry."""
        if block >= self.blocks:
            return None
        found = {}
        for link, slot, beam, subband in self.data_packets(block):
            iq = result["y"][block, :, beam, subband]
            flipped = self.flipped_at(counters.packet_span(block, link, slot, self.samples)[0])
            power = counters.packet_power(iq, self.samples, flipped) if flipped \
                else int(np.sum(iq * iq)) // self.samples
            found[counters.LINK_ENTRIES * link + slot] = (
                power, int(np.sum(result["sat"][block, :, beam, subband])))
        return found

    def round_failures(self, result, block):
        """Cycles in which the failing square table checks of round `block` are seen."""
        if block >= self.blocks:
            return None
        seen = []
        for link, slot, beam, subband in self.data_packets(block):
            flipped = self.flipped_at(counters.packet_span(block, link, slot, self.samples)[0])
            if flipped:
                iq = result["y"][block, :, beam, subband]
                seen += [counters.sample_cycle(block, link, slot, sample, self.samples) + counters.K
                         for sample in counters.failing_samples(iq, flipped)]
        return seen

    def check_flips(self, result):
        """Refuse a flip that lands inside a data packet's reads, and count the data packets
        that read each flipped word through |I| and |Q|, and the |I| reads that fail."""
        cycles = [(self.flip_cycle(flip), flip) for flip in self.square_flips]
        cut = self.reset_window()[0] if self.datapath_reset is not None else None
        for block in range(self.blocks):
            for link, slot, beam, subband in self.data_packets(block):
                low, high = counters.packet_span(block, link, slot, self.samples)
                if cut is not None and high >= cut:
                    continue
                addresses = np.abs(result["y"][block, :, beam, subband]) % counters.SQUARE_WORDS
                for cycle, flip in cycles:
                    if low - 2 <= cycle <= high + 2:
                        raise CaseError(f"{flip['what']} lands in grid cycle {cycle}, inside the "
                                        f"reads of link {link} slot {slot} of round {block} "
                                        f"(cycles {low} to {high})")
                    if cycle > low:
                        continue
                    word = flip["word"]
                    for port, column in (("i", 0), ("q", 1)):
                        flip["read"][port] += bool(np.any(addresses[:, column] == word))
                    if np.any(addresses[:, 0] == word) and counters.parity_fails(
                            counters.stored_square(word) ^ self.flipped_at(low).get(word, 0)):
                        flip["failing"] += 1

    def fill_counter_reads(self, epoch):
        for read in self.counter_reads:
            if read["refused"]:
                continue
            low, high = read["window"]
            closes = epoch.closes_in(low, high)
            if closes:
                raise CaseError(f"the counter read of {read['address']:#06x} at edge "
                                f"{self.events[read['index']][0]} is taken in grid cycles {low} to "
                                f"{high}, which holds the close in cycle {closes[0]}")
            try:
                value = epoch.state(high).word(read["address"], self.samples)
            except counters.CounterError as error:
                raise CaseError(str(error)) from None
            self.set_read_word(read["index"], read["word"], value, read["mask"])

    def fill_irq_reads(self, sets, clears):
        for index, low, high in self.irq_reads:
            bit = irq_bit(sets, clears, low, high,
                          f"the IRQ_STATUS read at edge {self.events[index][0]}")
            self.set_read_word(index, 0, counters.IRQ_BIT if bit else 0, counters.IRQ_BIT)

    def fill_parity_reads(self, sets, clears, unknown):
        """IRQ_STATUS bit 8 into each read that asks for it, beside bit 7 where both are read."""
        for index, low, high in self.parity_reads:
            what = f"the IRQ_STATUS read at edge {self.events[index][0]}"
            if unknown is not None and high + counters.IRQ_MARGIN_NS >= unknown:
                raise CaseError(f"{what} may see a failing check of a round past the end of the "
                                f"case")
            bit = sticky_bit(sets, clears, low, high, what)
            edge, code, address, value, mask = self.events[index]
            # Bit 7 is already in place where the read holds it
            kept = counters.IRQ_BIT if any(read[0] == index for read in self.irq_reads) else 0
            self.events[index] = (edge, code, address,
                                  value & kept | (counters.PARITY_IRQ_BIT if bit else 0),
                                  kept | counters.PARITY_IRQ_BIT)

    def irq_pin_checks(self, own, sets, clears, enables):
        """irq_n checks around every set and clear of bit 7 while IRQ_ENABLE holds bit 7 alone:
        the pin follows IRQ_STATUS one ctl_clk cycle later."""
        # Closes are followed on irq_n only where IRQ_ENABLE holds bit 7.
        if self.control_reset_cycle is not None and (
                self.irq_reads or own and any(value & counters.IRQ_BIT for _, value in enables)):
            raise NotImplementedError("IRQ_STATUS bit 7 after a control soft reset is not modelled")
        end = timing.edge_ns(self.end_edge) - timing.REF_PERIOD_NS
        changes = [(moment, True) for moment in own if moment < end]
        changes += [(moment, False) for moment in clears[self.irq_clears_carried:] if moment < end]
        checks = []
        for moment, rising in sorted(changes):
            nearby = [value for value in sets + clears + [arrival for arrival, _ in enables]
                      if value != moment and abs(value - moment) <= counters.IRQ_MARGIN_NS]
            if nearby:
                raise CaseError(f"IRQ_STATUS bit 7 changes at {moment} ns and again at "
                                f"{nearby[0]} ns")
            enabled = [value for arrival, value in enables if arrival < moment]
            if not enabled or enabled[-1] != counters.IRQ_BIT:
                continue
            before = irq_state(sets, clears, moment - 1)
            if before == rising:
                continue
            pin = moment + timing.CTL_PERIOD_NS
            for offset, asserted in ((-timing.CTL_PERIOD_NS // 2, not rising),
                                     (timing.CTL_PERIOD_NS // 2, rising)):
                at = pin + offset
                checks.append((at // timing.REF_PERIOD_NS, IRQ_PIN, int(asserted),
                               at % timing.REF_PERIOD_NS, 0))
        self.events += checks
        if checks:
            self.notes.append(f"irq_n checked around {len(checks) // 2} changes of IRQ_STATUS "
                              f"bit 7")

    def counter_carry(self):
        """What the counters and IRQ_STATUS bit 7 keep through this grid's datapath reset."""
        reset = self.reset_window()
        epoch = self.counter_epoch(reset[1] + 1, reset)
        return {"counter_kept": epoch.end, "count_blocks": self.count_blocks,
                "irq_clears": self.irq_clears, "irq_enables": self.irq_enables,
                "irq_sets": self.irq_set_ns(epoch)}

    # timebase
    def timebase(self, edge=1):
        """Timebase with every write so far at the early (0) or late (1) end of its window."""
        writes = [(window[edge], name, value) for window, name, value in self.timebase_writes]
        return Timebase(self.pps_seen, writes, samples=self.samples, **self.reset_pps)

    # configuration
    def setup_pps(self):
        pps = self.spec.get("pps")
        self.reset_pps = {"period": RESET_PPS["PPS_PERIOD"], "window": RESET_PPS["PPS_WINDOW"],
                          "relock": RESET_PPS["PPS_RELOCK"]}
        self.pps_edges, self.pps_seen = [], []
        if not pps:
            return
        unknown = set(pps) - {"period", "period_blocks", "window", "relock", "first", "count",
                              "skip", "extra", "first_second"}
        if unknown:
            raise CaseError(f"unknown pps keys {sorted(unknown)}")
        # The testbench numbers the seconds by the pulses it drives
        if "first_second" in pps and (pps.get("skip") or pps.get("extra")
                                      or not 0 <= int(pps["first_second"]) < 2**32):
            raise CaseError("first_second needs a second count and a pulse every second, with "
                            "no skip or extra")
        period = pps.get("period", RESET_PPS["PPS_PERIOD"])
        if "period_blocks" in pps:
            period = int(pps["period_blocks"]) * self.block_cycles
        if period % timing.DP_PER_EDGE:
            raise CaseError("the PPS period must be a whole number of reference edges")
        wanted = {"PPS_PERIOD": period, "PPS_WINDOW": pps.get("window", RESET_PPS["PPS_WINDOW"]),
                  "PPS_RELOCK": pps.get("relock", RESET_PPS["PPS_RELOCK"])}
        for name, value in wanted.items():
            if value != RESET_PPS[name]:
                self.step({"write": name, "value": value})

        step = period // timing.DP_PER_EDGE
        count = pps.get("count", 4096)
        skip = set(pps.get("skip", []))
        first = self.origin + int(pps.get("first", 0))
        edges = [first + i * step for i in range(count) if i not in skip]
        edges += [self.origin + int(e) for e in pps.get("extra", [])]
        self.pps_edges = sorted(edges)
        self.pps_seen = [timing.pps_seen_cycle(e, self.origin) for e in self.pps_edges
                         if timing.pps_seen_cycle(e, self.origin) >= 0]

    def step(self, step):
        placement = {}
        if "at" in step:
            placement["at"] = self.block_edge(step)
        if "phase_ns" in step:
            placement["phase"] = int(step["phase_ns"])
        if "after_control_ns" in step:
            if set(step) & {"at", "phase_ns", "after_reset_ns"} or not {"read", "burst_read"} & set(step):
                raise CaseError("after_control_ns places a read on its own, without at, phase_ns "
                                "or after_reset_ns")
            if not self.control_arrivals:
                raise CaseError("after_control_ns counts from a control soft reset, and none came "
                                "before")
            start = timing.spi_start_for_take(self.control_arrivals[-1] + int(step["after_control_ns"]))
            edge = (start - timing.SPI_START_NS) // timing.REF_PERIOD_NS
            placement = {"at": edge, "phase": start - timing.SPI_START_NS - timing.edge_ns(edge)}
            if "read" in step:
                step = {"burst_read": step["read"], "count": 1,
                        **{key: [step[key]] for key in ("expect", "mask") if key in step}}
        if "after_reset_ns" in step:
            if "at" in step or "phase_ns" in step or not {"write", "read", "burst_write",
                                                          "burst_read", "count_read",
                                                          "soft_reset"} & set(step):
                raise CaseError("after_reset_ns places a read or write on its own, without at or "
                                "phase_ns")
            if self.bridge_open_ns is None:
                raise CaseError("after_reset_ns counts from a datapath soft reset, and none came before")
            moment = self.reset_arrival_ns + int(step["after_reset_ns"])
            if "write" in step or "burst_write" in step or "soft_reset" in step:
                start = timing.spi_start_for_arrival(moment)
            else:
                start = timing.spi_start_for_take(moment)
            edge = (start - timing.SPI_START_NS) // timing.REF_PERIOD_NS
            placement = {"at": edge, "phase": start - timing.SPI_START_NS - timing.edge_ns(edge)}
            # A read with a start offset goes out as a burst of one word
            if "read" in step:
                step = {"burst_read": step["read"], "count": 1,
                        **{key: [step[key]] for key in ("expect", "mask") if key in step}}
        if "burst_write" in step:
            self.step_burst_write(step["burst_write"], step["values"], placement)
        elif "burst_read" in step:
            self.step_burst_read(step["burst_read"], step.get("count"), step.get("expect"),
                                 step.get("mask", 0xFFFFFFFF), placement)
        elif "count_read" in step:
            self.step_count_read(step["count_read"], placement)
        elif "write" in step:
            self.step_write(step["write"], int(step["value"]), placement)
        elif "read" in step:
            self.step_read(step["read"], step.get("expect"), step.get("mask", 0xFFFFFFFF), placement,
                           bool(step.get("frame_tap")))
        elif "delays" in step:
            self.step_delays(step["delays"], placement)
        elif step.get("wait") == "settled":
            if not self.change_log:
                raise CaseError("a wait for the change state needs a change before it")
            last = max(last for _, last, _, _ in self.change_log) + 2 * timing.CHANGE_STATUS_MARGIN
            self.spi_end_ns = max(self.spi_end_ns or 0,
                                  timing.edge_ns(self.origin) + timing.DP_PERIOD_NS * last)
        elif step.get("wait") == "expiry":
            if not self.watchdogs:
                raise CaseError("a wait for expiry needs a planted watchdog before it")
            ends = [timing.edge_ns(self.origin) + timing.DP_PERIOD_NS * dog["high"]
                    for dog in self.watchdogs.values()]
            self.spi_end_ns = max([self.spi_end_ns or 0] + [end + timing.UPSET_STATUS_NS[1]
                                                            + timing.BRIDGE_MARGIN_NS for end in ends])
        elif "wait" in step:
            base = self.origin if self.spi_end_ns is None else timing.spi_next_edge(self.spi_end_ns)
            self.spi_end_ns = timing.edge_ns(base + int(step["wait"])) - timing.SPI_GAP_NS
        elif "change" in step:
            self.step_change(step["change"], placement)
        elif "inject" in step:
            self.step_inject(step["inject"], placement)
        elif "square_flip" in step:
            self.step_flip(step["square_flip"], placement)
        elif "plant" in step:
            self.step_plant(step["plant"], placement)
        elif "soft_reset" in step:
            self.step_soft_reset(step["soft_reset"], placement)
        elif "spi_cut" in step:
            self.step_spi_cut(step["spi_cut"], placement)
        elif "deskew" in step:
            self.step_deskew(step["deskew"], placement)
        else:
            raise CaseError(f"unknown config step {step}")

    @staticmethod
    def needs_links(step):
        # A reset or a cut write is followed at once by its own check, so it waits for the links.
        if "at" in step or "block" in step or "deskew" in step or "soft_reset" in step \
                or "spi_cut" in step or "count_read" in step or "square_flip" in step \
                or "plant" in step:
            return True
        address = register(step.get("read", step.get("write", 0)))
        if TAP_BASE <= address < TAP_BASE + 32:
            return True
        name = NAMES.get(address, "") if "read" in step or "write" in step else ""
        if "write" in step:
            return name == "DESKEW_CONTROL"
        return name.startswith(("STATUS", "LOST_FRAMES", "RX_STATUS", "DESKEW", "IRQ_STATUS"))

    def step_write(self, name, value, placement):
        name = NAMES.get(register(name), name)
        if name == "GAIN":
            if not 0 <= value < 1024:
                raise CaseError(f"GAIN {value} is outside 10 bits")
            window = self.write(name, value, latency=(0, timing.MARKER_LATENCY_MAX), **placement)
            self.gain = value
            self.gain_flipped = False
            self.gains.append((self.first_block_after(window[1]), value))
        elif name.startswith("DELAY["):
            self.step_delay_write(register(name) - 0x10, value, placement)
        elif name == "COMMIT":
            self.step_refused_commit(value, placement)
        elif name in TIMEBASE_WRITES:
            if self.gain_flipped and name != "SECONDS":
                raise NotImplementedError(f"a {name} write that carries a flipped GAIN control "
                                          f"copy into the datapath is not modelled")
            window = self.write(name, value, **placement)
            self.timebase_writes.append((window, name, value))
            self.registers[name] = value
        elif isinstance(name, str) and name.startswith("0x") and \
                schedule.SCHEDULE_BASE <= register(name) < schedule.SCHEDULE_BASE + 2 * schedule.TABLE_SLOTS:
            address = register(name) - schedule.SCHEDULE_BASE
            link, slot = divmod(address, schedule.TABLE_SLOTS)
            if slot >= schedule.slots(self.samples) or value & ~0x7FF:
                raise NotImplementedError(f"a write of {value:#x} to schedule entry {name} is not "
                                          f"modelled")
            waiting = len(self.waiting_writes)
            window = self.write(register(name), value, refusable=True, **placement)
            self.check_shadow_write(name, [window])
            if self.refused[0]:
                return
            if len(self.waiting_writes) > waiting:
                self.notes.append(f"shadow write of {name} waits for the table clearing after the "
                                  f"datapath soft reset and lands")
            self.either_entries.pop(register(name), None)
            self.shadow_schedule[link][slot] = ((value >> 6 & 15, value & 63)
                                                if value >> 10 & 1 else None)
        elif name in PLAIN_WRITES:
            self.write(name, value, **placement)
            if name == "IRQ_ENABLE":
                self.irq_enable = value & IRQ_BITS
                self.irq_enables.append((self.last_arrival_ns(), value & IRQ_BITS))
            elif name == "IRQ_STATUS":
                if value & counters.IRQ_BIT:
                    self.irq_clears.append(self.last_arrival_ns())
                if value & counters.PARITY_IRQ_BIT:
                    self.parity_clears.append(self.last_arrival_ns())
                if value & UPSET_IRQ_BIT:
                    self.irq_upset_clears.append(self.last_arrival_ns())
            elif name == "UPSET_STATUS":
                self.upset_clears.append((self.last_arrival_ns(), value & UPSET_BITS))
        elif name == "COUNT_BLOCKS":
            if self.gain_flipped:
                raise NotImplementedError("a COUNT_BLOCKS write that carries a flipped GAIN "
                                          "control copy into the datapath is not modelled")
            window = self.write(name, value, **placement)
            # A write of 0 is ignored, and only bits 10 to 0 are kept.
            if value & 0x7FF:
                self.count_blocks = value & 0x7FF
                self.count_blocks_writes.append((window, self.count_blocks))
        elif name == "DESKEW_CONTROL":
            self.step_deskew_control(value, placement)
        elif TAP_BASE <= register(name) < TAP_BASE + 32:
            self.step_tap_write(register(name), value, placement)
        else:
            raise NotImplementedError(f"a plain write to {name} is not modelled")

    def step_burst_write(self, name, values, placement):
        """Burst of shadow schedule or weight entries; a refused word leaves its entry alone."""
        address = register(name)
        values = [int(value) for value in values]
        for word, value in enumerate(values):
            target = address + word
            entry = target - schedule.SCHEDULE_BASE
            if 0 <= entry < 2 * schedule.TABLE_SLOTS:
                if entry % schedule.TABLE_SLOTS >= schedule.slots(self.samples) or value & ~0x7FF:
                    raise NotImplementedError(f"a write of {value:#x} to schedule entry "
                                              f"{target:#x} is not modelled")
            elif not WEIGHT_BASE <= target < WEIGHT_BASE + 1024:
                raise NotImplementedError(f"a burst word to {target:#x} is not modelled, bursts "
                                          f"write schedule and weight entries")
        self.check_shadow_write(name, self.burst(SPI_WRITE, address, values, **placement))
        for word, (value, refused) in enumerate(zip(values, self.refused)):
            if not refused:
                self.shadow_entry(address + word, value)

    def check_shadow_write(self, name, windows):
        """A shadow write between a commit and the end of the copy after its switch is either
        dropped or overwritten by the copy, neither of which the model follows."""
        if self.changes and min(window[0] for window in windows) <= self.ready_cycle:
            raise CaseError(f"the shadow write of {name} may arrive before the copy into the "
                            f"shadow after the switch at block {self.changes[-1]['block']} has "
                            f"ended in grid cycle {self.ready_cycle}")

    def shadow_entry(self, address, value):
        self.either_entries.pop(address, None)
        if address >= schedule.SCHEDULE_BASE:
            link, slot = divmod(address - schedule.SCHEDULE_BASE, schedule.TABLE_SLOTS)
            self.shadow_schedule[link][slot] = ((value >> 6 & 15, value & 63)
                                                if value >> 10 & 1 else None)
        else:
            element, subband = divmod(address - WEIGHT_BASE, 64)
            weights = self.shadow_weights.copy()
            weights[element, subband] = (np.int16(value >> 16 & 0xFFFF), np.int16(value & 0xFFFF))
            self.shadow_weights = weights

    def known_value(self, address):
        """Value and mask of a register that the model knows without a window, or None."""
        name = NAMES.get(address, "")
        entry = address - schedule.SCHEDULE_BASE
        if 0 <= entry < 2 * schedule.TABLE_SLOTS:
            link, slot = divmod(entry, schedule.TABLE_SLOTS)
            value = self.shadow_schedule[link][slot] if slot < len(self.shadow_schedule[link]) else None
            return schedule.entry_word(value), 0x7FF
        if WEIGHT_BASE <= address < WEIGHT_BASE + 1024:
            real, imag = self.shadow_weights[divmod(address - WEIGHT_BASE, 64)]
            return (int(real) & 0xFFFF) << 16 | (int(imag) & 0xFFFF), 0xFFFFFFFF
        values = {"ID": (ID_VALUE, 0xFFFFFFFF), "BUILD": (self.samples, 0xFF),
                  "GAIN": (self.gain, 0x3FF), "IRQ_ENABLE": (self.irq_enable, IRQ_BITS),
                  "BRIDGE_STATUS": (0, 0xFFFFFFFF), "BRIDGE_LOST": (0, 0xFFFFFFFF),
                  "COUNT_BLOCKS": (self.count_blocks, 0x7FF)}
        values.update({key: (self.registers[key], 0xFFFFFFFF) for key in RESET_PPS})
        if name.startswith("DELAY["):
            return int(self.delays[address - 0x10]), 0xFF
        return values.get(name)

    def step_burst_read(self, name, count, expect, mask, placement):
        """Burst read; words without expect take the value the model knows."""
        address = register(name)
        count = int(count if count is not None else len(expect or []))
        if count < 1:
            raise CaseError(f"a burst read of {name} needs a count")
        if expect is not None and len(expect) != count:
            raise CaseError(f"a burst read of {name} expects {len(expect)} words for {count}")
        masks = [int(mask)] * count if isinstance(mask, int) else [int(m) for m in mask]
        if len(masks) != count:
            raise CaseError(f"a burst read of {name} has {len(masks)} masks for {count} words")
        words = []
        unknown = []
        # Counter words are filled in once the packets are known.
        tallied = [] if expect is not None else \
            [word for word in range(count) if counters.is_counter(address + word)]
        for word in range(count):
            if expect is not None:
                words.append((int(expect[word]), masks[word]))
                continue
            if word in tallied:
                words.append((0, masks[word]))
                continue
            known = self.known_value(address + word)
            if known is None:
                unknown.append(word)
                known = (0, 0)
            words.append(known)
        check = self.counter_check(address, tallied) if tallied else None
        self.burst(SPI_READ, address, words, check=check, **placement)
        self.note_counter_words(address, tallied, masks)
        for word in unknown:
            if not self.refused[word]:
                raise CaseError(f"the model does not know the value of {address + word:#06x} in "
                                f"the burst read of {name}: give expect and mask")

    def step_soft_reset(self, what, placement):
        names = [what] if isinstance(what, str) else list(what)
        if not names or any(name not in SOFT_RESET_BITS for name in names) \
                or len(set(names)) != len(names):
            raise CaseError(f"unknown soft reset {what!r}")
        if len([name for name in names if name in OUTPUT_RESETS]) > 1:
            raise CaseError(f"soft reset {what!r} names more than one output-link reset, use out_both")
        bits = 0
        for name in names:
            bits |= SOFT_RESET_BITS[name]
        if "datapath" in names:
            if set(names) - {"datapath", "control"}:
                raise NotImplementedError("a datapath soft reset with link resets in one write is "
                                          "not modelled")
            if not self.spec.get("datapath_reset_last"):
                raise CaseError("a datapath soft reset ends its epoch")
            self.soft_datapath(placement, bits)
            return
        if len(names) > 1:
            window = self.write("SOFT_RESET", bits, exact=True, **placement)
            if not self.soft_epoch or window[1] >= 0:
                raise NotImplementedError(f"soft resets {names} in one write are modelled only "
                                          f"before the grid origin of a datapath soft reset")
        elif names[0] == "control":
            window = self.write("SOFT_RESET", bits, **placement)
        elif names[0] in ("adc0", "adc1"):
            window = self.write("SOFT_RESET", bits, latency=timing.SOFT_LEAVE_LATENCY, **placement)
        else:
            # Every arrival in the write's window must pick the same block, so the window
            # may not hold the one undefined cycle before any block's word 0.
            lead = timing.tx_framer_cycle(-1, self.samples) - timing.TX_RESET_WHOLE - 1
            window = self.write("SOFT_RESET", bits, latency=(lead, lead), exact=True, **placement)
        for name in names:
            if name == "control":
                self.control_effect(window)
            elif name in ("adc0", "adc1"):
                self.leave_effect(int(name[-1]), window)
            else:
                self.output_effect(name, window)

    def control_effect(self, window):
        """The control soft reset clears IRQ_ENABLE and drops the writes that wait for the datapath."""
        self.irq_enable = 0
        self.control_reset_cycle = window[0]
        edge, _, _, _, phase = next(event for event in reversed(self.events)
                                    if event[1] == SPI_WRITE and event[2] == REGISTERS["SOFT_RESET"])
        arrival = timing.spi_write_arrival_ns(timing.edge_ns(edge) + timing.SPI_START_NS + phase)
        if self.waiting_writes and arrival < self.bridge_free_ns() + timing.BRIDGE_MARGIN_NS:
            self.drop_waiting(arrival)
        self.control_arrivals.append(arrival)
        self.bridge_log.append((arrival, arrival + timing.CONTROL_RESET_NS, "reset", 0))
        self.notes.append(f"control soft reset in grid cycles {window[0]} to {window[1]}")

    def drop_waiting(self, arrival):
        """Waiting shadow writes that a control soft reset arriving at `arrival` ns meets. The
        bridge makes one every BRIDGE_WRITE_NS at most once it opens, so those due by then are
        made, and each of the others is made whole or dropped, which the model cannot tell
        apart: its entry reads one of two words until it is written again."""
        if len(self.waiting_entries) != len(self.waiting_writes) \
                or len({address for address, _ in self.waiting_entries}) != len(self.waiting_entries):
            raise NotImplementedError("a control soft reset that meets waiting writes other than "
                                      "shadow writes to distinct entries is not modelled")
        for number, (address, value) in enumerate(self.waiting_entries):
            made = self.bridge_open_ns + timing.BRIDGE_WRITE_NS * (number + 1)
            if made + timing.BRIDGE_MARGIN_NS <= arrival:
                continue
            if WEIGHT_BASE <= address < WEIGHT_BASE + 1024:
                old = dsp.UNITY_WEIGHT << 16
            else:
                old = schedule.entry_word(None)
            self.either_entries[address] = (old, value & 0xFFFFFFFF)
            self.notes.append(f"shadow write of {address:#06x} waiting at the control soft reset "
                              f"of {arrival} ns: made whole or dropped")
        self.waiting_writes = []
        self.waiting_entries = []
        self.read_refused = False

    def read_either(self, address, placement):
        """A read of a shadow entry that holds either of two words."""
        old, new = self.either_entries[address]
        self.read(address, 0, 0, **placement)
        if self.refused[0]:
            raise CaseError(f"the read of {address:#06x}, which may hold either word, is refused")
        edge = self.events[-1][0]
        self.events[-1] = (edge, SPI_READ_EITHER, address, old, new)

    def soft_datapath(self, placement, bits):
        """Datapath soft reset: the packet on the pins is cut and the grid restarts."""
        phase = placement.get("phase", 0)
        if not 0 <= phase < timing.SPI_PHASE_LIMIT_NS:
            raise CaseError(f"the datapath soft reset cannot start {phase} ns after its edge")
        ready_ns = timing.edge_ns(self.origin) + timing.SPI_START_NS if self.spi_end_ns is None \
            else self.spi_end_ns + timing.SPI_GAP_NS
        edge = -(-(ready_ns - timing.SPI_START_NS - phase) // timing.REF_PERIOD_NS)
        if "at" in placement:
            if placement["at"] < edge:
                raise CaseError(f"the datapath soft reset at edge {placement['at']} overlaps the "
                                f"previous transaction")
            edge = placement["at"]
        first_ps = (timing.edge_ps(self.origin) + 256 * self.samples * timing.DP_PERIOD_NS * 1000
                    + timing.PIPELINE_PS)
        slot_ps = 128 * timing.DP_PERIOD_NS * 1000
        word_ps = timing.DP_PERIOD_NS * 1000

        # A second reset before the grid of the first has started cuts no packet.
        start = timing.edge_ns(edge) + timing.SPI_START_NS + phase
        arrival = timing.spi_write_arrival_ns(start)
        if self.soft_epoch and arrival + timing.DP_RESET_EARLY_MARGIN_NS <= timing.edge_ns(self.origin):
            origin = timing.dp_reset_origin(arrival)
            window = self.write("SOFT_RESET", bits, at=edge, phase=phase, exact=True)
            if bits & SOFT_RESET_BITS["control"]:
                self.control_effect(window)
            self.datapath_reset = {"edge": edge, "slot": -1, "arrival": arrival, "origin": origin,
                                   "early": True}
            self.notes.append(f"datapath soft reset at edge {edge} + {phase} ns, arriving at "
                              f"{arrival} ns before grid origin {self.origin}: no packet cut, "
                              f"grid origin {origin}")
            return
        if self.soft_epoch and arrival < first_ps // 1000:
            raise NotImplementedError(f"a datapath soft reset arriving at {arrival} ns, between "
                                      f"grid origin {self.origin} and the first packet, is not "
                                      f"modelled")
        while True:
            start = timing.edge_ns(edge) + timing.SPI_START_NS + phase
            arrival = timing.spi_write_arrival_ns(start)
            low = 1000 * (arrival + timing.DP_RESET_PIN_STOP_NS[0]) - first_ps
            high = (1000 * (arrival + timing.DP_RESET_PIN_STOP_NS[1]) - first_ps
                    + timing.PIPELINE_SPREAD_PS)
            slot = low // slot_ps
            if low - slot * slot_ps >= timing.DP_RESET_CUT_MIN_WORDS * word_ps \
                    and high < (slot + 1) * slot_ps:
                break
            if "at" in placement:
                raise CaseError(f"the datapath soft reset at edge {edge} stops the pins {low} to "
                                f"{high} ps after the first packet, too near a packet start")
            edge += 1
        if slot < 0:
            raise CaseError(f"the datapath soft reset at edge {edge} comes before the first packet")
        origin = timing.dp_reset_origin(arrival)
        window = self.write("SOFT_RESET", bits, at=edge, phase=phase, exact=True)
        if bits & SOFT_RESET_BITS["control"]:
            self.control_effect(window)
        self.datapath_reset = {"edge": edge, "slot": slot, "arrival": arrival, "origin": origin,
                               "early": False}
        self.notes.append(f"datapath soft reset at edge {edge} + {phase} ns, arriving at "
                          f"{arrival} ns: packet {slot} of each link cut, grid origin {origin}")

    def leave_effect(self, link, window):
        """ADC link soft reset: zeroed from a block boundary, rejoining as after a lost clock.

        A request written before the grid origin of a datapath soft reset takes the link out
        at block 0 and restarts the link start that the datapath reset began.
        """
        block = self.first_block_after(window[1] + timing.SOFT_LEAVE_LATENCY[1])
        first = 64 * self.samples * block
        restart = None
        if self.soft_epoch and block == 0:
            restart = next((stop for stop in self.stops if stop["link"] == link and stop["first"] == 0),
                           None)
        runs = self.zero_runs(link)
        if restart is None and first < runs[-1][1]:
            joins = "never" if runs[-1][1] == OUT else f"at grid sample {runs[-1][1]}"
            raise CaseError(f"link {link} is soft reset at block {block}, before it has joined "
                            f"({joins})")
        first_ns = timing.edge_ns(self.origin) + first * timing.REF_PERIOD_NS
        low, high = (first_ns + bound for bound in timing.ADC_SOFT_REJOIN_NS)
        block_ns = 256 * self.samples * timing.DP_PERIOD_NS
        rejoin = -(-(low - timing.edge_ns(self.origin)) // block_ns)
        if timing.edge_ns(self.origin) + rejoin * block_ns <= high:
            raise CaseError(f"block {rejoin} starts inside the rejoin window of link {link} after "
                            f"its soft reset")
        join = 64 * self.samples * rejoin
        if restart is not None:
            join = max(join, restart["join"])
            for run in self.joined_runs:
                if run["link"] == link and run["join"] == restart["join"]:
                    run["join"] = join
            restart["join"] = join
            self.notes.append(f"link {link}: soft reset in grid cycles {window[0]} to {window[1]}, "
                              f"during the datapath reset, restarts at block 0 and rejoins at "
                              f"block {join // (64 * self.samples)}")
            return
        self.stops.append({"link": link, "first": first, "join": join})
        self.notes.append(f"link {link}: soft reset in grid cycles {window[0]} to {window[1]}, "
                          f"grid samples {first} to {join - 1} zeroed, rejoins at block {rejoin}")

    def output_effect(self, what, window):
        """Output-link soft reset: the link sends no packet for exactly one block."""
        links = OUTPUT_RESETS[what]
        blocks = {timing.tx_silent_block(cycle, self.samples) for cycle in window}
        if None in blocks or len(blocks) != 1:
            raise CaseError(f"the {what} soft reset in grid cycles {window[0]} to {window[1]} "
                            f"does not pick one silent block")
        block = blocks.pop()
        # A second request while the same links are silent silences the next block as well.
        for silence in self.silences:
            if not set(silence["links"]) & set(links):
                continue
            start = timing.tx_framer_cycle(silence["block"], self.samples)
            end = timing.tx_framer_cycle(silence["block"] + 1, self.samples)
            if window[0] <= end + 1 and (set(silence["links"]) != set(links) or window[0] <= start):
                raise NotImplementedError("an output-link reset that arrives before the link has "
                                          "resumed from the previous one is modelled only for the "
                                          "same links and inside their silent block")
        self.silences.append({"links": links, "block": block})
        start = timing.tx_framer_cycle(block, self.samples)
        self.notes.append(f"output link {' and '.join(map(str, links))}: soft reset in grid "
                          f"cycles {window[0]} to {window[1]}, block {block} silent from framer "
                          f"cycle {start}")

    def tx_down(self, cycle):
        """STATUS tx_up bits cleared in grid cycle `cycle`, None near a block start that moves them."""
        bits = 0
        for silence in self.silences:
            start = timing.tx_framer_cycle(silence["block"], self.samples)
            end = timing.tx_framer_cycle(silence["block"] + 1, self.samples)
            if min(abs(cycle - start), abs(cycle - end)) <= timing.TX_STATUS_MARGIN:
                return None
            if start < cycle < end:
                for link in silence["links"]:
                    bits |= 1 << (4 + link)
        return bits

    def step_spi_cut(self, cut, placement):
        """A write whose spi_cs_n rises after `bits` clocks, which must leave no trace."""
        address = register(cut["write"])
        bits = int(cut["bits"])
        if not 1 <= bits < timing.spi_bits():
            raise CaseError(f"a cut write stops after 1 to {timing.spi_bits() - 1} clocks, not {bits}")
        edge = self.origin if self.spi_end_ns is None else timing.spi_next_edge(self.spi_end_ns)
        if "at" in placement:
            if placement["at"] < edge:
                raise CaseError(f"the cut write at edge {placement['at']} overlaps the previous "
                                f"transaction")
            edge = placement["at"]
        start = timing.edge_ns(edge) + timing.SPI_START_NS
        self.spi_end_ns = start + timing.SPI_LEAD_NS + timing.SPI_BIT_NS * bits
        self.events.append((edge, SPI_CUT, address, int(cut["value"]) & 0xFFFFFFFF, bits))
        self.notes.append(f"write of {NAMES.get(address, hex(address))} cut after {bits} clocks "
                          f"at edge {edge}")

    def step_read(self, name, expect, mask, placement, frame_tap=False):
        name = NAMES.get(register(name), name)
        if register(name) in self.either_entries:
            if expect is not None:
                raise CaseError(f"the read of {name} may return either word, and takes no expect")
            self.read_either(register(name), placement)
        elif expect is not None:
            self.read(name, int(expect), int(mask), **placement)
        elif name == "ID":
            self.read(name, ID_VALUE, **placement)
        elif name == "BUILD":
            self.read(name, self.samples, 0xFF, **placement)
        elif name == "GAIN":
            self.read(name, self.gain, 0x3FF, **placement)
        elif name.startswith("DELAY["):
            self.read(name, int(self.delays[register(name) - 0x10]), 0xFF, **placement)
        elif name in RESET_PPS:
            self.read(name, self.registers[name], **placement)
        elif name == "PPS_COUNTS":
            self.read_pps_counts(placement)
        elif name == "STATUS":
            self.read_link_state(name, placement, STATUS_KNOWN if mask == 0xFFFFFFFF else mask)
        elif name in ("LOST_FRAMES[0]", "LOST_FRAMES[1]"):
            self.read_link_state(name, placement, mask)
        elif name in ("LOST_SLOTS[0]", "LOST_SLOTS[1]", "ECC_COUNTS", "ECC_LAST"):
            self.read_counts(name, placement)
        elif name == "IRQ_ENABLE":
            self.read(name, self.irq_enable, IRQ_BITS, **placement)
        elif name == "COUNT_BLOCKS":
            self.read(name, self.count_blocks, 0x7FF, **placement)
        elif isinstance(name, str) and name.startswith("0x") and \
                schedule.SCHEDULE_BASE <= register(name) < schedule.SCHEDULE_BASE + 2 * schedule.TABLE_SLOTS:
            link, slot = divmod(register(name) - schedule.SCHEDULE_BASE, schedule.TABLE_SLOTS)
            entry = self.shadow_schedule[link][slot] if slot < len(self.shadow_schedule[link]) else None
            self.read(register(name), schedule.entry_word(entry), 0x7FF, **placement)
        elif isinstance(name, str) and name.startswith("0x") and \
                WEIGHT_BASE <= register(name) < WEIGHT_BASE + 1024:
            address = register(name)
            window = self.read(address, *self.known_value(address), **placement)
            if address in self.shadow_settled and window[0] <= self.shadow_settled[address]:
                raise CaseError(f"the read of shadow weight {name} may come before the copy into "
                                f"the shadow has written it")
        elif name == "IRQ_STATUS" and mask == UPSET_IRQ_BIT:
            self.read_irq_upset(placement)
        elif name == "UPSET_STATUS":
            self.read_upset_status(placement)
        elif name == "CHANGE_STATUS":
            self.read_change_status(placement)
        elif name == "IRQ_STATUS" and mask == counters.IRQ_BIT:
            self.read_irq_closed(placement)
        elif name == "IRQ_STATUS" and mask in (counters.PARITY_IRQ_BIT,
                                               counters.PARITY_IRQ_BIT | counters.IRQ_BIT):
            self.read_irq_parity(mask, placement)
        elif name == "IRQ_STATUS":
            self.read_irq_status(placement)
        elif counters.is_counter(register(name)):
            self.step_burst_read(register(name), 1, None, mask, placement)
        elif name in ("BRIDGE_STATUS", "BRIDGE_LOST"):
            self.read(name, 0, **placement)
        elif name.startswith("DESKEW_STATUS["):
            self.read_deskew_status(int(name[14]), placement, frame_tap)
        elif name.startswith("DESKEW_TAP["):
            self.read_tap(int(name[11]), int(name[14]), placement)
        else:
            raise CaseError(f"the model does not know the value of {name}: give expect and mask")

    def read_pps_counts(self, placement):
        mark = len(self.events)
        window = self.read("PPS_COUNTS", 0, 0, **placement)
        values = set()
        for edge in (0, 1):
            tb = self.timebase(edge)
            for cycle in window:
                status = tb.status(cycle)
                values.add((status["missing"] & 0xFFFF) << 16 | (status["spurious"] & 0xFFFF))
        if len(values) != 1:
            raise CaseError(f"PPS_COUNTS changes while it is read at edge {self.events[mark][0]}")
        edge, code, address, _, _ = self.events[mark]
        self.events[mark] = (edge, code, address, values.pop(), 0xFFFFFFFF)

    def read_irq_status(self, placement):
        """IRQ_STATUS is known only as zero after a control soft reset with no event since."""
        if self.control_reset_cycle is None or self.injections or self.pps_edges:
            raise CaseError("the model knows IRQ_STATUS only after a control soft reset, in a case "
                            "without PPS or error injection: give expect and mask")
        window = self.read("IRQ_STATUS", 0, 0x3F, **placement)
        for stop in self.stops:
            if timing.DP_PER_EDGE * stop["first"] <= window[1] + 8 and \
                    timing.DP_PER_EDGE * stop["join"] >= self.control_reset_cycle:
                raise CaseError("a link is lost between the control soft reset and the IRQ_STATUS "
                                "read")

    def step_delays(self, values, placement):
        values = [int(v) for v in values]
        if len(values) != 16 or min(values) < 0 or max(values) > 255:
            raise CaseError("delays are 16 values from 0 to 255")
        for element, value in enumerate(values):
            if value == self.delays[element]:
                continue
            window = self.write(f"DELAY[{element}]", value,
                                latency=(0, timing.MARKER_LATENCY_MAX), **placement)
            placement = {}
            self.delays[element] = value
            self.delay_changes.append((self.first_block_after(window[1]), element, value))
            self.carry_control(window)

    def step_inject(self, inject, placement):
        table = inject["table"]
        bits = [int(b) for b in inject["bits"]]
        if not 1 <= len(bits) <= 2 or len(set(bits)) != len(bits):
            raise CaseError("an injection flips one or two distinct bits")
        if table == "weights":
            element, subband = int(inject["element"]), int(inject["subband"])
            address, width, code = 64 * element + subband, ECC_WEIGHT_BITS, 0
        elif table == "write_map":
            beam, subband = int(inject["beam"]), int(inject["subband"])
            address, width, code = 64 * beam + subband, ECC_SCHEDULE_BITS, 2
        elif table == "read_schedule":
            link, slot = int(inject["link"]), int(inject["slot"])
            if link not in (0, 1) or not 0 <= slot < schedule.TABLE_SLOTS:
                raise CaseError(f"read schedule entry of link {link} slot {slot} does not exist")
            address, width, code = schedule.TABLE_SLOTS * link + slot, 2 * ECC_SCHEDULE_BITS, 1
        else:
            raise CaseError(f"unknown table {table!r}")
        if max(bits) >= width:
            raise CaseError(f"bit {max(bits)} is past the {width}-bit stored word")
        # The schedule word and the bank location carry a code each, so one flip in each
        # half is two single errors, which one visit counts as one corrected word.
        double = len(bits) == 2 and (table != "read_schedule"
                                     or bits[0] // ECC_SCHEDULE_BITS == bits[1] // ECC_SCHEDULE_BITS)
        value = (code << 28 | address | bits[0] << 14
                 | (bits[1] << 20 | 1 << 26 if len(bits) == 2 else 0))
        window = self.write("ECC_INJECT", value, **placement)

        # The word changes within the injection's own window, and the first scrub
        # visit after that counts it, once.
        copied = False
        if table == "write_map":
            applied = (window[0], window[1] + timing.ECC_APPLY_CYCLES)
        else:
            applied = (window[0], window[1] + timing.ECC_RMW_CYCLES)
            if self.changes and applied[0] < self.ready_cycle:
                copied = table == "weights" and self.weight_copy_window(applied)
                if not copied:
                    raise CaseError(f"ECC_INJECT of {table} entry {address} may meet the switch "
                                    f"of the active copy or the copy into the shadow after it")
        if table == "weights":
            first = timing.WEIGHT_SCRUB_FIRST + timing.WEIGHT_SCRUB_LANE * (element // 4) \
                + timing.WEIGHT_SCRUB_STEP * (64 * (element % 4) + subband)
            period = timing.WEIGHT_SCRUB_CYCLES
            register_address = WEIGHT_BASE + address
        elif table == "read_schedule":
            first = timing.TABLE_SCRUB_FIRST + timing.TABLE_SCRUB_STEP * address
            period = timing.TABLE_SCRUB_CYCLES
            register_address = schedule.SCHEDULE_BASE + address
        else:
            group = 4 * subband + beam % 4
            first = timing.MAP_SCRUB_FIRST + timing.MAP_SCRUB_STEP * (193 * group % 256)
            period = timing.MAP_SCRUB_CYCLES
            register_address = 0x2400 + address
        visit = first + period * max(0, -(-(applied[0] - first) // period))
        if visit <= applied[1]:
            raise CaseError(f"ECC_INJECT of {table} entry {address} may land in grid cycles "
                            f"{applied[0]} to {applied[1]}, which holds its scrub visit in "
                            f"cycle {visit}, so its count is not determined")
        if copied:
            self.copy_scrubbed_weight(element, subband, len(bits) == 2, visit)
        # The scrubbers' events may reach the counters in either order this close.
        for other in self.injections:
            if other["counted"] is not None and abs(other["counted"] - visit) <= timing.SCRUB_COUNT_SPAN:
                raise CaseError(f"the counts of {table} entry {address} and {other['table']} entry "
                                f"{other['address']} may reach ECC_COUNTS in either order")
        item = {"table": table, "address": address, "double": double, "applied": applied,
                "counted": visit, "register": register_address}
        self.notes.append(f"{table} entry {address} injected in grid cycles {applied[0]} to "
                          f"{applied[1]}, counted by the visit in cycle {visit}")
        if double:
            if table == "write_map":
                item.update(self.lost_slot(beam, subband, applied))
            elif table == "read_schedule":
                item.update(self.lost_entry(link, slot, bits, applied))
            else:
                item.update(self.zero_weight(element, subband, applied))
        self.injections.append(item)

    def switch_cycles(self, block):
        """Grid cycles in which the weight lanes, the buffer writer and the read side switch
        to the tables of a change that takes effect at `block`."""
        return {"weights": timing.WEIGHT_SCRUB_FIRST + self.block_cycles * block,
                "write_map": timing.MAP_SWITCH_FIRST + self.block_cycles * block,
                "read_schedule": timing.FETCH_FIRST - timing.LOOKUP_LEAD
                + self.block_cycles * (block + 1)}

    def end_injections(self, block):
        """A change replaces every active table, so an injected word stops acting at its switch.

        The old copy is left as it is until a later commit overwrites it, and the scrubbers
        visit only the new one, so an injection whose visit comes after the switch is never
        counted.
        """
        margin = timing.SWITCH_MARGIN
        for item in self.injections:
            if "ended" in item:
                continue
            switch = self.switch_cycles(block)[item["table"]]
            if item["applied"][1] + margin >= switch:
                raise CaseError(f"ECC_INJECT of {item['table']} entry {item['address']} may land "
                                f"after the switch in grid cycle {switch}")
            visit = item["counted"]
            if visit is not None and abs(visit - switch) <= margin:
                raise CaseError(f"the visit of {item['table']} entry {item['address']} in grid "
                                f"cycle {visit} may meet the switch in cycle {switch}")
            if visit is not None and visit > switch:
                item["counted"] = None
                self.notes.append(f"{item['table']} entry {item['address']}: the switch in grid "
                                  f"cycle {switch} comes before its visit, so it is never counted")
            if "frame" in item:
                item["end_frame"] = max(item["frame"], self.samples * block)
            elif "block" in item:
                item["end"] = max(item["block"], block)
            item["ended"] = switch
            self.notes.append(f"{item['table']} entry {item['address']}: replaced by the change "
                              f"at block {block}")

    def weight_copy_window(self, applied):
        """True when a weight injection lands in the new active copy of the last change,
        after the weight lanes have switched and before the read side has."""
        switches = self.switch_cycles(self.changes[-1]["block"])
        return applied[0] > switches["weights"] + timing.SWITCH_MARGIN \
            and applied[1] + timing.SWITCH_MARGIN < switches["read_schedule"]

    def copy_scrubbed_weight(self, element, subband, double, visit):
        """The copy into the shadow after the read switch takes the word as the scrubber left it."""
        copy = self.switch_cycles(self.changes[-1]["block"])["read_schedule"] + timing.LOOKUP_LEAD
        if visit + timing.SWITCH_MARGIN >= copy:
            raise NotImplementedError(f"weight ({element}, {subband}) injected before the copy "
                                      f"into the shadow and visited in grid cycle {visit}, after "
                                      f"the copy may have taken it, is not modelled")
        if double:
            weights = self.shadow_weights.copy()
            weights[element, subband] = 0
            self.shadow_weights = weights
            self.shadow_settled[WEIGHT_BASE + 64 * element + subband] = self.ready_cycle
            self.notes.append(f"weight ({element}, {subband}) written back as zero in grid cycle "
                              f"{visit} and copied into the shadow")

    def lost_slot(self, beam, subband, applied):
        """Slot and first block that a double error in the write map entry of a slice loses."""
        if not self.changes:
            raise CaseError("the write map is injected before any schedule is active")
        plan = self.changes[-1]["schedule"]
        places = [(link, slot) for link in (0, 1) for slot, entry in enumerate(plan[link])
                  if entry == (beam, subband)]
        if len(places) != 1:
            raise NotImplementedError(f"slice ({beam}, {subband}) is scheduled {len(places)} times")
        link, slot = places[0]
        if applied[0] < self.block_cycles * (self.changes[-1]["block"] + 1):
            raise CaseError("the injection may meet the write map switch")

        # The written flag is set by the slice's sample in the last frame of the block, which
        # the writer sees up to MARKER_LATENCY_MAX cycles after its grid frame.
        block = 0
        while True:
            last_frame = self.block_cycles * block + 256 * (self.samples - 1)
            if applied[1] < last_frame:
                break
            if applied[0] <= last_frame + 256 + timing.MARKER_LATENCY_MAX:
                raise CaseError(f"the injection may land while the writer takes the last frame "
                                f"of block {block}")
            block += 1
        self.notes.append(f"write map entry of slice ({beam}, {subband}) broken in grid cycles "
                          f"{applied[0]} to {applied[1]}: link {link} slot {slot} lost from "
                          f"block {block}")
        return {"link": link, "slot": slot, "block": block}

    def zero_weight(self, element, subband, applied):
        """First grid frame that an uncorrectable weight multiplies as zero."""
        read = timing.WEIGHT_SCRUB_FIRST + 4 * subband + element % 4
        frame = max(0, -(-(applied[0] - read) // 256))
        if read + 256 * frame <= applied[1]:
            raise CaseError(f"the weight of element {element} subband {subband} is read in grid "
                            f"cycle {read + 256 * frame}, inside the injection's window "
                            f"{applied[0]} to {applied[1]}, so its first zero frame is not "
                            f"determined")
        self.notes.append(f"weight of element {element} subband {subband} zero from grid frame "
                          f"{frame}")
        return {"element": element, "subband": subband, "frame": frame}

    def lost_entry(self, link, slot, bits, applied):
        """Slot, first block and header that a double error in a read schedule word loses."""
        if slot >= schedule.slots(self.samples):
            self.notes.append(f"read schedule entry of link {link} slot {slot} is never looked up")
            return {}
        plan = self.changes[-1]["schedule"] if self.changes else schedule.empty(self.samples)
        entry = plan[link][slot]
        if bits[0] < ECC_SCHEDULE_BITS:
            # An uncorrectable schedule word is sent as lost with its data bits as stored.
            flips = sum(1 << bit for bit in bits if bit < 11)
            word = schedule.entry_word(entry) ^ flips
            header = (word >> 6 & 0xF, word & 0x3F)
        elif entry is None:
            self.notes.append(f"bank location of unused link {link} slot {slot} broken, slot "
                              f"stays idle")
            return {}
        else:
            header = entry

        # The lookup of slot j's entry comes LOOKUP_LEAD cycles before its fetch.
        lookup = timing.FETCH_FIRST + 128 * slot - timing.LOOKUP_LEAD + 4 * link
        block = 0
        while lookup + self.block_cycles * (block + 1) <= applied[1]:
            if lookup + self.block_cycles * (block + 1) >= applied[0]:
                raise CaseError(f"the injection may land while link {link} looks up slot {slot} "
                                f"of block {block}")
            block += 1
        self.notes.append(f"read schedule entry of link {link} slot {slot} broken in grid cycles "
                          f"{applied[0]} to {applied[1]}: lost from block {block} as beam "
                          f"{header[0]} subband {header[1]}")
        return {"link": link, "slot": slot, "block": block, "header": header}

    def packet_cycle(self, block, slot):
        """Grid cycle in which word 0 of a packet leaves the pins, rounded down."""
        return (self.block_cycles * (block + 1) + 128 * slot
                + timing.PIPELINE_PS // (1000 * timing.DP_PERIOD_NS))

    def lost_packets(self, link, cycle):
        """Lost packets that output link `link` has sent by grid cycle `cycle`, None if unsure."""
        count = 0
        for item in self.injections:
            if item.get("link") != link:
                continue
            block = item["block"]
            while block < item.get("end", MAX_BLOCKS):
                sent = self.packet_cycle(block, item["slot"])
                if cycle < sent - timing.LOST_COUNT_LEAD:
                    break
                if cycle <= sent + 128:
                    return None
                count += 1
                block += 1
        return count

    def ecc_counts(self, cycle):
        """ECC_COUNTS and ECC_LAST at grid cycle `cycle`, None while a count may be changing."""
        corrected = uncorrectable = 0
        last = [(-1, 0), (-1, 0)]
        for item in self.injections:
            visit = item["counted"]
            if visit is None:
                continue
            if visit - timing.SCRUB_COUNT_SPAN <= cycle <= visit + timing.SCRUB_COUNT_SPAN:
                return None
            if cycle > visit:
                kind = int(item["double"])
                if kind:
                    uncorrectable += 1
                else:
                    corrected += 1
                if visit > last[kind][0]:
                    last[kind] = (visit, item["register"])
        return uncorrectable << 16 | corrected, last[1][1] << 16 | last[0][1]

    def read_counts(self, name, placement):
        mark = len(self.events)
        window = self.read(name, 0, 0, **placement)
        edge = self.events[mark][0]
        if name.startswith("LOST_SLOTS"):
            counts = {self.lost_packets(int(name[-2]), cycle) for cycle in window}
            if None in counts or len(counts) != 1:
                raise CaseError(f"{name} read at edge {edge} meets a lost packet")
            value, mask = counts.pop(), 0xFFFFFFFF
        else:
            values = {self.ecc_counts(cycle) for cycle in range(window[0], window[1] + 1)}
            if None in values or len(values) != 1:
                raise CaseError(f"{name} read at edge {edge} meets a scrub visit that counts")
            counts, last = values.pop()
            value, mask = (counts if name == "ECC_COUNTS" else last), 0xFFFFFFFF
        self.events[mark] = (self.events[mark][0], SPI_READ, REGISTERS[name], value & mask, mask)

    def make_schedule(self, spec):
        if "full" in spec:
            full = spec["full"]
            return schedule.full_schedule(self.samples, full["seed"],
                                          [tuple(s) for s in full.get("include", [])])
        if "reshuffle" in spec:
            if not self.changes:
                raise CaseError("reshuffle needs an earlier schedule")
            shuffle = spec["reshuffle"]
            return schedule.reshuffle(self.changes[-1]["schedule"], self.samples,
                                      shuffle["seed"], shuffle.get("replace", 0))
        if "slices" in spec:
            return schedule.split(spec["slices"], self.samples)
        if "beam" in spec:
            return schedule.split([(spec["beam"], k) for k in range(64)], self.samples)
        if "subband" in spec:
            return schedule.split([(b, spec["subband"]) for b in range(16)], self.samples)
        if "links" in spec:
            return [[tuple(e) if e is not None else None for e in link] for link in spec["links"]]
        raise CaseError(f"unknown schedule spec {spec}")

    def step_change(self, change, placement):
        if self.either_entries:
            raise CaseError(f"shadow entries {sorted(hex(a) for a in self.either_entries)} may hold "
                            f"either word: write them again before a change")
        ident = int(change["id"]) & 0xFF
        plan = self.make_schedule(change["schedule"]) if "schedule" in change else \
            [list(link) for link in self.shadow_schedule]
        weights = self.shadow_weights
        if "weights" in change:
            spec = change["weights"]
            weights = geometry.delay_weights(spec["tau"], spec["phi"], spec.get("taper", [1.0] * 16))

        # shadow ready and no change in flight
        active = self.changes[-1]["id"] if self.changes else 0
        state = COMMITTED_STATE if self.committed is not None else 0
        settled = max([self.ready_cycle] + [dog["high"] + timing.CHANGE_STATUS_MARGIN
                                            for dog in self.watchdogs.values()])
        self.read("CHANGE_STATUS", active << 16 | 0x10 | state, 0x00FF0013,
                  earliest=timing.grid_edge(settled + 1, self.origin), **placement)

        # shadow tables
        for address, word in schedule.register_writes(plan, self.samples, self.shadow_schedule):
            self.write(address, word)
        self.shadow_schedule = [list(link) + [None] * (schedule.slots(self.samples) - len(link))
                                for link in plan]
        changed = np.argwhere((weights != self.shadow_weights).any(axis=-1))
        for element, subband in changed:
            value = weights[element, subband]
            self.write(WEIGHT_BASE + 64 * int(element) + int(subband),
                       (int(value[0]) & 0xFFFF) << 16 | (int(value[1]) & 0xFFFF))
        self.shadow_weights = weights

        # commit and check its answer
        window = self.write("COMMIT", ident)
        refusal = schedule.check(plan, self.samples)
        answer = timing.grid_edge(window[1] + timing.COMMIT_LATENCY_MAX + 1, self.origin)
        self.check_watchdogs(window, "COMMIT")
        answered = self.cycle_ceil(timing.edge_ns(answer))
        if refusal:
            self.change_log.append((window[0], answered, None, refusal))
            self.read("CHANGE_STATUS", refusal << 8, 0xF03, earliest=answer)
            self.notes.append(f"change {ident}: refused with code {refusal}")
            return
        self.change_log.append((window[0], answered, COMMITTED_STATE, 0))
        self.read("CHANGE_STATUS", 1, 0x3, earliest=answer)

        # arm
        arm = change.get("arm", "next")
        if arm == "none":
            self.committed = {"id": ident, "answered": answered}
            self.notes.append(f"change {ident}: committed, not armed")
            return
        if arm == "next":
            window = self.write("ARM", ARM_NEXT, latency=(0, 0))
            block = self.first_block_after(window[1])
            second = None
        else:
            mark = len(self.events)
            window = self.write("ARM", 0)
            seconds_late, _ = self.timebase(1).at(window[1])
            second = int(arm["second"]) if "second" in arm else seconds_late + int(arm["seconds_ahead"])
            if second <= seconds_late:
                raise NotImplementedError(f"ARM for second {second} would be refused (code 5), "
                                          f"refusals are not modelled")
            edge, code, address, _, mask = self.events[mark]
            self.events[mark] = (edge, code, address, second & 0x7FFFFFFF, mask)
            block = self.pps_block(second, window)
            self.pps_arms.append((second, window, block))

        self.changes.append({"id": ident, "block": block, "schedule": self.shadow_schedule,
                             "weights": weights, "second": second})
        self.committed = None
        start = self.block_cycles * block
        self.change_log += [(window[0], window[1], 2, None),
                            (start - 2, start + 2, SWITCHING_STATE, None),
                            (start + self.block_cycles + timing.FETCH_FIRST - 2,
                             start + self.block_cycles + timing.FETCH_FIRST + 2, 0, None)]
        read_switch = self.block_cycles * (block + 1) + timing.MARKER_LATENCY_MAX + 16
        self.ready_cycle = read_switch + timing.SHADOW_COPY_MAX
        self.notes.append(f"change {ident}: armed in grid cycles {window[0]} to {window[1]}, "
                          f"takes effect at block {block}"
                          + (f" (second {second})" if second is not None else ""))
        self.end_injections(block)

    def pps_block(self, second, window):
        found = set()
        for edge in (0, 1):
            event = self.timebase(edge).second_reaching(second, after=window[1])
            found.add(-(-event // self.block_cycles))
        if len(found) != 1:
            raise CaseError(f"the block of second {second} depends on when the timebase "
                            f"registers arrive")
        return found.pop()


    # planted upsets
    def plant_cycle(self, plant, target):
        """Grid cycle before whose edge a plant lands: given, against the last change's switch
        of the target's table, before the block start at which the grid position wraps, or
        after the SPI steps so far."""
        timed = {"cycle", "switch", "wrap"} & set(plant)
        if len(timed) > 1:
            raise CaseError(f"a plant takes one of cycle, switch or wrap, not {sorted(timed)}")
        if "cycle" in plant:
            return int(plant["cycle"])
        if "switch" in plant:
            if target not in SWITCH_TABLES:
                raise CaseError(f"{target} has no switch to plant against")
            if not self.changes:
                raise CaseError(f"the plant into {target} names a switch, and no change was armed")
            table = SWITCH_TABLES[target]
            return self.switch_cycles(self.changes[-1]["block"])[table] + int(plant["switch"])
        if "wrap" in plant:
            return self.block_cycles * int(plant["wrap"]) + int(plant.get("offset", 0))
        if self.spi_end_ns is None:
            raise CaseError("a plant without a time needs an SPI step before it")
        cycle = self.cycle_ceil(self.spi_end_ns + timing.PLANT_MARGIN_NS + timing.DP_PERIOD_NS)
        cycle = max([cycle] + [other + PLANT_SPACING for other in self.plant_cycles])
        # A plant into the change state waits for the last change to settle.
        if target in ("commit_busy", "change_state") and self.change_log:
            cycle = max(cycle, max(last for _, last, _, _ in self.change_log)
                        + 2 * timing.CHANGE_STATUS_MARGIN)
        # A fill plant falls one cycle after a read point.
        if target.startswith("rx_fill"):
            point = self.read_point[int(target[-2])]
            cycle += (point + 2 - cycle) % timing.DP_PER_EDGE
        # A transmit step falls in the idle words between two packets.
        if target.startswith(("tx_fuller", "tx_emptier")):
            low, high = self.tx_idle_positions()
            position = (cycle - timing.tx_framer_cycle(0, self.samples)) % 128
            if not low <= position <= high:
                cycle += (low - position) % 128
        return cycle

    def tx_idle_positions(self):
        """Positions in a slot, from word 0, at which a transmit step moves only idle words: the
        word written before the step and the ones around it are all zero."""
        return 18 + packets.payload_words(self.samples) + 4, 126

    def step_plant(self, plant, placement):
        """A single upset planted half a dp_clk cycle before the edge of a grid cycle."""
        if placement or not isinstance(plant, dict) \
                or set(plant) - {"target", "copy", "bit", "cycle", "switch", "wrap", "offset"}:
            raise CaseError(f"a plant step takes target, copy, bit and at most one of cycle, "
                            f"switch or wrap (with offset), not {plant} {sorted(placement)}")
        target = plant.get("target")
        if target not in PLANT_TARGETS:
            raise CaseError(f"unknown plant target {target!r}, the testbench has {PLANT_TARGETS}")
        bit = int(plant.get("bit", 0))
        cycle = self.plant_cycle(plant, target)
        if cycle < 1:
            raise CaseError(f"the plant into {target} comes before the grid runs (cycle {cycle})")
        # The testbench checks a voted copy again two cycles after its flip.
        near = [other for other in self.plant_cycles if abs(other - cycle) < PLANT_SPACING]
        if near:
            raise CaseError(f"the plant into {target} at grid cycle {cycle} comes within "
                            f"{PLANT_SPACING} cycles of the plant at cycle {near[0]}")
        self.plant_cycles.append(cycle)
        lead = timing.TX_PLANT_LEAD_NS if target.startswith("tx_") else timing.DP_PERIOD_NS // 2
        moment = timing.edge_ns(self.origin) + timing.DP_PERIOD_NS * cycle - lead
        voted = target in VOTED_WIDTHS or target == "position"
        if voted:
            width = VOTED_WIDTHS.get(target, (256 * self.samples - 1).bit_length())
            copy = COPIES.get(plant.get("copy", "b"))
            # A negative bit counts from the top, so one case fits both build sizes.
            bit = bit + width if bit < 0 else bit
            if copy is None or not 0 <= bit < width:
                raise CaseError(f"{target} has copies a, b and c of {width} bits, not copy "
                                f"{plant.get('copy')!r} bit {bit}")
        else:
            if "copy" in plant:
                raise CaseError(f"{target} is a plain flop without copies")
            copy = PLAIN_COPY
            if self.spi_end_ns is not None and moment < self.spi_end_ns + timing.PLANT_MARGIN_NS:
                raise CaseError(f"the plant into {target} at grid cycle {cycle} comes within "
                                f"{timing.PLANT_MARGIN_NS} ns of the SPI steps before it")
        self.events.append((moment // timing.REF_PERIOD_NS, PLANT,
                            4 * PLANT_TARGETS.index(target) + copy, bit,
                            moment % timing.REF_PERIOD_NS))
        what = f"{target}" + (f" copy {'abc'[copy]}" if voted else "") + f" bit {bit}"
        # The steps after a plant into a plain flop come after it.
        if not voted:
            self.spi_end_ns = max(self.spi_end_ns or 0, moment)
        if voted:
            self.notes.append(f"{what} flipped before grid cycle {cycle}, outvoted")
        elif target == "gain":
            self.plant_gain(bit, what, cycle)
        elif target == "commit_busy":
            self.plant_commit_busy(bit, what, cycle)
        elif target == "change_state":
            self.plant_change_state(bit, what, cycle)
        elif target in BRIDGE_WIDTHS:
            self.plant_bridge_state(target, bit, what, cycle)
        elif target.startswith("rx_fill"):
            self.plant_rx_fill(int(target[-2]), what, cycle)
        elif target.startswith(("tx_fuller", "tx_emptier")):
            self.plant_tx_step(int(target[-2]), 1 if "fuller" in target else -1, what, cycle, moment)
        else:
            kind = target[:-3]
            if not 0 <= bit <= TX_SYNC_SAFE_BITS[kind]:
                raise CaseError(f"{target} bit {bit} can show the FIFO empty or full, which moves "
                                f"its pointers; bits 0 to {TX_SYNC_SAFE_BITS[kind]} spoil one fill only")
            self.notes.append(f"{what} flipped before grid cycle {cycle}: one read's fill is wrong, "
                              f"and nothing restarts")

    def plant_gain(self, bit, what, cycle):
        """A flip of the GAIN control copy shows in a read back and reaches the datapath with
        the next configuration write."""
        if not 0 <= bit < 10:
            raise CaseError("GAIN has bits 9 to 0")
        self.gain ^= 1 << bit
        self.gain_flipped = True
        self.notes.append(f"{what} flipped before grid cycle {cycle}, GAIN reads {self.gain}")

    def carry_control(self, window):
        """A configuration write reloads every datapath copy, a flipped GAIN included."""
        if not self.gain_flipped:
            return
        block = self.first_block_after(window[1])
        self.gains.append((block, self.gain))
        self.gain_flipped = False
        self.notes.append(f"configuration write carries GAIN {self.gain} into the datapath from "
                          f"block {block}")

    def step_delay_write(self, element, value, placement):
        if not 0 <= value <= 255:
            raise CaseError(f"DELAY[{element}] {value} is outside 8 bits")
        window = self.write(f"DELAY[{element}]", value, latency=(0, timing.MARKER_LATENCY_MAX),
                            **placement)
        if value != self.delays[element]:
            self.delays[element] = value
            self.delay_changes.append((self.first_block_after(window[1]), element, value))
        self.carry_control(window)

    def change_state_at(self, cycle):
        """CHANGE_STATUS state and refusal in grid cycle `cycle`, None while either changes."""
        state, refusal = 0, 0
        for first, last, new_state, new_refusal in sorted(self.change_log):
            if first - timing.CHANGE_STATUS_MARGIN <= cycle <= last + timing.CHANGE_STATUS_MARGIN:
                return None
            if last < cycle:
                state = state if new_state is None else new_state
                refusal = refusal if new_refusal is None else new_refusal
        return state, refusal

    def watchdog(self, name, what, cycle, bound, bit):
        low, high = (cycle + bound + spread for spread in timing.WATCHDOG_SPREAD_CYCLES)
        self.watchdogs[name] = {"plant": cycle, "low": low, "high": high}
        self.upset_event(low, high, bit)
        self.notes.append(f"{what} planted before grid cycle {cycle}, its watchdog expires in "
                          f"grid cycles {low} to {high}")
        return low, high

    def plant_commit_busy(self, bit, what, cycle):
        """commit_busy set with no commit in flight: commits are refused with code 4 until the
        watchdog forges an answer with code 8."""
        known = self.change_state_at(cycle)
        if bit or known is None or known[0] != 0:
            raise CaseError(f"commit_busy is planted as bit 0 while the change state is idle and "
                            f"settled, not {known} in grid cycle {cycle}")
        low, high = self.watchdog("commit_busy", what, cycle, timing.COMMIT_WATCHDOG_CYCLES,
                                  UPSET_COMMIT)
        self.change_log.append((low, high, None, REFUSAL_WATCHDOG))

    def plant_change_state(self, bit, what, cycle):
        """COMMITTED turned to SWITCHING by a flip of bit 1, with no switch under way: the
        watchdog forges the read-side switch and the state returns to idle."""
        known = self.change_state_at(cycle)
        if bit != 1 or known is None or known[0] != COMMITTED_STATE:
            raise CaseError(f"a stray switching state is planted as bit 1 of a settled committed "
                            f"state, not bit {bit} of {known} in grid cycle {cycle}")
        low, high = self.watchdog("switching", what, cycle,
                                  timing.SWITCH_WATCHDOG_BLOCKS * self.block_cycles, UPSET_SWITCH)
        self.change_log += [(cycle - 1, cycle + 1, SWITCHING_STATE, None), (low, high, 0, None)]
        self.committed = None

    def plant_bridge_state(self, target, bit, what, cycle):
        """A flip of an idle bridge end's state, its handshake line for bit 0: the state is
        not a legal one, so the end returns to idle at once with its UPSET_STATUS bit set,
        and the transfer before it is not made again."""
        if not 0 <= bit < BRIDGE_WIDTHS[target]:
            raise CaseError(f"{target} has bits 0 to {BRIDGE_WIDTHS[target] - 1}")
        upset = UPSET_BRIDGE_CONTROL if target == "bridge_state" else UPSET_BRIDGE_DATAPATH
        self.upset_event(cycle, cycle + timing.UPSET_CAUSE_CYCLES, upset)
        self.notes.append(f"{what} flipped before grid cycle {cycle}, the end returns to idle "
                          f"and sets UPSET_STATUS bit {upset}")

    def plant_rx_fill(self, link, what, cycle):
        """A receive FIFO one word fuller: the fill check fails at the next two read points,
        whose samples still go out, the second from the slot the write pointer skipped, and the
        link is zeroed from the read after them, then restarts and rejoins as after an ADC link
        soft reset."""
        point = self.read_point[link]
        if (cycle - point) % timing.DP_PER_EDGE != 2:
            raise CaseError(f"a fill plant on link {link} falls one cycle after a read point, in a "
                            f"grid cycle {(point + 2) % 4} modulo 4, not {cycle}")
        read = cycle + 2
        first = (read - point) // timing.DP_PER_EDGE + timing.FILL_FIRST_ZERO
        runs = self.zero_runs(link)
        if any(start - 2 <= first < end + 2 for start, end in runs) or first < runs[-1][1]:
            raise CaseError(f"link {link} is not joined at grid sample {first}, where the fill "
                            f"plant would restart it")
        first_ns = timing.edge_ns(self.origin) + first * timing.REF_PERIOD_NS
        low, high = (first_ns + bound for bound in timing.ADC_SOFT_REJOIN_NS)
        block_ns = self.block_cycles * timing.DP_PERIOD_NS
        rejoin = -(-(low - timing.edge_ns(self.origin)) // block_ns)
        if timing.edge_ns(self.origin) + rejoin * block_ns <= high:
            raise CaseError(f"block {rejoin} starts inside the rejoin window of link {link} after "
                            f"the fill plant")
        join = 64 * self.samples * rejoin
        self.stops.append({"link": link, "first": first, "join": join})
        self.stale.append((link, first - 1, first - 2))
        self.stale.append((link, first - 2, first - 2 - timing.FILL_STALE_SAMPLES))
        last = read + timing.DP_PER_EDGE * timing.FILL_FIRST_ZERO
        self.upset_event(last, last + timing.UPSET_CAUSE_CYCLES, UPSET_RX_FILL[link])
        self.notes.append(f"{what} stepped before grid cycle {cycle}: the reads in cycles {read} to "
                          f"{last} fail the fill check, grid sample {first - 2} is the skipped "
                          f"slot's and {first - 1} a sample late, grid samples {first} to "
                          f"{join - 1} zeroed, rejoins at block {rejoin}")

    def plant_tx_step(self, link, step, what, cycle, moment):
        """A transmit FIFO a word fuller or emptier: the packets up to the restart leave a word
        late or early, and the link is silent for one block as after its soft reset."""
        low, high = self.tx_idle_positions()
        first_word = timing.tx_framer_cycle(0, self.samples)
        position = (cycle - first_word) % 128
        if not low <= position <= high or cycle < first_word:
            raise CaseError(f"the transmit step on link {link} at grid cycle {cycle} falls {position} "
                            f"words into a slot, outside the idle words {low} to {high}")
        act_low, act_high = (cycle + bound for bound in timing.TX_FILL_ACT_CYCLES)
        block = 0
        while timing.tx_framer_cycle(block, self.samples) < act_low - 1:
            block += 1
        start = timing.tx_framer_cycle(block, self.samples)
        if start <= act_high + 1:
            raise CaseError(f"block {block} starts at framer cycle {start}, inside the restart "
                            f"window {act_low} to {act_high} of the transmit step on link {link}")
        for silence in self.silences:
            if link in silence["links"] and abs(silence["block"] - block) <= 1:
                raise NotImplementedError("a transmit step near an output-link reset of the same "
                                          "link is not modelled")
        self.silences.append({"links": (link,), "block": block})
        slots = schedule.slots(self.samples)
        moved = -(-(cycle - first_word + 1) // 128)
        self.events.append((moment // timing.REF_PERIOD_NS, TX_SHIFT, link + (2 if step < 0 else 0),
                            moved, block * slots))
        if step < 0:
            self.early.append((link, moved))
        self.upset_event(act_low - 1, act_high - 1, UPSET_TX_FILL[link])
        self.notes.append(f"{what} stepped {'ahead' if step > 0 else 'back'} before grid cycle "
                          f"{cycle}: packets {moved} to {block * slots - 1} of link {link} leave a "
                          f"word {'late' if step > 0 else 'early'}, block {block} silent")

    def upset_event(self, low, high, bit):
        origin = timing.edge_ns(self.origin)
        self.upset_events.append((origin + timing.DP_PERIOD_NS * low + timing.UPSET_STATUS_NS[0],
                                  origin + timing.DP_PERIOD_NS * high + timing.UPSET_STATUS_NS[1],
                                  bit))

    def check_watchdogs(self, window, what):
        """A commit or arm must not reach the timebase while a planted state's watchdog may be
        expiring, since the model does not say which comes first."""
        for name, dog in self.watchdogs.items():
            if window[1] + timing.CHANGE_STATUS_MARGIN >= dog["plant"] \
                    and window[0] - timing.CHANGE_STATUS_MARGIN <= dog["high"]:
                raise CaseError(f"the {what} arriving in grid cycles {window[0]} to {window[1]} "
                                f"meets the planted {name} before its watchdog has expired in "
                                f"cycle {dog['high']}")

    def step_refused_commit(self, value, placement):
        """A COMMIT written while a planted commit_busy or switching state refuses it."""
        window = self.write("COMMIT", value, **placement)
        refusing = [dog for dog in self.watchdogs.values()
                    if dog["plant"] < window[0] and window[1] + timing.CHANGE_STATUS_MARGIN < dog["low"]]
        if not refusing:
            raise NotImplementedError("a COMMIT write on its own is modelled only while a planted "
                                      "upset refuses it, a change step makes the others")
        self.change_log.append((window[0], window[1] + timing.CHANGE_STATUS_MARGIN, None,
                                REFUSAL_IN_FLIGHT))
        self.notes.append(f"COMMIT of {value & 0xFF} in grid cycles {window[0]} to {window[1]} "
                          f"refused with code {REFUSAL_IN_FLIGHT}")

    def read_change_status(self, placement):
        """CHANGE_STATUS state, refusal and active identifier as the change log gives them."""
        mark = len(self.events)
        window = self.read("CHANGE_STATUS", 0, 0, **placement)
        known = [self.change_state_at(cycle) for cycle in window]
        if None in known or known[0] != known[1]:
            raise CaseError(f"the CHANGE_STATUS read at edge {self.events[mark][0]} meets a change "
                            f"of its state or refusal")
        state, refusal = known[0]
        switched = [change for change in self.changes
                    if self.block_cycles * (change["block"] + 1) + timing.FETCH_FIRST < window[0]]
        mask = 0x00FF0F03 if state != SWITCHING_STATE or not self.watchdogs else 0x0F03
        active = switched[-1]["id"] if switched else 0
        edge, code, address, _, _ = self.events[mark]
        self.events[mark] = (edge, code, address, (active << 16 | refusal << 8 | state) & mask, mask)

    def upset_history(self):
        """UPSET_STATUS and IRQ_STATUS bit 9 changes in time order, as (earliest, latest ns,
        kind, bits)."""
        if self.control_reset_cycle is not None and self.upset_events:
            raise NotImplementedError("UPSET_STATUS beside a control soft reset is not modelled")
        changes = [(low, high, "set", 1 << bit) for low, high, bit in self.upset_events]
        changes += [(moment, moment, "clear", bits) for moment, bits in self.upset_clears]
        changes += [(moment, moment, "irq_clear", 0) for moment in self.irq_upset_clears]
        return sorted(changes)

    def upset_state(self, low, high, what):
        """UPSET_STATUS and IRQ_STATUS bit 9 as a read taken between `low` and `high` ns sees
        them. A bit rising sets bit 9, and a clear in the cycle of an event loses to it."""
        value, irq = 0, False
        margin = 2 * timing.CTL_PERIOD_NS
        for first, last, kind, bits in self.upset_history():
            if last >= low - margin and first <= high + margin:
                raise CaseError(f"{what} meets a change of UPSET_STATUS or IRQ_STATUS bit 9 at "
                                f"{first} to {last} ns")
            if last >= low:
                continue
            if kind == "set":
                irq |= not value & bits
                value |= bits
            elif kind == "clear":
                value &= ~bits
            else:
                irq = False
        return value, irq

    def read_upset_register(self, name, placement):
        mark = len(self.events)
        self.read(name, 0, 0, **placement)
        edge = self.events[mark][0]
        low, high = timing.spi_read_window(timing.edge_ns(edge) + timing.SPI_START_NS)
        value, irq = self.upset_state(low, high, f"the {name} read at edge {edge}")
        if name == "UPSET_STATUS":
            word, mask = value, UPSET_BITS
        else:
            word, mask = UPSET_IRQ_BIT if irq else 0, UPSET_IRQ_BIT
        self.events[mark] = self.events[mark][:3] + (word, mask)

    def read_upset_status(self, placement):
        self.read_upset_register("UPSET_STATUS", placement)

    def read_irq_upset(self, placement):
        self.read_upset_register("IRQ_STATUS", placement)

    # deskew
    def step_deskew(self, deskew, placement):
        unknown = set(deskew) - {"link", "train", "wait", "release"}
        train, release = deskew.get("train") is True, deskew.get("release") is True
        if unknown or train == release or deskew.get("wait", True) not in (True, False) \
                or (release and "wait" in deskew):
            raise CaseError(f"a deskew step is {{\"link\": l, \"train\": true}}, with \"wait\": "
                            f"false to leave the training running, or {{\"link\": l, \"release\": "
                            f"true}}, not {deskew}")
        links = deskew["link"] if isinstance(deskew["link"], list) else [deskew["link"]]
        links = sorted({int(link) for link in links})
        if not links or not set(links) <= {0, 1}:
            raise CaseError(f"a deskew step names links {links}")
        if release:
            if any(self.pending[link] is None for link in links):
                raise CaseError(f"a release step names links {links}, not all of which have a "
                                f"training running")
            self.deskew_finish(links, {link: self.pending[link]["starts"] for link in links},
                               placement)
            return

        # A training left running must have ended before the next request.
        earliest = None
        for link in links:
            if self.pending[link] is not None:
                outcome = self.training_outcome(link, self.pending[link]["starts"])
                state, failing, trained, report = outcome
                self.record_result(link, state, failing, trained)
                edge = timing.grid_edge(report[1] + 1, self.origin)
                earliest = edge if earliest is None else max(earliest, edge)
        if earliest is not None:
            if "at" in placement and placement["at"] < earliest:
                raise CaseError(f"a train request at edge {placement['at']} may meet the end of the "
                                f"training before it")
            placement = dict(placement, earliest=earliest) if "at" not in placement else placement
        previous = list(self.results)
        starts, arrival = self.deskew_begin(links, placement)
        if deskew.get("wait", True):
            self.deskew_finish(links, starts)
        else:
            for link in links:
                self.pending[link] = {"starts": starts[link], "arrival": arrival,
                                      "previous": previous[link]}

    def open_hold(self, link):
        runs = [run for run in self.holds if run["link"] == link and run["join"] is None]
        return runs[0] if runs else None

    def deskew_begin(self, links, placement):
        """Hold, deskew mode and train request; the grid cycles in which each training may
        start, and those in which the request arrives."""
        hold = sum(1 << link for link in links)
        leaving = {}
        boundary = None
        if self.deskew_control & hold != hold:
            value = self.deskew_control | hold
            window = self.write("DESKEW_CONTROL", value, latency=(0, timing.DESKEW_HOLD_CYCLES),
                                **placement)
            placement = {}
            self.deskew_control = value
            block = self.first_block_after(window[1])
            boundary = self.block_cycles * block
            for link in links:
                if self.open_hold(link) is None:
                    leaving[link] = block
                    self.holds.append({"link": link, "first": 64 * self.samples * block,
                                       "join": None, "since_reset": False})
                    self.notes.append(f"link {link}: held from block {block}")

        # The ADC leaves data only after the last sample of a joined link has passed.
        now = self.origin if self.spi_end_ns is None else -(-self.spi_end_ns // timing.REF_PERIOD_NS)
        for link in links:
            if self.in_deskew_mode[link]:
                continue
            edge = now
            if link in leaving:
                edge = max(edge, self.origin + 64 * self.samples * leaving[link] - self.lag[link]
                           + timing.DESKEW_MODE_MARGIN_EDGES)
            self.events.append((edge, DESKEW_MODE, link, 1, 0))
            self.in_deskew_mode[link] = True

        # A request waits until the link is out and aligned, and a link that leaves restarts
        # and trains its frame pair first. So does a link whose clock has stopped.
        window = self.write("DESKEW_CONTROL", self.deskew_control | hold << TRAIN_SHIFT, **placement)
        release_ns = timing.edge_ns(self.release_edge)
        ready = [self.cycle_floor(release_ns + bound) for bound in timing.DESKEW_READY_AFTER_RESET_NS]
        starts = {}
        for link in links:
            low, high = window
            if self.open_hold(link)["since_reset"]:
                low, high = max(low, ready[0]), max(high, ready[1])
            if boundary is not None:
                high = max(high, boundary + timing.DESKEW_HOLD_CYCLES)
            if link in leaving:
                restart = [bound // timing.DP_PERIOD_NS for bound in timing.DESKEW_READY_AFTER_LEAVE_NS]
                low, high = max(low, boundary + restart[0]), high + restart[1]
            for stop in self.stops:
                if stop["link"] != link or "ready" not in stop:
                    continue
                stopped = self.cycle_floor(timing.edge_ns(stop["stop"]))
                if stopped <= window[1] and self.cycle_floor(stop["ready"][0]) > window[0]:
                    low = max(low, self.cycle_floor(stop["ready"][0]))
                    high = max(high, self.cycle_ceil(stop["ready"][1]))
                elif window[0] <= stopped <= high:
                    raise NotImplementedError(f"the clock of link {link} stops between a train "
                                              f"request and the start of its training")
            starts[link] = (low, high)
        return starts, window

    def training_outcome(self, link, start):
        """State, failing pairs and trained taps of a training that starts within `start`, and
        the grid cycles between which DESKEW_STATUS turns to that result."""
        train = [bound // timing.DP_PERIOD_NS for bound in timing.DESKEW_TRAIN_NS]
        first = self.origin + start[0] // timing.DP_PER_EDGE - 8
        last = self.origin + (start[1] + train[1]) // timing.DP_PER_EDGE + 8

        # A clock stop in the data sweep ends the training as failed, with every data pair
        # flagged, as soon as the link is seen to be down.
        for stop in self.stops:
            if stop["link"] != link or "stop" not in stop or not first <= stop["stop"] <= last:
                continue
            stop_ns = timing.edge_ns(stop["stop"])
            start_ns = [timing.edge_ns(self.origin) + cycle * timing.DP_PERIOD_NS for cycle in start]
            if not start_ns[1] + timing.DESKEW_DATA_SWEEP_NS[0] <= stop_ns \
                    <= start_ns[0] + timing.DESKEW_DATA_SWEEP_NS[1]:
                raise NotImplementedError(
                    f"the clock of link {link} stops at edge {stop['stop']}, outside the data sweep "
                    f"of the training that starts in grid cycles {start[0]} to {start[1]}, which is "
                    f"not modelled")
            report = (self.cycle_floor(stop_ns + timing.DESKEW_CUT_REPORT_NS[0]),
                      self.cycle_ceil(stop_ns + timing.DESKEW_CUT_REPORT_NS[1]))
            return FAILED, DATA_PAIRS, None, report

        failing = 0
        for pair in range(timing.DESKEW_PAIRS):
            low, high = self.lead_span(link, pair, first, last)
            inside = timing.DESKEW_PASS_PS[0] <= low and high <= timing.DESKEW_PASS_PS[1]
            outside = high <= timing.DESKEW_FAIL_PS[0] or low >= timing.DESKEW_FAIL_PS[1]
            if not inside and not outside:
                raise NotImplementedError(
                    f"link {link} pair {pair} trains with a lead of {low} to {high} ps, too close to "
                    f"the end of the covered range to say whether it passes")
            if outside and pair == timing.DESKEW_PAIRS - 1:
                raise NotImplementedError(f"the frame pair of link {link} is outside the covered "
                                          f"range, so the link start reruns, which is not modelled")
            if outside:
                failing |= 1 << pair
        report = (start[0] + train[0], start[1] + train[1])
        if failing:
            return FAILED, failing, None, report
        middle = (first + last) // 2
        trained = {"edge": middle,
                   "centres": [self.lead_ps(link, pair, middle) / timing.DESKEW_TAP_PS
                               for pair in range(timing.DESKEW_PAIRS)]}
        return TRAINED, 0, trained, report

    def record_result(self, link, state, failing, trained):
        """A passed training replaces every offset, a failed one keeps them."""
        self.results[link] = (state, failing)
        self.pending[link] = None
        self.trained[link] = trained
        if trained is not None:
            self.last_trained[link] = trained
            self.offsets[link] = [None] * 8

    def deskew_finish(self, links, starts, placement=None):
        """Result read, data mode and hold release; the trained links join at a block boundary."""
        outcomes = {link: self.training_outcome(link, starts[link]) for link in links}
        done = max(outcome[3][1] for outcome in outcomes.values())
        earliest = timing.grid_edge(done + 1, self.origin)
        placement = dict(placement or {})
        if placement.get("at", earliest) < earliest:
            raise CaseError(f"the result of the training of links {links} is read at edge "
                            f"{placement['at']}, before edge {earliest}")
        results = {}
        for link in links:
            state, failing, trained, _ = outcomes[link]
            self.record_result(link, state, failing, trained)
            results[link] = (state, failing)
            self.read(f"DESKEW_STATUS[{link}]", state | failing << 8, DESKEW_STATUS_RESULT,
                      earliest=earliest, **placement)
            earliest, placement = None, {}

        data = -(-self.spi_end_ns // timing.REF_PERIOD_NS)
        for link in links:
            self.events.append((data, DESKEW_MODE, link, 0, 0))
            self.in_deskew_mode[link] = False

        value = self.deskew_control & ~sum(1 << link for link in links)
        window = self.write("DESKEW_CONTROL", value, latency=(0, timing.DESKEW_HOLD_CYCLES),
                            earliest=data)
        self.deskew_control = value
        block = self.first_block_after(window[1])
        for link in links:
            state, failing = results[link]
            run = self.open_hold(link)
            if state == FAILED and not self.deskew_control >> (OVERRIDE_SHIFT + link) & 1:
                self.notes.append(f"link {link}: training fails on pairs "
                                  f"{[p for p in range(9) if failing >> p & 1]}, the link stays out")
                continue
            join = 64 * self.samples * block
            if state == FAILED:
                self.override_join(link, run, block)
                continue
            if data > self.origin + join - self.lag[link]:
                raise CaseError(f"link {link} joins at block {block} while its ADC is in deskew mode")
            run["join"] = join
            self.joined_runs.append({"link": link, "join": join, "trained": self.trained[link]})
            self.notes.append(f"link {link}: trained, joins at block {block}")

    def override_join(self, link, run, block):
        """A failed link with override set joins with its kept offsets from the frame centre."""
        join = 64 * self.samples * block
        edge = self.origin + join - self.lag[link]
        if self.in_deskew_mode[link]:
            raise CaseError(f"link {link} joins at block {block} while its ADC is in deskew mode")
        if self.data_drift[link]:
            raise NotImplementedError(f"link {link} joins by override with its data drifting, so "
                                      f"its frame tap at the join is not known")
        frame = self.lead_ps(link, timing.DESKEW_PAIRS - 1, edge) / timing.DESKEW_TAP_PS
        centres = []
        for pair in range(timing.DESKEW_PAIRS - 1):
            offset = self.offsets[link][pair]
            if offset is None:
                if self.last_trained[link] is None:
                    raise NotImplementedError(f"the offset of link {link} pair {pair} is not known")
                kept = self.last_trained[link]["centres"]
                offset = kept[pair] - kept[-1]
            centres.append(min(127.0, max(0.0, frame + offset)))
        self.trained[link] = {"edge": edge, "centres": centres + [frame]}
        run["join"] = join
        self.joined_runs.append({"link": link, "join": join, "trained": self.trained[link]})
        self.notes.append(f"link {link}: joins by override at block {block}")

    def step_deskew_control(self, value, placement):
        """A DESKEW_CONTROL write that keeps the hold bits: override, or a train request that
        is dropped because its link is not held."""
        hold = self.deskew_control & HOLD_BITS
        train = value >> TRAIN_SHIFT & 3
        if value & ~(HOLD_BITS | 3 << TRAIN_SHIFT | 3 << OVERRIDE_SHIFT) or value & HOLD_BITS != hold:
            raise NotImplementedError(f"a DESKEW_CONTROL write of {value:#x} that changes the hold "
                                      f"bits is made by a deskew step")
        if train & hold:
            raise NotImplementedError("a train request on a held link is made by a deskew step")
        window = self.write("DESKEW_CONTROL", value, latency=(0, timing.DESKEW_HOLD_CYCLES),
                            **placement)
        before, self.deskew_control = self.deskew_control, value & ~(3 << TRAIN_SHIFT)
        for link in (0, 1):
            if train >> link & 1:
                self.notes.append(f"link {link}: train request with hold 0 in grid cycles "
                                  f"{window[0]} to {window[1]} is dropped")
            now = value >> (OVERRIDE_SHIFT + link) & 1
            if now == before >> (OVERRIDE_SHIFT + link) & 1:
                continue
            run = self.open_hold(link)
            if now:
                if run is None or hold >> link & 1:
                    continue
                if self.pending[link] is not None or self.results[link] is None:
                    raise NotImplementedError(f"override of link {link} set before a training of "
                                              f"it has ended is not modelled")
                self.override_join(link, run, self.first_block_after(window[1]))
            elif run is None and self.results[link][0] != TRAINED:
                raise NotImplementedError(f"override of link {link} cleared while it has joined by "
                                          f"override is not modelled")

    def step_tap_write(self, address, value, placement):
        """DESKEW_TAP write: the offset of a data pair, kept as trained."""
        link, pair = divmod(address - TAP_BASE, 16)
        window = self.write(address, value, **placement)
        if pair >= timing.DESKEW_PAIRS - 1:
            what = "the frame pair has no offset" if pair == timing.DESKEW_PAIRS - 1 else "no register"
            self.notes.append(f"write of {value:#x} to {address:#06x} ignored ({what})")
            return
        if self.pending[link] is not None:
            raise NotImplementedError(f"an offset write to link {link} while it trains is not "
                                      f"modelled")
        offset = (value >> 16 & 0xFF) - (value >> 15 & 0x100)
        self.offsets[link][pair] = offset
        settle = timing.DESKEW_TAP_SETTLE_NS // timing.DP_PERIOD_NS
        self.offset_read_from[link][pair] = window[1] + settle
        trained = self.trained[link]
        if trained is None:
            self.notes.append(f"link {link} pair {pair}: offset {offset} kept")
            return
        old = self.pair_centres(trained, link, pair, OUT)[-1]
        new = min(127.0, max(0.0, trained["centres"][-1] + offset))
        settle += int(abs(new - old)) * timing.DESKEW_STEP_NS // timing.DP_PERIOD_NS + 1
        self.tap_writes[link].append({
            "trained": trained, "pair": pair, "offset": offset,
            "from": self.origin + window[0] // timing.DP_PER_EDGE - 1,
            "until": self.origin + (window[1] + settle) // timing.DP_PER_EDGE + 2})
        self.notes.append(f"link {link} pair {pair}: offset {offset}, tap {old:.1f} to {new:.1f} "
                          f"from grid cycle {window[0]}")

    def pair_centres(self, trained, link, pair, edge):
        """Taps, before tracking, at which a pair may sit in ADC sample `edge`: the trained one,
        moved by the offset writes since, and both ends while a write moves it."""
        centres = [trained["centres"][pair]]
        for write in self.tap_writes[link]:
            if write["trained"] is not trained or write["pair"] != pair or edge < write["from"]:
                continue
            new = min(127.0, max(0.0, trained["centres"][-1] + write["offset"]))
            centres = [new] if edge > write["until"] else [min(centres + [new]), max(centres + [new])]
        return centres

    def check_eyes(self):
        """Every pair of a joined link stays within DESKEW_EYE_LIMIT_PS of the position its tap cancels.

        Tracking moves every tap with the frame pair, by anything from nothing to the whole
        change of the frame pair's lead, so both ends are checked.
        """
        length = 64 * self.samples * self.blocks
        frame = timing.DESKEW_PAIRS - 1
        for joined in self.joined_runs:
            link, centres = joined["link"], joined["trained"]["centres"]
            end = min([run["first"] for run in self.holds
                       if run["link"] == link and run["first"] >= joined["join"]] + [length])
            first = self.origin + joined["join"] - self.lag[link]
            last = self.origin + end - self.lag[link]
            edges = {first, last}
            edges |= {moment for moment, changed, _, _ in self.lead_changes
                      if changed == link and first <= moment <= last}
            edges |= {write[key] for write in self.tap_writes[link] for key in ("from", "until")
                      if first <= write[key] <= last}
            edges |= {moment - 1 for moment in edges if moment > first}
            quarter = timing.DATA_DRIFT_SAMPLES // 4
            edges |= {k * quarter for k in range(first // quarter + 1, last // quarter + 1)}
            for edge in sorted(edges):
                frame_move = self.lead_ps(link, frame, edge) - timing.DESKEW_TAP_PS * centres[frame]
                for pair in range(timing.DESKEW_PAIRS):
                    for centre in self.pair_centres(joined["trained"], link, pair, edge):
                        error = self.lead_ps(link, pair, edge) - timing.DESKEW_TAP_PS * centre
                        if max(abs(error), abs(error - frame_move)) > timing.DESKEW_EYE_LIMIT_PS:
                            raise NotImplementedError(
                                f"link {link} pair {pair} is {error:.0f} ps from its trained tap at "
                                f"edge {edge} (frame pair {frame_move:.0f} ps), so its samples are "
                                f"not predicted")

    def carry_deskew(self, carry):
        """Deskew state kept through a datapath soft reset, and the links' rejoin after it.

        The reset restarts both links, which run their link start with its frame
        training again and join at the first block boundary after they are ready. A
        link still held stays out until its own training.
        """
        self.deskew_control = carry["deskew_control"]
        self.trained = carry["trained"]
        self.results = carry["results"]
        self.offsets = [[None] * 8, [None] * 8]
        self.last_trained = list(carry["trained"])
        self.lead_changes = carry["lead_changes"]
        self.holds = [dict(run, first=0) for run in carry["holds"]]
        low, high = (carry["reset_arrival_ns"] + bound for bound in timing.DP_RESET_ADC_READY_NS)
        block_ns = self.block_cycles * timing.DP_PERIOD_NS
        origin_ns = timing.edge_ns(self.origin)
        block = max(0, -(-(low - origin_ns) // block_ns))
        if origin_ns + block * block_ns <= high:
            raise CaseError(f"block {block} starts inside the rejoin window of the ADC links after "
                            f"the datapath soft reset")
        join = 64 * self.samples * block
        for link in (0, 1):
            if self.open_hold(link) is not None:
                continue
            self.stops.append({"link": link, "first": 0, "join": join})
            if self.trained[link] is not None:
                self.joined_runs.append({"link": link, "join": join, "trained": self.trained[link]})
            self.notes.append(f"link {link}: restarted by the datapath soft reset, joins at block {block}")

    def joined(self, link, sample):
        return not any(run["link"] == link and run["first"] <= sample
                       and (run["join"] is None or sample < run["join"]) for run in self.holds)

    def tap_expected(self, link, pair, edge):
        """Lowest and highest tap of a trained pair in ADC sample `edge`.

        While the link is joined, tracking moves every tap with the frame pair's lead, up to
        DESKEW_TRACKING_LAG_TAPS behind it. A held link keeps its trained taps.
        """
        trained = self.trained[link]
        taps = self.pair_centres(trained, link, pair, edge)
        if not self.joined(link, edge - self.origin + self.lag[link]):
            return min(taps), max(taps)
        frame = timing.DESKEW_PAIRS - 1
        move = self.lead_ps(link, frame, edge) / timing.DESKEW_TAP_PS - trained["centres"][frame]
        lag = min(abs(move), timing.DESKEW_TRACKING_LAG_TAPS)
        low, high = min(taps) + move, max(taps) + move
        return (low - lag, high) if move >= 0 else (low, high + lag)

    def tap_field(self, taps, shift, what):
        """Expected value and mask of a 7-bit tap field that accepts every tap in `taps`."""
        low = max(0, int(np.floor(min(taps) - timing.DESKEW_TAP_TOLERANCE)))
        high = min(127, int(np.ceil(max(taps) + timing.DESKEW_TAP_TOLERANCE)))
        # A masked compare accepts an aligned block of taps, which must hold the window and
        # be no wider than twice the smallest block that could.
        bits = 0
        while low >> bits != high >> bits:
            bits += 1
        if 1 << bits > 4 * (high - low) + 1:
            raise CaseError(f"{what}: taps {low} to {high} straddle a block of {1 << (bits - 1)} "
                            f"taps, so a masked read cannot check them")
        mask = 0x7F & ~((1 << bits) - 1)
        return (low & mask) << shift, mask << shift

    def read_tap(self, link, pair, placement):
        name = f"DESKEW_TAP[{link}][{pair}]"
        mark = len(self.events)
        if self.trained[link] is None:
            self.read_untrained_tap(link, pair, placement)
            return
        window = self.read(name, 0, 0, **placement)
        edges = [self.origin + cycle // timing.DP_PER_EDGE for cycle in window]
        taps = [tap for edge in edges for tap in self.tap_expected(link, pair, edge)]
        value, mask = self.tap_field(taps, 0, f"{name} at edge {self.events[mark][0]}")
        offset = self.offsets[link][pair] if pair < timing.DESKEW_PAIRS - 1 else None
        if offset is not None:
            if window[0] < self.offset_read_from[link][pair]:
                raise CaseError(f"{name} at edge {self.events[mark][0]} is read before its "
                                f"offset write has settled")
            value, mask = value | (offset & 0xFF) << 16, mask | 0xFF << 16
        self.events[mark] = self.events[mark][:3] + (value, mask)
        self.notes.append(f"{name}: tap {min(taps):.1f} to {max(taps):.1f} expected, "
                          f"{value & mask & 0x7F} to {(value & mask & 0x7F) + (~mask & 0x7F)} accepted"
                          + (f", offset {offset}" if offset is not None else ""))

    def read_untrained_tap(self, link, pair, placement):
        """Every tap counter reads 64 after a board reset, until the link start moves the
        frame pair and the data pairs follow it."""
        name = f"DESKEW_TAP[{link}][{pair}]"
        if self.soft_epoch or self.results[link] is not None or self.pending[link] is not None \
                or any(self.offsets[link]):
            raise CaseError(f"{name} is read while link {link} is not trained")
        window = self.read(name, UNTRAINED_TAP, 0xFF007F, **placement)
        release_ns = timing.edge_ns(self.release_edge)
        still = timing.DESKEW_FRAME_TAP_STILL_NS if pair == timing.DESKEW_PAIRS - 1 \
            else timing.DESKEW_DATA_TAP_STILL_NS
        if window[1] > self.cycle_floor(release_ns + still):
            raise CaseError(f"{name} is read too long after the board reset to be sure of tap 64")

    def read_deskew_status(self, link, placement, frame_tap=False):
        """State and failing pairs of the last training, and on request the frame tap."""
        name = f"DESKEW_STATUS[{link}]"
        if self.pending[link] is not None:
            self.read_training_status(link, placement, frame_tap)
            return
        if self.results[link] is None:
            raise CaseError(f"{name} is read before link {link} has ended a training")
        state, failing = self.results[link]
        mark = len(self.events)
        window = self.read(name, 0, 0, **placement)
        value, mask = state | failing << 8, DESKEW_STATUS_RESULT
        if frame_tap:
            if state != TRAINED:
                raise CaseError(f"the frame tap of {name} is read while link {link} is not trained")
            edges = [self.origin + cycle // timing.DP_PER_EDGE for cycle in window]
            taps = [tap for edge in edges
                    for tap in self.tap_expected(link, timing.DESKEW_PAIRS - 1, edge)]
            tap, tap_mask = self.tap_field(taps, 24, f"the frame tap of {name} at edge "
                                                     f"{self.events[mark][0]}")
            value, mask = value | tap, mask | tap_mask
        self.events[mark] = self.events[mark][:3] + (value & mask, mask)

    def read_training_status(self, link, placement, frame_tap):
        """DESKEW_STATUS while a training is left running: state 1 with the failing pairs
        of the training before, then the result."""
        name = f"DESKEW_STATUS[{link}]"
        pending = self.pending[link]
        state, failing, _, report = self.training_outcome(link, pending["starts"])
        mark = len(self.events)
        window = self.read(name, 0, 0, **placement)
        if frame_tap:
            raise CaseError(f"the frame tap of {name} is read while link {link} trains")
        seen = pending["arrival"][0] + timing.DESKEW_REQUEST_NS // timing.DP_PERIOD_NS
        if seen < window[0] and window[1] < report[0]:
            previous = pending["previous"][1] if pending["previous"] else 0
            state, failing = TRAINING, previous
        elif window[0] <= report[1]:
            raise CaseError(f"{name} at edge {self.events[mark][0]} meets the request or the "
                            f"result of a training")
        self.events[mark] = self.events[mark][:3] + (state | failing << 8, DESKEW_STATUS_RESULT)

    # events
    def setup_events(self):
        for event in self.spec.get("events", []):
            kind = event.get("type")
            if kind in ("adc_stop", "adc_glitch"):
                self.add_stop(event)
            elif kind == "skew":
                change = self.lead_change(event, self.block_edge(event))
                self.lead_changes = sorted(self.lead_changes + [change])
                self.events.append((change[0], PAIR_LEAD) + change[1:])
            elif kind in ("reset", "lock_loss", "adc_delay"):
                raise CaseError(f"{kind} events are taken apart before the case is configured")
            else:
                raise CaseError(f"unknown event {event}")

    @staticmethod
    def lead_change(event, edge):
        link, pair, lead = int(event["link"]), int(event["pair"]), int(event["ps"])
        if link not in (0, 1) or not 0 <= pair < timing.DESKEW_PAIRS or lead < 0:
            raise CaseError(f"a skew event names link {link}, pair {pair} and lead {lead} ps")
        return (edge, link, pair, lead)

    def add_stop(self, event):
        link = int(event["link"])
        if link not in (0, 1):
            raise CaseError(f"ADC link {link} does not exist")
        stop = self.block_edge(event)
        if event["type"] == "adc_stop":
            edges = int(event["edges"])
            if edges < timing.ADC_STOP_MIN_EDGES:
                raise NotImplementedError(
                    f"a stop of {edges} edges may not mark the clock lost in the monitor, "
                    f"stops shorter than {timing.ADC_STOP_MIN_EDGES} edges are not modelled")
            start = stop + edges
            first = stop - self.origin + self.lag[link] + timing.ADC_STOP_FIRST_ZERO
            rejoin = timing.ADC_REJOIN_AFTER_START_NS
            self.events += [(stop, ADC_STOP, link, 0, 0), (start, ADC_START, link, 0, 0)]
            what = f"clock stopped at edge {stop} for {edges} edges"
        else:
            # The board delay steps back by one or two edge-clock cycles, so the bits and
            # clock edges that overlap the previous sample are lost.
            size = int(event.get("ps", timing.ADC_GLITCH_PS))
            if size not in timing.ADC_GLITCH_FIRST_ZERO:
                raise NotImplementedError(f"a dropout of {size} ps is not modelled, only "
                                          f"{sorted(timing.ADC_GLITCH_FIRST_ZERO)}")
            delay = self.board_delay_ps[link] - size
            if timing.rx_lag(delay, self.read_point[link]) != self.lag[link]:
                raise CaseError(f"a dropout on link {link} at board delay "
                                f"{self.board_delay_ps[link]} ps would change its receive lag")
            self.board_delay_ps[link] = delay
            start = stop
            first = stop - self.origin + self.lag[link] + timing.ADC_GLITCH_FIRST_ZERO[size]
            rejoin = timing.ADC_GLITCH_REJOIN_NS[size]
            # The testbench checks that a tracking probe masks the link at the dropout.
            self.events.append((stop, ADC_DELAY, link, delay, int(bool(event.get("in_probe")))))
            what = f"dropout of {size} ps at edge {stop}"

        low, high = (timing.edge_ns(start) + bound for bound in rejoin)
        block_ns = 256 * self.samples * timing.DP_PERIOD_NS
        block = -(-(low - timing.edge_ns(self.origin)) // block_ns)
        if timing.edge_ns(self.origin) + block * block_ns <= high:
            raise CaseError(f"block {block} starts inside the rejoin window of link {link} after "
                            f"edge {start}")
        join = 64 * self.samples * block
        self.stops.append({"link": link, "first": first, "join": join, "stop": stop,
                           "ready": (low, high)})
        self.notes.append(f"link {link}: {what}, grid samples {first} to {join - 1} zeroed, "
                          f"rejoins at block {block}")

    def step_flip(self, event, placement):
        """A flip planted in the square table half a cycle before the edge of its grid cycle."""
        if set(event) - {"word", "bits", "round", "cycle", "through"} or placement \
                or ("round" in event and "cycle" in event):
            raise CaseError(f"a square_flip step takes word, bits, through and at most one of "
                            f"round or cycle, not {sorted(event)} {sorted(placement)}")
        word, bits = int(event["word"]), sorted(int(bit) for bit in event["bits"])
        if not 0 <= word < counters.SQUARE_WORDS:
            raise CaseError(f"square table word {word} does not exist")
        # Bits 26 to 23 are neither checked nor part of a square
        if not bits or len(set(bits)) != len(bits) or bits[0] < 0 or bits[-1] > 22:
            raise CaseError(f"a square_flip flips distinct bits 0 to 22, not {bits}")
        through = event.get("through", "i")
        if through not in ("i", "q"):
            raise CaseError(f"a square_flip is read through \"i\" or \"q\", not {through!r}")
        if "cycle" in event:
            cycle = int(event["cycle"])
        else:
            block = int(event["round"]) if "round" in event else 0
            if "round" not in event and self.spi_end_ns is not None:
                block = self.cycle_ceil(self.spi_end_ns) // self.block_cycles
                while counters.round_start(block, self.samples) - counters.FLIP_LEAD \
                        <= self.cycle_ceil(self.spi_end_ns):
                    block += 1
            cycle = counters.round_start(block, self.samples) - counters.FLIP_LEAD
        moment = timing.edge_ns(self.origin) + timing.DP_PERIOD_NS * cycle - timing.DP_PERIOD_NS // 2
        mask = sum(1 << bit for bit in bits)
        self.square_flips.append({"ns": moment, "word": word, "bits": mask, "through": through,
                                  "what": f"the flip of bits {bits} of square table word {word}",
                                  "read": {"i": 0, "q": 0}, "failing": 0})
        self.events.append((moment // timing.REF_PERIOD_NS, SQUARE_FLIP, word, mask,
                            moment % timing.REF_PERIOD_NS))
        self.notes.append(f"square table word {word}: bits {bits} flipped before grid cycle {cycle}")

    def zero_runs(self, link):
        """Zeroed grid samples of a link, as [first, end) pairs in time order; a link that stays out ends at OUT."""
        holds = [(run["first"], OUT if run["join"] is None else run["join"])
                 for run in self.holds if run["link"] == link]
        # A stop of a held link is covered by the hold
        runs = [(s["first"], s["join"]) for s in self.stops if s["link"] == link
                and not any(first <= s["first"] and s["join"] <= end for first, end in holds)]
        return sorted(runs + holds)

    def check_zero_runs(self):
        length = 64 * self.samples * self.blocks
        for link in (0, 1):
            runs = self.zero_runs(link)
            for before, after in zip(runs, runs[1:]):
                if after[0] < before[1]:
                    raise CaseError(f"link {link} drops out at grid sample {after[0]} while it is "
                                    f"still out until {before[1]}")
            # An epoch cut by a board reset may end before a link joins.
            if self.cut_edge is None and any(length <= end < OUT for _, end in runs):
                raise CaseError(f"ADC link {link} rejoins after the case ends")

    def link_state(self, link, cycle):
        """Lost flag and LOST_FRAMES of a link as seen in grid cycle `cycle`, None while either changes."""
        sample = cycle // timing.DP_PER_EDGE
        frames = None
        for first, end in self.zero_runs(link):
            if abs(sample - first) <= 2 or abs(sample - end) <= 2:
                return None
            if sample < first:
                break
            if sample < end:
                return True, None
            frames = ((first // 64 + timing.LOST_FRAME_OFFSET) & 0xFFFF,
                      ((end - 1) // 64 + timing.LOST_FRAME_OFFSET) & 0xFFFF)
        return False, frames

    def read_link_state(self, name, placement, mask):
        mark = len(self.events)
        window = self.read(name, 0, 0, **placement)
        locked = 0
        if name == "STATUS" and mask & STATUS_PPS_LOCKED:
            locked = self.pps_locked(window, mark) * STATUS_PPS_LOCKED
        values = set()
        for cycle in window:
            states = [self.link_state(link, cycle) for link in (0, 1)]
            if None in states:
                raise CaseError(f"{name} read at edge {self.events[mark][0]} meets a change of "
                                f"the ADC link state")
            if name == "STATUS":
                down = self.tx_down(cycle)
                if down is None:
                    raise CaseError(f"STATUS read at edge {self.events[mark][0]} meets a change of "
                                    f"an output link state")
                values.add(STATUS_STEADY & ~down | states[0][0] << 1 | states[1][0] << 2 | locked)
            else:
                frames = states[int(name[-2])][1]
                if frames is None:
                    raise CaseError(f"{name} read at edge {self.events[mark][0]} while the link "
                                    f"is zeroed")
                values.add(frames[1] << 16 | frames[0])
        if len(values) != 1:
            raise CaseError(f"{name} changes while it is read at edge {self.events[mark][0]}")
        edge, code, address, _, _ = self.events[mark]
        self.events[mark] = (edge, code, address, values.pop() & mask, mask)

    def pps_locked(self, window, mark):
        """PPS lock as a read taken in `window` sees it, wherever the timebase writes arrive."""
        cycles = range(max(window[0] - PPS_LOCK_MARGIN, 0), window[1] + PPS_LOCK_MARGIN + 1)
        clocks = [self.timebase(edge) for edge in (0, 1)]
        states = {clock.status(cycle)["locked"] for clock in clocks for cycle in cycles}
        if len(states) != 1:
            raise CaseError(f"STATUS read at edge {self.events[mark][0]} meets a change of the "
                            f"PPS lock")
        return int(states.pop())

    def configure(self):
        self.setup_pps()
        self.setup_events()
        if not self.soft_epoch:
            self.read("ID", ID_VALUE)
            self.read("BUILD", self.samples, 0xFF)
        steps = list(self.spec.get("config", []))
        # A datapath soft reset keeps the hold bits and the trained state.
        if self.deskew_auto and not self.soft_epoch:
            # Both links train while the case's own steps run, up to the first one that
            # has a time of its own or looks at the links.
            starts, _ = self.deskew_begin([0, 1], {})
            split = next((index for index, step in enumerate(steps) if self.needs_links(step)),
                         len(steps))
            for step in steps[:split]:
                self.step(step)
            self.deskew_finish([0, 1], starts)
            steps = steps[split:]
        for step in steps:
            self.step(step)

        self.apply_refusals()
        self.last_slot = None
        if self.datapath_reset is not None and self.datapath_reset["early"]:
            # A datapath reset before this grid started ends it without a packet.
            if self.changes or self.silences or self.injections or self.gains[1:] \
                    or self.pps_edges or self.delay_changes != self.carried_delays:
                raise NotImplementedError("a grid that a datapath soft reset ends before its "
                                          "origin is modelled with shadow writes and reads only")
            self.last_slot = -1
            self.blocks = 0
            self.end_edge = self.origin
            self.clock = self.timebase(1)
            return
        if self.datapath_reset is not None:
            self.last_slot = self.datapath_reset["slot"]
            self.blocks = self.last_slot // schedule.slots(self.samples) + 1
        elif self.cut_edge is not None:
            if self.spi_end_ns > timing.edge_ns(self.cut_edge):
                raise CaseError(f"the configuration after the reset at edge {self.reset_edge} is "
                                f"still on SPI at the next reset")
            self.last_slot = self.slot_before_reset(self.cut_edge)
            self.blocks = self.last_slot // schedule.slots(self.samples) + 1
        elif "blocks" in self.spec:
            self.blocks = int(self.spec["blocks"])
        elif self.changes:
            self.blocks = self.changes[-1]["block"] + int(self.spec.get("blocks_after_change", 8))
        else:
            raise CaseError("a case without a change needs blocks")
        if self.blocks > MAX_BLOCKS:
            raise CaseError(f"the case would run {self.blocks} blocks, more than {MAX_BLOCKS}")
        if self.silences and self.cut_edge is not None:
            raise NotImplementedError("an output-link reset beside a board reset is not modelled")
        if self.datapath_reset is not None and any(
                silence["block"] + 1 > self.last_slot // schedule.slots(self.samples)
                for silence in self.silences):
            raise NotImplementedError("a datapath soft reset before an output link has resumed "
                                      "is not modelled")
        if any(silence["block"] + 1 >= self.blocks for silence in self.silences):
            raise CaseError("an output link resumes after the case ends")
        self.check_zero_runs()
        self.check_eyes()
        last = max([c["block"] for c in self.changes] + [b for b, _ in self.gains]
                   + [b for b, _, _ in self.delay_changes] + [0])
        if last >= self.blocks:
            raise CaseError(f"the last change takes effect at block {last}, after the case ends")

        end_cycle = (self.block_cycles * self.blocks + timing.MARKER_LATENCY_MAX + 16
                     + 128 * (2 * self.samples + 1) + timing.END_MARGIN)
        self.end_edge = timing.grid_edge(end_cycle, self.origin)
        if self.datapath_reset is None and self.cut_edge is None and self.spi_end_ns is not None \
                and self.spi_end_ns > timing.edge_ns(self.end_edge):
            raise CaseError(f"the SPI steps run until {self.spi_end_ns} ns, past the end of the "
                            f"case at edge {self.end_edge}: give more blocks")
        self.check_timebase(end_cycle)

    def check_timebase(self, end_cycle):
        early, late = self.timebase(0), self.timebase(1)
        if early.history(end_cycle) != late.history(end_cycle):
            raise CaseError("the timebase depends on when its register writes arrive")
        for second, window, block in self.pps_arms:
            if self.pps_block(second, window) != block:
                raise CaseError(f"a later timebase write moves the change armed for second {second}")
        self.clock = late

    # outputs
    def adc_samples(self):
        count = self.end_edge + 1
        fields = []
        for source in self.spec.get("sources", []):
            if "tone" in source:
                tone = source["tone"]
                if "beam" in tone:
                    f = geometry.subband_centre(int(tone["subband"]))
                    psi = geometry.beam_psi(int(tone["beam"]))
                else:
                    f, psi = float(tone["f"]), float(tone["psi"])
                fields.append(stimulus.tone_field(count, f, psi, source.get("amplitude_dbfs", -3.0)))
            elif "noise" in source:
                fields.append(stimulus.noise_field(count, float(source["noise"]), source.get("seed", 0)))
            else:
                raise CaseError(f"unknown source {source}")
        if not fields:
            return np.zeros((16, count, 2), dtype=np.int64)
        return stimulus.mix(fields, self.spec.get("dither", True), self.spec.get("seed", 0))

    def grid_samples(self, adc):
        length = self.blocks * 64 * self.samples
        x = np.zeros((16, length, 2), dtype=np.int64)
        zero = np.zeros((16, length), dtype=bool)
        for link in range(2):
            first = self.origin - self.lag[link]
            source = np.arange(length) + first
            valid = (source >= 0) & (source < adc.shape[1])
            rows = slice(8 * link, 8 * link + 8)
            x[rows, valid] = adc[rows][:, source[valid]]
            before = x[rows].copy()
            for stale_link, sample, older in self.stale:
                if stale_link == link:
                    x[rows, sample] = before[:, older]
            for start, end in self.zero_runs(link):
                x[rows, start:end] = 0
                zero[rows, start:end] = True
        return x, zero

    def slot_before_reset(self, edge):
        """Last slot, counted from slot 0 of block 0, whose packet leaves the pins before reset_n
        or the PLL's LOCK falls.

        The pins fall silent as either falls, so the fall must land in the zero words that
        end that packet, or the packet would be cut.
        """
        fall = timing.edge_ps(edge) + timing.RESET_OFFSET_PS
        first = (timing.edge_ps(self.origin) + 256 * self.samples * timing.DP_PERIOD_NS * 1000
                 + timing.PIPELINE_PS)
        slot_ps = 128 * timing.DP_PERIOD_NS * 1000
        slot = (fall - first) // slot_ps
        into = fall - first - slot * slot_ps
        tail = (18 + packets.payload_words(self.samples)) * timing.DP_PERIOD_NS * 1000
        if not tail + timing.PIPELINE_SPREAD_PS + timing.RESET_MARGIN_PS <= into \
                <= slot_ps - timing.RESET_MARGIN_PS:
            raise CaseError(f"the reset falls {into} ps into a slot at edge {edge}, outside the "
                            f"zero words at the end of its packet")
        if slot < 0:
            raise CaseError(f"the reset at edge {edge} comes before the first packet")
        return slot

    def expected_packets(self, result):
        streams = [[], []]
        for block in range(self.blocks):
            active = [c for c in self.changes if c["block"] <= block]
            plan = active[-1]["schedule"] if active else schedule.empty(self.samples)
            ident = active[-1]["id"] if active else 0
            seconds, ticks = self.clock.block_timestamp(block)
            zero = tuple(bool(v) for v in result["taint"][block])
            for link in range(2):
                for slot in range(schedule.slots(self.samples)):
                    entry = plan[link][slot]
                    fields = dict(zero=zero, schedule_id=ident, sequence=block,
                                  seconds=seconds, ticks=ticks)
                    losing = [item for item in self.injections
                              if item.get("link") == link and item["slot"] == slot
                              and item["block"] <= block < item.get("end", MAX_BLOCKS)]
                    if losing:
                        header = next((item["header"] for item in losing if "header" in item), entry)
                        words = packets.build_packet(self.samples, link, slot, packets.LOST,
                                                     *header, **fields)
                    elif entry is None:
                        words = packets.build_packet(self.samples, link, slot, packets.IDLE, **fields)
                    else:
                        beam, subband = entry
                        words = packets.build_packet(
                            self.samples, link, slot, packets.DATA, beam, subband,
                            result["y"][block, :, beam, subband],
                            saturated=bool(result["sat"][block, :, beam, subband].any()), **fields)
                    streams[link].append(words)
        # The last word of the packet before a word-early one is the next packet's first.
        for link, first in self.early:
            streams[link][first - 1] = list(streams[link][first - 1][:-1]) + [packets.PATTERN[0]]
        if self.last_slot is not None:
            streams = [stream[:self.last_slot + 1] for stream in streams]
        silent = {(link, silence["block"]) for silence in self.silences for link in silence["links"]}
        slots = schedule.slots(self.samples)
        return [[words for index, words in enumerate(stream) if (link, index // slots) not in silent]
                for link, stream in enumerate(streams)]

    def channelize(self, adc):
        delays = []
        current = np.zeros(16, dtype=np.int64)
        for block, element, value in self.delay_changes:
            current = current.copy()
            current[element] = value
            delays.append((block, current))
        weights = [(c["block"], c["weights"]) for c in self.changes]
        broken = [(item["frame"], item.get("end_frame"), item["element"], item["subband"])
                  for item in self.injections if "frame" in item]
        x, zero = self.grid_samples(adc)
        return dsp.channelize(x, zero, delays, weights, list(self.gains),
                              self.samples, self.blocks, broken)

    def pps_events(self):
        return [(edge, PPS_PULSE, 0, 0, 0) for edge in self.pps_edges if edge <= self.end_edge]


def irq_state(sets, clears, moment):
    """IRQ_STATUS bit 7 at `moment` ns: a set in the cycle of a clear wins."""
    cleared = max([clear for clear in clears if clear <= moment], default=None)
    return any(value <= moment and (cleared is None or value >= cleared) for value in sets)


def irq_bit(sets, clears, low, high, what):
    """IRQ_STATUS bit 7 as a read taken between `low` and `high` ns sees it."""
    for moment in sorted(sets + clears):
        if low - counters.IRQ_MARGIN_NS <= moment <= high + counters.IRQ_MARGIN_NS:
            raise CaseError(f"{what} meets a change of IRQ_STATUS bit 7 at {moment} ns")
    return irq_state(sets, clears, low)


def sticky_bit(sets, clears, low, high, what):
    """IRQ_STATUS bit 8 as a read taken between `low` and `high` ns sees it. Failing checks
    come in runs, so only a set or clear that changes the bit must keep clear of the read."""
    margin = counters.IRQ_MARGIN_NS
    before = irq_state(sets, clears, low - margin)
    for moment in sets + clears:
        if low - margin <= moment <= high + margin and irq_state(sets, clears, moment) != before:
            raise CaseError(f"{what} meets a change of IRQ_STATUS bit 8 at {moment} ns")
    return before


def sticky_changes(sets, clears):
    """(moment, rising) of every change of IRQ_STATUS bit 8, a set in the cycle of a clear
    winning."""
    changes = []
    state = False
    for moment in sorted(set(sets) | set(clears)):
        now = irq_state(sets, clears, moment)
        if now != state:
            changes.append((moment, now))
            state = now
    return changes


def parity_pin_checks(case, sets, clears, enables, end):
    """irq_n checks around every change of IRQ_STATUS bit 8 while IRQ_ENABLE holds bit 8
    alone, added to the first grid, which takes the events of the later ones."""
    checks = []
    for moment, rising in sticky_changes(sets, clears):
        if moment >= end:
            break
        enabled = [value for arrival, value in enables if arrival < moment]
        if not enabled or enabled[-1] != counters.PARITY_IRQ_BIT:
            continue
        nearby = [value for value in clears + [arrival for arrival, _ in enables]
                  if value != moment and abs(value - moment) <= counters.IRQ_MARGIN_NS]
        if nearby:
            raise CaseError(f"IRQ_STATUS bit 8 changes at {moment} ns and a write arrives at "
                            f"{nearby[0]} ns")
        pin = moment + timing.CTL_PERIOD_NS
        for offset, asserted in ((-timing.CTL_PERIOD_NS // 2, not rising),
                                 (timing.CTL_PERIOD_NS // 2, rising)):
            at = pin + offset
            checks.append((at // timing.REF_PERIOD_NS, IRQ_PIN, int(asserted),
                           at % timing.REF_PERIOD_NS, 0))
    case.events += checks
    if checks:
        case.notes.append(f"irq_n checked around {len(checks) // 2} changes of IRQ_STATUS bit 8")


def counter_pass(grids):
    """Counter words, IRQ_STATUS bit 7 and 8 reads and irq_n checks of the grids between two
    board resets, given as (case, channelized result or None) in time order."""
    kept = grids[0][0].counter_kept
    flips = [flip for case, _ in grids for flip in case.square_flips]
    sets, clears, enables, epochs = [], [], [], []
    parity_sets, parity_clears = [], []
    for case, result in grids:
        # The state kept through a datapath reset, now with the counts
        case.counter_kept = kept
        case.square_flips = flips
        end = timing.DP_PER_EDGE * (case.end_edge - case.origin)
        counts = (lambda block, case=case, result=result: case.round_counts(result, block)) \
            if result is not None else (lambda block: None)
        failures = None
        if flips:
            failures = (lambda block, case=case, result=result:
                        case.round_failures(result, block)) \
                if result is not None else (lambda block: None)
            if result is not None:
                case.check_flips(result)
        epoch = case.counter_epoch(end, case.reset_window(), counts, failures)
        own = case.irq_set_ns(epoch)[len(case.irq_sets_before):]
        origin = timing.edge_ns(case.origin)
        unknown = None if epoch.known_until is None else \
            origin + timing.DP_PERIOD_NS * counters.irq_cycle(epoch.known_until)
        epochs.append((case, epoch, own, unknown))
        sets += own
        parity_sets += [origin + timing.DP_PERIOD_NS * counters.irq_cycle(cycle)
                        for cycle in epoch.seen]
        clears += [moment for moment in case.irq_clears if moment not in clears]
        parity_clears += [moment for moment in case.parity_clears if moment not in parity_clears]
        enables += [item for item in case.irq_enables if item not in enables]
        kept = epoch.end
        for first, length, what in epoch.periods:
            case.notes.append(f"counter period from round {first}"
                              + (f", {length} blocks" if length else "") + f": {what}")
        if epoch.seen:
            case.notes.append(f"{len(epoch.seen)} failing square table checks seen from grid "
                              f"cycle {epoch.seen[0]} to {epoch.seen[-1]}")

    for flip in flips:
        if flip["through"] == "i" and not flip["failing"]:
            raise CaseError(f"{flip['what']} is never read through |I| by a data packet with its "
                            f"word failing the check, so no check can fail")
        if flip["through"] == "q" and (flip["read"]["i"] or not flip["read"]["q"]):
            raise CaseError(f"{flip['what']} is read by {flip['read']['i']} data packets through "
                            f"|I| and {flip['read']['q']} through |Q|, and must be read through "
                            f"|Q| alone")
    for clear in parity_clears:
        near = [moment for moment in parity_sets if abs(moment - clear) <= counters.IRQ_MARGIN_NS]
        if near:
            raise CaseError(f"the clear of IRQ_STATUS bit 8 at {clear} ns meets a failing check "
                            f"that sets it at {near[0]} ns")
    if (parity_sets or any(case.parity_reads for case, _ in grids)) \
            and any(case.control_reset_cycle is not None for case, _ in grids):
        raise NotImplementedError("IRQ_STATUS bit 8 after a control soft reset is not modelled")

    for case, epoch, own, unknown in epochs:
        case.fill_counter_reads(epoch)
        case.fill_irq_reads(sets, clears)
        case.fill_parity_reads(parity_sets, parity_clears, unknown)
        case.irq_pin_checks(own, sets, clears, enables)
    last = grids[-1][0]
    parity_pin_checks(grids[0][0], parity_sets, parity_clears, enables,
                      timing.edge_ns(last.end_edge) - timing.REF_PERIOD_NS)


def write_outputs(case, adc, streams, outdir):
    outdir.mkdir(parents=True, exist_ok=True)

    lines = adc[::-1].transpose(1, 0, 2).astype(np.uint8).reshape(adc.shape[1], 32)
    text = lines.tobytes().hex()
    with open(outdir / "adc.hex", "w") as handle:
        handle.write("\n".join(text[i:i + 64] for i in range(0, len(text), 64)) + "\n")

    events = case.events + case.pps_events() + [(case.end_edge, END, 0, 0, 0)]
    events = sorted(enumerate(events), key=lambda item: (item[1][0], item[0]))
    with open(outdir / "events.txt", "w") as handle:
        for _, (edge, code, a, b, c) in events:
            if code == SPI_BURST_WRITE:
                words = " ".join(f"{value:x}" for value in c)
            elif code == SPI_BURST_READ:
                words = " ".join(f"{value:x} {mask:x}" for value, mask in c)
            else:
                words = f"{c:x}"
            handle.write(f"{edge} {code} {a:x} {b:x} {words}\n")

    for link in range(2):
        packets.write_packets(outdir / f"link{link}.pkt", streams[link])

    meta = {"samples": case.samples, "grid_origin": case.origin, "rx_lag0": case.lag[0],
            "rx_lag1": case.lag[1], "adc_delay_ps0": case.delay_ps[0],
            "adc_delay_ps1": case.delay_ps[1], "packets": len(streams[0]),
            "end_edge": case.end_edge}
    if len(streams[0]) != len(streams[1]):
        meta.update(packets0=len(streams[0]), packets1=len(streams[1]))
    for link in range(2):
        for pair, lead in enumerate(case.initial_leads[link]):
            meta[f"skew_ps{link}_{pair}"] = lead
    for link in range(2):
        meta[f"data_drift_ps{link}"] = case.data_drift[link]
    if "first_second" in (case.spec.get("pps") or {}):
        meta["pps_first_second"] = int(case.spec["pps"]["first_second"])
    with open(outdir / "meta.txt", "w") as handle:
        handle.write("".join(f"{name} {value}\n" for name, value in meta.items()))


def board_epochs(spec, samples):
    """One Case per board reset or loss of PLL lock, each configured again from the case's own
    steps."""
    first = Case(dict(spec, events=[]), samples)
    resets, delays, leads = [], [], []
    for event in spec["events"]:
        kind = event.get("type")
        if kind == "reset":
            edge = first.block_edge(event)
            resets.append((edge, None, edge + timing.RESET_PULSE_EDGES))
        elif kind == "lock_loss":
            edge = first.block_edge(event)
            edges = event.get("edges")
            if set(event) - {"type", "block", "at", "edges"} or not isinstance(edges, int) \
                    or edges < 1:
                raise CaseError("a lock_loss event takes at, block and edges, the number of "
                                "reference edges that LOCK stays low (at least 1)")
            resets.append((edge, edge + edges, edge + edges))
        elif kind == "adc_delay":
            delays.append((first.block_edge(event), int(event["link"]), int(event["ps"])))
        elif kind == "skew":
            leads.append(Case.lead_change(event, first.block_edge(event)))
        else:
            raise NotImplementedError(f"{kind} events beside board resets are not modelled")
    if spec.get("pps"):
        raise NotImplementedError("a PPS across board resets is not modelled")
    if any("plant" in step for step in spec.get("config", [])):
        raise NotImplementedError("a planted upset beside a board reset or a loss of lock is not "
                                  "modelled")
    if any("square_flip" in step for step in spec.get("config", [])):
        raise NotImplementedError("a square table flip beside a board reset or a loss of lock is "
                                  "not modelled, because the table keeps it through both")
    resets = sorted(resets)
    if resets[0][0] <= first.reset_edge:
        raise CaseError("a board reset or loss of lock comes before the first grid origin")
    starts = [(first.reset_edge, None, first.release_edge)] + resets
    for (edge, _, release), (following, _, _) in zip(starts, starts[1:]):
        if following <= release:
            raise CaseError(f"the reset or loss of lock at edge {following} comes before the one "
                            f"at edge {edge} has ended")

    # Board delays move only while every domain is in reset, where the cut sample does no harm.
    board = [int(v) for v in spec.get("adc_delay_ps", [20000, 20000])]
    epoch_delays = []
    for edge, _, release in starts:
        for moment, link, value in delays:
            if edge <= moment < release:
                board[link] = value
        epoch_delays.append(list(board))
    for moment, link, value in delays:
        if not any(edge <= moment < release for edge, _, release in starts):
            raise NotImplementedError(f"a board delay change at edge {moment} outside a reset "
                                      f"pulse or loss of lock is not modelled")

    epochs = []
    for index, (edge, relock, _) in enumerate(starts):
        cut = starts[index + 1][0] if index + 1 < len(starts) else None
        epoch = Case(dict(spec, events=[], reset_edge=edge, adc_delay_ps=epoch_delays[index]),
                     samples, cut_edge=cut, lead_changes=leads, relock_edge=relock)
        epoch.configure()
        epochs.append(epoch)
        start = f"board reset at edge {edge}" if relock is None \
            else f"loss of PLL lock at edge {edge}, relock at edge {relock}"
        epoch.notes.insert(0, f"{start}: grid origin {epoch.origin}, receive lags {epoch.lag}"
                           + (f", last slot {epoch.last_slot} before the next reset"
                              if cut is not None else ""))
    events = [(moment, ADC_DELAY, link, value, 0) for moment, link, value in delays]
    events += [(moment, PAIR_LEAD, link, pair, lead) for moment, link, pair, lead in leads]
    return epochs, events


def generate_epochs(spec, samples, outdir):
    epochs, events = board_epochs(spec, samples)
    last = epochs[-1]
    adc = last.adc_samples()
    streams = [[], []]
    for epoch in epochs:
        # A board reset clears the counters, so each grid stands alone.
        result = epoch.channelize(adc)
        counter_pass([(epoch, result)])
        for link, stream in enumerate(epoch.expected_packets(result)):
            streams[link] += stream
    events = [event for epoch in epochs for event in epoch.events] + events
    case = epochs[0]
    case.events, case.end_edge, case.pps_edges = events, last.end_edge, []
    case.blocks = last.blocks
    case.notes = [note for epoch in epochs for note in epoch.notes]
    write_outputs(case, adc, streams, Path(outdir))
    return case, streams


def is_datapath_reset(step):
    what = step.get("soft_reset")
    return what == "datapath" or isinstance(what, list) and "datapath" in what


def generate_soft_epochs(spec, samples, outdir):
    """A case split by datapath soft resets: the steps after each one configure the new grid."""
    config = spec.get("config", [])
    marks = [n for n, step in enumerate(config) if is_datapath_reset(step)]
    if spec.get("pps") or any(event.get("type") in ("reset", "lock_loss")
                              for event in spec.get("events", [])):
        raise NotImplementedError("a datapath soft reset with a PPS, a board reset or a loss of "
                                  "lock is not modelled")
    if any("plant" in step for step in config):
        raise NotImplementedError("a planted upset beside a datapath soft reset is not modelled")
    epochs = []
    bounds = [-1] + marks + [len(config) - 1]
    for index in range(len(bounds) - 1):
        steps = config[bounds[index] + 1:bounds[index + 1] + 1]
        last = index < len(marks)
        keys = dict(datapath_reset_last=True) if last else {}
        if not epochs:
            epoch = Case(dict(spec, config=steps, **keys), samples)
        else:
            before = epochs[-1]
            cut = before.datapath_reset
            carry = {"spi_end_ns": before.spi_end_ns, "irq_enable": before.irq_enable,
                     "gain": before.gain, "delays": before.delays, "reset_arrival_ns": cut["arrival"],
                     "deskew_control": before.deskew_control, "trained": before.trained,
                     "results": before.results, "lead_changes": before.lead_changes,
                     "holds": [run for run in before.holds if run["join"] is None],
                     "bridge_log": before.bridge_log}
            carry.update(before.counter_carry())
            carry.update(before.bridge_carry(cut["arrival"]))
            epoch = Case(dict(spec, config=steps, events=[], **keys), samples, origin=cut["origin"],
                         carry=carry)
        epoch.configure()
        epochs.append(epoch)

    adc = epochs[-1].adc_samples()
    results = [None if epoch.datapath_reset is not None and epoch.datapath_reset["early"]
               else epoch.channelize(adc) for epoch in epochs]
    counter_pass(list(zip(epochs, results)))
    streams = [[], []]
    first = epochs[0]
    for number, epoch in enumerate(epochs):
        cut = epoch.datapath_reset
        if epoch is not first:
            first.events += epoch.events
            first.notes += epoch.notes
        # The grid of a reset that the next one overtakes never starts.
        overtaken = number + 1 < len(epochs) and epochs[number + 1].datapath_reset is not None \
            and epochs[number + 1].datapath_reset["early"]
        if cut is not None and cut["early"]:
            if not overtaken:
                first.events.append((cut["edge"], GRID_RESTART, cut["origin"], 0, 0))
            continue
        epoch_streams = epoch.expected_packets(results[number])
        if cut is not None:
            slots = schedule.slots(epoch.samples)
            for link in (0, 1):
                silent = sum(slots for silence in epoch.silences if link in silence["links"]
                             and silence["block"] < cut["slot"] // slots)
                first.events.append((cut["edge"], CUT_PACKET, link,
                                     len(streams[link]) + cut["slot"] - silent, 0))
            if not overtaken:
                first.events.append((cut["edge"], GRID_RESTART, cut["origin"], 0, 0))
        for link in (0, 1):
            streams[link] += epoch_streams[link]
    first.end_edge, first.blocks = epochs[-1].end_edge, epochs[-1].blocks
    write_outputs(first, adc, streams, Path(outdir))
    return first, streams


def generate(case_path, outdir, samples=None):
    spec = json.loads(Path(case_path).read_text())
    if any(is_datapath_reset(step) for step in spec.get("config", [])):
        return generate_soft_epochs(spec, samples, outdir)
    if any(event.get("type") in ("reset", "lock_loss") for event in spec.get("events", [])):
        return generate_epochs(spec, samples, outdir)
    case = Case(spec, samples)
    case.configure()
    adc = case.adc_samples()
    result = case.channelize(adc)
    counter_pass([(case, result)])
    streams = case.expected_packets(result)
    write_outputs(case, adc, streams, Path(outdir))
    return case, streams


def main(argv=None):
    parser = argparse.ArgumentParser(description="expected stimulus and packets of one case")
    parser.add_argument("case")
    parser.add_argument("outdir")
    parser.add_argument("--samples", type=int)
    args = parser.parse_args(argv)

    started = time.monotonic()
    try:
        case, streams = generate(args.case, args.outdir, args.samples)
    except (CaseError, NotImplementedError, counters.CounterError) as error:
        print(f"{args.case}: {error}", file=sys.stderr)
        return 1
    for note in case.notes:
        print(f"{args.case}: {note}")
    data = sum(packets.decode_packet(w, case.samples)["kind"] == packets.DATA
               for stream in streams for w in stream[-2 * case.samples:])
    print(f"{args.case}: SAMPLES {case.samples}, grid origin {case.origin}, {case.blocks} blocks, "
          f"{len(streams[0])} packets a link, {data} data packets in the last block, "
          f"end edge {case.end_edge}, {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
