#!/bin/sh
# usage: flow/partial.sh [-s seed]
# places and routes a partial image: the synthesized whole design with the unit instances of flow/partial.txt
# taken out, for routed figures of the real top level while the whole image does not fit the device
set -eu
cd "$(dirname "$0")/.."
. flow/stage.sh

seed=$(head -n 1 flow/seeds.txt)
while [ $# -gt 0 ]; do
  case $1 in
    -s) seed=$2; shift 2 ;;
    *) echo "partial.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
out=build/flow/partial
mkdir -p "$out"

flow/synth.sh
if ! stage_current "$out/partial.stamp" partial flow/partial.sh flow/partial.txt tools/partial_image.py \
     build/flow/synth/ssr_top.json; then
  python3 tools/partial_image.py build/flow/synth/ssr_top.json "$out/raw.json" \
    --remove $(sed -e 's/#.*//' flow/partial.txt)
  yosys -q -p "read_json $out/raw.json; opt_clean; tee -q -o $out/stat.txt stat; write_json $out/ssr_top.json"
  stage_done "$out/partial.stamp"
fi

# the floorplan is left out: at this fill the static placer did not finish legalizing with the regions set; the
# heap placer, because the static one left a quarter of the block RAMs overlapping for half an hour
FLOORPLAN=0 PLACER=heap flow/pnr.sh full -j "$out/ssr_top.json" -o "$out/seed$seed" -s "$seed"
flow/reports.sh "$out/seed$seed"
