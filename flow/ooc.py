#!/usr/bin/env python3
"""Out-of-context timing of each top-level unit at speed grades 8 and 7."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GRADES = (8, 7)
DEVICE = ["--85k", "--package", "CABGA554"]
IO_CELLS = ("DELAYF", "IDDRX2F", "ODDRX2F", "ECLKSYNCB", "CLKDIVF")


@dataclass
class Unit:
    name: str
    top: str
    # Constrained clock nets, in MHz: a third above the clock each net carries in the device
    clocks: dict
    # Clock names of the device, where the unit's net is named otherwise
    labels: dict = field(default_factory=dict)
    wrapper: str = ""
    params: dict = field(default_factory=dict)
    io_cells: bool = False


UNITS = [
    Unit("filter_bank", "ooc_filter_bank", {"dp_clk": 133}, wrapper="flow/ooc/ooc_filter_bank.sv"),
    Unit("subband_fft", "ooc_subband_fft", {"dp_clk": 133}, wrapper="flow/ooc/ooc_subband_fft.sv"),
    Unit("weights", "ooc_weights", {"dp_clk": 133}, wrapper="flow/ooc/ooc_weights.sv"),
    Unit("spatial", "ooc_spatial", {"dp_clk": 133}, wrapper="flow/ooc/ooc_spatial.sv"),
    Unit("router", "dbfn_router", {"clk": 133}, labels={"clk": "dp_clk"}, params={"SAMPLES": 64}),
    # The full device at grade 7 took more than a third back from the link and ADC clocks,
    # so these two are held to 150 MHz alone.
    Unit("transmit", "ooc_transmit",
         {"dp_clk": 133, "ctl_clk": 66.5, "link_eclk": 266, "link_eclk_bridged": 150},
         labels={"link_eclk_bridged": "tx_link_clk"},
         wrapper="flow/ooc/ooc_transmit.sv", params={"SAMPLES": 64}, io_cells=True),
    Unit("receive", "dbfn_rx_link", {"adc_dclk": 150, "ctl_clk": 66.5, "dp_clk": 133},
         labels={"adc_dclk": "adc_clk"}, params={"LINK": 0}, io_cells=True),
    Unit("control", "ooc_control",
         {"ctl_clk": 66.5, "dp_clk": 133, "adc0_clk": 133, "adc1_clk": 133, "spi_sclk": 26.6},
         wrapper="flow/ooc/ooc_control.sv", params={"SAMPLES": 64}),
]


# Source files of a unit
def rtl_index():
    modules, packages = {}, {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        text = path.read_text()
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            modules[name] = path
        for name in re.findall(r"^\s*package\s+(\w+)", text, re.M):
            packages[name] = path
    return modules, packages


def sources(unit, modules, packages):
    first = ROOT / unit.wrapper if unit.wrapper else modules[unit.top]
    files, headers, queue = [], [], [first]
    while queue:
        path = queue.pop()
        if path in files:
            continue
        files.append(path)
        text = re.sub(r"//.*", "", path.read_text())
        for header in re.findall(r'`include\s+"([^"]+)"', text):
            headers.append(path.parent / header)
            text += re.sub(r"//.*", "", (path.parent / header).read_text())
        used = set(re.findall(r"^\s*(\w+)\s+(?:#\s*\(|\w+\s*\()", text, re.M))
        used |= set(re.findall(r"\b(\w+)::", text))
        for name in used:
            for table in (modules, packages):
                if name in table and table[name] not in files:
                    queue.append(table[name])
    package_files = sorted({p for p in files if p in packages.values()})
    others = sorted(p for p in files if p not in package_files)
    return package_files + others, sorted(set(headers))


def fingerprint(paths, extra):
    digest = hashlib.sha256()
    for path in paths:
        digest.update(str(path.relative_to(ROOT)).encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    digest.update(extra.encode())
    return digest.hexdigest()


# Log figures
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


def routed_fmax(log):
    """Figures after routing, or None when the log has none."""
    if not log.exists():
        return None
    text = log.read_text(errors="replace")
    if "Routing complete" not in text:
        return None
    routed = text.split("Routing complete", 1)[1]
    return {m[0]: (float(m[1]), m[2]) for m in FMAX.findall(routed)}


def cell_counts(stat_file):
    stat = json.loads(stat_file.read_text())
    cells = stat["design"]["num_cells_by_type"]
    return {
        "LUT4": cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0),
        "FF": cells.get("TRELLIS_FF", 0),
        "EBR": cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0),
        "MULT": cells.get("MULT18X18D", 0),
    }


def complete(unit, out):
    logs = [routed_fmax(out / f"pnr_{grade}.log") for grade in GRADES]
    return all(figures and all(net in figures for net in unit.clocks) for figures in logs) \
        and (out / "stat.json").exists()


# Jobs
slots = None
print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def run(command, log, timeout):
    with slots:
        with open(log, "w") as handle:
            try:
                return subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                handle.write(f"\nooc: timed out after {timeout} s\n")
                return None


def build(unit, build_dir, cells_bb, modules, packages, args, versions):
    out = build_dir / unit.name
    out.mkdir(parents=True, exist_ok=True)
    files, headers = sources(unit, modules, packages)
    if unit.io_cells:
        files = [ROOT / "flow/ooc/io_cells.sv"] + files
    settings = json.dumps([unit.top, unit.clocks, unit.params, args.seed, versions])
    digest = fingerprint(files + headers + [Path(__file__).resolve()], settings)
    stamp = out / "inputs.sha"
    if stamp.exists() and stamp.read_text().strip() == digest and complete(unit, out):
        say(f"{unit.name}: inputs unchanged, kept")
        return
    stamp.unlink(missing_ok=True)

    # Synthesis
    library = cells_bb["io" if unit.io_cells else "stock"]
    overrides = " ".join(f"-G {key}={value}" for key, value in unit.params.items())
    rtl = " ".join(str(path.relative_to(ROOT)) for path in files)
    netlist = out / f"{unit.name}.json"
    # A flop that drives a keep wire keeps its own copy, as in flow/synth.tcl. Without this the
    # three copies of every voted register merge into one and the vote drops out of the timing.
    script = (f"read_slang --empty-blackboxes -D SYNTHESIS -v {library} {rtl} --top {unit.top} {overrides}; "
              f"proc; setattr -set keep 1 a:keep %ci1 t:$*dff* %i; "
              f"synth_ecp5 -top {unit.top} -nowidelut -json {netlist}; "
              f"tee -q -o {out / 'stat.json'} stat -json")
    say(f"{unit.name}: synthesis")
    status = run(["yosys", "-q", "-p", script], out / "yosys.log", args.timeout)
    if status != 0:
        say(f"{unit.name}: synthesis failed, see {out / 'yosys.log'}")
        return

    # Place and route, both grades side by side
    clocks = out / "clocks.py"
    clocks.write_text("".join(f'ctx.addClock("{net}", {mhz})\n' for net, mhz in unit.clocks.items()))
    threads = []
    for grade in GRADES:
        command = ["nextpnr-ecp5", *DEVICE, "--speed", str(grade), "--out-of-context",
                   "--json", str(netlist), "--pre-pack", str(clocks), "--seed", str(args.seed),
                   "--log", str(out / f"pnr_{grade}.log")]
        say(f"{unit.name}: place and route, grade {grade}")
        thread = threading.Thread(target=run, args=(command, out / f"nextpnr_{grade}.out", args.timeout))
        thread.start()
        threads.append(thread)
    for thread in threads:
        thread.join()
    if complete(unit, out):
        stamp.write_text(digest + "\n")


# Summary
def summary(build_dir, names=None):
    rows, failed = [], False
    header = ("unit", "clock", "target", "grade 8", "grade 7", "grade 7 at target", "LUT4", "FF", "EBR", "MULT")
    for unit in UNITS:
        if names and unit.name not in names:
            continue
        out = build_dir / unit.name
        figures = {grade: routed_fmax(out / f"pnr_{grade}.log") or {} for grade in GRADES}
        try:
            counts = cell_counts(out / "stat.json")
        except (OSError, KeyError, ValueError):
            counts = None
            failed = True
        for index, (net, mhz) in enumerate(unit.clocks.items()):
            cells = []
            for grade in GRADES:
                cells.append(f"{figures[grade][net][0]:.2f}" if net in figures[grade] else "missing")
            if net not in figures[7]:
                verdict = "MISSING"
            elif figures[7][net][1] == "PASS" and figures[7][net][0] >= mhz:
                verdict = "pass"
            else:
                verdict = "FAIL"
            failed |= verdict != "pass" or "missing" in cells
            if index == 0:
                usage = [str(counts[k]) if counts else "missing" for k in ("LUT4", "FF", "EBR", "MULT")]
            else:
                usage = [""] * 4
            rows.append((unit.name if index == 0 else "", unit.labels.get(net, net), f"{mhz:g}",
                         *cells, verdict, *usage))
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if i < 2 else str(cell).rjust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n", failed


def main():
    global slots
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/ooc")
    parser.add_argument("--jobs", type=int, default=5, help="tool processes at once")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds per tool run")
    parser.add_argument("--units", nargs="*", help="only these units")
    parser.add_argument("--summary-only", action="store_true", help="tabulate the logs already in --build")
    args = parser.parse_args()

    build_dir = (ROOT / args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    unknown = set(args.units or []) - {unit.name for unit in UNITS}
    if unknown:
        parser.error(f"unknown units: {' '.join(sorted(unknown))}")

    if not args.summary_only:
        slots = threading.Semaphore(args.jobs)
        versions = " ".join(subprocess.run([tool, "--version" if "nextpnr" in tool else "-V"],
                                           capture_output=True, text=True).stdout.strip()
                            for tool in ("yosys", "nextpnr-ecp5"))
        datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()

        # The I/O cells come from flow/ooc/io_cells.sv instead of the blackbox library.
        stock = Path(datdir) / "ecp5" / "cells_bb.v"
        text = stock.read_text()
        for name in IO_CELLS:
            text, count = re.subn(rf"\(\* blackbox \*\)\s*module {name}\(.*?endmodule\n", "", text, flags=re.S)
            if count != 1:
                sys.exit(f"ooc: {name} not found once in {stock}")
        io_library = build_dir / "cells_bb_io.v"
        io_library.write_text(text)
        cells_bb = {"stock": stock, "io": io_library}

        modules, packages = rtl_index()
        threads = []
        for unit in UNITS:
            if args.units and unit.name not in args.units:
                continue
            thread = threading.Thread(target=build, args=(unit, build_dir, cells_bb, modules, packages,
                                                          args, versions))
            thread.start()
            threads.append(thread)
        for thread in threads:
            thread.join()

    table, failed = summary(build_dir, args.units)
    (build_dir / "summary.txt").write_text(table)
    print(table, end="")
    if failed:
        print("ooc: a unit misses its target at grade 7 or a figure is missing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
