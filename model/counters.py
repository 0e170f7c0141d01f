"""Router power and overflow counters: counts, periods, closes and the words that SPI reads."""

import copy

import numpy as np

from model import timing

# Design constants of the counter pipeline, measured on the RTL. D is as intended,
# and COUNT_PERIOD steps in C(b). E is one cycle short of the intended 8 (the close
# pulse, two level registers, two synchronizer flops and IRQ_STATUS itself), and
# C(b) + 7 is a ctl_clk edge, since C(b) is always odd.
D = 11  # last sample of a packet read to its update written, in dp_clk cycles
E = 8  # close to IRQ_STATUS bit 7, in dp_clk cycles before rounding up to a ctl_clk edge

LONGEST = 2047
LINK_ENTRIES = 128
ENTRIES = 2 * LINK_ENTRIES
RECORD_BASE = 0x0035
RECORD_WORDS = 4
ENTRY_BASE = 0x3000
ENTRY_WORDS = 2 * ENTRIES
POWER_BITS, CLIPPED_BITS, PACKET_BITS = 34, 17, 11
IRQ_BIT = 0x80
PARITY_IRQ_BIT = 0x100
PARITY_MARK = 1 << 18

# Square table: 2,048 words, the square in bits 21 to 0 and odd parity over bits 22 to 0
K = 9  # sample read to its check seen, in dp_clk cycles, as the router unit testbench measures it
SQUARE_WORDS = 2048
SQUARE_MASK = (1 << 22) - 1
CHECKED_MASK = (1 << 23) - 1
# A flip planted by round lands this many cycles before R(b), clear of the round's reads
# wherever the slots before it are idle, and at SAMPLES = 16 in any case.
FLIP_LEAD = 64

# An entry read waits up to two cycles behind an update that reads the bank RAMs.
READ_WAIT_CYCLES = 2
# A read or clear of IRQ_STATUS bit 7 keeps this far from a change of the bit.
IRQ_MARGIN_NS = 40
# A reader gives up after this many reads of one closed period.
READ_ATTEMPTS = 4


class CounterError(ValueError):
    pass


def is_counter(address):
    return RECORD_BASE <= address < RECORD_BASE + RECORD_WORDS \
        or ENTRY_BASE <= address < ENTRY_BASE + ENTRY_WORDS


def entry_exists(entry, samples):
    return entry % LINK_ENTRIES < 2 * samples


# Cycles, counted from the grid origin
def round_start(block, samples):
    """R(b): the fetch of slot 0 of block b."""
    return timing.FETCH_FIRST + 256 * samples * (block + 1)


def update_cycle(block, link, slot, samples):
    return round_start(block, samples) + 128 * slot + 2 * samples - 2 + link + D


def sample_cycle(block, link, slot, sample, samples):
    """Cycle in which the fetch reads sample `sample` of slot `slot` of link `link`."""
    return round_start(block, samples) + 128 * slot + 2 * sample + link


def packet_span(block, link, slot, samples):
    """Cycles from a packet's first sample read to its update write, which hold every square
    table read of the packet."""
    return (sample_cycle(block, link, slot, 0, samples),
            update_cycle(block, link, slot, samples))


def close_cycle(block, samples):
    """C(b) of a period whose last round is b."""
    return round_start(block, samples) + 256 * samples + 2 * samples - 128 + D


def irq_cycle(close):
    """First grid cycle in which IRQ_STATUS bit 7 reads set after a close.

    ctl_clk rises on every reference edge and half-way between them, so on
    every even grid cycle.
    """
    cycle = close + E
    return cycle + cycle % 2


# Counts
def packet_counts(iq, saturated, samples):
    """Power and clipped samples that one data packet adds to its entry."""
    power = sum(int(i) * int(i) + int(q) * int(q) for i, q in iq) // samples
    return power, int(sum(bool(s) for s in saturated))


def stored_square(word):
    """Word `word` of the square table as configured: its square and the parity bit 22."""
    square = word * word
    return square | (bin(square).count("1") % 2 == 0) << 22


def parity_fails(stored):
    return bin(stored & CHECKED_MASK).count("1") % 2 == 0


def packet_power(iq, samples, flipped):
    """Power that one data packet adds, with its squares read from the table with `flipped`
    ({word: bits}) applied. 2048 reads word 0 but is squared beside the table."""
    magnitudes = np.abs(np.asarray(iq, dtype=np.int64))
    squares = magnitudes * magnitudes
    for word, bits in flipped.items():
        squares[magnitudes == word] = (stored_square(word) ^ bits) & SQUARE_MASK
    return int(squares.sum()) // samples


def failing_samples(iq, flipped):
    """Samples of a data packet whose |I| read fails the parity check."""
    failing = [word for word, bits in flipped.items() if parity_fails(stored_square(word) ^ bits)]
    addresses = np.abs(np.asarray(iq, dtype=np.int64)[:, 0]) % SQUARE_WORDS
    return [int(sample) for sample in np.flatnonzero(np.isin(addresses, failing))]


def entry_words(counts):
    """Words 0 and 1 of an entry from its power, clipped samples and data packets."""
    power, clipped, packets = counts
    fields = ((power, POWER_BITS, "power"), (clipped, CLIPPED_BITS, "clipped samples"),
              (packets, PACKET_BITS, "data packets"))
    for value, bits, what in fields:
        if not 0 <= value < 1 << bits:
            raise CounterError(f"{what} {value} does not fit its {bits}-bit field")
    return power & 0xFFFFFFFF, power >> 32 | clipped << 4 | packets << 21


class Record:
    def __init__(self, period=0, first=0, blocks=0, ident=0, discarded=0, switch=False,
                 reset=False, parity=False):
        self.period, self.first, self.blocks, self.ident = period, first, blocks, ident
        self.discarded, self.switch, self.reset = discarded, switch, reset
        # None where a failing read that the case does not hold could still mark it
        self.parity = parity

    def words(self):
        if self.parity is None:
            raise CounterError(f"the parity mark of period {self.period} depends on reads past "
                               f"the end of the case")
        return [self.period & 0xFFFF, self.first & 0xFFFFFF,
                self.blocks | (self.ident & 0xFF) << 16,
                min(self.discarded, LONGEST) | int(self.switch) << 16 | int(self.reset) << 17
                | int(self.parity) << 18]

    def __repr__(self):
        return (f"period {self.period}, first block {self.first}, {self.blocks} blocks, schedule "
                f"{self.ident}, {self.discarded} discarded" + (", switch" if self.switch else "")
                + (", reset" if self.reset else "")
                + (", parity" if self.parity else ", parity unknown" if self.parity is None else ""))


class Kept:
    """State on the reset of every domain: the record, the closed bank and what waits for the
    next record."""

    def __init__(self):
        self.record = Record()
        self.closed = False
        # Counts of the closed bank by entry, None where the model has not computed them
        self.entries = {}
        self.waiting = Record()

    def word(self, address, samples):
        if RECORD_BASE <= address < RECORD_BASE + RECORD_WORDS:
            return self.record.words()[address - RECORD_BASE]
        entry, word = divmod(address - ENTRY_BASE, 2)
        if not self.closed or not entry_exists(entry, samples):
            return 0
        if self.entries is None:
            raise CounterError(f"the closed bank of period {self.record.period} holds rounds "
                               f"past the end of the case")
        return entry_words(self.entries.get(entry, (0, 0, 0)))[word]


class Epoch:
    """Periods of one grid, from block 0 to a datapath reset, a board reset or the end of a case.

    switches lists (round, identifier) of the read-side schedule switches, count_blocks(cycle)
    gives the datapath copy of COUNT_BLOCKS, reset is the span of grid cycles in which the
    counters' copy of dp_rst may first be high, and counts(round) gives
    {entry: (power, clipped)} of the round's data packets, or None past the case's rounds.
    Without counts only the timing and the records are worked out. failures(round) gives the
    cycles in which the round's failing square table checks are seen, or None past the case's
    rounds, and without it no check fails.
    """

    def __init__(self, samples, kept, switches, count_blocks, end_cycle, reset=None, counts=None,
                 failures=None):
        self.samples = samples
        self.start = copy.deepcopy(kept)
        self.switches = sorted(switches)
        self.count_blocks = count_blocks
        self.reset = reset
        self.counts = counts
        self.closes = []
        self.periods = []
        self.seen, self.known_until = self.gather_failures(failures, end_cycle)
        self.end = self.run(copy.deepcopy(kept), end_cycle)

    def gather_failures(self, failures, end_cycle):
        """Failing checks seen in this grid, and the cycle from which some may be missing."""
        if failures is None:
            return [], None
        seen = []
        block = 0
        while round_start(block, self.samples) <= end_cycle:
            if self.reset is not None and round_start(block, self.samples) > self.reset[1] + 2:
                break
            found = failures(block)
            if found is None:
                return sorted(seen), round_start(block, self.samples) + K
            # A check seen while the counters' copy of dp_rst is high is lost.
            seen += [cycle for cycle in found
                     if self.before_reset(cycle, "a failing square table check")]
            block += 1
        return sorted(seen), None

    def mark(self, after, upto):
        """Parity mark of the failures seen after `after` (None: from the grid start) and up
        to `upto`, or None when failures past the case could still reach it."""
        if any((after is None or cycle > after) and cycle <= upto for cycle in self.seen):
            return True
        if self.known_until is not None and upto >= self.known_until:
            return None
        return False

    def ident(self, block):
        ident = 0
        for switch, value in self.switches:
            if switch <= block:
                ident = value
        return ident

    def before_reset(self, cycle, what):
        """True when `cycle` comes before the reset, False after it, or no reset."""
        if self.reset is None:
            return True
        if self.reset[0] - 2 <= cycle <= self.reset[1] + 2:
            raise CounterError(f"the datapath reset in grid cycles {self.reset[0]} to "
                               f"{self.reset[1]} meets {what} in cycle {cycle}")
        return cycle < self.reset[0]

    def run(self, kept, end_cycle):
        first = 0
        previous = None
        while True:
            start = round_start(first, self.samples)
            if not self.before_reset(start, f"the start of round {first}") or start > end_cycle:
                break
            length = self.count_blocks(start)
            last = first + length - 1
            switch = next((s for s, _ in self.switches if first < s <= last), None)
            if switch is not None:
                begins = round_start(switch, self.samples)
                if not self.before_reset(begins, f"the switch at round {switch}") \
                        or begins > end_cycle:
                    break
                self.periods.append((first, length, f"discarded by the switch at round {switch}"))
                kept.waiting.discarded += switch - first
                kept.waiting.switch = True
                first = switch
                continue
            close = close_cycle(last, self.samples)
            if not self.before_reset(close, f"the close of rounds {first} to {last}") \
                    or close > end_cycle:
                break
            kept.record = Record(kept.record.period + 1, first, length, self.ident(first),
                                 kept.waiting.discarded, kept.waiting.switch, kept.waiting.reset,
                                 either(kept.waiting.parity, self.mark(previous, close)))
            kept.waiting = Record()
            previous = close
            kept.closed = True
            kept.entries = self.sums(first, last)
            self.closes.append((close, copy.deepcopy(kept)))
            self.periods.append((first, length, f"closed in cycle {close}"))
            first = last + 1

        if self.reset is not None:
            kept.waiting.parity = either(kept.waiting.parity, self.mark(previous, self.reset[0]))
            # Every round that has begun since the last close is discarded with the period.
            began = first
            while self.before_reset(round_start(began, self.samples),
                                    f"the start of round {began}"):
                began += 1
            kept.waiting.discarded += began - first
            kept.waiting.reset = True
            if began > first:
                self.periods.append((first, None, f"rounds {first} to {began - 1} discarded by "
                                                  f"the datapath reset"))
        return kept

    def sums(self, first, last):
        if self.counts is None:
            return None
        totals = {}
        for block in range(first, last + 1):
            found = self.counts(block)
            if found is None:
                return None
            for entry, (power, clipped) in found.items():
                old = totals.get(entry, (0, 0, 0))
                totals[entry] = (old[0] + power, old[1] + clipped, old[2] + 1)
        return totals

    def state(self, cycle):
        """Kept state that a read taken in grid cycle `cycle` sees."""
        kept = self.start
        for close, after in self.closes:
            if close <= cycle:
                kept = after
        return kept

    def closes_in(self, low, high):
        """Closes that a read taken somewhere in grid cycles low to high may or may not see."""
        return [close for close, _ in self.closes if low < close <= high]

    def irq_cycles(self):
        return [irq_cycle(close) for close, _ in self.closes]


def either(first, second):
    """OR of two parity marks, either of which may be unknown (None)."""
    if first is True or second is True:
        return True
    return None if first is None or second is None else False


def longest_period_words(samples):
    """Entry words after the longest period with every sample at full scale (I = Q = -2048)."""
    power, clipped = packet_counts([(-2048, -2048)] * samples, [True] * samples, samples)
    return entry_words((LONGEST * power, LONGEST * clipped, LONGEST))


def whole_read_ns(samples):
    """SPI time of one closed-period read as the interface gives it: the record burst, the
    entry bursts, COUNT_PERIOD again and BRIDGE_STATUS, with 200 ns between transactions."""
    entries = 2 * 2 * samples * 2
    bursts = [entries] if samples == 64 else [entries // 2, entries // 2]
    words = [RECORD_WORDS] + bursts + [1, 1]
    bits = sum(8 + 16 + 8 + 32 * count for count in words)
    return timing.SPI_BIT_NS * bits + timing.SPI_GAP_NS * (len(words) - 1)


def shortest_period(samples):
    """Fewest blocks whose period holds a whole read."""
    block_ns = 256 * samples * timing.DP_PERIOD_NS
    return -(-whole_read_ns(samples) // block_ns)
