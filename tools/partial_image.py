#!/usr/bin/env python3
"""Write a partial image: the synthesized whole-design netlist with some unit instances taken out. Every input
bit that a removed unit drove is tied low, and logic that only fed removed units is left for yosys to clean away.
Used to place and route the real top level with its real I/O while the whole image does not fit the device; the
result is a partial image and is reported as one."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened synthesized JSON of ssr_top")
    parser.add_argument("out", help="JSON to write")
    parser.add_argument("--remove", nargs="+", required=True,
                        help="unit instance paths to take out, for example core.flash[1].channel_unit")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("partial_image: expected one top module, found %d" % len(tops))
    top = design["modules"][tops[0]]

    prefixes = tuple(path + "." for path in args.remove)
    removed = {name for name in top["cells"] if name.startswith(prefixes)}
    for path in args.remove:
        if not any(name.startswith(path + ".") for name in removed):
            sys.exit("partial_image: no cell under %s" % path)

    # bits driven by a removed cell
    dead = set()
    for name in removed:
        cell = top["cells"][name]
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                dead.update(bit for bit in cell["connections"][port] if isinstance(bit, int))
    for name in removed:
        del top["cells"][name]

    tied = 0
    for cell in top["cells"].values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "input":
                continue
            bits = cell["connections"][port]
            for i, bit in enumerate(bits):
                if bit in dead:
                    bits[i] = "0"
                    tied += 1
    for port in top["ports"].values():
        if port["direction"] == "output":
            for i, bit in enumerate(port["bits"]):
                if bit in dead:
                    port["bits"][i] = "0"
                    tied += 1

    with open(args.out, "w") as handle:
        json.dump(design, handle)
    print("partial_image: %d cells removed under %d units, %d input bits tied low"
          % (len(removed), len(args.remove), tied))
    return 0


if __name__ == "__main__":
    sys.exit(main())
