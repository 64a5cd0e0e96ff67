# nextpnr-ecp5 --pre-place script: puts the three copies of every unit's triplicated logic in three regions
# separated by GAP tiles, with the units laid out as the floorplan of the architecture (codecs at the left and
# right edges beside their pins, ingests between them and the centre, flash channels at the top and bottom, the
# rest in the centre). Logic outside the copies (RAM wrappers, datapaths, voters at unit outputs) is left free.
# FLOORPLAN_OUT names the table of regions to write (and, with .cells added, each constrained cell and its region),
# FLOORPLAN_FILL the least planned fill of the fabric, FLOORPLAN_PARTIAL set for a partial image with units taken out.
import math
import os
import re

# the regions are three tiles apart, so that a cell the placer legalizes one tile outside its region still leaves
# the two tiles between copies that the protection plan asks for
GAP = 3
FILL = float(os.environ.get("FLOORPLAN_FILL", "0.6"))
X0, X1, Y0, Y1 = 2, 124, 2, 93
SLOTS_PER_TILE = 8

unit_patterns = [
    (r"core\.codec\[(\d)\]\.port_codec\.", "codec"),
    (r"core\.ingest_port\[(\d)\]\.port_ingest\.", "ingest"),
    (r"core\.flash\[(\d)\]\.channel_unit\.", "flash"),
    (r"core\.playback\[(\d)\]\.decoder\.", "decoder"),
    (r"core\.playback\[(\d)\]\.transmitter\.", "transmitter"),
    (r"core\.record_manager\.()", "manager"),
    (r"core\.router\.()", "record_router"),
    (r"core\.read_router\.()", "playback_router"),
    (r"core\.commands\.()", "commands"),
]
unit_regex = re.compile("^(?:" + "|".join("(?P<u%d>%s)" % (i, p) for i, (p, _) in enumerate(unit_patterns)) + ")")
copy_regex = re.compile(r"(?:^|\.)(?:tmr|read_control|store|reset_bridge)\[([012])\]\.")


def unit_of(name):
    match = unit_regex.match(name)
    if not match:
        return None, name
    for i, (_, kind) in enumerate(unit_patterns):
        if match.group("u%d" % i) is not None:
            index = [g for g in match.groups() if g is not None and g.isdigit()]
            label = kind + (index[0] if kind in ("codec", "ingest", "flash", "decoder", "transmitter") else "")
            return label, name[match.end():]
    return None, name


def cost(cell):
    # a RAM cell takes a LUT pair and its write port; other cells take one LUT or flop slot
    return 2 if cell.type == "TRELLIS_RAMW" or cell.type == "DPR16X4" else 1


# demand of each copy, in LUT slots (flops ride with their LUTs)
copies = {}
members = {}
out_of_context = True
for name, cell in ctx.cells:
    unit, rest = unit_of(name)
    if unit is None:
        unit, rest = "unit", name
    else:
        out_of_context = False
    match = copy_regex.search(rest)
    if not match or cell.type == "TRELLIS_FF":
        continue
    key = (unit, int(match.group(1)))
    copies[key] = copies.get(key, 0) + cost(cell)
    members.setdefault(key, []).append(name)
# flops go with the copy too, but take no LUT slot
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    unit, rest = unit_of(name)
    if unit is None:
        unit, rest = "unit", name
    match = copy_regex.search(rest)
    if match:
        members.setdefault((unit, int(match.group(1))), []).append(name)

# cells that packing made and named anew (carry feed-ins) join the copy of every cell they connect to
copy_of = {}
for key, names in members.items():
    for name in names:
        copy_of[name] = key


def small_users(net):
    # clock and reset nets reach every copy and would make the search quadratic
    names = []
    for user in net.users:
        names.append(user.cell.name)
        if len(names) > 64:
            return []
    return names


def join(key, name, cell):
    members[key].append(name)
    if cell.type != "TRELLIS_FF":
        copies[key] = copies.get(key, 0) + cost(cell)


for name, cell in ctx.cells:
    if name in copy_of:
        continue
    keys = set()
    if name.startswith("$nextpnr"):
        for _, port in cell.ports:
            net = port.net
            if net is None:
                continue
            if net.driver.cell is not None:
                keys.add(copy_of.get(net.driver.cell.name))
            for user in small_users(net):
                keys.add(copy_of.get(user))
        keys.discard(None)
        if len(keys) == 1:
            join(keys.pop(), name, cell)
        continue

    # a register or RAM cell fed by one copy alone belongs to that copy, because packing may put it in one
    # slice with the copy's logic
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None or net.driver.cell.name == name:
            continue
        if port_name in ("CLK", "LSR", "CE", "WCK", "WRE"):
            continue
        keys.add(copy_of.get(net.driver.cell.name, "free"))
    if len(keys) == 1 and "free" not in keys:
        join(keys.pop(), name, cell)

# a carry chain is placed as one piece, so its cells must share one region: a chain whose copy cells all belong
# to one copy goes wholly to it, and a chain that mixes copies or shared logic is left free
chain_parent = {}


def chain_root(name):
    while chain_parent.get(name, name) != name:
        name = chain_parent[name]
    return name


for name, cell in ctx.cells:
    for port_name, port in cell.ports:
        if port_name != "FCO" or port.net is None:
            continue
        for user in port.net.users:
            if user.port == "FCI" and user.cell is not None:
                chain_parent[chain_root(user.cell.name)] = chain_root(name)
chains = {}
for name in list(chain_parent):
    chains.setdefault(chain_root(name), set()).add(name)
for root in list(chains):
    chains[root].add(root)
copy_of = {}
for key, names in members.items():
    for name in names:
        copy_of[name] = key
chains_freed = 0
for chain in chains.values():
    keys = set(copy_of[name] for name in chain if name in copy_of)
    if len(keys) == 1 and all(name in copy_of or name.startswith("$nextpnr") or "$CCU2_COMB" in name
                              for name in chain):
        key = keys.pop()
        for name in chain:
            if name not in copy_of:
                join(key, name, ctx.cells[name])
                copy_of[name] = key
    elif keys:
        chains_freed += 1
        for name in chain:
            key = copy_of.pop(name, None)
            if key is not None:
                members[key].remove(name)
                if ctx.cells[name].type != "TRELLIS_FF":
                    copies[key] -= cost(ctx.cells[name])

units = sorted(set(u for u, _ in copies))
demand = {u: sum(copies.get((u, k), 0) for k in range(3)) for u in units}

# logic tiles, since the block RAM rows hold none
logic_tiles = set()
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_COMB":
        location = ctx.getBelLocation(bel)
        logic_tiles.add((location.x, location.y))


# the side, top and bottom bands are sized for their copies at a trial fill and the centre takes what is left; the
# trial whose fullest copy region is least full is kept
height = len(set(y for _, y in logic_tiles))


def need_tiles(units_in, fill):
    return sum(demand.get(u, 0) for u in units_in) / (SLOTS_PER_TILE * fill)


def present_in(group):
    return [u for u in group if u in demand]


# bands of the floorplan, each a rectangle and an ordered list of units along its long axis; the copies of a unit
# are cut along the longer side of its box, and the two gaps between them are left to the shared logic of all units
def plan(fill):
    if out_of_context:
        side = math.ceil(math.sqrt(need_tiles(units, fill) * 1.3)) + 2 * GAP
        cx, cy = (X0 + X1) // 2, (Y0 + Y1) // 2
        return [((cx - side // 2, cy - side // 2, cx + side // 2, cy + side // 2), units, "x")]
    left_outer = ["codec6", "codec0", "codec1", "codec2"]
    left_inner = ["ingest0", "ingest1", "ingest2"]
    right_outer = ["codec7", "codec3", "codec4", "codec5"]
    right_inner = ["ingest3", "ingest4", "ingest5"]
    top = ["flash0", "flash1", "flash2", "flash3", "flash4"]
    bottom = ["flash5", "transmitter0", "decoder0", "decoder1", "transmitter1"]
    centre = ["record_router", "manager", "commands", "playback_router"]
    widths = {}
    for name, group in (("lo", left_outer), ("li", left_inner), ("ro", right_outer), ("ri", right_inner)):
        usable = height - 2 * GAP * len(present_in(group))
        widths[name] = math.ceil(need_tiles(group, fill) / max(1, usable)) if present_in(group) else 0
    lo = (X0, Y0, X0 + widths["lo"] - 1, Y1)
    li = (lo[2] + 1, Y0, lo[2] + widths["li"], Y1)
    ro = (X1 - widths["ro"] + 1, Y0, X1, Y1)
    ri = (ro[0] - widths["ri"], Y0, ro[0] - 1, Y1)
    middle = ri[0] - li[2] - 1
    heights = {}
    for name, group in (("tp", top), ("bt", bottom)):
        usable = middle - 2 * GAP * len(present_in(group))
        # a block RAM row crosses the band about every twelve rows
        heights[name] = math.ceil(need_tiles(group, fill) / max(1, usable) * 13 / 12) if present_in(group) else 0
    tp = (li[2] + 1, Y0, ri[0] - 1, Y0 + heights["tp"] - 1)
    bt = (li[2] + 1, Y1 - heights["bt"] + 1, ri[0] - 1, Y1)
    ce = (li[2] + 1, tp[3] + 1, ri[0] - 1, bt[1] - 1)
    return [(lo, left_outer, "y"), (li, left_inner, "y"), (ro, right_outer, "y"), (ri, right_inner, "y"),
            (tp, top, "x"), (bt, bottom, "x"), (ce, centre, "x")]


def split(box, weights, axis, gap):
    x0, y0, x1, y1 = box
    start, end = (x0, x1) if axis == "x" else (y0, y1)
    span = end - start + 1 - gap * (len(weights) - 1)
    total = sum(weights) or 1
    parts = []
    position = start
    for i, weight in enumerate(weights):
        length = max(1, round(span * weight / total)) if i < len(weights) - 1 else end - position + 1
        if axis == "x":
            parts.append((position, y0, position + length - 1, y1))
        else:
            parts.append((x0, position, x1, position + length - 1))
        position += length + gap
    return parts


def regions_of(fill):
    rows = []
    missing_units = []
    for band, group, axis in plan(fill):
        present = [u for u in group if u in demand]
        missing_units += [u for u in group if u not in demand]
        if not present:
            continue
        cross = (band[3] - band[1] + 1) if axis == "x" else (band[2] - band[0] + 1)
        weights = [demand[u] / (SLOTS_PER_TILE * fill) + 2 * GAP * cross for u in present]
        for unit, box in zip(present, split(band, weights, axis, 0)):
            # the gaps run across the short side of the unit's box
            copy_axis = "x" if (box[2] - box[0]) >= (box[3] - box[1]) else "y"
            for k, region in enumerate(split(box, [1, 1, 1], copy_axis, GAP)):
                rx0, ry0, rx1, ry1 = region
                inside = X0 <= rx0 <= rx1 <= X1 and Y0 <= ry0 <= ry1 <= Y1
                tiles = sum(1 for x in range(max(rx0, X0), min(rx1, X1) + 1)
                            for y in range(max(ry0, Y0), min(ry1, Y1) + 1) if (x, y) in logic_tiles)
                need = copies.get((unit, k), 0)
                fill_here = need / max(1, tiles * SLOTS_PER_TILE) if inside else float("inf")
                rows.append((unit, k, rx0, ry0, rx1, ry1, need, tiles * SLOTS_PER_TILE, fill_here))
    return rows, missing_units


best = None
for step in range(0, 60):
    trial = FILL + 0.01 * step
    if trial > 1.0:
        break
    rows, missing_units = regions_of(trial)
    worst = max(row[8] for row in rows) if rows else float("inf")
    if best is None or worst < best[0]:
        best = (worst, trial, rows, missing_units)

table = []
problems = []
worst, band_fill, rows, missing_units = best
if missing_units and not out_of_context and not os.environ.get("FLOORPLAN_PARTIAL"):
    problems.append("floorplan: units without triplicated cells: " + " ".join(missing_units))
for row in rows:
    unit, k, rx0, ry0, rx1, ry1, need, slots, fill_here = row
    name = "%s_copy%d" % (unit, k)
    if fill_here == float("inf"):
        problems.append("floorplan: %s falls outside the fabric at X%d/Y%d to X%d/Y%d" % (name, rx0, ry0, rx1, ry1))
        continue
    ctx.createRectangularRegion(name, rx0, ry0, rx1, ry1)
    for cell in members.get((unit, k), []):
        ctx.constrainCellToRegion(cell, name)
    table.append(row)
    if fill_here > 0.95:
        problems.append("floorplan: %s needs %d slots in a region of %d" % (name, need, slots))

path = os.environ.get("FLOORPLAN_OUT")
if path:
    with open(path, "w") as out:
        out.write("unit copy x0 y0 x1 y1 slots_used slots_region fill\n")
        for row in table:
            out.write("%s %d %d %d %d %d %d %d %.2f\n" % row)
    with open(path + ".cells", "w") as out:
        for (unit, k), names in sorted(members.items()):
            for cell in names:
                out.write("%s %s_copy%d\n" % (cell, unit, k))
for line in problems:
    print(line)
if problems:
    raise SystemExit("floorplan: regions do not hold their copies")
print("floorplan: %d regions for %d units, bands sized at %.2f fill, fullest region %.2f, %d carry chains left free"
      % (len(table), len(units), band_fill, worst, chains_freed))
