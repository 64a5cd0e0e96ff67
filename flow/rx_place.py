# nextpnr-ecp5 --pre-place script: binds the receive front end of every port, which neither the packer nor the
# placer sees as a timed path. flow/rx_route.py routes it before the router starts.
import os
import re

CAPTURE = re.compile(r"\.codec\[(\d)\]\.port_codec\.receiver\.tmr\[(\d)\]\.lane\."
                     r"(rise|fall)_bit(_TRELLIS_FF_Q(_\d+)?)?$")
EDGE_COLUMN = {"L": 2, "R": 123}
INWARD = {"L": 1, "R": -1}
LANE_PITCH = 3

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


# logic sites by tile, and the DCCs of the left and right edges
tiles = {}
dccs = {"L": [], "R": []}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("TRELLIS_COMB", "TRELLIS_FF"):
        where = ctx.getBelLocation(bel)
        tiles.setdefault((where.x, where.y), {})[str(bel).split("/")[-1]] = bel
    elif kind == "DCCA":
        side = str(bel).split("/")[-1][0]
        if side in dccs:
            dccs[side].append(bel)


# fabric wires that can drive a DCC's input through its clock mux (mid-point and quadrant clock CIBs), three pips
# up from the input; several DCCs share each of them
ENTRY = re.compile(r"^X(\d+)/Y(\d+)/J(CLK|D)\d$")


def entries_of(bel):
    found = {}
    wires = [ctx.getBelPinWire(bel, "CLKI")]
    for _ in range(3):
        above = []
        for wire in wires:
            for pip in ctx.getPipsUphill(wire):
                above.append(ctx.getPipSrcWire(pip))
        wires = above
        for wire in wires:
            match = ENTRY.match(str(wire))
            if match:
                found[str(wire)] = (int(match.group(1)), int(match.group(2)))
    if not found:
        raise SystemExit(f"rx_place: no fabric entry found for {bel}")
    return found


def nearest(found, x, y):
    return min(found, key=lambda name: abs(found[name][0] - x) + abs(found[name][1] - y))


# other global buffers fed from the fabric keep the entry nearest their driver
used = set()
for name, cell in ctx.cells:
    if cell.type != "DCCA" or cell.bel is None:
        continue
    for key, port in cell.ports:
        if key == "CLKI" and port.net is not None and not port.net.name.startswith("rx_clk["):
            driver = port.net.driver.cell
            if driver is not None and driver.type in ("TRELLIS_IO", "TRELLIS_COMB", "TRELLIS_FF"):
                used.add(nearest(entries_of(cell.bel), *location(driver)))


def bind(bel, cell):
    if not ctx.checkBelAvail(bel):
        raise SystemExit(f"rx_place: {bel} is taken, {cell.name} cannot go there")
    if not ctx.isValidBelForCellType(cell.type, bel):
        raise SystemExit(f"rx_place: {bel} cannot hold {cell.name}")
    ctx.bindBel(bel, cell, STRENGTH_LOCKED)
    if not ctx.isBelLocationValid(bel, False):
        raise SystemExit(f"rx_place: {cell.name} at {bel} breaks the rules of its slice")


# nearest logic tile to a point, searched outwards along the column first
def logic_tile(x, y):
    for step in range(0, 20):
        for dy in (step, -step):
            if (x, y + dy) in tiles:
                return x, y + dy
    raise SystemExit(f"rx_place: no logic tile near X{x}/Y{y}")


def free_tile(x, y):
    return (x, y) in tiles and all(ctx.checkBelAvail(bel) for site, bel in tiles[(x, y)].items() if ".FF" in site)


# first row at or below y whose tile and its inward neighbour both hold logic and no other port's flops
def lane_row(x, y, step):
    for row in range(y, y + 20):
        if free_tile(x, row) and free_tile(x + step, row):
            return row
    raise SystemExit(f"rx_place: no pair of logic tiles below X{x}/Y{y}")


# under the floorplan each lane's flops stay in the region of their copy, at the site nearest the pads
regions = {}
if os.environ.get("FLOORPLAN", "1") != "0":
    table = os.environ.get("FLOORPLAN_OUT", "")
    if not os.path.isfile(table):
        raise SystemExit("rx_place: the floorplan's region table is missing")
    with open(table) as handle:
        for line in handle.read().splitlines()[1:]:
            unit, copy, x0, y0, x1, y1 = line.split()[:6]
            regions[(unit, int(copy))] = (int(x0), int(y0), int(x1), int(y1))


def region_site(box, x, y, step):
    if box is None:
        raise SystemExit(f"rx_place: the floorplan has no region for a receive lane near X{x}/Y{y}")
    x0, y0, x1, y1 = box
    sites = [(c, r) for c in range(x0, x1 + 1) if x0 <= c + step <= x1 for r in range(y0, y1 + 1)]
    for column, row in sorted(sites, key=lambda site: abs(site[0] - x) + abs(site[1] - y)):
        if free_tile(column, row) and free_tile(column + step, row):
            return column, row
    raise SystemExit(f"rx_place: no free pair of logic tiles in the region X{x0}/Y{y0} to X{x1}/Y{y1}")


flops = {}
for name, cell in ctx.cells:
    match = CAPTURE.search(name)
    if match and cell.type == "TRELLIS_FF":
        key = (int(match.group(1)), int(match.group(2)), match.group(3))
        if key in flops:
            raise SystemExit(f"rx_place: two capture flops for port {key[0]} lane {key[1]} {key[2]}")
        flops[key] = cell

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

placed = []
for port in range(8):
    pads = [nets.get(f"{pad}[{port}]$TRELLIS_IO_IN") for pad in ("spw_din", "spw_sin")]
    clock = nets.get(f"rx_clk[{port}]")
    if None in pads or clock is None or clock.driver.cell is None:
        continue
    d_x, d_y = location(pads[0].driver.cell)
    s_x, s_y = location(pads[1].driver.cell)
    side = "L" if d_x < 63 else "R"
    column = EDGE_COLUMN[side]

    # xor midway between the two pads' rows, so that the D and S routes to it are alike
    xor = logic_tile(column, (d_y + s_y) // 2)
    bind(tiles[xor]["SLICEA.K0"], clock.driver.cell)

    # capture flops next to the pads, a lane every third row so that two tiles separate the copies; every flop of a
    # tile shares one clock, one LSR and their polarities, so the rise and the fall flop of a lane take two tiles
    step = INWARD[side]
    sites = []
    present = [key for key in flops if key[0] == port]
    if present and len(present) != 6:
        raise SystemExit(f"rx_place: port {port} has {len(present)} of its six capture flops")
    row = d_y - LANE_PITCH
    for lane in range(3 if present else 0):
        if regions:
            x, row = region_site(regions.get((f"codec{port}", lane)), column, d_y, step)
        else:
            x, row = column, lane_row(column, row, step)
        for edge, offset in (("rise", 0), ("fall", step)):
            bind(tiles[(x + offset, row)]["SLICEA.FF0"], flops[(port, lane, edge)])
        sites.append((x, row))
        row += LANE_PITCH

    # the DCC whose fabric entry lies nearest the capture site farthest from the xor, so that the clock route runs
    # past the flops it must trail; each DCC takes its input from a few fixed tiles (mid-point and quadrant clock
    # CIBs), and a DCC fed from across the die adds 3 ns to the clock path
    far = max(sites, key=lambda site: abs(site[0] - xor[0]) + abs(site[1] - xor[1]), default=xor)
    if port in buffers:
        choices = []
        for bel in dccs[side]:
            if ctx.checkBelAvail(bel):
                for name, (x, y) in entries_of(bel).items():
                    if name not in used:
                        choices.append((abs(x - far[0]) + abs(y - far[1]), name, bel))
        if not choices:
            raise SystemExit(f"rx_place: no DCC with a free entry on the side of port {port}")
        _, entry, dcc = min(choices)
        used.add(entry)
        bind(dcc, buffers[port])
        buffers[port].setAttr("rx_entry", entry)
    buffer = f"{dcc},{entry}" if port in buffers else "-"
    placed.append(f"{port}:X{xor[0]}/Y{xor[1]},{buffer}," + ",".join(f"X{x}/Y{y}" for x, y in sites))
print("rx_place: " + " ".join(placed))
