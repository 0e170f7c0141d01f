# Routed clock arrival at the phase detector's flops, at both ends of every dp_clk to
# tx_link_clk path and at the phase reference capture, run by nextpnr after routing. Each
# flop is walked back from its clock pin through the clock buffers, the edge-clock bridge
# and the divider to the PLL, adding the routed delay of every net. nextpnr has no delays
# for these cells, so each flop's clock cells are listed by type and instance instead (the
# PLL with its output), and flow/detector.py and flow/handover.py add their own figures
# for those that the launch and capture clocks do not share.
import re

LAUNCH = re.compile(r"u_tx_clock\.(dp_toggle|link_toggle)$")
THROUGH = {"DCCA": ["CLKI"], "ECLKSYNCB": ["ECLKI"], "TRELLIS_ECLKBUF": ["ECLKI"], "CLKDIVF": ["CLKI"],
           "TRELLIS_COMB": ["A"], "ECLKBRIDGECS": ["CLK0", "CLK1"]}


def users(net):
    # The user list can have holes after packing, which raise on access.
    found = []
    for index in range(len(net.users)):
        try:
            found.append(net.users[index])
        except RuntimeError:
            continue
    return found


def route_ns(net, cell, port):
    for user in users(net):
        if user.cell.name == cell.name and user.port == port:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    raise RuntimeError(f"{cell.name}.{port} is not a user of {net.name}")


def connected(cell, port):
    return port in cell.ports and cell.ports[port].net is not None


def arrival(cell, port=None):
    total, path, cells = 0.0, [], []
    if port is None:
        port = "CLK" if connected(cell, "CLK") else "WCK"
    while True:
        net = cell.ports[port].net
        total += route_ns(net, cell, port)
        path.append(net.name)
        driver = net.driver.cell
        if driver is not None and driver.type == "EHXPLLL":
            cells.append(f"{driver.type} {driver.name}/{net.driver.port}")
        elif driver is not None:
            cells.append(f"{driver.type} {driver.name}")
        if driver is None or driver.type not in THROUGH:
            return total, path, cells
        inputs = [name for name in THROUGH[driver.type] if connected(driver, name)]
        if not inputs:
            return total, path, cells
        cell, port = driver, inputs[0]


def captures(launch):
    """Flops on another clock that take the launch flop's output, directly or through one LUT."""
    clock = launch.ports["CLK"].net.name
    found, nets = [], [launch.ports["Q"].net]
    for depth in range(2):
        following = []
        for net in nets:
            for user in users(net):
                if user.cell.type == "TRELLIS_FF" and user.port in ("DI", "M") \
                        and user.cell.ports["CLK"].net.name != clock:
                    found.append(user.cell)
                elif user.cell.type == "TRELLIS_COMB" and depth == 0 and connected(user.cell, "F"):
                    following.append(user.cell.ports["F"].net)
        nets = following
    return found


def show(role, cell):
    total, path, cells = arrival(cell)
    print(f"clock arrival {role} {cell.name}: {total:.3f} ns on {path[0]} ({' <- '.join(path)})")
    print(f"clock cells {role} {cell.name}: {' <- '.join(cells)}")


# Hand-over paths: every cell on the dp_clk global that reaches a data, enable or reset
# pin of a tx_link_clk flop, directly or through LUTs, distributed RAM reads and a reset
# global buffer
HANDOVER_LAUNCH = "$glbnet$dp_clk"
HANDOVER_CAPTURE = "$glbnet$tx_link_clk"
FLOP_PINS = ("DI", "M", "CE", "LSR")
COMB_PINS = ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB")
CONE_DEPTH = 12


def clock_net(cell):
    for port in ("CLK", "WCK"):
        if connected(cell, port):
            return cell.ports[port].net.name
    return None


def handover_sources(cell, port, depth, found, seen):
    driver = cell.ports[port].net.driver.cell
    if driver is None or driver.name in seen:
        return
    seen.add(driver.name)
    clock = clock_net(driver)
    if clock == HANDOVER_LAUNCH:
        found[driver.name] = driver
    if driver.type == "DCCA" and connected(driver, "CLKI"):
        handover_sources(driver, "CLKI", depth + 1, found, seen)
    if driver.type != "TRELLIS_COMB" or depth >= CONE_DEPTH:
        return
    for name in COMB_PINS:
        if connected(driver, name):
            handover_sources(driver, name, depth + 1, found, seen)


handover_launches, handover_captures = {}, {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or not connected(cell, "CLK") or clock_net(cell) != HANDOVER_CAPTURE:
        continue
    found = {}
    for port in FLOP_PINS:
        if connected(cell, port):
            handover_sources(cell, port, 0, found, set())
    if found:
        handover_captures[cell.name] = cell
        handover_launches.update(found)
for name in sorted(handover_launches):
    show("handover", handover_launches[name])
for name in sorted(handover_captures):
    show("handover_capture", handover_captures[name])
print(f"clock arrival: {len(handover_launches)} hand-over launches, {len(handover_captures)} hand-over captures")

launches = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or not connected(cell, "Q") or not connected(cell, "CLK"):
        continue
    match = LAUNCH.search(cell.ports["Q"].net.name)
    if not match:
        continue
    launches += 1
    show(match.group(1), cell)
    for capture in captures(cell):
        show(match.group(1) + "_capture", capture)
print(f"clock arrival: {launches} detector toggles")

# Phase reference capture: the flop that takes the PLL's 25 MHz reference on the falling
# dp_clk edge. Its data input is walked back to the PLL output like a clock, so that a
# global buffer on the reference's net is listed with the route.
REFERENCE = re.compile(r"u_timebase\.phase_mid$")

references = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or not connected(cell, "Q") or not REFERENCE.search(cell.ports["Q"].net.name):
        continue
    references += 1
    show("phase_capture", cell)
    for port in ("DI", "M"):
        if not connected(cell, port):
            continue
        total, path, cells = arrival(cell, port)
        print(f"reference arrival phase_capture {cell.name}.{port}: {total:.3f} ns on {path[0]} "
              f"({' <- '.join(path)})")
        print(f"reference cells phase_capture {cell.name}.{port}: {' <- '.join(cells)}")
print(f"clock arrival: {references} phase reference captures")
