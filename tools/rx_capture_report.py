#!/usr/bin/env python3
import argparse
import sys

HEADER = ["port", "lane", "edge", "cell", "data_pin", "luts", "data_min", "data_max", "clock_d_min", "clock_d_max",
          "clock_s_min", "clock_s_max", "setup", "hold"]
FIGURES = HEADER[6:]

# bit time at 200 Mb/s and the D/S skew of the clock plan, both assumed
BIT_NS = 5.0
SKEW_NS = 1.5


class TableError(Exception):
    pass


def read_table(path):
    with open(path) as handle:
        rows = handle.read().splitlines()
    if not rows or rows[0].split("\t") != HEADER:
        raise TableError("missing header")
    flops = []
    errors = []
    for row in rows[1:]:
        fields = row.split("\t")
        if fields[0] == "error" and len(fields) == 2:
            errors.append(fields[1])
            continue
        if len(fields) != len(HEADER):
            raise TableError(f"unparsed line: {row!r}")
        flop = dict(zip(HEADER, fields))
        if flop["port"] not in tuple("01234567") or flop["lane"] not in ("0", "1", "2") or \
           flop["edge"] not in ("rise", "fall") or flop["data_pin"] not in ("DI", "M"):
            raise TableError(f"unparsed line: {row!r}")
        try:
            flop["port"] = int(flop["port"])
            flop["luts"] = int(flop["luts"])
            for key in FIGURES:
                flop[key] = int(flop[key]) / 1000.0
        except ValueError:
            raise TableError(f"unparsed line: {row!r}")
        flops.append(flop)
    return flops, errors


def margins(flop, spacing):
    """Setup and hold margins in ns for an edge of D (which also makes the clock edge) and an edge of S."""
    return {
        "d_setup": flop["clock_d_min"] - flop["data_max"] - flop["setup"],
        "d_hold": flop["data_min"] + spacing - flop["clock_d_max"] - flop["hold"],
        "s_setup": flop["clock_s_min"] + spacing - flop["data_max"] - flop["setup"],
        "s_hold": flop["data_min"] + spacing - flop["clock_s_max"] - flop["hold"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="rx_capture.tsv written by flow/rx_skew.py inside nextpnr")
    parser.add_argument("--ports", type=int, nargs="+", default=list(range(8)), help="ports the image must have")
    parser.add_argument("--out")
    args = parser.parse_args()

    spacing = BIT_NS - SKEW_NS
    lines = []
    failures = []
    try:
        flops, errors = read_table(args.table)
        failures += [f"error: {error}" for error in errors]
        seen = {}
        for flop in flops:
            key = (flop["port"], flop["lane"], flop["edge"])
            if key in seen:
                failures.append(f"port {key[0]} lane {key[1]} {key[2]}: two capture flops")
            seen[key] = flop
        for port in args.ports:
            for lane in ("0", "1", "2"):
                for edge in ("rise", "fall"):
                    if (port, lane, edge) not in seen:
                        failures.append(f"port {port} lane {lane} {edge}: no capture flop found")

        rows = []
        for key in sorted(seen):
            flop = seen[key]
            margin = margins(flop, spacing)
            for name, value in margin.items():
                if value < 0:
                    edge = "an edge of D" if name.startswith("d") else "an edge of S"
                    check = name.split("_")[1]
                    failures.append(f"port {key[0]} lane {key[1]} {key[2]} flop: {check} on {edge} misses by "
                                    f"{-value:.3f} ns (data {flop['data_min']:.3f} to {flop['data_max']:.3f} ns, "
                                    f"clock from D {flop['clock_d_min']:.3f} to {flop['clock_d_max']:.3f} ns, "
                                    f"from S {flop['clock_s_min']:.3f} to {flop['clock_s_max']:.3f} ns)")
            rows.append((str(key[0]), key[1], key[2], f"{flop['data_min']:.3f}-{flop['data_max']:.3f}",
                         f"{flop['clock_d_min']:.3f}-{flop['clock_d_max']:.3f}",
                         f"{flop['clock_s_min']:.3f}-{flop['clock_s_max']:.3f}",
                         *(f"{margin[name]:.3f}" for name in ("d_setup", "d_hold", "s_setup", "s_hold")),
                         "within" if min(margin.values()) >= 0 else "OUTSIDE"))
        headers = ["Port", "Lane", "Flop", "Data (ns)", "Clock D (ns)", "Clock S (ns)", "D setup", "D hold",
                   "S setup", "S hold", "Status"]
        widths = [max(len(h), *(len(r[i]) for r in rows)) if rows else len(h) for i, h in enumerate(headers)]
        rule = "  ".join("=" * w for w in widths)
        lines += [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
        lines += ["  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
        lines += [rule, ""]
        if rows:
            worst = {name: min(margins(flop, spacing)[name] for flop in seen.values())
                     for name in ("d_setup", "d_hold", "s_setup", "s_hold")}
            lines.append("Worst margins (ns): " + ", ".join(f"{name.replace('_', ' ')} {value:.3f}"
                                                            for name, value in worst.items()))
        lines.append(f"Routed delays from the receive pads, min and max. An edge may follow the one before by "
                     f"{spacing:.1f} ns ({BIT_NS:.1f} ns bit less {SKEW_NS:.1f} ns D/S skew).")
    except (OSError, TableError) as error:
        failures.append(f"error: {error}")

    for failure in failures:
        lines.append(f"failure: {failure}")
    lines.append("rx capture report: " + ("PASS" if not failures else "FAIL"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
