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
            r"Max frequency for clock '([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text):
        fmax[clock] = (float(achieved), status, float(target))
    errors = re.findall(r"^ERROR: .*$", text, re.M)
    hold = re.findall(r"^.*[Hh]old.*violat.*$", text, re.M)
    utilisation = {}
    block = text.split("Device utilisation:")[-1] if "Device utilisation:" in text else ""
    for name, used, total in re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)", block, re.M):
        utilisation.setdefault(name, (int(used), int(total)))
    worst = re.findall(r"^Info: Critical path report for clock '([^']+)'.*?\n((?:Info: .*\n){1,60}?)Info: \s*\n",
                       text, re.M)
    return fmax, errors, hold, utilisation, worst, text


def summarise(seed, folder, status, seconds):
    fmax, errors, hold, utilisation, worst, text = parse_log(os.path.join(folder, "nextpnr.log"))
    lines = [f"seed {seed}: exit {status}, {seconds / 60:.1f} min"]
    if not fmax:
        lines.append("  no Fmax lines in the log")
    for clock, (achieved, verdict, target) in sorted(fmax.items()):
        lines.append(f"  {clock:40s} {achieved:8.2f} MHz  {verdict} at {target:.2f}")
    for error in errors:
        lines.append("  " + error)
    for line in hold[:5]:
        lines.append("  " + line.strip())
    return lines, fmax, errors, utilisation, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lpf", nargs="+", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--speed", type=int, default=int(os.environ.get("SPEED", "8")))
    parser.add_argument("--placer", default="static")
    parser.add_argument("extra", nargs="*")
    args = parser.parse_args()

    start = time.time()
    runs = [(seed,) + run_seed(args, seed) for seed in args.seeds]
    record = [f"nextpnr-ecp5 --85k --package CABGA554 --speed {args.speed} --placer {args.placer}",
              f"netlist {args.netlist}", ""]
    failures = 0
    first = None
    for seed, folder, handle, command in runs:
        status = handle.wait()
        lines, fmax, errors, utilisation, worst = summarise(seed, folder, status, time.time() - start)
        record += lines + [""]
        if status != 0 or errors or any(v[1] == "FAIL" for v in fmax.values()) or not fmax:
            failures += 1
        if first is None:
            first = (seed, folder, utilisation, worst)

    seed, folder, utilisation, worst = first
    record.append(f"utilisation, seed {seed}")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "DCC", "EHXPLLL",
                 "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "IOLOGIC", "SIOLOGIC"):
        if name in utilisation:
            used, total = utilisation[name]
            record.append(f"  {name:14s} {used:6d} / {total}")
    record.append("")
    for clock, body in worst[:8]:
        lines = body.splitlines()
        record.append(f"worst path, clock {clock} (last lines)")
        record += ["  " + l[6:] for l in lines[-6:]]
        record.append("")

    os.makedirs(args.record, exist_ok=True)
    name = f"pnr_grade{args.speed}"
    with open(os.path.join(args.record, name + ".txt"), "w") as handle:
        handle.write("\n".join(record) + "\n")
    routed = os.path.join(folder, "routed.json")
    if os.path.exists(routed):
        placement_png.render(routed, os.path.join(args.record, name + ".png"))
    print("\n".join(record))
    met = len(args.seeds) - failures
    print(f"pnr: {met} of {len(args.seeds)} seeds met every clock")
    sys.exit(0 if met >= 2 and failures < len(args.seeds) else 1)


if __name__ == "__main__":
    main()
