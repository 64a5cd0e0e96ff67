#!/usr/bin/env python3
"""Check a placed netlist against the region table that flow/floorplan.py wrote: the placed cells of the three copies
of every unit lie in three boxes at least the stated number of tiles apart. Cells placed outside the region asked
for are counted and listed, and fail the check only when they bring two copies closer than that."""
import argparse
import json
import re
import sys

BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="JSON written by nextpnr --write")
    parser.add_argument("--regions", required=True, help="table written through FLOORPLAN_OUT")
    parser.add_argument("--gap", type=int, default=2)
    parser.add_argument("--out", help="summary to write")
    args = parser.parse_args()

    regions = {}
    with open(args.regions) as table:
        header = table.readline().split()
        if header[:2] != ["unit", "copy"]:
            sys.exit("floorplan_check: %s is not a region table" % args.regions)
        for line in table:
            unit, copy, x0, y0, x1, y1 = line.split()[:6]
            regions[(unit, int(copy))] = tuple(int(v) for v in (x0, y0, x1, y1))
    if not regions:
        sys.exit("floorplan_check: no regions in %s" % args.regions)

    with open(args.placed) as handle:
        design = json.load(handle)
    modules = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")] or \
        list(design["modules"].values())
    cells = modules[0]["cells"]

    # nextpnr keeps no region in the written netlist, so the script's own list of constrained cells is read
    constrained = {}
    with open(args.regions + ".cells") as listing:
        for line in listing:
            name, region = line.rsplit(" ", 1)
            constrained[name] = region.strip()
    missing = [name for name in constrained if name not in cells]
    if missing:
        sys.exit("floorplan_check: %d constrained cells are not in the placed netlist, first %s" % (len(missing), missing[0]))
    placed_outside = []
    unplaced = 0
    per_region = {}
    extent = {}
    for name, region in constrained.items():
        unit, _, copy = region.rpartition("_copy")
        key = (unit, int(copy))
        if key not in regions:
            sys.exit("floorplan_check: region %s of %s is not in the table" % (region, name))
        bel = cells[name].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if not match:
            unplaced += 1
            continue
        x, y = int(match.group(1)), int(match.group(2))
        x0, y0, x1, y1 = regions[key]
        per_region[key] = per_region.get(key, 0) + 1
        ex = extent.get(key, (x, y, x, y))
        extent[key] = (min(ex[0], x), min(ex[1], y), max(ex[2], x), max(ex[3], y))
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            placed_outside.append((name, region, x, y))

    too_close = []
    units = sorted(set(u for u, _ in regions))
    for unit in units:
        for a in range(3):
            for b in range(a + 1, 3):
                if (unit, a) not in regions or (unit, b) not in regions:
                    too_close.append((unit, a, b, "missing"))
                    continue
                # separation is measured on where the cells were placed, not on the regions asked for
                if (unit, a) not in extent or (unit, b) not in extent:
                    too_close.append((unit, a, b, "no placed cells"))
                    continue
                ax0, ay0, ax1, ay1 = extent[(unit, a)]
                bx0, by0, bx1, by1 = extent[(unit, b)]
                dx = max(bx0 - ax1, ax0 - bx1) - 1
                dy = max(by0 - ay1, ay0 - by1) - 1
                if max(dx, dy) < args.gap:
                    too_close.append((unit, a, b, "%d tiles" % max(dx, dy)))

    lines = ["regions: %d for %d units" % (len(regions), len(units)),
             "cells constrained to a region: %d" % len(constrained),
             "cells outside their region: %d" % len(placed_outside),
             "constrained cells without a placement: %d" % unplaced,
             "copy pairs closer than %d tiles: %d" % (args.gap, len(too_close))]
    for name, region, x, y in placed_outside[:20]:
        lines.append("outside: %s in %s at X%d/Y%d" % (name, region, x, y))
    for row in too_close[:20]:
        lines.append("too close: %s copies %d and %d (%s)" % row)
    failed = unplaced or too_close or not constrained
    lines.append("floorplan check: %s" % ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
