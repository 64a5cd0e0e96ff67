#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

MODULE_LINE = re.compile(r"^=== (\S+) ===$")
PATH = re.compile(r"(?:[^.\[]|\[[^\]]*\])+")

# LUT4 equivalents of each mapped cell, and the LUT sites that the packer gives a 16x4 distributed RAM (four RAM
# LUTs and the two of the write-port slice)
LUTS = {"LUT4": 1, "CCU2C": 2, "PFUMX": 0, "L6MUX21": 0, "TRELLIS_DPR16X4": 0}
DPRAM_SITES = 6
KNOWN = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4",
         "ODDRX1F", "EHXPLLL", "OSCG", "$_TBUF_", "$scopeinfo", "TRELLIS_IO", "MULT18X18D", "ALU54B"}


class ReportError(Exception):
    pass


def unit_paths(stats_path, units):
    paths = {}
    with open(stats_path) as handle:
        for line in handle:
            match = MODULE_LINE.match(line.rstrip("\n"))
            if not match:
                continue
            name = match.group(1)
            if "$" not in name:
                continue
            module, _, path = name.partition("$")
            if module in units:
                parts = PATH.findall(path)
                if not parts or parts[0] != path.split(".")[0]:
                    raise ReportError(f"unparsed module path {name}")
                paths[".".join(parts[1:])] = module
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened synthesized JSON")
    parser.add_argument("--stats", required=True, help="hierarchical yosys stat output")
    parser.add_argument("--units", default="flow/units.txt")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    try:
        units = {}
        with open(args.units) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    fields = line.split()
                    units[fields[0]] = fields[1:]
        paths = unit_paths(args.stats, units)

        with open(args.netlist) as handle:
            netlist = json.load(handle)
        tops = [m for m in netlist["modules"].values()
                if str(m.get("attributes", {}).get("top", "0")).strip("0")]
        if len(tops) != 1:
            raise ReportError("netlist has no single top module")
        cells = tops[0]["cells"]

        counts = defaultdict(Counter)
        ordered = sorted(paths, key=len, reverse=True)
        for name, cell in cells.items():
            kind = cell["type"]
            if kind not in KNOWN:
                raise ReportError(f"cell {name} has type {kind}, which the report does not count")
            if kind == "$scopeinfo":
                continue
            owner = next((p for p in ordered if name.startswith(p + ".")), None)
            if owner is None:
                parts = PATH.findall(name)
                owner = re.sub(r"\[\d+\]$", "", parts[0]) if len(parts) > 1 else "(top)"
            counts[owner][kind] += 1

        rows = []
        total = Counter()
        for owner in sorted(counts):
            count = counts[owner]
            luts = sum(LUTS.get(k, 0) * n for k, n in count.items())
            sites = luts + DPRAM_SITES * count["TRELLIS_DPR16X4"]
            row = (owner, paths.get(owner, "glue"), luts, sites, count["TRELLIS_FF"],
                   count["DP16KD"] + count["PDPW16KD"], count["TRELLIS_DPR16X4"])
            rows.append(row)
            total.update({"luts": luts, "sites": sites, "ff": row[4], "ebr": row[5], "dpram": row[6]})
        rows.append(("total", "", total["luts"], total["sites"], total["ff"], total["ebr"], total["dpram"]))
        missing = sorted(set(units) - set(paths.values()))

        headers = ["Instance", "Module", "LUT4", "Sites", "FF", "EBR", "DPR16X4"]
        widths = [max(len(h), *(len(str(r[i])) for r in rows)) for i, h in enumerate(headers)]
        rule = "  ".join("=" * w for w in widths)
        lines += [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
        for r in rows:
            lines.append("  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip())
        lines.append(rule)
        lines.append("")
        lines.append("LUT4 counts a CCU2C carry cell as two LUTs; sites add six for each DPR16X4.")
        for module in missing:
            lines.append(f"not in the design: {module}")
        status = 0
    except (ReportError, OSError, ValueError, KeyError) as error:
        lines.append(f"error: {error}")
        status = 1

    lines.append("unit report: " + ("PASS" if status == 0 else "FAIL"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
