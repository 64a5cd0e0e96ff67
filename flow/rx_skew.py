# nextpnr post-route script: routed delays of the receive front end of every port, from each pad to the xor that
# forms rx_clk (RX_SKEW_OUT) and from the pads to the data and clock inputs of every capture flop (RX_CAPTURE_OUT)
import json
import os
import re

# cell timing of speed grade 7, read as nextpnr imports it
TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json"
CAPTURE = re.compile(r"\.codec\[(\d)\]\.port_codec\.receiver\.tmr\[(\d)\]\.lane\."
                     r"(rise|fall)_bit(_TRELLIS_FF_Q(_\d+)?)?$")
LUT_INPUTS = ("A", "B", "C", "D")


class RouteError(Exception):
    pass


def cell_timing():
    with open(TIMING) as handle:
        slice_data = json.load(handle)["SLOGICB"]
    lut = {}
    checks = {}
    for entry in slice_data:
        if entry["type"] == "IOPath" and entry["to_pin"] == "F0" and entry["from_pin"] in ("A0", "B0", "C0", "D0"):
            lut[entry["from_pin"][0]] = (min(entry["rising"][0], entry["falling"][0]),
                                         min(entry["rising"][2], entry["falling"][2]))
        if entry["type"] == "SetupHold" and entry["pin"] in ("DI0", "M0") and entry["clock"][1] == "CLK":
            checks.setdefault(entry["pin"][:-1], (entry["setup"][2], entry["hold"][2]))
    if sorted(lut) != list(LUT_INPUTS) or sorted(checks) != ["DI", "M"]:
        raise RouteError(f"{TIMING} lacks the LUT delays or the flop setup and hold")
    return lut, checks


def user_of(net, cell, port):
    for user in net.users:
        if user.cell is not None and user.cell.name == cell.name and user.port == port:
            return user
    raise RouteError(f"{cell.name}.{port} is not a sink of {net.name}")


# minimum and maximum routed delay of one arc, summed over its pips from the sink back to the driver; on a global
# network the walk ends at the branch wire that feeds the flop's column, because nextpnr keeps no pips of the
# spine and models the global network as zero delay
def route(net, cell, port):
    wires = {}
    for wire, pip_map in net.wires:
        wires[str(wire)] = pip_map.pip
    source = str(ctx.getBelPinWire(net.driver.cell.bel, net.driver.port))
    cursor = ctx.getBelPinWire(cell.bel, port)
    low = high = 0
    on_global = net.driver.cell.type == "DCCA"
    for _ in range(1000):
        if str(cursor) == source:
            break
        pip = wires.get(str(cursor))
        if pip is None and on_global and str(cursor) in wires and "/G_" in str(cursor):
            return low, high
        if pip is None:
            raise RouteError(f"{net.name} is not routed to {cell.name}.{port}")
        delay = ctx.getPipDelay(pip)
        low += delay.minDelay()
        high += delay.maxDelay()
        cursor = ctx.getPipSrcWire(pip)
    else:
        raise RouteError(f"route of {net.name} to {cell.name}.{port} does not reach its driver")
    if abs(high - ctx.getNetinfoRouteDelay(net, user_of(net, cell, port))) > 1:
        raise RouteError(f"route of {net.name} to {cell.name}.{port} disagrees with nextpnr's own delay")
    return low, high


def connected(cell, port):
    for name, info in cell.ports:
        if name == port:
            return info.net
    return None


# delay from a pad net to a cell input, through at most two LUTs
def data_delay(pad, cell, port, lut, depth=0):
    net = connected(cell, port)
    if net is None:
        raise RouteError(f"{cell.name}.{port} is not connected")
    low, high = route(net, cell, port)
    if net.name == pad:
        return low, high, 0
    driver = net.driver.cell
    if driver is None or driver.type != "TRELLIS_COMB" or depth == 2:
        raise RouteError(f"{cell.name}.{port} is not fed from {pad} through LUTs")
    paths = []
    for pin in LUT_INPUTS:
        try:
            before = data_delay(pad, driver, pin, lut, depth + 1)
        except RouteError:
            continue
        paths.append((before[0] + lut[pin][0], before[1] + lut[pin][1], before[2] + 1))
    if not paths:
        raise RouteError(f"{cell.name}.{port} is not fed from {pad} through LUTs")
    return low + min(p[0] for p in paths), high + max(p[1] for p in paths), max(p[2] for p in paths)


# delay from each pad through the xor and the clock network to a flop's clock input
def clock_delay(port, cell, lut):
    net = connected(cell, "CLK")
    if net is None:
        raise RouteError(f"{cell.name} has no clock")
    low, high = route(net, cell, "CLK")
    driver = net.driver.cell
    if driver is not None and driver.type == "DCCA":
        net = connected(driver, "CLKI")
        if net is None:
            raise RouteError(f"{driver.name} has no input")
        buffer_low, buffer_high = route(net, driver, "CLKI")
        low, high = low + buffer_low, high + buffer_high
        driver = net.driver.cell
    if net.name != f"rx_clk[{port}]" or driver is None or driver.type != "TRELLIS_COMB":
        raise RouteError(f"{cell.name} is clocked from {net.name}, not from the xor of rx_clk[{port}]")
    delays = {}
    for pad in ("spw_din", "spw_sin"):
        pins = [pin for pin in LUT_INPUTS
                if connected(driver, pin) is not None and connected(driver, pin).name == f"{pad}[{port}]$TRELLIS_IO_IN"]
        if len(pins) != 1:
            raise RouteError(f"{driver.name} does not take {pad}[{port}] on exactly one input")
        pad_low, pad_high = route(connected(driver, pins[0]), driver, pins[0])
        delays[pad] = (pad_low + lut[pins[0]][0] + low, pad_high + lut[pins[0]][1] + high)
    return delays["spw_din"], delays["spw_sin"]


# every flop that takes its data from a D pad, directly or through up to two LUTs
def capture_flops(pad):
    found = {}
    if pad not in nets:
        return found
    frontier = [nets[pad]]
    for _ in range(3):
        next_frontier = []
        for each in frontier:
            for user in each.users:
                if user.cell is None:
                    continue
                if user.cell.type == "TRELLIS_FF" and user.port in ("DI", "M"):
                    found[user.cell.name] = user.cell
                elif user.cell.type == "TRELLIS_COMB" and user.port in LUT_INPUTS:
                    output = connected(user.cell, "F")
                    if output is not None:
                        next_frontier.append(output)
        frontier = next_frontier
    return found


def parameter(cell, key):
    for name, value in cell.params:
        if name == key:
            return str(value).strip()
    return ""


skew = ["port\tpad\tsink\tdelay_ps"]
nets = {}
for name, net in ctx.nets:
    nets[name] = net
for port in range(8):
    clock = nets.get(f"rx_clk[{port}]")
    if clock is None or clock.driver.cell is None:
        skew.append(f"{port}\tmissing\trx_clk[{port}]\t-")
        continue
    xor = clock.driver.cell.name
    for pad in ("spw_din", "spw_sin"):
        net = nets.get(f"{pad}[{port}]$TRELLIS_IO_IN")
        # the bindings' iterators only work in a plain for loop
        users = []
        if net is not None:
            for user in net.users:
                if user.cell is not None and user.cell.name == xor:
                    users.append(user)
        if len(users) != 1:
            skew.append(f"{port}\t{pad}\t{xor}\t-")
            continue
        skew.append(f"{port}\t{pad}\t{xor}.{users[0].port}\t{ctx.getNetinfoRouteDelay(net, users[0])}")
with open(os.environ.get("RX_SKEW_OUT", "rx_skew.tsv"), "w") as handle:
    handle.write("\n".join(skew) + "\n")

# errors go into the table for the report to fail on, so that nextpnr still writes its results
capture = ["port\tlane\tedge\tcell\tdata_pin\tluts\tdata_min\tdata_max\tclock_d_min\tclock_d_max\tclock_s_min"
           "\tclock_s_max\tsetup\thold"]
try:
    lut, checks = cell_timing()
except (OSError, ValueError, KeyError, RouteError) as error:
    capture.append(f"error\t{error}")
    lut = None
for port in range(8 if lut else 0):
    pad = f"spw_din[{port}]$TRELLIS_IO_IN"
    for name, cell in sorted(capture_flops(pad).items()):
        try:
            match = CAPTURE.search(name)
            if not match or int(match.group(1)) != port:
                raise RouteError(f"{name} takes {pad} but is not a capture flop of port {port}")
            edge = match.group(3)
            if (parameter(cell, "CLKMUX") == "INV") != (edge == "fall"):
                raise RouteError(f"{name} is clocked on the wrong edge")
            pin = "DI" if connected(cell, "DI") is not None else "M"
            data_low, data_high, luts = data_delay(pad, cell, pin, lut)
            (d_low, d_high), (s_low, s_high) = clock_delay(port, cell, lut)
            setup, hold = checks[pin]
            capture.append(f"{port}\t{match.group(2)}\t{edge}\t{name}\t{pin}\t{luts}\t{data_low}\t{data_high}\t"
                           f"{d_low}\t{d_high}\t{s_low}\t{s_high}\t{setup}\t{hold}")
        except RouteError as error:
            capture.append(f"error\t{error}")
with open(os.environ.get("RX_CAPTURE_OUT", "rx_capture.tsv"), "w") as handle:
    handle.write("\n".join(capture) + "\n")
