# nextpnr-ecp5 --pre-route script: routes the receive front end of every port along its fastest paths and locks the
# routes. The router shares wires between the arcs of a net and so may take the xor's D input, or a capture flop's,
# the long way round; the D net (pad to xor and capture flops), the S net (pad to xor) and the xor's output into its
# DCC have only sites that flow/rx_place.py bound, so they are routed here as shortest-delay trees.
import heapq
import re

TILE = re.compile(r"^X(\d+)/Y(\d+)/")
ENTRY = re.compile(r"^X(\d+)/Y(\d+)/J(CLK|D)\d$")
MARGIN = 4

nets = {}
for name, net in ctx.nets:
    nets[name] = net


def tile(wire):
    match = TILE.match(str(wire))
    return (int(match.group(1)), int(match.group(2))) if match else None


# global wires carry no tile of their own and are named at X0/Y0
def inside(wire, box):
    name = str(wire)
    if name.startswith("X0/Y0/"):
        return True
    x, y = tile(name)
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# fabric wires that can drive a DCC's input, three pips up from it
def entries_of(wire):
    found = {}
    wires = [wire]
    for _ in range(3):
        above = []
        for each in wires:
            for pip in ctx.getPipsUphill(each):
                above.append(ctx.getPipSrcWire(pip))
        wires = above
        for each in wires:
            match = ENTRY.match(str(each))
            if match:
                found[str(each)] = (int(match.group(1)), int(match.group(2)))
    return found


def route(net, extra=()):
    source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
    sinks = {}
    for user in net.users:
        sinks[str(ctx.getBelPinWire(user.cell.bel, user.port))] = user
    if not sinks:
        return None
    points = [tile(source)] + [tile(name) for name in sinks if not name.startswith("X0/Y0/")] + list(extra)
    box = (min(p[0] for p in points) - MARGIN, min(p[1] for p in points) - MARGIN,
           max(p[0] for p in points) + MARGIN, max(p[1] for p in points) + MARGIN)

    # shortest maximum delay from the driver, over free wires
    best = {str(source): 0}
    uphill = {}
    heap = [(0, 0, source)]
    count = 0
    left = set(sinks)
    while heap and left:
        delay, _, wire = heapq.heappop(heap)
        name = str(wire)
        if delay > best.get(name, delay):
            continue
        left.discard(name)
        for pip in ctx.getPipsDownhill(wire):
            after = ctx.getPipDstWire(pip)
            key = str(after)
            if not inside(after, box) or key in reserved or not ctx.checkWireAvail(after) or \
               not ctx.checkPipAvail(pip):
                continue
            total = delay + ctx.getPipDelay(pip).maxDelay()
            if total < best.get(key, total + 1):
                best[key] = total
                uphill[key] = pip
                count += 1
                heapq.heappush(heap, (total, count, after))
    if left:
        raise SystemExit(f"rx_route: {net.name} has no free path to {sorted(left)[0]}")

    pips = []
    seen = set()
    for name in sinks:
        cursor = name
        while cursor != str(source) and cursor not in seen:
            seen.add(cursor)
            pip = uphill[cursor]
            pips.append(pip)
            cursor = str(ctx.getPipSrcWire(pip))
    ctx.bindWire(source, net, STRENGTH_LOCKED)
    for pip in pips:
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
    return max(best[name] for name in sinks)


# entries of the other global buffers fed from the fabric stay free for the router, as flow/rx_place.py left them
reserved = set()
for name, cell in ctx.cells:
    if cell.type != "DCCA" or cell.bel is None:
        continue
    for key, port in cell.ports:
        if key == "CLKI" and port.net is not None and not port.net.name.startswith("rx_clk["):
            driver = port.net.driver.cell
            if driver is not None and driver.bel is not None and \
               driver.type in ("TRELLIS_IO", "TRELLIS_COMB", "TRELLIS_FF"):
                found = entries_of(ctx.getBelPinWire(cell.bel, "CLKI"))
                x, y = tile(ctx.getBelPinWire(driver.bel, port.net.driver.port))
                reserved.add(min(found, key=lambda wire: abs(found[wire][0] - x) + abs(found[wire][1] - y)))

routed = []
for port in range(8):
    clock = nets.get(f"rx_clk[{port}]")
    pads = [nets.get(f"{pad}[{port}]$TRELLIS_IO_IN") for pad in ("spw_din", "spw_sin")]
    if None in pads or clock is None or clock.driver.cell is None:
        continue
    for net in pads:
        for user in net.users:
            if user.cell is None or user.cell.bel is None:
                raise SystemExit(f"rx_route: {net.name} has an unplaced sink")
        route(net)

    # the DCC's entry tiles widen the search box of the xor's output
    entries = {}
    for user in clock.users:
        entries.update(entries_of(ctx.getBelPinWire(user.cell.bel, user.port)))
    xor = tile(ctx.getBelPinWire(clock.driver.cell.bel, clock.driver.port))
    near = sorted((p for w, p in entries.items() if w not in reserved),
                  key=lambda p: abs(p[0] - xor[0]) + abs(p[1] - xor[1]))[:1]
    delay = route(clock, near)
    routed.append(f"{port}:{delay}")
print("rx_route: xor to DCC, ps: " + " ".join(routed))
