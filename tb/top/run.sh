#!/bin/sh
# usage: tb/top/run.sh short|cut|rates|playback|program_fail|reset|scrub|interleaved|bch|smoke|fill_channel|fill_all|last_block_fail|
#   last_block_timeout|last_block_open|last_block_channel [seed]
# RTL=<directory> takes the design and its simulation models from another checkout, such as a copy of one commit.
# EXTRA=<plusargs> is passed to the simulation ahead of the run's own. NOBUILD=1 reuses a binary already built in
# OUT, so that several runs of one geometry can share a build.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL:-$root}" && pwd)
test=${1:-short}
seed=${2:-1}
mkdir -p "${OUT:=$root/build/tb2/top}"
out=$(cd "$OUT" && pwd)

blocks=16
limit=
pages=8
extra=
case "$test" in
  short|smoke) blocks=8; limit=+limit_ms=12 ;;
  cut) blocks=8; limit=+limit_ms=20 ;;
  fill_channel|fill_all|last_block_fail|last_block_open|last_block_channel) blocks=8; limit=+limit_ms=30 ;;
  last_block_timeout) blocks=8; limit=+limit_ms=100 ;;
  program_fail|reset|scrub|interleaved) limit=+limit_ms=200 ;;
  bch) limit=+limit_ms=200; extra=+bch_dump=$out/bch_pages.txt ;;
  rates) pages=32; limit=+limit_ms=200 ;;
  playback) pages=32; limit=+limit_ms=400 ;;
  *) echo "unknown test $test"; exit 2 ;;
esac

start=$(date +%s)
obj=$out/obj_${blocks}_${pages}
cd "$rtl"
if [ -z "$NOBUILD" ] || [ ! -x "$obj/tb_ssr" ]; then
  verilator --binary --timing -j "$(nproc)" --timescale 1ns/1ps -O3 --x-assign fast --x-initial fast -Wno-fatal -Wno-lint \
    -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-INITIALDLY +incdir+"$root/tb/top" -f flow/rtl_files.f tb/sim_models/ecp5_cells.sv \
    "$root/tb/models/tb_pkg.sv" "$root/tb/models/ref_model.sv" "$root/tb/models/spw_peer.sv" \
    "$root/tb/models/onfi_die.sv" "$root/tb/top/tb_ssr.sv" -GBLOCKS=$blocks -GPAGES=$pages --top-module tb_ssr \
    -Mdir "$obj" -o tb_ssr > "$out/build.log" 2>&1 \
    || { grep -E "%Error" "$out/build.log" | head -40; exit 1; }
fi
built=$(date +%s)

rm -f "$out/bch_pages.txt"
"$obj/tb_ssr" +test="$test" +seed="$seed" +verilator+seed+"$seed" $EXTRA $limit $extra > "$out/$test.log" 2>&1 || true
done_at=$(date +%s)
echo "design from $rtl, build $((built - start)) s, run $((done_at - built)) s, log $out/$test.log"
grep -E "^ERROR|passed, |simulated " "$out/$test.log" | head -60
if [ "$test" = bch ]; then
  python3 "$root/tb/models/bch_pages.py" "$out/bch_pages.txt" > "$out/bch_pages.log" 2>&1 || bch_failed=1
  tail -n 6 "$out/bch_pages.log"
  [ -z "$bch_failed" ]
fi
grep -q "^[0-9]* passed, 0 failed$" "$out/$test.log"
