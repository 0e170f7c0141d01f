#!/usr/bin/env python3
"""Check the pin constraints against the package database and the netlist's ports."""

import argparse
import json
import os
import re
import sys

TRELLIS = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")

# Bank of every interface, by port prefix
BANKS = {
    "adc0_": {6},
    "adc1_": {3},
    "link0_": {7},
    "link1_": {2},
}
CONTROL_BANKS = {0, 1}
PHYSICAL_PINS = 68
CLOCK_PORTS = ("ref_clk", "adc0_dclk", "adc1_dclk", "spi_sclk")


def load_package(device, package):
    path = os.path.join(TRELLIS, "ECP5", device, "iodb.json")
    with open(path) as handle:
        database = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, site in database["packages"][package].items():
        key = (site["row"], site["col"], site["pio"])
        pins[name] = dict(site, **meta.get(key, {}))
    by_site = {(p["row"], p["col"], p["pio"]): n for n, p in pins.items()}
    return pins, by_site


def parse_lpf(paths):
    locate = {}
    iotype = {}
    frequency = set()
    errors = []
    for path in paths:
        for number, raw in enumerate(open(path), 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.match(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";$', line)
            if match:
                if match.group(1) in locate:
                    errors.append(f"{path}:{number}: {match.group(1)} located twice")
                locate[match.group(1)] = match.group(2)
                continue
            match = re.match(r'IOBUF PORT "([^"]+)" (.*);$', line)
            if match:
                fields = dict(f.split("=", 1) for f in match.group(2).split())
                iotype[match.group(1)] = fields.get("IO_TYPE")
                continue
            match = re.match(r'FREQUENCY (PORT|NET) "([^"]+)" [0-9.]+ MHZ;$', line)
            if match:
                frequency.add(match.group(2))
                continue
            errors.append(f"{path}:{number}: line not understood: {line}")
    for port in CLOCK_PORTS:
        if port not in frequency:
            errors.append(f"{port}: no FREQUENCY")
    return locate, iotype, errors


def netlist_ports(path, top):
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1:
            ports[name] = port["direction"]
        else:
            for index in range(width):
                ports[f"{name}[{index}]"] = port["direction"]
    return ports


def complement(pins, by_site, site_name):
    pin = pins[site_name]
    partner = {"A": "B", "C": "D"}.get(pin["pio"])
    if partner is None:
        return None
    return by_site.get((pin["row"], pin["col"], partner))


def check(args):
    pins, by_site = load_package(args.device, args.package)
    locate, iotype, errors = parse_lpf(args.lpf)
    ports = netlist_ports(args.netlist, args.top) if args.netlist else None
    used = {}

    if ports is not None:
        for port in ports:
            if port not in locate:
                errors.append(f"{port}: no LOCATE")
            if port not in iotype:
                errors.append(f"{port}: no IO_TYPE")
        for port in locate:
            if port not in ports:
                errors.append(f"{port}: constrained but not a port of {args.top}")

    for port, site in sorted(locate.items()):
        if site not in pins:
            errors.append(f"{port}: site {site} not in {args.package}")
            continue
        pin = pins[site]
        bank = pin.get("bank")
        function = pin.get("function", "")
        standard = iotype.get(port)
        sites = [site]

        if standard == "LVDS":
            if pin["pio"] not in ("A", "C"):
                errors.append(f"{port}: LVDS on {site}, which is not a true pin")
            partner = complement(pins, by_site, site)
            if partner is None:
                errors.append(f"{port}: LVDS on {site} has no complement")
            else:
                sites.append(partner)
            if ports is not None and ports.get(port) == "output" and pin["pio"] != "A":
                errors.append(f"{port}: LVDS output on {site}, not an A/B pair")
            if ports is not None and ports.get(port) == "output" and bank not in (2, 3, 6, 7):
                errors.append(f"{port}: LVDS output in bank {bank}, no true LVDS there")

        for prefix, banks in BANKS.items():
            if port.startswith(prefix) and bank not in banks:
                errors.append(f"{port}: bank {bank}, wanted {sorted(banks)}")
        if not any(port.startswith(p) for p in BANKS) and bank not in CONTROL_BANKS:
            errors.append(f"{port}: bank {bank}, wanted a 3.3 V bank {sorted(CONTROL_BANKS)}")
        if port.endswith("_dclk") and not function.startswith("PCLKT"):
            errors.append(f"{port}: {site} is not a PCLK true pin ({function or 'no function'})")
        if port == "spi_sclk" and "PCLK" not in function:
            errors.append(f"{port}: {site} is not a PCLK pin")
        if port == "ref_clk" and "GPLL" not in function:
            errors.append(f"{port}: {site} is not a PLL input pin")

        for physical in sites:
            if physical in used:
                errors.append(f"{port}: pin {physical} already used by {used[physical]}")
            used[physical] = port

    if len(used) != PHYSICAL_PINS:
        errors.append(f"{len(used)} package pins used, the pin plan has {PHYSICAL_PINS}")

    for error in errors:
        print("check_pins: " + error)
    print(f"check_pins: {len(locate)} ports, {len(used)} pins, {len(errors)} errors")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf", nargs="+")
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="dbfn_top")
    parser.add_argument("--device", default="LFE5U-85F")
    parser.add_argument("--package", default="CABGA554")
    sys.exit(check(parser.parse_args()))


if __name__ == "__main__":
    main()
