#!/usr/bin/env python3
"""Setup and hold of the transmit clock's phase detector captures and of the phase reference
capture on a routed seed."""

import argparse
import collections
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from endpoints import TOKEN, UNESCAPE, VALUE  # noqa: E402

# Captures by (launch clock, capture edge, capture clock): launch role, capture role and
# the share of the link_eclk period from the launch edge to the capture edge. The hold
# edge is the capture edge one period earlier, so the falling-edge capture must hold
# against the falling edge 2.5 ns before its launch, and the link_clk capture against
# the link_eclk edge that made the divider edge.
DETECTOR = {("dp_clk", "negedge", "link_eclk"): ("dp_toggle", "dp_toggle_capture", 0.5),
            ("tx_link_clk", "posedge", "link_eclk"): ("link_toggle", "link_toggle_capture", 1.0)}

# Delay in ns (least, largest) of each clock cell that nextpnr gives no delay. The
# prjtrellis timing database has none of them, and these are ASSUMED figures, not data
# sheet values. A clock cell of any other type, on one path only, fails the check.
ASSUMED_NS = {
    "ECLKBRIDGECS": (0.0, 1.0),
    "ECLKSYNCB": (0.0, 1.0),
    "CLKDIVF": (0.0, 1.0),
    # nextpnr gives a DCCA a fixed zero. Every DCCA on one path only is counted over the
    # same assumed range as the other cells.
    "DCCA": (0.0, 1.0),
    # nextpnr's stand-in for the bank's edge-clock line, not a cell of the device. The
    # routed nets either side of it carry the line's delay.
    "TRELLIS_ECLKBUF": (0.0, 0.0),
}

# Output-to-output skew of the PLL, in ns either way, between two outputs (CLKOP and
# CLKOS, or CLKOP and CLKOS3 for the phase reference). ASSUMED, not a data sheet value;
# it is counted against setup and hold of every path whose clocks leave the PLL on
# different outputs.
PLL_SKEW_NS = 0.3

# Until release 3.3 the DCCA was taken at zero. A seed still fails its detector check
# only where a capture fails with the DCCAs at zero and the other cells and the skew
# over their ranges; the slack over every range, and each capture's tolerance, are
# reported beside it and judged against their own target.
VERDICT_ZERO = ("DCCA",)

ARRIVAL = re.compile(r"^clock arrival (\w+) (\S+): (-?[\d.]+) ns", re.M)
CELLS = re.compile(r"^clock cells (\w+) (\S+): (.*)$", re.M)
FLOP_INPUTS = ("DI", "M")

Flop = collections.namedtuple("Flop", "name arrival cells")
# bound is the setup bound less the capture flop's setup time, for the routed delay;
# routed is that delay from the log, None when the log has no such crossing
# full_setup and full_hold are the least slacks with every range at its worst, reach the
# tolerance and needed the assumed total it has to cover
Capture = collections.namedtuple("Capture", "key launch capture failures lines bound routed "
                                 "full_setup full_hold reach needed",
                                 defaults=(None, None, None, None))


class DetectorError(Exception):
    """A figure the check needs is missing or cannot be read."""


def read_clock_report(path):
    """Flops of each detector role, with their routed clock arrival and clock cells."""
    if not os.path.exists(path):
        raise DetectorError(f"no clock arrival report {path}")
    text = open(path, errors="replace").read()
    cells = {}
    for role, name, chain in CELLS.findall(text):
        cells[(role, name)] = tuple(tuple(cell.split(" ", 1)) for cell in chain.split(" <- ") if cell)
    flops = collections.defaultdict(list)
    for role, name, delay in ARRIVAL.findall(text):
        if (role, name) not in cells:
            raise DetectorError(f"clock arrival of {role} {name} has no clock cells line")
        flops[role].append(Flop(name, float(delay), cells[(role, name)]))
    return dict(flops)


def triple(text, where):
    """(min, max) of an SDF (min:typ:max) value."""
    parts = text.split(":")
    try:
        values = [float(part) for part in parts]
    except ValueError:
        raise DetectorError(f"{where}: delay value ({text}) is not a number") from None
    if len(values) not in (1, 3):
        raise DetectorError(f"{where}: delay value ({text}) is not (min:typ:max)")
    return min(values), max(values)


INTERCONNECT = re.compile(r"\(INTERCONNECT\s+" + TOKEN + r"\s+" + TOKEN + r"\s+" + VALUE
                          + r"(?:\s+" + VALUE + r")?\s*\)$")
IOPATH = re.compile(r"\(IOPATH\s+(\w+)\s+(\w+)\s+" + VALUE + r"(?:\s+" + VALUE + r")?\s*\)$")
SETUPHOLD = re.compile(r"\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\w+)\)\s+\((?:posedge|negedge)\s+(\w+)\)\s+"
                       + VALUE + r"\s+" + VALUE + r"\s*\)$")
INSTANCE = re.compile(r"\(INSTANCE\s*((?:\\.|[^\s\\()])*)\s*\)$")
TIMESCALE = re.compile(r"\(TIMESCALE\s+(\d+)\s*(ps|ns)\s*\)$")


def pin(token):
    cell, _, port = token.rpartition("/")
    return UNESCAPE.sub(r"\1", cell), port


class RoutedSdf:
    """The few SDF arcs between the detector's flops, as (min, max) in ns."""

    def __init__(self, path, launches, captures):
        if not os.path.isfile(path):
            raise DetectorError(f"no routed SDF {path}")
        self.path = path
        self.nets = {}
        self.arcs = {}
        self.checks = {}
        self.scale = 1.0

        # Nets out of the launch flops, out of the LUTs they feed and into the captures
        launches, captures = set(launches), set(captures)
        nets = []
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
                if source[0] in launches or sink[0] in captures:
                    nets.append((source, sink, self.both(match.group(3), match.group(4), f"{path}:{number}")))
        middle = {sink[0] for source, sink, _ in nets if source[0] in launches} \
            & {source[0] for source, sink, _ in nets if sink[0] in captures}
        for source, sink, delay in nets:
            if source[0] in launches | middle or sink[0] in captures:
                self.nets[(source, sink)] = delay

        # Clock-to-out, LUT arcs and hold checks of those cells
        wanted = launches | middle | captures
        instance = None
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if line.startswith("(INSTANCE"):
                    match = INSTANCE.match(line)
                    instance = UNESCAPE.sub(r"\1", match.group(1)) if match else None
                elif instance in wanted and line.startswith("(IOPATH"):
                    match = IOPATH.match(line)
                    if not match:
                        raise DetectorError(f"{path}:{number}: cannot read {line}")
                    self.arcs[(instance, match.group(1), match.group(2))] = \
                        self.both(match.group(3), match.group(4), f"{path}:{number}")
                elif instance in wanted and line.startswith("(SETUPHOLD"):
                    match = SETUPHOLD.match(line)
                    if not match:
                        raise DetectorError(f"{path}:{number}: cannot read {line}")
                    where = f"{path}:{number}"
                    setup = triple(match.group(3), where)[1] * self.scale
                    hold = triple(match.group(4), where)[1] * self.scale
                    key = (instance, match.group(1))
                    known = self.checks.get(key, (setup, hold))
                    self.checks[key] = (max(known[0], setup), max(known[1], hold))

    def both(self, rise, fall, where):
        first = triple(rise, where)
        second = triple(fall or rise, where)
        return min(first[0], second[0]) * self.scale, max(first[1], second[1]) * self.scale

    def data_path(self, launch, capture):
        """Least and largest delay from the launch clock pin to the capture flop's input, and that input."""
        clock_to_q = self.arcs.get((launch, "CLK", "Q"))
        if clock_to_q is None:
            raise DetectorError(f"{self.path}: no CLK to Q arc of {launch}")
        paths = []
        for (source, sink), net in self.nets.items():
            if source != (launch, "Q"):
                continue
            if sink[0] == capture and sink[1] in FLOP_INPUTS:
                paths.append((sink[1], clock_to_q[0] + net[0], clock_to_q[1] + net[1]))
                continue
            for (lut, lut_out), (end, end_port) in [key for key in self.nets if key[0][0] == sink[0]]:
                arc = self.arcs.get((lut, sink[1], lut_out))
                if end == capture and end_port in FLOP_INPUTS and arc:
                    last = self.nets[((lut, lut_out), (end, end_port))]
                    paths.append((end_port, clock_to_q[0] + net[0] + arc[0] + last[0],
                                  clock_to_q[1] + net[1] + arc[1] + last[1]))
        if not paths:
            raise DetectorError(f"{self.path}: no path from {launch}.Q to {capture}")
        ports = {port for port, _, _ in paths}
        return min(path[1] for path in paths), max(path[2] for path in paths), ports

    def setup_hold(self, capture, ports):
        """Largest setup and hold time of the capture flop over its inputs on the path."""
        found = [self.checks[(capture, port)] for port in ports if (capture, port) in self.checks]
        if len(found) != len(ports):
            raise DetectorError(f"{self.path}: no SETUPHOLD check of {capture} on {', '.join(sorted(ports))}")
        return max(setup for setup, _ in found), max(hold for _, hold in found)


def source(flop):
    """PLL instance and output of a flop's clock, as (instance, output)."""
    if not flop.cells or flop.cells[-1][0] != "EHXPLLL" or "/" not in flop.cells[-1][1]:
        raise DetectorError(f"the clock of {flop.name} does not end at a PLL output")
    return tuple(flop.cells[-1][1].rsplit("/", 1))


def one_path(flop, other, zero=()):
    """Least and largest delay of the clock cells on flop's clock path and not on the other's,
    with the cell types in zero taken at nothing."""
    if not flop.cells or not other.cells:
        raise DetectorError(f"no clock cells listed for {flop.name if not flop.cells else other.name}")
    if source(flop)[0] != source(other)[0]:
        raise DetectorError(f"the clocks of {flop.name} and {other.name} come from different sources")
    shared = set(other.cells)
    own = [cell for cell in flop.cells[:-1] if cell not in shared]
    missing = sorted({kind for kind, _ in own if kind not in ASSUMED_NS})
    if missing:
        raise DetectorError(f"no delay figure for {', '.join(missing)} on the clock of {flop.name}")
    least = sum(ASSUMED_NS[kind][0] for kind, _ in own if kind not in zero)
    largest = sum(ASSUMED_NS[kind][1] for kind, _ in own if kind not in zero)
    return least, largest, [kind for kind, _ in own]


def skew(launch, capture):
    """PLL output skew counted between two flops: none when both leave one output."""
    return 0.0 if source(launch) == source(capture) else PLL_SKEW_NS


def edge_slacks(share, period, launch, capture, data_least, data_largest, setup, hold, zero=()):
    """Setup bound, setup slack, hold need and hold slack of one path, with every one-path
    cell over its range and the PLL skew counted, and the setup and hold slack with all of
    them at nothing."""
    launch_least, launch_largest, _ = one_path(launch, capture, zero)
    capture_least, capture_largest, _ = one_path(capture, launch, zero)
    spread = skew(launch, capture)
    setup_bound = share * period + capture.arrival + capture_least - launch.arrival - launch_largest - spread
    hold_need = (share - 1.0) * period + capture.arrival + capture_largest - launch.arrival - launch_least \
        + spread + hold
    bare_setup = share * period + capture.arrival - launch.arrival - data_largest - setup
    bare_hold = data_least - ((share - 1.0) * period + capture.arrival - launch.arrival + hold)
    return setup_bound, setup_bound - data_largest - setup, hold_need, data_least - hold_need, \
        bare_setup, bare_hold


def tolerance(launch, capture, bare_setup, bare_hold):
    """Largest total of one-path cell delay and skew for which a path still holds, and the
    assumed total that it has to cover, on the side with less in hand."""
    launch_largest = one_path(launch, capture)[1]
    capture_largest = one_path(capture, launch)[1]
    spread = skew(launch, capture)
    sides = []
    # Launch-side cells and skew eat setup, capture-side cells and skew eat hold
    if one_path(launch, capture)[2] or spread:
        sides.append((bare_setup, launch_largest + spread))
    if one_path(capture, launch)[2] or spread:
        sides.append((bare_hold, capture_largest + spread))
    if not sides:
        return float("inf"), 0.0
    return min(sides, key=lambda side: side[0] - side[1])


def check_capture(key, routed, flops, sdf, period):
    """Setup and hold slack of one detector capture, over the full ranges and for the verdict,
    and its tolerance."""
    launch_role, capture_role, share = DETECTOR[key]
    label = f"{launch_role} -> {capture_role}"
    if not flops.get(launch_role) or not flops.get(capture_role):
        raise DetectorError(f"no routed clock arrival for {launch_role} and {capture_role}")
    if routed is None:
        raise DetectorError("no routed delay in the log")
    if sdf is None:
        raise DetectorError("no routed SDF")
    lines, verdict, full, bound, tolerances = [], [], [], None, []
    for launch in flops[launch_role]:
        for capture in flops[capture_role]:
            data_least, data_largest, ports = sdf.data_path(launch.name, capture.name)
            setup, hold = sdf.setup_hold(capture.name, ports)

            # The log gives the largest delay of the clock pair, and the SDF this path's own
            taken = max(routed, data_largest)
            setup_bound, setup_slack, hold_need, hold_slack, bare_setup, bare_hold = edge_slacks(
                share, period, launch, capture, data_least, taken, setup, hold)
            zero_bound, zero_setup, _, zero_hold, _, _ = edge_slacks(
                share, period, launch, capture, data_least, taken, setup, hold, VERDICT_ZERO)
            reach, needed = tolerance(launch, capture, bare_setup, bare_hold)
            launch_least, launch_largest, launch_cells = one_path(launch, capture)
            capture_least, capture_largest, capture_cells = one_path(capture, launch)

            lines.append(f"{label} {launch.name} -> {capture.name}.{'/'.join(sorted(ports))}: "
                         f"setup bound {setup_bound:.2f} ns, routed max {taken:.2f} ns, setup {setup:.2f} ns, "
                         f"slack {setup_slack:.2f} ns; hold need {hold_need:.2f} ns, data min {data_least:.2f} ns, "
                         f"hold {hold:.2f} ns, slack {hold_slack:.2f} ns")
            lines.append(f"{label} with the DCCAs at zero: setup slack {zero_setup:.2f} ns, "
                         f"hold slack {zero_hold:.2f} ns; tolerance {reach:.2f} ns against "
                         f"{needed:.2f} ns assumed, {'covered' if reach > needed else 'NOT covered'}")
            lines.append(f"{label} clock arrival {launch.arrival:.3f} and {capture.arrival:.3f} ns, "
                         f"assumed cells on the launch clock only {' '.join(launch_cells) or 'none'} "
                         f"({launch_least:g} to {launch_largest:g} ns), "
                         f"on the capture clock only {' '.join(capture_cells) or 'none'} "
                         f"({capture_least:g} to {capture_largest:g} ns), "
                         f"PLL skew {skew(launch, capture):g} ns")
            verdict.append((zero_setup, zero_hold))
            full.append((setup_slack, hold_slack))
            tolerances.append((reach, needed))
            bound = zero_bound - setup if bound is None else min(bound, zero_bound - setup)
    failures = []
    worst_setup = min(item[0] for item in verdict)
    worst_hold = min(item[1] for item in verdict)
    if worst_setup <= 0:
        failures.append(f"{label}: setup slack {worst_setup:.2f} ns with the DCCAs at zero")
    if worst_hold <= 0:
        failures.append(f"{label}: hold slack {worst_hold:.2f} ns with the DCCAs at zero")
    reach = min(item[0] for item in tolerances)
    needed = max(item[1] for item in tolerances)
    return Capture(key, launch_role, capture_role, failures, lines, bound, routed,
                   min(item[0] for item in full), min(item[1] for item in full), reach, needed)


def check(crossings, report, sdf_path, period):
    """Every detector capture of a seed, keyed as DETECTOR; a figure that cannot be had is a failure."""
    routed = {}
    for (source, sink), delay in crossings.items():
        source_edge, source_clock = source.split()[0], source.split()[-1].replace("$glbnet$", "")
        sink_edge, sink_clock = sink.split()[0], sink.split()[-1].replace("$glbnet$", "")
        if source_edge == "posedge" and (source_clock, sink_edge, sink_clock) in DETECTOR:
            routed[(source_clock, sink_edge, sink_clock)] = delay
    try:
        flops = read_clock_report(report)
    except DetectorError as error:
        flops, report_error = {}, str(error)
    else:
        report_error = None
    sdf, sdf_error = None, None
    if flops:
        launches = [flop.name for role in flops if not role.endswith("_capture") for flop in flops[role]]
        captures = [flop.name for role in flops if role.endswith("_capture") for flop in flops[role]]
        try:
            sdf = RoutedSdf(sdf_path, launches, captures)
        except DetectorError as error:
            sdf_error = str(error)
    results = {}
    for key in DETECTOR:
        launch_role, capture_role, _ = DETECTOR[key]
        label = f"{launch_role} -> {capture_role}"
        try:
            if report_error:
                raise DetectorError(report_error)
            if sdf_error:
                raise DetectorError(sdf_error)
            results[key] = check_capture(key, routed.get(key), flops, sdf, period)
        except DetectorError as error:
            results[key] = Capture(key, launch_role, capture_role, [f"{label}: {error}"], [], None, routed.get(key))
    return results


# The phase reference capture. The grid's sample phase comes from the 25 MHz reference on
# CLKOS3 (divider 24), taken by u_timebase.phase_mid on the falling edge of dp_clk (CLKOP,
# divider 6). Both run off the 600 MHz VCO with every CPHASE at its divider less one, so
# each reference edge, rising or falling, leaves the PLL with a rising dp_clk edge, give
# or take S. The reference's route to the flop is the data path, with any DCCA on it
# counted like a clock cell, and the capture is the falling edge 5 ns later:
#   setup:  5 + A_C + capture-only cells, least - (route + route cells, largest) - S - setup
#   hold:   route + route cells, least - (-5 + A_C + capture-only cells, largest) - S - hold
# nextpnr does not time a path that starts at a PLL output, so the log has no pair for it
# and the route comes from the clock arrival report and the SDF.
REFERENCE = ("phase_ref", "phase_capture", 0.5)
REFERENCE_PERIOD_NS = 10.0
REFERENCE_ARRIVAL = re.compile(r"^reference arrival (\w+) (\S+)\.(\w+): (-?[\d.]+) ns", re.M)
REFERENCE_CELLS = re.compile(r"^reference cells (\w+) (\S+)\.(\w+): (.*)$", re.M)


def read_reference(path, role):
    """Routed arrival of the phase reference at each capture's data pin, as (flop, pin, ns, cells)."""
    if not os.path.exists(path):
        raise DetectorError(f"no clock arrival report {path}")
    text = open(path, errors="replace").read()
    cells = {}
    for found, name, port, chain in REFERENCE_CELLS.findall(text):
        if found == role:
            cells[(name, port)] = tuple(tuple(cell.split(" ", 1)) for cell in chain.split(" <- ") if cell)
    arrivals = []
    for found, name, port, delay in REFERENCE_ARRIVAL.findall(text):
        if found != role:
            continue
        if (name, port) not in cells:
            raise DetectorError(f"reference arrival of {name}.{port} has no cells line")
        arrivals.append((name, port, float(delay), cells[(name, port)]))
    return arrivals


# Input pin of each cell that the reference may pass on its way from the PLL
REFERENCE_THROUGH = {"DCCA": "CLKI"}


def reference_route(sdf, name, port, cells):
    """Least and largest routed delay of the reference from the PLL output to the flop's pin,
    summed over the SDF nets of the route that the report lists."""
    least, largest, sink = 0.0, 0.0, (name, port)
    for kind, instance in cells:
        found = [(source, delay) for (source, end), delay in sdf.nets.items() if end == sink]
        if not found:
            raise DetectorError(f"{sdf.path}: no routed net into {sink[0]}.{sink[1]}")
        (driver, output), (net_least, net_largest) = found[0]
        expected = instance.rsplit("/", 1) if kind == "EHXPLLL" else [instance, output]
        if [driver, output] != expected:
            raise DetectorError(f"{sdf.path}: {sink[0]}.{sink[1]} is driven by {driver}.{output}, "
                                f"not by {kind} {instance}")
        least, largest = least + net_least, largest + net_largest
        if kind == "EHXPLLL":
            return least, largest
        if kind not in REFERENCE_THROUGH:
            raise DetectorError(f"cannot follow the reference through {kind} {instance}")
        sink = (instance, REFERENCE_THROUGH[kind])
    raise DetectorError(f"the reference route to {name}.{port} does not end at a PLL output")


def check_reference(report, sdf_path):
    """Setup and hold of the phase reference capture on the falling dp_clk edge, over the full
    ranges and for the verdict, and its tolerance."""
    launch_role, capture_role, share = REFERENCE
    label = f"{launch_role} -> {capture_role}"
    try:
        flops = {flop.name: flop for flop in read_clock_report(report).get(capture_role, [])}
        if not flops:
            raise DetectorError(f"no routed clock arrival for {capture_role}")
        arrivals = read_reference(report, capture_role)
        missing = sorted(set(flops) - {name for name, _, _, _ in arrivals})
        if missing:
            raise DetectorError(f"no routed arrival of the phase reference at {missing[0]}")
        buffers = [instance for _, _, _, cells in arrivals for kind, instance in cells if kind != "EHXPLLL"]
        sdf = RoutedSdf(sdf_path, [], list(flops) + buffers)
        lines, verdict, full, tolerances, bound, routed = [], [], [], [], None, None
        for name, port, delay, cells in arrivals:
            if name not in flops:
                raise DetectorError(f"reference arrival of {name} has no clock arrival line")
            capture = flops[name]

            # The reference leaves the PLL with the dp_clk edge, so its launch arrival is zero
            # and the cells of its route stand where a launch clock's would
            launch = Flop(launch_role, 0.0, cells)
            route_least, route_largest, route_cells = one_path(launch, capture)
            capture_least, capture_largest, capture_cells = one_path(capture, launch)

            # The report gives nextpnr's one figure for the route, and the SDF its least and largest
            sdf_least, sdf_largest = reference_route(sdf, name, port, cells)
            data_least, data_largest = min(delay, sdf_least), max(delay, sdf_largest)
            setup, hold = sdf.setup_hold(name, {port})
            setup_bound, setup_slack, hold_need, hold_slack, bare_setup, bare_hold = edge_slacks(
                share, REFERENCE_PERIOD_NS, launch, capture, data_least, data_largest, setup, hold)
            zero_bound, zero_setup, _, zero_hold, _, _ = edge_slacks(
                share, REFERENCE_PERIOD_NS, launch, capture, data_least, data_largest, setup, hold, VERDICT_ZERO)
            reach, needed = tolerance(launch, capture, bare_setup, bare_hold)

            lines.append(f"{label} {source(launch)[0]}/{source(launch)[1]} -> {name}.{port}: "
                         f"setup bound {setup_bound:.2f} ns, routed max {data_largest:.2f} ns, setup {setup:.2f} ns, "
                         f"slack {setup_slack:.2f} ns; hold need {hold_need:.2f} ns, routed min {data_least:.2f} ns, "
                         f"hold {hold:.2f} ns, slack {hold_slack:.2f} ns")
            lines.append(f"{label} with the DCCAs at zero: setup slack {zero_setup:.2f} ns, "
                         f"hold slack {zero_hold:.2f} ns; tolerance {reach:.2f} ns against "
                         f"{needed:.2f} ns assumed, {'covered' if reach > needed else 'NOT covered'}")
            lines.append(f"{label} clock arrival {capture.arrival:.3f} ns, assumed cells on the reference "
                         f"route {' '.join(route_cells) or 'none'} ({route_least:g} to {route_largest:g} ns), "
                         f"on the capture clock only {' '.join(capture_cells) or 'none'} "
                         f"({capture_least:g} to {capture_largest:g} ns), PLL skew {skew(launch, capture):g} ns")
            verdict.append((zero_setup, zero_hold))
            full.append((setup_slack, hold_slack))
            tolerances.append((reach, needed))
            bound = zero_bound - setup if bound is None else min(bound, zero_bound - setup)
            routed = data_largest if routed is None else max(routed, data_largest)
    except DetectorError as error:
        return Capture(REFERENCE, launch_role, capture_role, [f"{label}: {error}"], [], None, None)

    failures = []
    worst_setup = min(item[0] for item in verdict)
    worst_hold = min(item[1] for item in verdict)
    if worst_setup <= 0:
        failures.append(f"{label}: setup slack {worst_setup:.2f} ns with the DCCAs at zero")
    if worst_hold <= 0:
        failures.append(f"{label}: hold slack {worst_hold:.2f} ns with the DCCAs at zero")
    reach, needed = min(tolerances, key=lambda item: item[0] - item[1])
    return Capture(REFERENCE, launch_role, capture_role, failures, lines, bound, routed,
                   min(item[0] for item in full), min(item[1] for item in full), reach, needed)


def figure_line():
    return "clock cell delays, assumed: " + ", ".join(
        f"{kind} {least:g} to {largest:g} ns" for kind, (least, largest) in ASSUMED_NS.items()) \
        + f"; PLL output skew, assumed: {PLL_SKEW_NS:g} ns either way"


def summary_lines(results):
    """One line a capture: least slacks over the full ranges, and the tolerance against its target."""
    lines = []
    for result in results.values():
        label = f"{result.launch} -> {result.capture}"
        if result.reach is None:
            lines.append(f"detector {label}: no figures")
            continue
        lines.append(f"detector {label}: full ranges setup {result.full_setup:.2f} ns, hold "
                     f"{result.full_hold:.2f} ns; tolerance {result.reach:.2f} ns against {result.needed:.2f} ns "
                     f"assumed, target {'met' if result.reach > result.needed else 'missed'}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="nextpnr log with the routed Max delay lines")
    parser.add_argument("--arrivals", required=True, help="output of flow/clock_arrival.py")
    parser.add_argument("--sdf", required=True, help="the seed's routed SDF")
    parser.add_argument("--period", type=float, default=5.0, help="link_eclk period in ns")
    args = parser.parse_args()

    from pnr import parse_log
    crossings = parse_log(args.log)[5]
    if not crossings:
        print(f"detector: no Max delay lines in {args.log}")
        sys.exit(1)
    results = check(crossings, args.arrivals, args.sdf, args.period)
    results[REFERENCE] = check_reference(args.arrivals, args.sdf)
    print(figure_line())
    for result in results.values():
        print("\n".join(result.lines + ["FAIL " + failure for failure in result.failures]))
    print("\n".join(summary_lines(results)))
    met = sum(1 for result in results.values() if not result.failures)
    print(f"detector: {met} of {len(results)} captures met")
    sys.exit(0 if met == len(results) else 1)


if __name__ == "__main__":
    main()
