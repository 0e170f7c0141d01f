# Routed clock path of each probe flop, walked back through LUT A inputs to the pin
def route_ns(net, cell, port):
    for index in range(len(net.users)):
        user = net.users[index]
        if user.cell.name == cell.name and user.port == port:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    raise RuntimeError(f"{cell.name}.{port} is not a user of {net.name}")


for name in ("u_launch", "u_capture"):
    cell, port = ctx.cells[name], "CLK"
    routes = []
    while True:
        net = cell.ports[port].net
        routes.append(route_ns(net, cell, port))
        driver = net.driver.cell
        if driver.type != "TRELLIS_COMB":
            break
        cell, port = driver, "A"
    print(f"clock arrival {name}: {sum(routes):.3f} ns of routing through {len(routes) - 1} LUTs "
          f"({', '.join(f'{r:.3f}' for r in reversed(routes))})")
