# nextpnr-ecp5 --pre-route script: routes the D net, the S net and the xor's output into its DCC of every port as
# shortest-delay trees and locks them; all their sites were bound by flow/rx_place.py.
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


def route(net, closed, extra=()):
    source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
    sinks = {}
    for user in net.users:
        sinks[str(ctx.getBelPinWire(user.cell.bel, user.port))] = user
    points = [tile(source)] + [tile(name) for name in sinks if not name.startswith("X0/Y0/")] + list(extra)
    box = (min(p[0] for p in points) - MARGIN, min(p[1] for p in points) - MARGIN,
           max(p[0] for p in points) + MARGIN, max(p[1] for p in points) + MARGIN)

    # shortest maximum delay from the driver, over free wires; the router would share the D net's wires between
    # its arcs and may lengthen the xor's D input by a nanosecond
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
            if not inside(after, box) or key in closed or not ctx.checkWireAvail(after) or \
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


# every DCC entry but the one that flow/rx_place.py gave the port is closed to its clock route, because several
# DCCs share an entry and the shortest path may take another port's
entries = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DCCA":
        entries.update(entries_of(ctx.getBelPinWire(bel, "CLKI")))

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
        route(net, entries)

    given = None
    buffered = False
    for user in clock.users:
        buffered = True
        for key, value in user.cell.attrs:
            if key == "rx_entry":
                given = str(value)
    if not buffered:
        routed.append(f"{port}:-")
        continue
    if given is None:
        raise SystemExit(f"rx_route: the global buffer of rx_clk[{port}] has no entry from flow/rx_place.py")
    delay = route(clock, set(entries) - {given}, [entries[given]])
    routed.append(f"{port}:{delay}")
print("rx_route: xor to DCC, ps: " + " ".join(routed))
