# Placement regions for nextpnr-ecp5, run with --pre-place
# The regions and their sizes are derived in the floorplan document.

import re

# Columns and rows of the LFE5U-85F tile grid that carry logic
LEFT = (2, 62)
RIGHT = (63, 123)
MIDDLE_BAND = (28, 51)
LOWER_BAND = (52, 80)
TOP_BAND = (2, 27)
QUARTERS = [(2, 32), (33, 62), (63, 93), (94, 123)]

# Front end of each datapath lane: coarse delay, filter bank, subband FFT and
# corner turn. Lanes 0 and 1 take ADC link 0 on the left, lanes 2 and 3 link 1
# on the right, and each gets the multiplier row and block RAM row of its band.
REGIONS = {
    "lane0": (LEFT, LOWER_BAND, r"^g_front\[0\]\."),
    "lane1": (LEFT, MIDDLE_BAND, r"^g_front\[1\]\."),
    "lane2": (RIGHT, LOWER_BAND, r"^g_front\[2\]\."),
    "lane3": (RIGHT, MIDDLE_BAND, r"^g_front\[3\]\."),
}

# Weight lanes in the top band, where multiplier row 10 and RAM row 22 have
# room, each in the quarter above its own side of the die
for lane, columns in enumerate(QUARTERS):
    REGIONS[f"weight{lane}"] = (columns, TOP_BAND, rf"^g_weight\[{lane}\]\.")

counts = {}
for name, ((x0, x1), (y0, y1), pattern) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    counts[name] = 0

# I/O logic and clock cells are fixed by their pins
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}

patterns = [(name, re.compile(pattern)) for name, (_, _, pattern) in REGIONS.items()]
for cell_name, cell in ctx.cells:
    if cell.type not in FABRIC:
        continue
    for name, pattern in patterns:
        if pattern.match(cell_name):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

for name, count in counts.items():
    print(f"floorplan: {count} cells in region {name}")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matches region {name}")
