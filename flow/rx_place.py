# nextpnr-ecp5 --pre-place script: the xor that forms each port's rx_clk goes next to the port's pads and its
# global buffer to a DCC on the same side of the die, because neither the placer nor the packer sees the receive
# clock path. With FLOORPLAN=0 the capture flops go to the rows about those DCCs, so that their data route from the
# pads runs the way of the clock's route into the global network; under the floorplan they stay in their lane's
# region.
import os
import re

CAPTURE = re.compile(r"\.codec\[(\d)\]\.port_codec\.receiver\.tmr\[\d\]\.lane\."
                     r"(rise|fall)_bit(_TRELLIS_FF_Q(_\d+)?)?$")
X_LEFT, X_RIGHT = (2, 13), (113, 124)
# rows about the left and right DCCs in row 46, narrower regions left the placer without a legal site
FLOP_ROWS = (36, 56)

nets = {}
for name, net in ctx.nets:
    nets[name] = net


# pads are bound only as placement starts, until then their site is the BEL attribute that the constraints gave
def location(cell):
    bel = str(cell.bel) if cell.bel is not None else ""
    for key, value in cell.attrs:
        if key == "BEL" and not bel:
            bel = str(value)
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        raise SystemExit(f"rx_place: {cell.name} has no site")
    return int(match.group(1)), int(match.group(2))


flops = {}
if os.environ.get("FLOORPLAN", "1") == "0":
    for name, cell in ctx.cells:
        match = CAPTURE.search(name)
        if match and cell.type == "TRELLIS_FF":
            flops.setdefault(int(match.group(1)), []).append(name)

# global buffers of the receive clocks leave their DCCs first, so that every port can take one on its side
buffers = {}
for port in range(8):
    clock = nets.get(f"rx_clk[{port}]")
    if clock is None:
        continue
    for user in clock.users:
        if user.cell is not None and user.cell.type == "DCCA":
            buffers[port] = user.cell
            if user.cell.bel is not None:
                ctx.unbindBel(user.cell.bel)

dccs = {"L": [], "R": []}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DCCA":
        side = str(bel).split("/")[-1][0]
        if side in dccs:
            dccs[side].append(bel)

placed = []
for port in range(8):
    pads = [nets.get(f"{pad}[{port}]$TRELLIS_IO_IN") for pad in ("spw_din", "spw_sin")]
    clock = nets.get(f"rx_clk[{port}]")
    if None in pads or clock is None or clock.driver.cell is None:
        continue
    rows = [location(pad.driver.cell)[1] for pad in pads]
    left = location(pads[0].driver.cell)[0] < 63
    x0, x1 = X_LEFT if left else X_RIGHT
    region = f"rx_xor{port}"
    ctx.createRectangularRegion(region, x0, min(rows) - 4, x1, max(rows) + 4)
    ctx.constrainCellToRegion(clock.driver.cell.name, region)
    region = f"rx_capture{port}"
    ctx.createRectangularRegion(region, x0, FLOP_ROWS[0], x1, FLOP_ROWS[1])
    for name in flops.get(port, []):
        ctx.constrainCellToRegion(name, region)

    if port in buffers:
        free = [bel for bel in dccs["L" if left else "R"] if ctx.checkBelAvail(bel)]
        if not free:
            raise SystemExit(f"rx_place: no free DCC on the side of port {port}")
        ctx.bindBel(free[0], buffers[port], STRENGTH_LOCKED)
        placed.append(f"{port}:{free[0]}")
print("rx_place: " + " ".join(placed))
