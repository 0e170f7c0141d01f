#!/usr/bin/env python3
"""Full-device place and route on several seeds side by side, with a short record."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import detector  # noqa: E402
import handover  # noqa: E402
import placement_png  # noqa: E402

CLOCK_ARRIVAL = os.path.join(HERE, "clock_arrival.py")
ENDPOINTS = os.path.join(HERE, "endpoints.py")

# Clock targets in MHz, by the net name nextpnr gives each clock
TARGETS = {
    "dp_clk": 100.0,
    "ctl_clk": 50.0,
    "link_eclk": 200.0,
    "link0_clk": 100.0,
    "link1_clk": 100.0,
    "adc0_eclk": 200.0,
    "adc1_eclk": 200.0,
    "adc0_clk": 100.0,
    "adc1_clk": 100.0,
    "spi_sclk": 20.0,
}


def run_seed(args, seed):
    folder = os.path.join(args.out, f"grade{args.speed}_seed{seed}")
    os.makedirs(folder, exist_ok=True)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", str(args.speed),
               "--json", args.netlist, "--seed", str(seed), "--placer", args.placer,
               "--report", os.path.join(folder, "report.json"),
               "--write", os.path.join(folder, "routed.json"),
               "--textcfg", os.path.join(folder, "dbfn_top.config"),
               "--log", os.path.join(folder, "nextpnr.log"),
               "--sdf", os.path.join(folder, "routed.sdf"),
               "--post-route", CLOCK_ARRIVAL]
    for lpf in args.lpf:
        command += ["--lpf", lpf]
    command += args.extra
    output = open(os.path.join(folder, "nextpnr.out"), "w")
    handle = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT)
    return folder, handle, command


def parse_log(path):
    text = open(path, errors="replace").read() if os.path.exists(path) else ""
    fmax = {}
    for clock, achieved, status, target in re.findall(
            r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text):
        fmax[clock] = (float(achieved), status, float(target))
    errors = [e for e in re.findall(r"^ERROR: .*$", text, re.M) if "Max frequency" not in e]
    hold = re.findall(r"^Warning: Hold/min time violation.*$", text, re.M)
    utilisation = {}
    block = text.split("Device utilisation:")[-1] if "Device utilisation:" in text else ""
    for name, used, total in re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)", block, re.M):
        utilisation.setdefault(name, (int(used), int(total)))
    # The last report of each clock is the routed one
    worst = {}
    for clock, body in re.findall(r"^Info: Critical path report for clock '([^']+)'[^\n]*\n(.*?)\n(?:Info: *)?\n",
                                  text, re.M | re.S):
        worst[clock] = body.splitlines()
    crossings = {}
    for source, sink, delay in re.findall(r"^Info: Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns", text, re.M):
        crossings[(source.strip(), sink.strip())] = float(delay)
    return fmax, errors, hold, utilisation, worst, crossings
TIMED_OUT = -1


def summarise(seed, folder, status, seconds):
    fmax, errors, hold, utilisation, worst, crossings = parse_log(os.path.join(folder, "nextpnr.log"))
    if status == TIMED_OUT:
        lines = [f"seed {seed}: stopped unfinished at the time limit, {seconds / 60:.1f} min"]
        return lines, {}, ["stopped at the time limit"], utilisation, worst, crossings
    lines = [f"seed {seed}: exit {status}, {seconds / 60:.1f} min"]
    if not fmax:
        lines.append("  no Fmax lines in the log")
    for clock, (achieved, verdict, target) in sorted(fmax.items()):
        lines.append(f"  {clock:36s} {achieved:8.2f} MHz  {verdict} at {target:.2f}")
    for error in errors:
        lines.append("  " + error)
    for line in hold[:5]:
        lines.append("  " + line.strip())
    return lines, fmax, errors, utilisation, worst, crossings


def path_lines(body):
    """Source, net and total lines of a critical path, without the file references."""
    kept = []
    for line in body:
        text = line[6:] if line.startswith("Info: ") else line
        if re.match(r"\s+(clk-to-q|routing|logic|setup|source)\s", text) or "ns logic" in text \
                or "Sink" in text:
            kept.append("  " + text.rstrip())
    return kept


# Destination periods in ns. Every synchronized crossing must arrive within one
# period of its destination clock, which bounds the skew between Gray-coded bits and
# keeps held handshake data settled before its request is seen.
PERIOD_NS = {"dp_clk": 10.0, "ctl_clk": 20.0, "adc_clk[0]": 10.0, "adc_clk[1]": 10.0,
             "tx_link_clk": 10.0, "link_eclk": 5.0, "spi_sclk$TRELLIS_IO_IN": 50.0,
             "spi_cs_n$TRELLIS_IO_IN": 50.0}

# The phase detector's two captures are timed paths, bounded in flow/detector.py from
# their edge pair, the routed clock arrivals and the assumed delays of the clock cells
# on one path only. The control reset also reaches the falling-edge flop, but dp_toggle
# is still in reset when it is released, so that flop takes 0 either way and the path
# keeps the one-period bound. The phase reference's capture on the falling dp_clk edge
# has no pair in the log, because its data comes straight from a PLL output, and
# flow/detector.py bounds it from the routed arrivals alone.


def crossing_bound(source, sink, captures):
    """Bound in ns of one routed crossing, or a reason why there is none."""
    source_edge, source_clock = source.split()[0], source.split()[-1].replace("$glbnet$", "")
    sink_edge, sink_clock = sink.split()[0], sink.split()[-1].replace("$glbnet$", "")
    if sink_clock not in PERIOD_NS:
        return None, f"no period known for {sink_clock}"
    key = (source_clock, sink_edge, sink_clock)
    if key in detector.DETECTOR and source_edge == "posedge":
        capture = captures.get(key)
        if capture is None:
            return None, "no phase detector check"
        if capture.failures:
            return None, "; ".join(capture.failures)
        return capture.bound, None
    return PERIOD_NS[sink_clock], None


def crossing_violations(crossings, captures=None):
    """Crossings between two clocks whose routed delay exceeds their bound."""
    violations = []
    for (source, sink), delay in crossings.items():
        if source == "<async>" or sink == "<async>":
            continue
        source_clock = source.split()[-1].replace("$glbnet$", "")
        sink_clock = sink.split()[-1].replace("$glbnet$", "")
        if source_clock == sink_clock:
            continue
        bound, reason = crossing_bound(source, sink, captures or {})
        if bound is None:
            violations.append(f"{source} -> {sink}: {reason}")
        elif delay >= bound:
            violations.append(f"{source} -> {sink}: {delay:.2f} ns, bound {round(bound, 2)} ns")

    # A detector capture missing from the log still fails
    for capture in (captures or {}).values():
        if capture.routed is None:
            violations += capture.failures
    return violations


# nextpnr prints its hold count only when it is above zero, so a clean log has no hold
# line at all. A missing line passes only when the hold probe has just shown, with the
# same nextpnr, that its hold check runs and reports.
HOLD_PROBE = os.path.join(os.path.dirname(HERE), "runs", "hold_probe", "run.sh")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations", re.M)
ROUTED_END = re.compile(r"^Info: Router\d time", re.M)
PROBE_PATH = "Hold/min time violation for path 'posedge clk_near' -> 'posedge clk_far'"
CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")
FABRIC_CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "CCU2C")


def routed_section(text):
    """Log text after the router's last time line, or None when routing never finished."""
    ends = [match.end() for match in ROUTED_END.finditer(text)]
    return text[ends[-1]:] if ends else None


def hold_count(text):
    """Hold violations nextpnr counted on the routed design, or None when it printed no count."""
    section = routed_section(text)
    if section is None:
        return None
    counts = HOLD_COUNT.findall(section)
    return int(counts[-1]) if counts else None


def probe_shows_hold(text, status):
    """True when the late-clock probe failed on nextpnr's own hold violation."""
    count = hold_count(text)
    return status != 0 and count is not None and count > 0 and PROBE_PATH in text


def run_hold_probe(folder):
    """Place and route the hold probes; returns (shown, record line)."""
    folder = os.path.abspath(folder)
    log = os.path.join(folder, "late_clock.log")
    if os.path.exists(log):
        os.remove(log)
    result = subprocess.run(["bash", HOLD_PROBE, folder], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    found = re.search(r"^late_clock: nextpnr exit (\d+)$", result.stdout, re.M)
    if not found or not os.path.exists(log):
        return False, "hold probe: did not run"
    status = int(found.group(1))
    text = open(log, errors="replace").read()
    if probe_shows_hold(text, status):
        return True, f"hold probe: nextpnr exit {status}, {hold_count(text)} hold violation reported on late_clock"
    return False, f"hold probe: nextpnr exit {status}, no hold violation reported on late_clock"


def fabric_clocks(routed):
    """Clock pins fed by fabric logic, which nextpnr's hold check does not time correctly."""
    if not os.path.exists(routed):
        return None
    with open(routed) as handle:
        netlist = json.load(handle)
    found = set()
    for module in netlist["modules"].values():
        names, drivers = {}, {}
        for name, net in module.get("netnames", {}).items():
            for bit in net["bits"]:
                names.setdefault(bit, name)
        for cell in module["cells"].values():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        drivers[bit] = cell["type"]
        # A DCCA whose output reaches no clock pin carries a reset, not a clock.
        clocking = set()
        for cell in module["cells"].values():
            if cell["type"] == "DCCA":
                continue
            for port, bits in cell["connections"].items():
                if re.fullmatch(r"CLK\w*|ECLK\w*|SCLK|WCK", port) \
                        and cell.get("port_directions", {}).get(port) == "input":
                    clocking.update(bits)
        for cell in module["cells"].values():
            if cell["type"] == "DCCA" and not clocking & set(cell["connections"].get("CLKO", [])):
                continue
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) != "input":
                    continue
                if not re.fullmatch(r"CLK\w*|ECLK\w*|SCLK|WCK", port):
                    continue
                for bit in bits:
                    net = names.get(bit, str(bit))
                    if drivers.get(bit) in FABRIC_CELLS and net not in CONSTANT_NETS:
                        found.add(net)
    return sorted(found)


def hold_result(text, probe_shown, fabric):
    """Hold verdict of one seed as (passed, line)."""
    if routed_section(text) is None:
        return False, "hold: no routed timing report in the log"
    count = hold_count(text)
    if count:
        return False, f"hold: {count} violation{'' if count == 1 else 's'} reported by nextpnr"
    if fabric is None:
        return False, "hold: no routed netlist, clock sources not checked"
    if fabric:
        return False, "hold: clocks through fabric logic, not timed by nextpnr's hold check: " + ", ".join(fabric)
    if "Critical path report" not in routed_section(text):
        return False, "hold: no routed path report, so no hold result"
    if not probe_shown:
        return False, "hold: no hold line, and no probe result showing that nextpnr checks hold"
    return True, "hold: none reported, check shown to run by runs/hold_probe"


def endpoint_lines(folder, netlist):
    """Every failing dp_clk endpoint of a routed seed, by flow/endpoints.py, as record lines."""
    command = [sys.executable, ENDPOINTS, "--sdf", os.path.join(folder, "routed.sdf"),
               "--json", os.path.join(folder, "routed.json"), "--log", os.path.join(folder, "nextpnr.log"),
               "--clock", "$glbnet$dp_clk", "--period", f"{1000.0 / TARGETS['dp_clk']:g}", "--brief",
               "--save", os.path.join(folder, "endpoints.json"), "--label", os.path.basename(folder)]
    if netlist and os.path.exists(netlist):
        command += ["--netlist", netlist]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    lines = ["  " + line for line in result.stdout.splitlines()]
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if line.strip()]
        lines.append(f"  endpoints: exit {result.returncode}, " + (errors[-1] if errors else "no message"))
    return lines


def write_record(args, results, start, probe):
    probe_shown, probe_line = probe
    record = [f"nextpnr-ecp5 --85k --package CABGA554 --speed {args.speed} --placer {args.placer}",
              f"netlist {args.netlist}", probe_line, ""]
    failures = 0
    committed = False
    checked = {}
    for seed, folder, status, seconds in results:
        lines, fmax, errors, _, _, crossings = summarise(seed, folder, status, seconds)
        captures = detector.check(crossings, os.path.join(folder, "nextpnr.out"),
                                  os.path.join(folder, "routed.sdf"), PERIOD_NS["link_eclk"])
        checked[folder] = captures
        violations = crossing_violations(crossings, captures)
        if crossings:
            lines.append(f"  clock crossings: {len(crossings)} domain pairs, "
                         f"{len(violations)} over their bound")
        else:
            lines.append("  clock crossings: none reported")
            violations = ["no crossing report"]
        lines += ["  " + v for v in violations]
        lines += ["  " + line for capture in captures.values() for line in capture.lines]

        # The phase reference on the falling dp_clk edge, which the log does not time
        reference = detector.check_reference(os.path.join(folder, "nextpnr.out"), os.path.join(folder, "routed.sdf"))
        lines += ["  " + line for line in reference.lines]
        lines += ["  FAIL " + failure for failure in reference.failures]
        lines += ["  " + line for line in detector.summary_lines({**captures, reference.key: reference})]

        # Every dp_clk to tx_link_clk path against the fixed hand-over
        handed = handover.check(crossings, os.path.join(folder, "nextpnr.out"), os.path.join(folder, "routed.sdf"))
        lines += ["  " + line for line in handed.lines]
        lines += ["  FAIL " + failure for failure in handed.failures]
        lines.append("  " + handover.summary_line(handed))
        log = os.path.join(folder, "nextpnr.log")
        text = open(log, errors="replace").read() if os.path.exists(log) else ""
        hold_met, hold_line = hold_result(text, probe_shown, fabric_clocks(os.path.join(folder, "routed.json")))
        lines.append("  " + hold_line)
        lines += endpoint_lines(folder, args.netlist)
        record += lines + [""]
        met = not (status != 0 or errors or any(v[1] == "FAIL" for v in fmax.values()) or not fmax
                   or violations or not hold_met or handed.failures or reference.failures)
        failures += not met
        if seed == results[0][0]:
            committed = met

    seed, folder = results[0][0], results[0][1]
    _, _, _, utilisation, worst, crossings = summarise(seed, folder, results[0][2], results[0][3])
    record.append(f"utilisation, seed {seed}")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO", "DCCA",
                 "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "IOLOGIC"):
        if name in utilisation:
            used, total = utilisation[name]
            record.append(f"  {name:14s} {used:6d} / {total}")
    record.append("")
    for clock, body in sorted(worst.items()):
        record.append(f"worst path, clock {clock}, seed {seed}")
        record += path_lines(body)
        record.append("")
    if crossings:
        captures = checked[folder]
        record.append(f"largest routed delay between clock domains and its bound, seed {seed}")
        for (source, sink), delay in sorted(crossings.items()):
            bound = None
            if "<async>" not in (source, sink):
                bound, _ = crossing_bound(source, sink, captures)
            bound_text = f"{bound:6.2f} ns" if bound is not None else "  none"
            record.append(f"  {source:40s} -> {sink:40s} {delay:6.2f} ns {bound_text}")
        record += ["", "  " + detector.figure_line(), ""]

    os.makedirs(args.record, exist_ok=True)
    name = f"pnr_grade{args.speed}"
    with open(os.path.join(args.record, name + ".txt"), "w") as handle:
        handle.write("\n".join(record) + "\n")
    routed = os.path.join(folder, "routed.json")
    if os.path.exists(routed):
        placement_png.render(routed, os.path.join(args.record, name + ".png"))
    print("\n".join(record))
    met = len(results) - failures
    print(f"pnr: {met} of {len(results)} seeds met every clock and hold")
    return met, committed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lpf", nargs="+", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--speed", type=int, default=int(os.environ.get("SPEED", "8")))
    parser.add_argument("--placer", default="static")
    parser.add_argument("--summarise", action="store_true", help="record finished runs without running nextpnr")
    parser.add_argument("--limit", type=float, default=float(os.environ.get("PNR_LIMIT_MIN", "75")),
                        help="minutes after which an unfinished seed is stopped and failed")
    parser.add_argument("extra", nargs="*")
    args = parser.parse_args()

    start = time.time()
    probe = run_hold_probe(os.path.join(args.out, f"hold_probe_grade{args.speed}"))
    print(probe[1])
    if args.summarise:
        results = []
        for seed in args.seeds:
            folder = os.path.join(args.out, f"grade{args.speed}_seed{seed}")
            text = open(os.path.join(folder, "nextpnr.log"), errors="replace").read()
            status = 0 if "Program finished normally" in text and "ERROR" not in text else 1
            results.append((seed, folder, status, 0.0))
    else:
        runs = [(seed,) + run_seed(args, seed) for seed in args.seeds]
        results = []
        deadline = start + args.limit * 60
        for seed, folder, handle, command in runs:
            try:
                status = handle.wait(timeout=max(1.0, deadline - time.time()))
            except subprocess.TimeoutExpired:
                # A seed that router1 cannot finish is stopped and recorded as failed
                handle.kill()
                handle.wait()
                status = TIMED_OUT
            results.append((seed, folder, status, time.time() - start))
    met, committed = write_record(args, results, start, probe)

    # Bitstream of the committed seed
    seed, folder, status = results[0][0], results[0][1], results[0][2]
    config = os.path.join(folder, "dbfn_top.config")
    packed = False
    if status == 0 and os.path.exists(config):
        bitstream = os.path.join(folder, "dbfn_top.bit")
        result = subprocess.run(["ecppack", "--compress", config, bitstream],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        packed = result.returncode == 0 and os.path.exists(bitstream)
        line = (f"ecppack, seed {seed}: exit {result.returncode}, "
                f"{os.path.getsize(bitstream) if packed else 0} bytes")
    else:
        line = f"ecppack, seed {seed}: not run, the seed did not route and meet timing"
    print(line)
    with open(os.path.join(args.record, f"pnr_grade{args.speed}.txt"), "a") as handle:
        handle.write(line + "\n")

    # The committed seed and at least one other must meet every clock and hold, and the bitstream must pack
    sys.exit(0 if met >= 2 and committed and status == 0 and packed else 1)


if __name__ == "__main__":
    main()
