#!/usr/bin/env python3
"""Small PNG of a placed design, one colour per top-level unit."""

import json
import re
import struct
import sys
import zlib

import numpy as np

COLOURS = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
    (128, 128, 0), (0, 0, 128), (128, 128, 128),
]


def unit_of(name):
    first = name.split(".")[0]
    return re.sub(r"\[\d+\]|_\d+$", "", first.lstrip("\\"))


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def render(routed, out, scale=4):
    module = json.load(open(routed))["modules"]
    top = next(iter(module.values()))
    places = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            places.append((int(match.group(1)), int(match.group(2)), unit_of(name), cell["type"]))
    if not places:
        raise SystemExit("placement_png: no placed cells in " + routed)
    width = max(p[0] for p in places) + 1
    height = max(p[1] for p in places) + 1
    counts = {}
    for _, _, unit, _ in places:
        counts[unit] = counts.get(unit, 0) + 1
    units = sorted(counts, key=lambda u: -counts[u])
    colour = {u: COLOURS[i] if i < len(COLOURS) else (90, 90, 90) for i, u in enumerate(units)}
    image = np.full((height * scale, width * scale, 3), 24, dtype=np.uint8)
    for x, y, unit, kind in places:
        block = image[y * scale:(y + 1) * scale, x * scale:(x + 1) * scale]
        block[:] = colour[unit]
        if kind in ("DP16KD", "MULT18X18D", "ALU54B"):
            block[0, :] = 255
    write_png(out, image)
    legend = out.rsplit(".", 1)[0] + "_legend.txt"
    with open(legend, "w") as handle:
        for unit in units[:len(COLOURS)]:
            if counts[unit] * 200 >= len(places):
                handle.write(f"{unit:32s} rgb{colour[unit]} {counts[unit]} cells\n")
    return units


if __name__ == "__main__":
    render(sys.argv[1], sys.argv[2])
