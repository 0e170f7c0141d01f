# Placement regions for nextpnr-ecp5, run with --pre-place
# The regions and their sizes are derived in the floorplan document.

import re

# Columns and rows of the LFE5U-85F tile grid that carry logic
LEFT = (2, 62)
RIGHT = (63, 123)
MIDDLE_BAND = (28, 51)
LOWER_BAND = (52, 80)

# Front end of each datapath lane: coarse delay, filter bank, subband FFT and
# corner turn. Lanes 0 and 1 take ADC link 0 on the left, lanes 2 and 3 link 1
# on the right, and each gets the multiplier row and block RAM row of its band.
REGIONS = {
    "lane0": (LEFT, LOWER_BAND, r"^g_front\[0\]\."),
    "lane1": (LEFT, MIDDLE_BAND, r"^g_front\[1\]\."),
    "lane2": (RIGHT, LOWER_BAND, r"^g_front\[2\]\."),
    "lane3": (RIGHT, MIDDLE_BAND, r"^g_front\[3\]\."),
    "router": ((63, 124), (2, 27), r"^u_router\."),
    # The spatial FFT and the requantizer take their multipliers from row 10,
    # in the band that the router and the output links share.
    "spatial": ((40, 124), (2, 27), r"^(u_spatial_fft|u_requant)\."),
}

# The router's block RAMs fill more than one RAM row, so only its logic is held,
# but for the few RAMs whose address and data come from the commit engine,
# the writer's map and the counters, which fit in the RAM row inside the region
LOGIC_ONLY = {"router"}
KEPT_RAMS = re.compile(r"^u_router\.(u_sched|u_writer|u_counters)\.")
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}

# I/O logic and clock cells are fixed by their pins
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}

patterns = [(name, re.compile(pattern)) for name, (_, _, pattern) in REGIONS.items()]
wanted = {}
for cell_name, cell in ctx.cells:
    if cell.type not in FABRIC:
        continue
    for name, pattern in patterns:
        if pattern.match(cell_name):
            if name in LOGIC_ONLY and cell.type not in LOGIC:
                break
            wanted[cell_name] = name
            break

# Names are checked against the wiring
# Yosys names a cell after a net it drives, which can belong to another lane,
# so a named cell moves to the region that most of its placed neighbours are
# in, and an unnamed cell joins a region when all its neighbours are in
# it. Clock, reset and other wide nets are left out of the count.
WIDE_NET = 16


def users(net):
    found = []
    for index in range(len(net.users)):
        try:
            found.append(net.users[index].cell)
        except RuntimeError:
            continue
    return found


neighbours = {}
for cell_name, cell in ctx.cells:
    if cell.type not in FABRIC:
        continue
    linked = set()
    for port_name, port in cell.ports:
        net = port.net
        if net is None or port_name in ("CLK", "LSR", "CE"):
            continue
        cells = users(net)
        if len(cells) > WIDE_NET:
            continue
        if net.driver.cell is not None:
            cells.append(net.driver.cell)
        linked.update(other.name for other in cells if other is not None and other.type in FABRIC)
    linked.discard(cell_name)
    neighbours[cell_name] = linked

moved, joined = 0, 0
for sweep in range(5):
    changes = {}
    for cell_name, linked in neighbours.items():
        votes = {}
        for other in linked:
            region = wanted.get(other)
            votes[region] = votes.get(region, 0) + 1
        named = sum(count for region, count in votes.items() if region is not None)
        if not named:
            continue
        region, count = max(((r, c) for r, c in votes.items() if r is not None), key=lambda item: item[1])
        current = wanted.get(cell_name)
        if current is not None and region != current and count >= 2 and count * 2 > named:
            changes[cell_name] = region
            moved += 1
        elif current is None and count == len(linked):
            changes[cell_name] = region
            joined += 1
    wanted.update(changes)

# Carry chains, distributed RAMs and a LUT with the flop it feeds are placed as one cluster
# A cluster takes the region of its named cells, and one whose cells are named
# after different units (yosys names a cell after a net it drives) gets none,
# because the placer cannot legalise a cluster that spans two regions.
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


def join(a, b):
    parent[root(a)] = root(b)


for cell_name, cell in ctx.cells:
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None:
            continue
        if port_name == "FCI" or (cell.type == "TRELLIS_FF" and port_name == "DI") \
                or (cell.type == "TRELLIS_COMB" and port_name.startswith(("WAD", "WD", "WRE"))):
            join(cell_name, net.driver.cell.name)

members = {}
for cell_name in wanted:
    members.setdefault(root(cell_name), set())
for cell_name, _ in ctx.cells:
    group = root(cell_name)
    if group in members:
        members[group].add(cell_name)

dropped = 0
for group, cells in members.items():
    regions = {wanted[cell_name] for cell_name in cells if cell_name in wanted}
    if len(regions) == 1:
        region = regions.pop()
        for cell_name in cells:
            wanted[cell_name] = region
    else:
        for cell_name in cells:
            dropped += cell_name in wanted
            wanted.pop(cell_name, None)

cell_types = {}
for cell_name, cell in ctx.cells:
    cell_types[cell_name] = cell.type
for cell_name in [c for c, region in wanted.items() if region in LOGIC_ONLY and cell_types[c] not in LOGIC]:
    if not (cell_types[cell_name] == "DP16KD" and KEPT_RAMS.match(cell_name)):
        wanted.pop(cell_name)

# A flop that takes a block RAM output straight from its pins stays beside the
# RAM, which a logic-only region would pull away from it.
captures = 0
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or wanted.get(cell_name) not in LOGIC_ONLY:
        continue
    for port_name, port in cell.ports:
        net = port.net
        if port_name in ("DI", "M") and net is not None and net.driver.cell is not None \
                and net.driver.cell.type == "DP16KD":
            wanted.pop(cell_name)
            captures += 1
            break

# The phase reference leaves the PLL on fabric routing and is taken on the
# falling dp_clk edge, half a cycle after its own edge, so its capture flop and
# the flop that retimes it sit beside the PLL to keep that route short.
PHASE_REGION = "phase_reference"
REFERENCE_PORT = "CLKOS3"

plls = []
for cell_name, cell in ctx.cells:
    if cell.type == "EHXPLLL":
        plls.append(cell)
if len(plls) != 1:
    raise RuntimeError(f"floorplan: {len(plls)} PLLs, one expected")
pll = plls[0]

# The packer fixes the PLL that the reference pin feeds by a BEL attribute,
# which the placer binds only later
pll_place = re.match(r"X(\d+)/Y(\d+)/", str(pll.attrs["BEL"]) if "BEL" in pll.attrs else "")
if pll_place is None:
    raise RuntimeError("floorplan: the PLL has no fixed BEL")
pll_x, pll_y = int(pll_place.group(1)), int(pll_place.group(2))
reference = pll.ports[REFERENCE_PORT].net
phase_flops = []
for user in users(reference):
    if user is not None and user.type == "TRELLIS_FF":
        phase_flops.append(user)
if len(phase_flops) != 1:
    raise RuntimeError(f"floorplan: {len(phase_flops)} flops take the phase reference, one expected")
retimed = [user for user in users(phase_flops[0].ports["Q"].net)
           if user is not None and user.type == "TRELLIS_FF"]
if len(retimed) != 1:
    raise RuntimeError(f"floorplan: {len(retimed)} flops retime the phase reference capture, one expected")
REGIONS[PHASE_REGION] = ((max(2, pll_x + 1), max(2, pll_x + 1) + 5), (max(2, pll_y - 2), max(2, pll_y - 2) + 7), None)
for flop in phase_flops + retimed:
    wanted[flop.name] = PHASE_REGION

counts = {name: 0 for name in REGIONS}
for name, ((x0, x1), (y0, y1), _) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
for cell_name, name in wanted.items():
    ctx.constrainCellToRegion(cell_name, name)
    counts[name] += 1

print(f"floorplan: {moved} named cells moved to their neighbours' region, {joined} unnamed cells joined one")
print(f"floorplan: {dropped} cells of mixed clusters left without a region")
print(f"floorplan: {captures} block RAM capture flops left beside their RAMs")
for name, count in counts.items():
    print(f"floorplan: {count} cells in region {name}")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matches region {name}")
