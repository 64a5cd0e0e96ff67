#!/bin/sh
# usage: tb/top/gate.sh [-n netlist.json] [-s seed] [--netlist-only] [--build-only]
# without -n the design is synthesized for the smoke geometry into $OUT/synth, which is skipped when current;
# RTL=<directory> synthesizes another checkout, such as an archive of one commit
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL:-$root}" && pwd)
mkdir -p "${OUT:=$root/build/gate3}"
out=$(cd "$OUT" && pwd)
jobs=${JOBS:-4}
blocks=8
pages=8
json=
seed=1
stop=
while [ $# -gt 0 ]; do
  case $1 in
    -n) json=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    -s) seed=$2; shift 2 ;;
    --netlist-only) stop=netlist; shift ;;
    --build-only) stop=build; shift ;;
    *) echo "gate.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
start=$(date +%s)

# synthesis at the geometry of the smoke test, because the die models cannot hold a full-size part
if [ -z "$json" ]; then
  (cd "$rtl" && nice flow/synth_units.sh -o "$out/synth" -G BLOCKS_PER_DIE=$blocks -G PAGES_PER_BLOCK=$pages \
    -j "$jobs")
  json=$out/synth/ssr_top.json
fi
[ -f "$json" ] || { echo "gate.sh: no netlist $json" >&2; exit 1; }

# netlist as Verilog, with every flop and memory cell numbered for the fault campaign (site_N) and the flip
# tasks written beside it
# hierarchical names are replaced by short ones, because Verilator spends most of half an hour and 1.4 GB of C++
# on them; the nets that the testbench reads and the numbered cells keep theirs
# synthesis writes every parameter of a primitive, and those that set trims, lock behaviour and global reset are
# dropped because the stand-ins have none, while any other parameter that a model lacks stops the build
stamp="$json $(stat -c %Y "$json") $(yosys -V) $(sha256sum < "$root/tools/fault_campaign.py")"
if [ ! -f "$out/netlist.v" ] || [ "$(cat "$out/netlist.stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -f "$out/netlist.stamp"
  python3 "$root/tools/fault_campaign.py" --number-sites "$json" "$out/netlist.json" "$out/fault_sites.svh"
  yosys -q -l "$out/netlist.log" -p "read_json $out/netlist.json; delete t:\$scopeinfo
    rename ssr_top ssr_top_netlist
    setparam -unset GSR t:ODDRX1F
    setparam -unset CLKOP_TRIM_DELAY -unset CLKOP_TRIM_POL -unset CLKOS_TRIM_DELAY -unset CLKOS_TRIM_POL \
      -unset INT_LOCK_STICKY -unset PLL_LOCK_DELAY -unset PLL_LOCK_MODE -unset REFIN_RESET -unset SYNC_ENABLE t:EHXPLLL
    rename -hide * w:clk_core w:rst_core w:dq_oe w:dq_i c:site_* %u %u %u %u %d
    write_verilog -noattr $out/netlist.v"
  rm "$out/netlist.json"
  echo "$stamp" > "$out/netlist.stamp"
fi
synthesized=$(date +%s)
[ "$stop" = netlist ] && { echo "netlist $out/netlist.v from $json"; exit 0; }

# cell models of the installed yosys, the project's stand-ins for PLL, oscillator and output DDR, and a
# block RAM model of the configurations used
cells=/usr/local/share/yosys/lattice
obj=$out/obj
cd "$root"
sources="$cells/common_sim.vh $cells/ccu2c_sim.vh /usr/local/share/yosys/simcells.v $rtl/tb/sim_models/ecp5_cells.sv
  tb/gate/dp16kd.sv $out/netlist.v tb/gate/gate_top.sv $rtl/rtl/common/secded_pkg.sv tb/models/tb_pkg.sv
  tb/models/ref_model.sv tb/models/spw_peer.sv tb/models/onfi_die.sv tb/top/tb_ssr.sv"

# the build is skipped when its sources and options have not changed; the netlist turns into about a gigabyte of
# C++, which the compiler takes hours over at -Os, so it is compiled without optimization
# warnings do not stop the build, except the block RAM model's refusal of a configuration it does not have
stamp=$({ echo "$blocks $pages"; verilator --version; cat $sources tb/top/test_cut.svh tb/top/test_fill.svh tb/fault/fault_monitor.svh \
  "$out/fault_sites.svh"; } | sha256sum)
if [ -x "$obj/tb_ssr" ] && [ "$(cat "$obj.stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "gate.sh: $obj/tb_ssr is current"
else
  rm -f "$obj.stamp"
  nice verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -O3 --x-assign fast --x-initial fast -Wno-fatal \
    -Wno-lint -Wno-style -Werror-USERFATAL -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-INITIALDLY +define+NO_INCLUDES \
    +define+GATE_LEVEL +define+FAULT_CAMPAIGN +define+GATE_BLOCKS_PER_DIE=$blocks +define+GATE_PAGES_PER_BLOCK=$pages \
    +incdir+"$rtl/rtl/common" +incdir+"$root/tb/fault" +incdir+"$root/tb/top" +incdir+"$out" -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    $sources -GBLOCKS=$blocks -GPAGES=$pages --top-module tb_ssr -Mdir "$obj" -o tb_ssr > "$obj.log" 2>&1 \
    || { grep -E "%Error" "$obj.log" | head -40; echo "gate.sh: build failed, see $obj.log"; exit 1; }
  echo "$stamp" > "$obj.stamp"
fi
built=$(date +%s)
echo "netlist $((synthesized - start)) s, build $((built - synthesized)) s"
[ "$stop" = build ] && exit 0

# the smoke test decides by its own summary line; a run that ends without it fails
timeout "${GATE_TIMEOUT:-14400}" nice "$obj/tb_ssr" +test=smoke +seed="$seed" +verilator+seed+"$seed" +limit_ms=20 \
  > "$out/smoke.log" 2>&1 || true
done_at=$(date +%s)
echo "netlist from $json, run $((done_at - built)) s, log $out/smoke.log"
grep -E "^ERROR|passed, " "$out/smoke.log" | head -60
grep -q "^[0-9]* passed, 0 failed$" "$out/smoke.log"
