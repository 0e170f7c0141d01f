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
import placement_png  # noqa: E402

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
               "--log", os.path.join(folder, "nextpnr.log")]
    for lpf in args.lpf:
        command += ["--lpf", lpf]
    command += args.extra
    handle = subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return folder, handle, command


def parse_log(path):
    text = open(path, errors="replace").read() if os.path.exists(path) else ""
    fmax = {}
    for clock, achieved, status, target in re.findall(
            r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text):
        fmax[clock] = (float(achieved), status, float(target))
    errors = [e for e in re.findall(r"^ERROR: .*$", text, re.M) if "Max frequency" not in e]
    hold = re.findall(r"^.*[Hh]old.*violat.*$", text, re.M)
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
def summarise(seed, folder, status, seconds):
    fmax, errors, hold, utilisation, worst, crossings = parse_log(os.path.join(folder, "nextpnr.log"))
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
             "tx_clk[0]": 10.0, "link_eclk": 5.0, "spi_sclk$TRELLIS_IO_IN": 50.0, "spi_cs_n$TRELLIS_IO_IN": 50.0}


def crossing_violations(crossings):
    """Crossings between two clocks whose routed delay exceeds the destination period."""
    violations = []
    for (source, sink), delay in crossings.items():
        if source == "<async>" or sink == "<async>":
            continue
        source_clock = source.split()[-1].replace("$glbnet$", "")
        sink_clock = sink.split()[-1].replace("$glbnet$", "")
        if source_clock == sink_clock:
            continue
        if sink_clock not in PERIOD_NS:
            violations.append(f"{source} -> {sink}: no period known for {sink_clock}")
        elif delay >= PERIOD_NS[sink_clock]:
            violations.append(f"{source} -> {sink}: {delay:.2f} ns, bound {PERIOD_NS[sink_clock]:.1f} ns")
    return violations


def write_record(args, results, start):
    record = [f"nextpnr-ecp5 --85k --package CABGA554 --speed {args.speed} --placer {args.placer}",
              f"netlist {args.netlist}", ""]
    failures = 0
    for seed, folder, status, seconds in results:
        lines, fmax, errors, _, _, crossings = summarise(seed, folder, status, seconds)
        violations = crossing_violations(crossings)
        if crossings:
            lines.append(f"  clock crossings: {len(crossings)} domain pairs, "
                         f"{len(violations)} over the destination period")
        else:
            lines.append("  clock crossings: none reported")
            violations = ["no crossing report"]
        lines += ["  " + v for v in violations]
        record += lines + [""]
        if status != 0 or errors or any(v[1] == "FAIL" for v in fmax.values()) or not fmax or violations:
            failures += 1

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
        record.append(f"largest routed delay between clock domains, seed {seed}")
        for (source, sink), delay in sorted(crossings.items()):
            record.append(f"  {source:40s} -> {sink:40s} {delay:6.2f} ns")
        record.append("")

    os.makedirs(args.record, exist_ok=True)
    name = f"pnr_grade{args.speed}"
    with open(os.path.join(args.record, name + ".txt"), "w") as handle:
        handle.write("\n".join(record) + "\n")
    routed = os.path.join(folder, "routed.json")
    if os.path.exists(routed):
        placement_png.render(routed, os.path.join(args.record, name + ".png"))
    print("\n".join(record))
    met = len(results) - failures
    print(f"pnr: {met} of {len(results)} seeds met every clock")
    return met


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
    parser.add_argument("extra", nargs="*")
    args = parser.parse_args()

    start = time.time()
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
        for seed, folder, handle, command in runs:
            status = handle.wait()
            results.append((seed, folder, status, time.time() - start))
    met = write_record(args, results, start)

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

    # The committed seed and at least one other must meet every clock, and the bitstream must pack
    sys.exit(0 if met >= 2 and status == 0 and packed else 1)


if __name__ == "__main__":
    main()
