# Datapath reset onto a global net, run with --pre-pack
# dp_rst reaches about 7,500 asynchronous resets, and on general routing it
# crowded the middle of the die enough that router1 stalled on some
# placements. A DCCA puts it on a spare global network instead.

NET = "dp_rst"
BUFFER = "dp_rst_gbuf"
GLOBAL = "dp_rst_glb"

net = ctx.nets[NET]
loads = [(net.users[index].cell.name, net.users[index].port) for index in range(len(net.users))]
if len(loads) < 1000:
    raise RuntimeError(f"reset_global: {NET} has only {len(loads)} loads")

ctx.createCell(BUFFER, "DCCA")
buffer = ctx.cells[BUFFER]
buffer.addInput("CLKI")
buffer.addInput("CE")
buffer.addOutput("CLKO")
ctx.createNet(GLOBAL)
for cell_name, port in loads:
    ctx.disconnectPort(cell_name, port)
    ctx.connectPort(GLOBAL, cell_name, port)
ctx.connectPort(NET, BUFFER, "CLKI")
ctx.connectPort(GLOBAL, BUFFER, "CLKO")
print(f"reset_global: {NET} moved to {GLOBAL} through {BUFFER}, {len(loads)} loads")
