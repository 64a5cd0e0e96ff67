#!/bin/sh
# usage: flow/partial.sh [-l list] [-o out_dir] [-s seed]
# places and routes a partial image: the synthesized whole design with the unit instances of a list
# (flow/partial.txt by default) taken out, for routed figures of the real top level while the whole image does not
# fit the device
set -eu
cd "$(dirname "$0")/.."
. flow/stage.sh

list=flow/partial.txt
out=build/flow/partial
seed=$(head -n 1 flow/seeds.txt)
while [ $# -gt 0 ]; do
  case $1 in
    -l) list=$2; shift 2 ;;
    -o) out=$2; shift 2 ;;
    -s) seed=$2; shift 2 ;;
    *) echo "partial.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$out"

flow/synth.sh
if ! stage_current "$out/partial.stamp" partial flow/partial.sh "$list" tools/partial_image.py \
     build/flow/synth/ssr_top.json; then
  python3 tools/partial_image.py build/flow/synth/ssr_top.json "$out/raw.json" \
    --remove $(sed -e 's/#.*//' "$list")
  yosys -q -p "read_json $out/raw.json; opt_clean; tee -q -o $out/stat.txt stat; write_json $out/ssr_top.json"
  stage_done "$out/partial.stamp"
fi

# the receive reports expect the ports whose codec the image keeps
RX_PORTS=""
for port in 0 1 2 3 4 5 6 7; do
  sed -e 's/#.*//' "$list" | grep -qF "core.codec[$port].port_codec" || RX_PORTS="$RX_PORTS $port"
done
export RX_PORTS

# the floorplan is left out: at this fill the static placer did not finish legalizing with the regions set; the
# heap placer, because the static one left a quarter of the block RAMs overlapping for half an hour
FLOORPLAN=0 PLACER=heap flow/pnr.sh full -j "$out/ssr_top.json" -o "$out/seed$seed" -s "$seed"
flow/reports.sh "$out/seed$seed"
