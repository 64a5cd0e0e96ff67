#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

# cells whose outputs are a function of their present inputs only
COMBINATIONAL = {"LUT4", "LUT2", "CCU2C", "PFUMX", "L6MUX21", "INV", "TRELLIS_COMB",
                 "$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_", "$_MUX_",
                 "$_ANDNOT_", "$_ORNOT_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_BUF_"}

# cells that end a cone: state, memories, clocking and I/O
BOUNDARY = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4", "DPR16X4C", "TRELLIS_RAMW",
            "TRELLIS_RAM16X2", "ODDRX1F", "IDDRX1F", "ODDRX2F", "IDDRX2F", "EHXPLLL", "OSCG", "DCCA",
            "DCSC", "CLKDIVF", "ECLKSYNCB", "TRELLIS_IO", "$_TBUF_", "DELAYF", "DELAYG", "GSR", "SGSR",
            "USRMCLK", "JTAGG", "MULT18X18D", "ALU54B", "VHI", "VLO", "$scopeinfo"}

FLOP = "TRELLIS_FF"
FLOP_INPUTS = ("DI", "CE", "LSR", "M")
LANE = re.compile(r"^tmr\[(\d+)\]$")


class CheckError(Exception):
    pass


def find_top(netlist, name):
    modules = netlist.get("modules")
    if not modules:
        raise CheckError("netlist has no modules")
    if name:
        if name not in modules:
            raise CheckError(f"top module {name} not in netlist")
        return modules[name]
    tops = [m for m in modules.values() if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise CheckError(f"expected one top module, found {len(tops)}")
    return tops[0]


def hierarchy(name, cell):
    hdlname = cell.get("attributes", {}).get("hdlname")
    if hdlname:
        return hdlname.split(" ")
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def build(module):
    drivers = {}
    for port, info in module.get("ports", {}).items():
        if info["direction"] in ("input", "inout"):
            for bit in info["bits"]:
                if isinstance(bit, int):
                    drivers[bit] = ("port", port)
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in COMBINATIONAL and kind not in BOUNDARY:
            raise CheckError(f"cell {name} has type {kind}, which the check does not classify")
        directions = cell.get("port_directions")
        if directions is None:
            raise CheckError(f"cell {name} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = ("cell", name)
    return drivers


def aliases(module, flops):
    """Names of each flop's output net inside its own lane, as (local name, bit) pairs."""
    wanted = {}
    for name, scope in flops.items():
        wanted[module["cells"][name]["connections"]["Q"][0]] = (name, scope)
    found = defaultdict(set)
    for net, info in module.get("netnames", {}).items():
        if info.get("hide_name", 0):
            continue
        for index, bit in enumerate(info["bits"]):
            if bit in wanted:
                name, scope = wanted[bit]
                if net.startswith(scope + "."):
                    found[name].add((net[len(scope) + 1:], index))
    return found


# names made by the cell library follow the mapping, which can differ between lanes, so they are left out
def lane_names(module):
    names = defaultdict(list)
    for net, info in module.get("netnames", {}).items():
        if info.get("hide_name", 0) or "/share/yosys/" in info.get("attributes", {}).get("src", ""):
            continue
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int):
                names[bit].append((net, index))
    return names


def readers_of(module):
    readers = defaultdict(list)
    for name, cell in module["cells"].items():
        directions = cell["port_directions"]
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append((name, port))
    return readers


class Signatures:
    def __init__(self, module, drivers, flops):
        self.module = module
        self.drivers = drivers
        self.flops = flops
        self.names = lane_names(module)
        self.readers = readers_of(module)
        self.outputs = {bit for info in module.get("ports", {}).values() if info["direction"] != "input"
                        for bit in info["bits"] if isinstance(bit, int)}
        self.paths = {}

    def inside(self, name, root):
        if name not in self.paths:
            self.paths[name] = hierarchy(name, self.module["cells"][name])
        path = self.paths[name]
        return len(path) > len(root) and path[:len(root)] == root

    def net(self, bit, root):
        prefix = ".".join(root) + "."
        local = sorted((net[len(prefix):], index) for net, index in self.names.get(bit, ())
                       if net.startswith(prefix))
        return tuple(local)

    def label(self, name, own, keys):
        if name == own:
            return "self"
        return keys.get(name, "unpaired")

    def source(self, bit, own, root, keys):
        driver = self.drivers.get(bit)
        if driver is not None and driver[0] == "cell" and self.module["cells"][driver[1]]["type"] == FLOP:
            return ("flop", self.label(driver[1], own, keys))
        local = self.net(bit, root)
        if local:
            return ("net", local)
        if driver is None:
            return ("undriven",)
        if driver[0] == "port":
            return ("port", driver[1])
        return ("cell", self.module["cells"][driver[1]]["type"])

    def of(self, own, keys):
        cells = self.module["cells"]
        root = self.flops[own][4]
        connections = cells[own]["connections"]

        # input cones back to the lane boundary
        reads = set()
        seen = set()
        stack = [b for port in FLOP_INPUTS for b in connections.get(port, [])]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int):
                reads.add(("constant", bit))
                continue
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is not None and driver[0] == "cell":
                cell = cells[driver[1]]
                if cell["type"] in COMBINATIONAL and self.inside(driver[1], root):
                    directions = cell["port_directions"]
                    for port, bits in cell["connections"].items():
                        if directions.get(port) == "input":
                            stack.extend(bits)
                    continue
            reads.add(self.source(bit, own, root, keys))

        # output forward to flops, memories and the lane boundary
        drives = set()
        seen = set()
        stack = list(connections["Q"])
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.outputs:
                drives.add(("exit", self.net(bit, root)))
            for name, port in self.readers.get(bit, ()):
                cell = cells[name]
                if not self.inside(name, root):
                    drives.add(("exit", self.net(bit, root)))
                elif cell["type"] == FLOP:
                    drives.add(("flop", self.label(name, own, keys), port))
                elif cell["type"] in COMBINATIONAL:
                    directions = cell["port_directions"]
                    for out, bits in cell["connections"].items():
                        if directions.get(out) == "output":
                            stack.extend(b for b in bits if isinstance(b, int))
                else:
                    drives.add(("cell", ".".join(self.paths[name][len(root):]), port))
        return (tuple(sorted(reads, key=repr)), tuple(sorted(drives, key=repr)))


def cone(module, drivers, start_bits):
    cells = module["cells"]
    seen_bits = set()
    members = set()
    stack = [b for b in start_bits if isinstance(b, int)]
    while stack:
        bit = stack.pop()
        if bit in seen_bits:
            continue
        seen_bits.add(bit)
        driver = drivers.get(bit)
        if driver is None or driver[0] == "port":
            continue
        name = driver[1]
        cell = cells[name]
        if cell["type"] not in COMBINATIONAL or name in members:
            continue
        members.add(name)
        directions = cell["port_directions"]
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                stack.extend(b for b in bits if isinstance(b, int))
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--report")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    lines = []
    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        module = find_top(netlist, args.top)
        drivers = build(module)

        # triplicated flops, with the path of their lane and that path with the lane index taken out
        flops = {}
        for name, cell in module["cells"].items():
            if cell["type"] != FLOP:
                continue
            path = hierarchy(name, cell)
            lanes = [i for i, part in enumerate(path) if LANE.match(part)]
            if not lanes:
                continue
            position = lanes[-1]
            lane = int(LANE.match(path[position]).group(1))
            group = ".".join(path[:position] + ["tmr[*]"] + path[position + 1:-1])
            flops[name] = (group, lane, ".".join(path[:-1]), path[-1], path[:position + 1])
        if not flops:
            raise CheckError("no flop under a tmr[k] hierarchy level was found")

        # copies are paired by the name and bit of their output net inside the lane, which all three lanes share
        # even where synthesis numbered their flops differently; a net name that covers the other copies too
        # (a port carrying all three) differs between the lanes and pairs nothing
        names = aliases(module, {name: flop[2] for name, flop in flops.items()})
        candidates = defaultdict(lambda: defaultdict(set))
        for name, (group, lane, *_) in flops.items():
            for alias in names.get(name, ()):
                candidates[(group, alias)][lane].add(name)
        copies = {}
        used = set()
        for (group, alias), lanes in sorted(candidates.items(), key=lambda item: (len(item[0][1][0]), item[0])):
            if sorted(lanes) != [0, 1, 2] or any(len(v) != 1 for v in lanes.values()):
                continue
            members = {lane: next(iter(v)) for lane, v in lanes.items()}
            if used & set(members.values()):
                continue
            used |= set(members.values())
            copies[f"{group}.{alias[0]}[{alias[1]}]"] = members
        paired_by_net = len(copies)

        # flops without a shared net name fall back to their cell name
        for name, (group, lane, _, leaf, _) in flops.items():
            if name in used:
                continue
            key = f"{group}.{leaf}"
            entry = copies.setdefault(key, {})
            if lane in entry:
                raise CheckError(f"two flops of copy {lane} map to {key}: {entry[lane]} and {name}")
            entry[lane] = name

        # copies still short of three are paired by what their cones read and drive, where that is unique in
        # every lane of the group; each round names the flops paired by the one before
        keys = {}
        left = defaultdict(list)
        for key, lanes in copies.items():
            if sorted(lanes) == [0, 1, 2]:
                keys.update((name, key) for name in lanes.values())
            else:
                left[flops[next(iter(lanes.values()))][0]].extend(lanes.values())
        signatures = Signatures(module, drivers, flops)
        by_structure = {}
        progress = True
        while progress:
            progress = False
            for group, pool in left.items():
                if not pool:
                    continue
                count = defaultdict(lambda: [0, 0, 0])
                found = defaultdict(dict)
                for name, flop in flops.items():
                    if flop[0] != group:
                        continue
                    signature = signatures.of(name, keys)
                    count[signature][flop[1]] += 1
                    if name in pool:
                        found[signature][flop[1]] = name
                for signature, lanes in found.items():
                    if count[signature] != [1, 1, 1] or sorted(lanes) != [0, 1, 2]:
                        continue
                    key = f"{group}.{flops[lanes[0]][3]}"
                    by_structure[key] = lanes
                    for name in lanes.values():
                        keys[name] = key
                        pool.remove(name)
                    progress = True

        paired = {name for lanes in by_structure.values() for name in lanes.values()}
        for key in list(copies):
            copies[key] = {lane: name for lane, name in copies[key].items() if name not in paired}
            if not copies[key]:
                del copies[key]
        for key, lanes in by_structure.items():
            if key in copies:
                raise CheckError(f"copy {key} paired by structure is also paired by name")
            copies[key] = lanes

        missing = []
        shared = []
        for key in sorted(copies):
            lanes = copies[key]
            if sorted(lanes) != [0, 1, 2]:
                missing.append((key, sorted(lanes)))
                continue
            cones = {}
            for lane, name in lanes.items():
                connections = module["cells"][name]["connections"]
                bits = [b for port in FLOP_INPUTS for b in connections.get(port, [])]
                cones[lane] = cone(module, drivers, bits)
            for a, b in ((0, 1), (0, 2), (1, 2)):
                common = cones[a] & cones[b]
                if common:
                    shared.append((key, a, b, sorted(common)))

        lines.append(f"triplicated bits: {len(copies)}")
        lines.append(f"paired by output net: {paired_by_net}")
        lines.append(f"paired by structure: {len(by_structure)}")
        lines.append(f"bits with a missing copy: {len(missing)}")
        lines.append(f"copy pairs sharing cells: {len(shared)}")
        for key, lanes in sorted(by_structure.items())[:args.show]:
            lines.append(f"structure pair: {key} with {flops[lanes[1]][3]} in copy 1 "
                         f"and {flops[lanes[2]][3]} in copy 2")
        for key, lanes in missing[:args.show]:
            lines.append(f"missing copy: {key} has copies {lanes}")
        by_scope = defaultdict(int)
        for key, a, b, common in shared:
            by_scope[key.split(".tmr[*]")[0]] += 1
        for scope, count in sorted(by_scope.items(), key=lambda item: -item[1])[:args.show]:
            lines.append(f"sharing pairs under {scope}: {count}")
        for key, a, b, common in shared[:args.show]:
            lines.append(f"shared cone: {key} copies {a} and {b} share {len(common)} cells, "
                         f"first {common[0]}")
        status = 0 if not missing and not shared else 1
    except (CheckError, OSError, ValueError, KeyError) as error:
        lines.append(f"error: {error}")
        status = 1

    lines.append("cone check: " + ("PASS" if status == 0 else "FAIL"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
