#!/usr/bin/env python3
"""Setup and hold of every dp_clk to tx_link_clk path of a routed seed, against the fixed hand-over."""

import argparse
import collections
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import detector  # noqa: E402
from detector import DetectorError, INSTANCE, INTERCONNECT, IOPATH, SETUPHOLD, TIMESCALE, pin, triple  # noqa: E402

# The divider edges sit half-way between the dp_clk edges, so a bit launched on dp_clk is
# taken by the tx_link_clk edge 5 ns later (share 0.5 of the 10 ns period), and must not
# reach the edge 5 ns before its launch.
SHARE = 0.5
PERIOD_NS = 10.0
LAUNCH_ROLE = "handover"
CAPTURE_ROLE = "handover_capture"

# Largest allowed gap between nextpnr's own maximum for the clock pair and the largest path
# found here; a larger one means a timed path that the walk did not reach.
LOG_TOLERANCE_NS = 0.05
CLOCK_PINS = ("CLK", "WCK")
CONE_DEPTH = 16

# Kinds of path
BAND = "hand-over"          # flop to flop, inside the 5 ns band
RELEASE = "release"         # the flush into the read side's reset synchronizer
ORDER = "FIFO order"        # distributed RAM read; the word is written cycles before it is read
RESET = "reset"             # asynchronous reset pin of a synchronizer

# The read side must only leave reset before the first pointer of a restarted FIFO
# reaches it, two link_clk cycles after the nominal capture of the flush's fall. The
# check takes the edge one period after the nominal one, and no hold edge, since an
# early release is harmless while the write side is still in reset.
RELEASE_CAPTURE = re.compile(r"u_link_reset\.sync_meta")
RELEASE_SHARE = 1.5

Path = collections.namedtuple("Path", "kind launch capture port least largest")
Result = collections.namedtuple("Result", "failures lines setup hold order reset")


class RoutedCone:
    """The SDF arcs in the backward cones of the hand-over captures, as (min, max) in ns."""

    def __init__(self, path, captures):
        if not os.path.isfile(path):
            raise DetectorError(f"no routed SDF {path}")
        self.path = path
        self.scale = 1.0
        self.driver = {}            # sink pin -> (source pin, (min, max))
        self.sinks = collections.defaultdict(set)   # cell -> its input ports that have a net
        self.clock = {}             # (cell, clock port) -> driving cell
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if line.startswith("(TIMESCALE"):
                    match = TIMESCALE.match(line)
                    if not match:
                        raise DetectorError(f"{path}:{number}: cannot read {line}")
                    self.scale = int(match.group(1)) * (1.0 if match.group(2) == "ps" else 1000.0) / 1000.0
                if not line.startswith("(INTERCONNECT"):
                    continue
                match = INTERCONNECT.match(line)
                if not match:
                    raise DetectorError(f"{path}:{number}: cannot read {line[:120]}")
                source, sink = pin(match.group(1)), pin(match.group(2))
                self.driver[sink] = (source, (match.group(3), match.group(4), f"{path}:{number}"))
                self.sinks[sink[0]].add(sink[1])
                if sink[1] in CLOCK_PINS:
                    self.clock[sink] = source[0]

        # Cells of the cones, walked back from the captures to the first clocked cell
        self.cone = set(captures)
        frontier = [(cell, port) for cell in captures for port in self.sinks.get(cell, ()) if port not in CLOCK_PINS]
        for _ in range(CONE_DEPTH):
            following = []
            for sink in frontier:
                if sink not in self.driver:
                    continue
                cell = self.driver[sink][0][0]
                if cell in self.cone:
                    continue
                self.cone.add(cell)
                if not any((cell, port) in self.clock for port in CLOCK_PINS) or self.is_ram(cell):
                    following += [(cell, port) for port in self.sinks.get(cell, ()) if port not in CLOCK_PINS]
            frontier = following

        # Arcs and checks of the cone cells
        self.arcs = collections.defaultdict(list)   # (cell, output) -> [(input, (min, max))]
        self.checks = {}
        instance = None
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if line.startswith("(INSTANCE"):
                    match = INSTANCE.match(line)
                    instance = detector.UNESCAPE.sub(r"\1", match.group(1)) if match else None
                elif instance in self.cone and line.startswith("(IOPATH"):
                    match = IOPATH.match(line)
                    if not match:
                        raise DetectorError(f"{path}:{number}: cannot read {line}")
                    self.arcs[(instance, match.group(2))].append(
                        (match.group(1), self.both(match.group(3), match.group(4), f"{path}:{number}")))
                elif instance in self.cone and line.startswith("(SETUPHOLD"):
                    match = SETUPHOLD.match(line)
                    if not match:
                        raise DetectorError(f"{path}:{number}: cannot read {line}")
                    where = f"{path}:{number}"
                    setup = triple(match.group(3), where)[1] * self.scale
                    hold = triple(match.group(4), where)[1] * self.scale
                    key = (instance, match.group(1))
                    known = self.checks.get(key, (setup, hold))
                    self.checks[key] = (max(known[0], setup), max(known[1], hold))
        self.memo = {}

    @staticmethod
    def is_ram(cell):
        return "$DPRAM_COMB" in cell

    def both(self, rise, fall, where):
        first = triple(rise, where)
        second = triple(fall or rise, where)
        return min(first[0], second[0]) * self.scale, max(first[1], second[1]) * self.scale

    def net(self, sink):
        source, (rise, fall, where) = self.driver[sink]
        return source, self.both(rise, fall, where)

    def reach(self, sink, launches, depth=0):
        """Launch cells that reach a sink pin, each as (kind, least, largest) from its clock pin."""
        if sink in self.memo:
            return self.memo[sink]
        found = {}
        if sink in self.driver and depth < CONE_DEPTH:
            (cell, port), (least, largest) = self.net(sink)
            clocked = any((cell, name) in self.clock for name in CLOCK_PINS)
            if cell in launches and self.is_ram(cell):
                # nextpnr gives no write-clock arc to the read output, so the path starts at it
                found[cell] = (ORDER, least, largest)
            elif cell in launches:
                arcs = [delay for source, delay in self.arcs.get((cell, port), []) if source in CLOCK_PINS]
                if not arcs:
                    raise DetectorError(f"{self.path}: no clock-to-out arc of {cell}.{port}")
                found[cell] = (BAND, least + min(a[0] for a in arcs), largest + max(a[1] for a in arcs))
            if not clocked or self.is_ram(cell):
                for source, (arc_least, arc_largest) in self.arcs.get((cell, port), []):
                    if source in CLOCK_PINS:
                        continue
                    for launch, (kind, a, b) in self.reach((cell, source), launches, depth + 1).items():
                        known = found.get(launch)
                        total = (kind, a + arc_least + least, b + arc_largest + largest)
                        found[launch] = total if known is None else \
                            (known[0], min(known[1], total[1]), max(known[2], total[2]))
        self.memo[sink] = found
        return found

    def paths(self, launches, captures):
        found = []
        for capture in sorted(captures):
            for port in sorted(self.sinks.get(capture, ())):
                if port in CLOCK_PINS:
                    continue
                for launch, (kind, least, largest) in sorted(self.reach((capture, port), set(launches)).items()):
                    if port == "LSR":
                        kind = RESET
                    elif kind == BAND and RELEASE_CAPTURE.search(capture):
                        kind = RELEASE
                    found.append(Path(kind, launch, capture, port, least, largest))
        return found

    def setup_hold(self, capture, port):
        if (capture, port) not in self.checks:
            raise DetectorError(f"{self.path}: no SETUPHOLD check of {capture} on {port}")
        return self.checks[(capture, port)]


def routed_pair(crossings):
    """nextpnr's largest delay from dp_clk to tx_link_clk, or None."""
    for (source, sink), delay in crossings.items():
        if source.split()[-1].replace("$glbnet$", "") == "dp_clk" \
                and sink.split()[-1].replace("$glbnet$", "") == "tx_link_clk":
            return delay
    return None


def check(crossings, report, sdf_path):
    """Every hand-over path of a seed; a figure that cannot be had is a failure."""
    try:
        flops = detector.read_clock_report(report)
        launches = {flop.name: flop for flop in flops.get(LAUNCH_ROLE, [])}
        captures = {flop.name: flop for flop in flops.get(CAPTURE_ROLE, [])}
        if not launches or not captures:
            raise DetectorError(f"no hand-over flops in the clock arrival report {report}")
        cone = RoutedCone(sdf_path, captures)
        paths = cone.paths(launches, captures)
        reached = {path.launch for path in paths}
        missing = sorted(set(launches) - reached)
        if missing:
            raise DetectorError(f"no SDF path from {missing[0]} and {len(missing) - 1} more launches to a capture")
        fed = {path.capture for path in paths}
        missing = sorted(set(captures) - fed)
        if missing:
            raise DetectorError(f"no SDF path into {missing[0]} and {len(missing) - 1} more captures")
        routed = routed_pair(crossings)
        if routed is None:
            raise DetectorError("no dp_clk to tx_link_clk delay in the log")
    except DetectorError as error:
        return Result([f"hand-over: {error}"], [], None, None, None, None)

    failures, lines = [], []
    worst_setup, worst_hold = None, None
    order, reset = [], []
    for path in paths:
        launch, capture = launches[path.launch], captures[path.capture]
        if path.kind == RELEASE:
            try:
                setup, hold = cone.setup_hold(path.capture, path.port)
                setup_bound, setup_slack, _, _, _, _ = detector.edge_slacks(
                    RELEASE_SHARE, PERIOD_NS, launch, capture, path.least, path.largest, setup, hold)
            except DetectorError as error:
                failures.append(f"release {path.launch} -> {path.capture}.{path.port}: {error}")
                continue
            lines.append(f"release {path.launch} -> {path.capture}.{path.port}: setup bound {setup_bound:.2f} ns, "
                         f"data max {path.largest:.2f} ns, slack {setup_slack:.2f} ns")
            if setup_slack <= 0:
                failures.append(f"release {path.launch} -> {path.capture}.{path.port}: setup slack "
                                f"{setup_slack:.2f} ns")
            continue
        if path.kind == ORDER:
            order.append(path)
            continue
        if path.kind == RESET:
            reset.append(path)
            continue
        try:
            setup, hold = cone.setup_hold(path.capture, path.port)
            setup_bound, setup_slack, hold_need, hold_slack, _, _ = detector.edge_slacks(
                SHARE, PERIOD_NS, launch, capture, path.least, path.largest, setup, hold)
        except DetectorError as error:
            failures.append(f"hand-over {path.launch} -> {path.capture}.{path.port}: {error}")
            continue
        lines.append(f"hand-over {path.launch} -> {path.capture}.{path.port}: setup bound {setup_bound:.2f} ns, "
                     f"data max {path.largest:.2f} ns, setup {setup:.2f} ns, slack {setup_slack:.2f} ns; "
                     f"hold need {hold_need:.2f} ns, data min {path.least:.2f} ns, slack {hold_slack:.2f} ns")
        if setup_slack <= 0:
            failures.append(f"hand-over {path.launch} -> {path.capture}.{path.port}: setup slack {setup_slack:.2f} ns")
        if hold_slack <= 0:
            failures.append(f"hand-over {path.launch} -> {path.capture}.{path.port}: hold slack {hold_slack:.2f} ns")
        worst_setup = setup_slack if worst_setup is None else min(worst_setup, setup_slack)
        worst_hold = hold_slack if worst_hold is None else min(worst_hold, hold_slack)
    if worst_setup is None:
        failures.append("hand-over: no flop-to-flop path found")

    # Every path nextpnr timed must be among those found. Its figure includes the setup time.
    largest = 0.0
    for path in paths:
        if path.kind != ORDER:
            try:
                largest = max(largest, path.largest + cone.setup_hold(path.capture, path.port)[0])
            except DetectorError as error:
                failures.append(f"hand-over {path.launch} -> {path.capture}.{path.port}: {error}")
    if routed > largest + LOG_TOLERANCE_NS:
        failures.append(f"hand-over: nextpnr's dp_clk to tx_link_clk maximum {routed:.2f} ns exceeds every "
                        f"path found ({largest:.2f} ns)")
    if order:
        lines.append(f"FIFO order: {len(order)} distributed RAM read paths, routed from the read output "
                     f"{min(p.least for p in order):.2f} to {max(p.largest for p in order):.2f} ns")
    if reset:
        lines.append(f"reset: {len(reset)} asynchronous reset paths into synchronizers, "
                     f"{min(p.least for p in reset):.2f} to {max(p.largest for p in reset):.2f} ns")
    return Result(failures, lines, worst_setup, worst_hold, order, reset)


def summary_line(result):
    if result.setup is None:
        return "hand-over: no figures"
    band = sum(1 for line in result.lines if line.startswith("hand-over "))
    return (f"hand-over: {band} paths, least setup slack {result.setup:.2f} ns, least hold slack "
            f"{result.hold:.2f} ns, {'met' if not result.failures else 'FAILED'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="nextpnr log with the routed Max delay lines")
    parser.add_argument("--arrivals", required=True, help="output of flow/clock_arrival.py")
    parser.add_argument("--sdf", required=True, help="the seed's routed SDF")
    args = parser.parse_args()

    from pnr import parse_log
    crossings = parse_log(args.log)[5]
    if not crossings:
        print(f"hand-over: no Max delay lines in {args.log}")
        sys.exit(1)
    result = check(crossings, args.arrivals, args.sdf)
    print(detector.figure_line())
    print("\n".join(result.lines + ["FAIL " + failure for failure in result.failures]))
    print(summary_line(result))
    sys.exit(0 if not result.failures else 1)


if __name__ == "__main__":
    main()
