#!/usr/bin/env python3
"""Stand-in for flow/pnr.sh full in the lint case of flow/seeds.sh: writes a report and a log in which every clock
is met, and returns 1 for the seeds named in STUB_FAIL, as a run does whose floorplan check or bitstream failed."""
import argparse
import json
import os
import sys

CLOCKS = {"osc_25m": 25.0, "clk_fast": 100.0, "clk_core": 75.0, "clk_flash": 120.0}
CLOCKS.update({f"rx_clk[{port}]": 143.0 for port in range(8)})
RESOURCES = {"TRELLIS_COMB": (40000, 83640), "TRELLIS_FF": (20000, 83640), "TRELLIS_RAMW": (500, 10455),
             "DP16KD": (100, 208), "TRELLIS_IO": (150, 365), "IOLOGIC": (20, 224), "SIOLOGIC": (10, 141),
             "DCCA": (13, 56), "EHXPLLL": (1, 4), "OSCG": (1, 1), "MULT18X18D": (0, 156)}

parser = argparse.ArgumentParser()
parser.add_argument("mode")
parser.add_argument("-j")
parser.add_argument("-o", required=True)
parser.add_argument("-s", required=True)
args = parser.parse_args()

os.makedirs(args.o, exist_ok=True)
report = {"fmax": {name: {"achieved": target + 10.0, "constraint": target} for name, target in CLOCKS.items()},
          "utilization": {kind: {"used": used, "available": available}
                          for kind, (used, available) in RESOURCES.items()}}
with open(os.path.join(args.o, "report.json"), "w") as handle:
    json.dump(report, handle)
with open(os.path.join(args.o, "pnr.log"), "w") as handle:
    for name, target in CLOCKS.items():
        handle.write(f"Info: Max frequency for clock '{name}': {target + 10.0:.2f} MHz (PASS at {target:.2f} MHz)\n")
    handle.write("\nInfo: Device utilisation:\n")
    for kind, (used, available) in RESOURCES.items():
        handle.write(f"Info: \t{kind:>20}: {used:>7}/{available:>7} {100 * used // available:>5}%\n")
    handle.write("\n")
sys.exit(1 if args.s in os.environ.get("STUB_FAIL", "").split() else 0)
