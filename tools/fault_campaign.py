#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COPY = re.compile(r"^tmr\[(\d+)\]$")
INDEXED = re.compile(r"^(.+)\[(\d+)\]$")
FLOP_NAME = re.compile(r"^(.*?)_TRELLIS_FF_Q(_\d+)?$")

KIND_LANE = "triplicated flop"
KIND_CODED = "flop outside a lane"
KIND_IO = "unprotected I/O register"
KIND_RAM = "block RAM bit"
KIND_LUTRAM = "distributed RAM bit"

# block RAM shapes that tb/gate/dp16kd.sv models, words by port width
BLOCK_WORDS = {36: 512, 9: 2048}

# a flip is corrected by the next vote of its lane, or by the code where its word is read; the next flip in the
# same three lanes waits several periods of the slowest clock (25 MHz), and the next one in the same word register
# longer, so that a vote or a code never sees two wrong bits
COOLDOWN_PS = {KIND_LANE: 500_000, KIND_CODED: 20_000_000, KIND_RAM: 0, KIND_LUTRAM: 2_000_000, KIND_IO: 0}


class CampaignError(Exception):
    pass


class Site:
    def __init__(self, kind, unit, cell, key, group, address=0, bit=0, detail=""):
        self.kind = kind
        self.unit = unit
        self.cell = cell
        self.key = key
        self.group = group
        self.address = address
        self.bit = bit
        self.detail = detail
        self.index = -1

    def name(self):
        return f"{self.cell} {self.detail}".strip()


def escaped(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else "\\" + name + " "


def cell_path(name, cell):
    hdlname = cell.get("attributes", {}).get("hdlname")
    if hdlname:
        return hdlname.split(" ")
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def block_shape(name, cell):
    """Words and bits of a block RAM, from the port widths it was synthesized with."""
    widths = []
    for port in ("DATA_WIDTH_A", "DATA_WIDTH_B"):
        value = cell.get("parameters", {}).get(port)
        try:
            widths.append(int(value, 2) if isinstance(value, str) else int(value))
        except (TypeError, ValueError):
            raise CampaignError(f"block RAM {name} has no readable {port} ({value!r})")
    if widths[0] != widths[1] or widths[0] not in BLOCK_WORDS:
        raise CampaignError(f"block RAM {name} has port widths {widths[0]} and {widths[1]}, which the model "
                            "does not have")
    return BLOCK_WORDS[widths[0]], widths[0]


def ram_name(path):
    # memory_libmap numbers the blocks of one memory (.i.j), and a protected RAM keeps its banks as banks[k]
    name = re.sub(r"(\.\d+)+$", "", ".".join(path))
    return re.sub(r"\.banks\[\d+\]\.cells$", "", name)


def load_units():
    units = set()
    with open(os.path.join(ROOT, "flow", "units.txt")) as handle:
        for line in handle:
            line = line.split("#")[0].split()
            if line:
                units.add(line[0])
    return units


def classify(netlist_path, top):
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    if top not in netlist.get("modules", {}):
        raise CampaignError(f"{netlist_path} has no module {top}")
    module = netlist["modules"][top]
    cells = module["cells"]
    units = load_units()

    # module of every scope, from the scope records that synthesis keeps
    scope_module = {}
    for cell in cells.values():
        if cell["type"] == "$scopeinfo":
            attributes = cell.get("attributes", {})
            scope_module[attributes.get("hdlname", "")] = attributes.get("module", "").split("$")[0]
    if not scope_module:
        raise CampaignError("netlist keeps no scope records, so sites cannot be given their unit")

    def unit_of(path):
        for depth in range(len(path) - 1, 0, -1):
            if scope_module.get(" ".join(path[:depth])) in units:
                return ".".join(path[:depth]), scope_module[" ".join(path[:depth])]
        if len(path) > 1 and path[0] in scope_module:
            return path[0], scope_module[path[0]]
        return top, top

    # index sets of indexed scopes, to find groups of exactly three copies outside tmr[k]
    siblings = defaultdict(set)
    for name, cell in cells.items():
        path = cell_path(name, cell)
        for depth, part in enumerate(path[:-1]):
            match = INDEXED.match(part)
            if match:
                siblings[(" ".join(path[:depth]), match.group(1))].add(int(match.group(2)))

    def copy_level(path):
        for depth, part in enumerate(path[:-1]):
            if COPY.match(part):
                return depth
        for depth, part in enumerate(path[:-1]):
            match = INDEXED.match(part)
            if match and siblings[(" ".join(path[:depth]), match.group(1))] == {0, 1, 2}:
                return depth
        return None

    # top-level pins and the tristate buffers in front of them
    in_pins = set()
    out_pins = set()
    for info in module["ports"].values():
        bits = {bit for bit in info["bits"] if isinstance(bit, int)}
        if info["direction"] in ("input", "inout"):
            in_pins |= bits
        if info["direction"] in ("output", "inout"):
            out_pins |= bits
    buffer_inputs = set()
    for cell in cells.values():
        if cell["type"] == "$_TBUF_":
            buffer_inputs |= {bit for port in ("A", "E") for bit in cell["connections"][port] if isinstance(bit, int)}

    counts = Counter()
    sites = []
    unknown = Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        path = cell_path(name, cell)
        unit, unit_module = unit_of(path)
        where = ".".join(path)
        if kind == "TRELLIS_FF":
            q = cell["connections"]["Q"][0]
            d = cell["connections"].get("DI", [None])[0]
            level = copy_level(path)
            match = FLOP_NAME.match(path[-1])
            base = match.group(1) if match else path[-1]
            if level is not None:
                flop_kind = KIND_LANE
                group = ".".join(path[:level] + ["*"] + path[level + 1:-1])
            elif q in out_pins or q in buffer_inputs or d in in_pins:
                flop_kind = KIND_IO
                group = name
            else:
                flop_kind = KIND_CODED
                group = ".".join(path[:-1] + [base])
            sites.append(Site(flop_kind, unit_module, where, name, group))
            counts[(flop_kind, unit_module)] += 1
        elif kind == "ODDRX1F":
            for bit, register in enumerate(("Q", "second")):
                sites.append(Site(KIND_IO, unit_module, where, name, name, 0, bit, register))
                counts[(KIND_IO, unit_module)] += 1
        elif kind == "DP16KD":
            words, width = block_shape(name, cell)
            counts[(KIND_RAM, ram_name(path))] += words * width
        elif kind == "TRELLIS_DPR16X4":
            counts[(KIND_LUTRAM, unit_module)] += 16 * 4
        elif kind in ("LUT4", "CCU2C", "$_TBUF_", "$scopeinfo", "EHXPLLL", "OSCG"):
            pass
        else:
            unknown[kind] += 1
    if unknown:
        raise CampaignError("cell types the campaign does not classify: " +
                            ", ".join(f"{kind} ({count})" for kind, count in sorted(unknown.items())))

    rams = [(name, cell) for name, cell in cells.items() if cell["type"] == "DP16KD"]
    lutrams = [(name, cell) for name, cell in cells.items() if cell["type"] == "TRELLIS_DPR16X4"]
    return netlist, sites, counts, rams, lutrams, unit_of, copy_level


def number_cells(netlist, top):
    """A number and a short plain name for every cell that can hold a site; tb/top/gate.sh keeps these names."""
    module = netlist["modules"][top]
    numbers = {}
    kinds = []
    for name, cell in module["cells"].items():
        if cell["type"] in ("TRELLIS_FF", "ODDRX1F", "DP16KD", "TRELLIS_DPR16X4"):
            numbers[name] = len(kinds)
            kinds.append((len(kinds), cell["type"]))
    module["cells"] = {f"site_{numbers[name]}" if name in numbers else name: cell
                       for name, cell in module["cells"].items()}
    return numbers, kinds


def memory_sites(rams, lutrams, unit_of, copy_level, ram_bits, lutram_bits, rng):
    sites = []
    for name, cell in rams:
        path = cell_path(name, cell)
        word = re.sub(r"(\.\d+)+$", "", ".".join(path))
        words, width = block_shape(name, cell)
        for address, bit in sorted(rng.sample([(a, b) for a in range(words) for b in range(width)], ram_bits)):
            sites.append(Site(KIND_RAM, ram_name(path), ".".join(path), name, (word, address), address, bit,
                              f"word {address} bit {bit}"))
    for name, cell in lutrams:
        path = cell_path(name, cell)
        unit_module = unit_of(path)[1]
        level = copy_level(path)
        scope = ".".join(path[:level] + ["*"] + path[level + 1:-1]) if level is not None else ".".join(path[:-1])
        for address, bit in sorted(rng.sample([(a, b) for a in range(16) for b in range(4)], lutram_bits)):
            sites.append(Site(KIND_LUTRAM, unit_module, ".".join(path), name, (scope, address), address, bit,
                              f"word {address} bit {bit}"))
    return sites


def write_sites(cells, path):
    # one task a thousand cells keeps each generated function small enough for the C++ compiler
    chunk = 1000
    members = {"TRELLIS_FF": "Q", "DP16KD": "words[address][index]", "TRELLIS_DPR16X4": "mem[address][index]"}
    with open(path, "w") as handle:
        handle.write("// generated by tools/fault_campaign.py from the netlist, do not edit\n")
        for first in range(0, len(cells), chunk):
            handle.write(f"task automatic fault_flip_{first // chunk}(int site, int address, int index);\n"
                         "  case (site)\n")
            for index, kind in cells[first:first + chunk]:
                cell = f"netlist.site_{index}"
                if kind == "ODDRX1F":
                    handle.write(f"    {index}: if (index == 0) {cell}.Q = !{cell}.Q; "
                                 f"else {cell}.second = !{cell}.second;\n")
                else:
                    handle.write(f"    {index}: {cell}.{members[kind]} = !{cell}.{members[kind]};\n")
            handle.write("    default: $fatal(1, \"no fault site %0d\", site);\n  endcase\nendtask\n\n")
        handle.write("task automatic fault_flip(int site, int address, int index);\n  case (site / 1000)\n")
        for first in range(0, len(cells), chunk):
            handle.write(f"    {first // chunk}: fault_flip_{first // chunk}(site, address, index);\n")
        handle.write("    default: $fatal(1, \"no fault site %0d\", site);\n  endcase\nendtask\n")


def schedule(sites, start_ps, end_ps, rng):
    """Times for the sites of one run, spread evenly, each group waiting out its cooldown."""
    queue = list(sites)
    rng.shuffle(queue)
    slot = max(1, (end_ps - start_ps) // max(1, len(queue)))
    ready = {}
    plan = []
    now = start_ps
    while queue:
        chosen = None
        for position, site in enumerate(queue[:400]):
            if ready.get(site.group, 0) <= now:
                chosen = position
                break
        if chosen is not None:
            site = queue.pop(chosen)
            when = now + rng.randrange(max(1, slot // 2))
            plan.append((when, site))
            ready[site.group] = when + COOLDOWN_PS[site.kind]
        now += slot
    return plan


def write_schedule(plan, path):
    with open(path, "w") as handle:
        for when, site in plan:
            handle.write(f"{when} {site.index} {site.address} {site.bit}\n")


class Runner:
    def __init__(self, binary, work, seed, stop_ps, period_ns):
        self.binary = binary
        self.work = work
        self.seed = seed
        self.stop_ps = stop_ps
        self.period_ns = period_ns
        self.golden = os.path.join(work, "golden.trace")
        self.sim_seconds = 0.0
        self.runs = 0
        self.length_ps = None

    def run(self, name, plan=None, golden=False, stop_ps=None):
        log = os.path.join(self.work, name + ".log")
        command = ["nice", self.binary, "+test=smoke", f"+seed={self.seed}", f"+verilator+seed+{self.seed}",
                   "+limit_ms=20", f"+fault_period_ns={self.period_ns}"]
        stop_ps = stop_ps or self.stop_ps
        if stop_ps:
            command.append(f"+fault_stop_ns={stop_ps / 1000:.0f}")
        if golden:
            command.append(f"+fault_golden={self.golden}")
        else:
            command.append(f"+fault_compare={self.golden}")
        if plan is not None:
            schedule_path = os.path.join(self.work, name + ".schedule")
            write_schedule(plan, schedule_path)
            command.append(f"+fault_schedule={schedule_path}")
        start = time.time()
        with open(log, "w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=self.work)
        self.sim_seconds += time.time() - start
        self.runs += 1
        result = parse_log(log)
        # a run stopped between two signatures can only compare at the next one, which the monitor of 8f978f7
        # still did in its closing check; a difference found only at the stop time is therefore not counted
        if stop_ps and result["differ"] == stop_ps and stop_ps % 1_000_000:
            result["differ"] = None
        return result


def parse_log(path):
    result = {"differ": None, "end": None, "summary": None, "errors": [], "flips": 0, "timeout": False}
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"FAULT pins differ at (\d+) ns", line)
            if match and result["differ"] is None:
                result["differ"] = int(match.group(1)) * 1000
            match = re.match(r"FAULT run ends at (\d+) ns", line)
            if match:
                result["end"] = int(match.group(1)) * 1000
            if line.startswith("FAULT flip "):
                result["flips"] += 1
            if re.match(r"^\d+ passed, \d+ failed$", line.strip()):
                result["summary"] = line.strip()
            if line.startswith("ERROR"):
                result["errors"].append(line.strip())
                if "time-out" in line:
                    result["timeout"] = True
    return result


def narrow(runner, name, plan, differ_ps, margin_ps):
    """The site whose flip alone reaches the pins, among those flipped before the first difference."""
    before = [(when, site) for when, site in plan if when < differ_ps]
    stop_ps = differ_ps + margin_ps + 500_000
    # never beyond the fault-free run, whose trace would end first
    if stop_ps > runner.length_ps:
        stop_ps = runner.length_ps
    if not before:
        return None, "difference before the first flip"
    last = before[-1]
    result = runner.run(f"{name}_last", [last], stop_ps=stop_ps)
    if result["differ"] is not None:
        return last[1], f"alone, pins differ at {result['differ'] // 1000} ns"
    candidates = before
    steps = 0
    while len(candidates) > 1 and steps < 20:
        steps += 1
        half = candidates[:len(candidates) // 2]
        result = runner.run(f"{name}_bisect{steps}", half, stop_ps=stop_ps)
        candidates = half if result["differ"] is not None else candidates[len(candidates) // 2:]
    result = runner.run(f"{name}_confirm", candidates, stop_ps=stop_ps)
    if result["differ"] is not None:
        return candidates[0][1], f"alone, pins differ at {result['differ'] // 1000} ns, after {steps} halvings"
    return None, "no single flip reproduces the difference"


def campaign_shard(runner, name, plan, margin_ps, max_culprits):
    culprits = []
    unresolved = []
    remaining = list(plan)
    attempt = 0
    while True:
        attempt += 1
        result = runner.run(f"{name}_try{attempt}", remaining)
        if result["differ"] is None:
            if result["end"] is None:
                unresolved.append((None, "run ended without the monitor's closing line"))
            return result, culprits, unresolved, remaining
        site, how = narrow(runner, f"{name}_try{attempt}", remaining, result["differ"], margin_ps)
        if site is None:
            unresolved.append((result["differ"], how))
            return result, culprits, unresolved, remaining
        culprits.append((site, result["differ"], how))
        remaining = [(when, other) for when, other in remaining if other is not site]
        if len(culprits) >= max_culprits:
            unresolved.append((result["differ"], f"stopped after {max_culprits} sites that reach the pins"))
            return result, culprits, unresolved, remaining


def number_sites(source, target, tasks):
    with open(source) as handle:
        netlist = json.load(handle)
    if "ssr_top" not in netlist.get("modules", {}):
        raise CampaignError(f"{source} has no module ssr_top")
    numbers, kinds = number_cells(netlist, "ssr_top")
    write_sites(kinds, tasks)
    with open(target, "w") as handle:
        json.dump(netlist, handle)
    print(f"fault sites: {len(kinds)} cells numbered in {target}")
    return 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--number-sites":
        return number_sites(*sys.argv[2:])
    parser = argparse.ArgumentParser(description="single-upset campaign on the synthesized netlist")
    parser.add_argument("--json", help="netlist, synthesized at the smoke geometry (default: tb/top/gate.sh's)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "gate3", "fault"))
    parser.add_argument("--small", action="store_true", help="reduced selection on the first 0.4 ms")
    parser.add_argument("--plant", choices=["io"], help="add one unprotected I/O register, which must be caught")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shards", type=int, default=4)
    parser.add_argument("--parallel", type=int, default=4)
    parser.add_argument("--ram-bits", type=int, default=24, help="bits sampled in every block RAM")
    parser.add_argument("--lutram-bits", type=int, default=2, help="bits sampled in every distributed RAM")
    parser.add_argument("--flop-fraction", type=float, default=1.0)
    parser.add_argument("--window-ms", type=float, help="stop every run at this time (default: the whole smoke test)")
    parser.add_argument("--period-ns", type=float, default=1000.0)
    parser.add_argument("--max-culprits", type=int, default=6)
    args = parser.parse_args()

    started = time.time()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    if args.small:
        args.window_ms = args.window_ms or 0.4005
        args.shards = 1
    gate = [os.path.join(ROOT, "tb", "top", "gate.sh")] + (["-n", args.json] if args.json else [])

    # netlist, sites and the campaign build; the build depends on the netlist alone, so every selection and
    # every mode runs on one binary
    subprocess.run(gate + ["--netlist-only"], check=True, env=dict(os.environ, OUT=os.path.dirname(args.out)))
    json_path = args.json or os.path.join(os.path.dirname(args.out), "synth", "ssr_top.json")
    netlist, flops, counts, rams, lutrams, unit_of, copy_level = classify(json_path, "ssr_top")
    if args.small:
        memories = memory_sites(rams, rng.sample(lutrams, min(40, len(lutrams))), unit_of, copy_level, 1, 1, rng)
    else:
        memories = memory_sites(rams, lutrams, unit_of, copy_level, args.ram_bits, args.lutram_bits, rng)
    numbers, kinds = number_cells(netlist, "ssr_top")
    del netlist
    for site in flops + memories:
        site.index = numbers[site.key]
    with open(os.path.join(args.out, "sites.tsv"), "w") as handle:
        handle.write("# generated by tools/fault_campaign.py\nkind\tunit\tcell\tsite\n")
        for site in flops + memories:
            handle.write(f"{site.kind}\t{site.unit}\tsite_{site.index}\t{site.name()}\n")
    protected = [site for site in flops if site.kind != KIND_IO]
    io_sites = [site for site in flops if site.kind == KIND_IO]
    if args.small:
        chosen = rng.sample(protected, min(300, len(protected)))
    elif args.flop_fraction < 1.0:
        chosen = rng.sample(protected, int(len(protected) * args.flop_fraction))
    else:
        chosen = protected
    selected = chosen + memories
    planted = []
    if args.plant == "io":
        # a flash command-latch pin register drives its pin alone, so its flip must reach the pins
        planted = [rng.choice([site for site in io_sites if "cle" in site.cell] or io_sites)]
        selected = selected + planted
    subprocess.run(gate + ["--build-only"], check=True, env=dict(os.environ, OUT=os.path.dirname(args.out)))
    built = time.time()

    # fault-free run: the testbench's own checks must pass, or the campaign has no reference
    binary = os.path.join(os.path.dirname(args.out), "obj", "tb_ssr")
    runner = Runner(binary, args.out, args.seed, int(args.window_ms * 1e9) if args.window_ms else None, args.period_ns)
    golden = runner.run("golden", golden=True)
    golden_ok = golden["end"] is not None and not golden["errors"] and (
        args.window_ms or (golden["summary"] is not None and golden["summary"].endswith(" 0 failed")))
    if not golden_ok:
        raise CampaignError(f"fault-free run failed: {golden['summary']} {golden['errors'][:5]}")
    length_ps = golden["end"]
    runner.length_ps = length_ps

    # shards: block RAM and distributed RAM words flipped at most once a run
    shards = [[] for _ in range(args.shards)]
    crowded = []
    used = [set() for _ in range(args.shards)]
    rng.shuffle(selected)
    for position, site in enumerate(selected):
        for offset in range(args.shards):
            shard = (position + offset) % args.shards
            key = site.group if site.kind in (KIND_RAM, KIND_LUTRAM) else None
            if key is None or key not in used[shard]:
                shards[shard].append(site)
                if key is not None:
                    used[shard].add(key)
                break
        else:
            # every run already flips another bit of this word, so the site is left out and reported
            crowded.append(site)
    start_ps = int(length_ps * 0.05)
    end_ps = int(length_ps * 0.85)
    plans = [schedule(shard, start_ps, end_ps, rng) for shard in shards]
    late = sum(1 for plan in plans for when, site in plan if when > length_ps * 0.95)
    if late:
        raise CampaignError(f"{late} flips fall after 95% of the run, too close to its end to be seen")

    margin_ps = int(args.period_ns * 1000) * 50
    with ThreadPoolExecutor(max_workers=args.parallel) as pool:
        results = list(pool.map(lambda item: campaign_shard(runner, f"shard{item[0]}", item[1], margin_ps,
                                                            args.max_culprits), enumerate(plans)))
    finished = time.time()

    # report
    covered = Counter()
    for plan, (result, culprits, unresolved, remaining) in zip(plans, results):
        if not unresolved:
            for when, site in remaining:
                covered[(site.kind, site.unit)] += 1
    reached = [item for result in results for item in result[1]]
    unresolved = [(index, item) for index, result in enumerate(results) for item in result[2]]
    sampled = Counter((site.kind, site.unit) for site in selected if site not in crowded)
    lines = []
    lines.append(f"netlist {json_path}")
    lines.append(f"mode {'small' if args.small else 'full'}, seed {args.seed}, {args.shards} runs of "
                 f"{length_ps / 1e9:.3f} ms, flips from {start_ps / 1e9:.3f} ms to {end_ps / 1e9:.3f} ms")
    lines.append(f"build {built - started:.0f} s, simulation {finished - built:.0f} s wall, "
                 f"{runner.sim_seconds:.0f} s in {runner.runs} runs")
    lines.append("")
    lines.append(f"{'kind':26} {'unit, or RAM instance':52} {'sites':>8} {'flipped':>8} {'covered':>8}")
    keys = sorted(set(counts) | set(sampled))
    totals = defaultdict(lambda: [0, 0, 0])
    for kind, unit in keys:
        lines.append(f"{kind:26} {unit:52} {counts[(kind, unit)]:8} {sampled[(kind, unit)]:8} "
                     f"{covered[(kind, unit)]:8}")
        totals[kind][0] += counts[(kind, unit)]
        totals[kind][1] += sampled[(kind, unit)]
        totals[kind][2] += covered[(kind, unit)]
    lines.append("")
    for kind, (total, flipped, done) in sorted(totals.items()):
        lines.append(f"{'total ' + kind:79} {total:8} {flipped:8} {done:8}")
    lines.append("")
    if crowded:
        lines.append(f"left out, another bit of the same word flipped in every run: {len(crowded)}")
    lines.append(f"sites whose flip reached the pins: {len(reached)}")
    for site, differ, how in reached:
        lines.append(f"  {site.kind} {site.unit} {site.name()}: pins differ by {differ // 1000} ns; {how}")
    for shard, (differ, how) in unresolved:
        lines.append(f"  run {shard} not finished: {how}" + (f" (pins differ by {differ // 1000} ns)" if differ else ""))
    if planted:
        caught = any(site is planted[0] for site, differ, how in reached)
        lines.append(f"planted {planted[0].name()}: {'caught' if caught else 'NOT caught'}")
    verdict = "PASS" if not reached and not unresolved else "FAIL"
    lines.append(f"fault campaign: {verdict}")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CampaignError, subprocess.CalledProcessError, OSError, json.JSONDecodeError) as error:
        print(f"fault campaign: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
