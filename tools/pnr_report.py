#!/usr/bin/env python3
import argparse
import json
import re
import sys

REQUIRED_CLOCKS = ["osc_25m", "clk_fast", "clk_core", "clk_flash"] + [f"rx_clk[{i}]" for i in range(8)]
SUMMARY = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC",
           "DCCA", "EHXPLLL", "OSCG", "MULT18X18D"]

# nextpnr writes a clock that misses its target after routing as an error line
FMAX_LINE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz "
                       r"\((PASS|FAIL) at ([0-9.]+) MHz\)$")
UTIL_LINE = re.compile(r"^Info: \s*([A-Z0-9_]+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")


class ReportError(Exception):
    pass


def clock_name(net):
    name = net[len("$glbnet$"):] if net.startswith("$glbnet$") else net
    for suffix in ("$TRELLIS_IO_IN",):
        if name.endswith(suffix):
            name = name[:-len(suffix)]
    return name


def parse_utilisation(lines):
    utilisation = {}
    inside = False
    for line in lines:
        if line == "Info: Device utilisation:":
            inside = True
            utilisation = {}
            continue
        if inside:
            if not line.strip():
                inside = False
                continue
            match = UTIL_LINE.match(line)
            if not match:
                raise ReportError(f"unparsed utilisation line in log: {line}")
            utilisation[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not utilisation:
        raise ReportError("log has no utilisation section")
    return utilisation


def pack_only(path):
    """Resources of a packed design against the device, from a --pack-only log."""
    with open(path) as handle:
        log = handle.read().splitlines()
    utilisation = parse_utilisation(log)
    lines = table(["Resource", "Used", "Available", "Percent"],
                  [(k, u, a, f"{100.0 * u / a:.1f}") for k, (u, a) in sorted(utilisation.items()) if u])
    failures = [f"pack log: {line}" for line in log if line.startswith(("Warning:", "ERROR:"))]
    failures += [f"{k} needs {u} of {a}" for k, (u, a) in sorted(utilisation.items()) if u > a]
    return lines, failures


def parse_log(path):
    with open(path) as handle:
        lines = handle.read().splitlines()

    # the last block of fmax lines is the post-route result
    blocks = []
    current = None
    for line in lines:
        if re.match(r"^(?:Info|Warning|ERROR): Max frequency for clock", line):
            match = FMAX_LINE.match(line)
            if not match:
                raise ReportError(f"unparsed fmax line in log: {line}")
            if current is None:
                current = {}
                blocks.append(current)
            current[clock_name(match.group(1))] = (float(match.group(2)), match.group(3), float(match.group(4)))
        else:
            current = None
    if not blocks:
        raise ReportError("log has no fmax section")
    return blocks[-1], parse_utilisation(lines)


def table(headers, rows):
    widths = [max(len(h), *(len(str(r[i])) for r in rows)) if rows else len(h) for i, h in enumerate(headers)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for r in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip())
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--require", nargs="*", default=REQUIRED_CLOCKS, help="clocks that must be present")
    parser.add_argument("--pack", action="store_true", help="check the utilisation of a --pack-only log")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        if args.pack:
            lines, failures = pack_only(args.log)
            raise StopIteration
        if args.report is None:
            raise ReportError("--report is needed unless --pack is given")
        with open(args.report) as handle:
            report = json.load(handle)
        for section in ("fmax", "utilization"):
            if section not in report:
                raise ReportError(f"report has no {section} section")
        log_fmax, log_util = parse_log(args.log)

        rows = []
        seen = set()
        for net, entry in sorted(report["fmax"].items()):
            if "achieved" not in entry or "constraint" not in entry:
                raise ReportError(f"fmax entry for {net} lacks achieved or constraint")
            name = clock_name(net)
            seen.add(name)
            achieved = float(entry["achieved"])
            target = float(entry["constraint"])
            status = "met" if achieved >= target else "FAILED"
            if status != "met":
                failures.append(f"{name} reaches {achieved:.2f} MHz against {target:.2f} MHz")
            if name not in log_fmax:
                raise ReportError(f"clock {name} is in the JSON report but not in the log")
            if abs(log_fmax[name][0] - achieved) > 0.01:
                raise ReportError(f"clock {name}: log and JSON disagree ({log_fmax[name][0]} and {achieved:.2f})")
            margin = 1000.0 / target - 1000.0 / achieved
            rows.append((name, f"{target:.2f}", f"{achieved:.2f}", f"{margin:+.3f}", status))
        for name in args.require:
            if name not in seen:
                failures.append(f"clock {name} is not in the report")

        lines.append("Clocks")
        lines.append("")
        lines += table(["Clock", "Target (MHz)", "Achieved (MHz)", "Period margin (ns)", "Status"],
                       rows)
        lines.append("")
        lines.append("Hold time is not analysed by nextpnr-ecp5 and is not covered by this report.")
        lines.append("")

        rows = []
        for kind in SUMMARY:
            if kind not in report["utilization"]:
                raise ReportError(f"utilization has no {kind}")
            entry = report["utilization"][kind]
            used, available = int(entry["used"]), int(entry["available"])
            if kind in log_util and log_util[kind] != (used, available):
                raise ReportError(f"{kind}: log and JSON utilisation disagree")
            rows.append((kind, used, available, f"{100.0 * used / available:.1f}"))
        lines.append("Utilisation")
        lines.append("")
        lines += table(["Resource", "Used", "Available", "Percent"], rows)
    except StopIteration:
        pass
    except (ReportError, OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"error: {error}")

    lines.append("")
    for failure in failures:
        lines.append(f"failure: {failure}")
    lines.append("pnr report: " + ("PASS" if not failures else "FAIL"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
