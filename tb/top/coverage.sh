#!/bin/sh
# usage: tb/top/coverage.sh [test ...]
# line coverage of the RTL by top-level runs on 8 blocks of 8 pages, merged; fails under 90% or when a run or
# its report is missing
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL:-$root}" && pwd)
tests=${*:-short}
mkdir -p "${OUT:=$root/build/tb2/coverage}"
out=$(cd "$OUT" && pwd)
rm -f "$out"/*.dat "$out/coverage.info"

cd "$rtl"
verilator --binary --timing -j "$(nproc)" --timescale 1ns/1ps --coverage-line -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-INITIALDLY -I"$root/tb/top" -f flow/rtl_files.f tb/sim_models/ecp5_cells.sv \
  "$root/tb/models/tb_pkg.sv" "$root/tb/models/ref_model.sv" "$root/tb/models/spw_peer.sv" \
  "$root/tb/models/onfi_die.sv" "$root/tb/top/tb_ssr.sv" -GBLOCKS=8 -GPAGES=8 --top-module tb_ssr \
  -Mdir "$out/obj" -o tb_ssr > "$out/build.log" 2>&1 \
  || { grep -E "%Error" "$out/build.log" | head -40; exit 1; }

for test in $tests; do
  "$out/obj/tb_ssr" +test="$test" +seed=1 +verilator+seed+1 +limit_ms=60 +verilator+coverage+file+"$out/$test.dat" \
    > "$out/$test.log" 2>&1 &
done
wait
for test in $tests; do
  echo "$test: $(grep -E "passed, " "$out/$test.log" | tail -1)"
  test -f "$out/$test.dat"
done
verilator_coverage --write-info "$out/coverage.info" "$out"/*.dat
verilator_coverage --annotate "$out/annotated" "$out"/*.dat > /dev/null

# lines of rtl/ only, the testbench and the primitive stand-ins left out
python3 - "$out/coverage.info" "$rtl" <<'EOF'
import sys
info, tree = sys.argv[1], sys.argv[2].rstrip('/') + '/'
files = {}
name = None
for line in open(info):
    line = line.strip()
    if line.startswith('SF:'):
        name = line[3:]
        if name.startswith(tree):
            name = name[len(tree):]
    elif line.startswith('DA:') and name and name.startswith('rtl/'):
        number, count = line[3:].split(',')[:2]
        hits = files.setdefault(name, {})
        hits[number] = max(hits.get(number, 0), int(count))
    elif line == 'end_of_record':
        name = None
total = sum(len(h) for h in files.values())
covered = sum(1 for h in files.values() for c in h.values() if c > 0)
if total == 0:
    print('no RTL line in the coverage report')
    sys.exit(1)
for name in sorted(files):
    h = files[name]
    hit = sum(1 for c in h.values() if c > 0)
    print('%-44s %5d of %5d lines  %5.1f%%' % (name, hit, len(h), 100.0 * hit / len(h)))
percent = 100.0 * covered / total
print('RTL line coverage %.1f%% (%d of %d lines)' % (percent, covered, total))
sys.exit(0 if percent >= 90.0 else 1)
EOF
