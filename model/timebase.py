"""Seconds and tick counts of the timebase, with PPS qualification, on grid cycles."""

import bisect
import heapq

# Order of events in one cycle. A wrap and an edge were decided in the cycle
# before, so a write arriving in the same cycle acts after them.
WRAP, EDGE, WRITE, CHECK = range(4)
REGISTERS = ("PPS_PERIOD", "PPS_WINDOW", "PPS_RELOCK", "SECONDS")


class Timebase:
    """Both counts are zero in grid cycle 0 and run free from there.

    An edge is given as the cycle whose tick would read 0 if it is accepted
    (``timing.pps_seen_cycle``), and a write as the first cycle in which the
    datapath sees the new value. Before the first lock, edges only pair up, so
    they are neither spurious nor missing, and missing seconds are counted only
    while locked.
    """

    def __init__(self, pps_seen=(), writes=(), period=100_000_000, window=2000, relock=3,
                 samples=64):
        self.period, self.window, self.relock = period, window, relock
        self.samples = samples
        self._check_parameters()

        self._external = []
        for order, cycle in enumerate(sorted(c for c in pps_seen if c >= 0)):
            self._external.append((cycle, EDGE, order, None))
        for order, (cycle, name, value) in enumerate(writes):
            if name not in REGISTERS:
                raise ValueError(f"{name} is not a timebase register")
            self._external.append((max(cycle, 0), WRITE, order, (name, value)))
        heapq.heapify(self._external)

        self.segments = [(0, 0)]
        self.seg_start, self.seconds = 0, 0
        self.wrap_at = period
        self.pending_seconds = None
        self.locked = self.ever_locked = False
        self.candidate = None
        self.accepted = self.checked = False
        self.in_row = 0
        self.counts = {"spurious": 0, "missing": 0, "steps": 0}
        self.log = [(False, 0, 0, 0)]
        self.log_cycles = [0]
        self.done = -1
        self.now = 0

    def _check_parameters(self):
        if self.period < 4 or 2 * self.window >= self.period or self.relock < 1:
            raise ValueError(f"PPS_PERIOD {self.period}, PPS_WINDOW {self.window}, "
                             f"PPS_RELOCK {self.relock} are not usable")

    # event loop
    def _next_internal(self):
        candidates = [(self.wrap_at, WRAP)]
        if self.locked and not self.checked:
            candidates.append((max(self.seg_start + self.window, self.now), CHECK))
        return min(candidates)

    def _advance(self, limit):
        while True:
            (cycle, kind), data = self._next_internal(), None
            external = bool(self._external) and self._external[0][:2] <= (cycle, kind)
            if external:
                cycle, kind, _, data = self._external[0]
            if cycle > limit:
                break
            if external:
                heapq.heappop(self._external)
            self.now = cycle
            if kind == WRAP:
                self._second(cycle, self.seconds + 1)
            elif kind == EDGE:
                self._edge(cycle)
            elif kind == WRITE:
                self._write(cycle, *data)
            else:
                self._check()
            self._snapshot(cycle)
        self.done = max(self.done, limit)

    def _second(self, cycle, seconds):
        if self.pending_seconds is not None:
            seconds, self.pending_seconds = self.pending_seconds, None
        self._segment(cycle, seconds)

    def _segment(self, cycle, seconds):
        if self.segments[-1][0] == cycle:
            self.segments[-1] = (cycle, seconds)
        else:
            self.segments.append((cycle, seconds))
        self.seg_start, self.seconds = cycle, seconds
        self.wrap_at = cycle + self.period
        self.checked = False

    def _edge(self, cycle):
        tick = cycle - self.seg_start
        if self.locked:
            if tick == 0:
                self.accepted = True
            elif tick <= self.window:
                # the wrap has already advanced the seconds
                self._segment(cycle, self.seconds)
                self.accepted = True
            elif tick >= self.period - self.window:
                self._second(cycle, self.seconds + 1)
                self.accepted = True
            else:
                self.counts["spurious"] += 1
            return

        if self.candidate is None or abs(cycle - self.candidate - self.period) > self.window:
            self.candidate = cycle
            return
        # first lock or relock
        if self.ever_locked and tick != 0:
            self.counts["steps"] += 1
        if tick != 0:
            self._second(cycle, self.seconds + 1)
        self.locked = self.ever_locked = self.accepted = True
        self.candidate = None
        self.in_row = 0

    def _write(self, cycle, name, value):
        if name == "SECONDS":
            self.pending_seconds = value & 0xFFFFFFFF
            return
        if name == "PPS_PERIOD":
            self.period = value
            self.wrap_at = max(self.seg_start + value, cycle + 1)
        elif name == "PPS_WINDOW":
            self.window = value
        else:
            self.relock = value
        self._check_parameters()

    def _check(self):
        self.checked = True
        if self.accepted:
            self.in_row = 0
        else:
            self.counts["missing"] += 1
            self.in_row += 1
            if self.in_row >= self.relock:
                self.locked = False
                self.candidate = None
                self.in_row = 0
        self.accepted = False

    def _snapshot(self, cycle):
        entry = (self.locked, self.counts["spurious"], self.counts["missing"], self.counts["steps"])
        if entry != self.log[-1]:
            self.log.append(entry)
            self.log_cycles.append(cycle)

    # queries
    def at(self, cycle):
        """(seconds, ticks) in grid cycle `cycle`."""
        if cycle < 0:
            raise ValueError("the timebase starts at grid cycle 0")
        if cycle > self.done:
            self._advance(cycle)
        index = bisect.bisect_right(self.segments, (cycle, float("inf"))) - 1
        start, seconds = self.segments[index]
        return seconds, cycle - start

    def status(self, cycle):
        self.at(cycle)
        locked, spurious, missing, steps = self.log[bisect.bisect_right(self.log_cycles, cycle) - 1]
        return {"locked": locked, "spurious": spurious, "missing": missing, "steps": steps,
                "seconds": self.at(cycle)[0], "ticks": self.at(cycle)[1]}

    def block_timestamp(self, block, samples=None):
        """Header timestamp of block b, taken when its first sample enters the coarse delay."""
        return self.at(256 * (samples or self.samples) * block)

    def second_reaching(self, value, after=0):
        """First cycle at or after `after` in which the seconds count becomes `value`."""
        seconds, _ = self.at(max(after, 0))
        limit = max(after, 0) + (abs(value - seconds) + 2) * max(self.period, 1)
        index = bisect.bisect_left(self.segments, (after, -1))
        while True:
            for start, count in self.segments[index:]:
                if count == value:
                    return start
            index = len(self.segments)
            if self.done >= limit:
                raise ValueError(f"the seconds count does not become {value} after cycle {after}")
            self._advance(min(limit, self.done + self.period))

    def history(self, end):
        """Segments and state changes up to `end`, to compare two runs."""
        self.at(end)
        count = bisect.bisect_right(self.log_cycles, end)
        return ([s for s in self.segments if s[0] <= end],
                list(zip(self.log_cycles[:count], self.log[:count])))
