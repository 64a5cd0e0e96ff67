#!/bin/sh
# usage: flow/pnr.sh pack|full [-j netlist.json] [-l constraints.lpf] [-o out_dir] [-s seed]
set -eu
cd "$(dirname "$0")/.."
. flow/stage.sh

mode=$1
shift
json=build/flow/synth/ssr_top.json
lpf=constraints/ssr.lpf
out=""
seed=$(head -n 1 flow/seeds.txt)
while [ $# -gt 0 ]; do
  case $1 in
    -j) json=$2; shift 2 ;;
    -l) lpf=$2; shift 2 ;;
    -o) out=$2; shift 2 ;;
    -s) seed=$2; shift 2 ;;
    *) echo "pnr.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
device="--85k --package CABGA554 --speed 7"

case $mode in
  pack)
    out=${out:-build/flow/pack}
    mkdir -p "$out"
    if stage_current "$out/pack.stamp" pack flow/pnr.sh tools/pnr_report.py "$json" "$lpf"; then
      echo "pack: $out is current"
      exit 0
    fi

    # warnings are errors here: a constraint on a missing net or a changed derived clock must stop the check
    nextpnr-ecp5 $device --json "$json" --lpf "$lpf" --pack-only --Werror -q -l "$out/pack.log"

    # packing alone does not refuse a design larger than the device
    python3 tools/pnr_report.py --pack --log "$out/pack.log" --out "$out/utilisation.txt"
    stage_done "$out/pack.stamp"
    echo "pack: $out/pack.log"
    ;;

  full)
    out=${out:-build/flow/pnr/seed$seed}
    mkdir -p "$out"
    ports=${RX_PORTS:-0 1 2 3 4 5 6 7}
    if stage_current "$out/pnr.stamp" "full $seed ${FLOORPLAN:-1} ${PLACER:-static} $ports" flow/pnr.sh \
       flow/rx_place.py flow/rx_route.py flow/rx_skew.py flow/floorplan.py tools/floorplan_check.py \
       tools/rx_skew_report.py tools/rx_capture_report.py "$json" "$lpf"; then
      echo "pnr: $out is current"
      exit 0
    fi
    rm -f "$out/report.json" "$out/routed.json" "$out/ssr_top.config" "$out/ssr_top.bit" "$out/rx_skew.tsv" \
      "$out/rx_capture.tsv"

    # the three copies of each unit go to three separated regions before placement (FLOORPLAN=0 leaves them
    # free, for a partial image only); nextpnr still writes its results when a clock misses, and returns non-zero,
    # so the later steps run and the stage fails at the end
    # router2, because router1 stalled with 30,000 arcs left on the partial image (runs/partial-image.rst);
    # PLACER=heap for the partial image, on which the static placer kept a quarter of the block RAMs overlapping
    status=0
    floorplan="--pre-place flow/floorplan.py"
    [ "${FLOORPLAN:-1}" = 0 ] && floorplan=""
    FLOORPLAN_OUT="$out/regions.txt" RX_SKEW_OUT="$out/rx_skew.tsv" RX_CAPTURE_OUT="$out/rx_capture.tsv" \
      nextpnr-ecp5 $device --json "$json" --lpf "$lpf" $floorplan --pre-place flow/rx_place.py \
      --pre-route flow/rx_route.py \
      --placer "${PLACER:-static}" --router router2 --seed "$seed" \
      --report "$out/report.json" --detailed-timing-report --post-route flow/rx_skew.py \
      --write "$out/routed.json" --textcfg "$out/ssr_top.config" -q -l "$out/pnr.log" || status=1
    if [ -n "$floorplan" ]; then
      python3 tools/floorplan_check.py --placed "$out/routed.json" --regions "$out/regions.txt" \
        --out "$out/floorplan.txt" || status=1
    else
      echo "floorplan: not applied (FLOORPLAN=0), copies placed freely" > "$out/floorplan.txt"
    fi

    # nextpnr times neither the receive pads against the clock they form nor the d to s mismatch at the xor
    python3 tools/rx_skew_report.py "$out/rx_skew.tsv" --out "$out/rx_skew.txt" || status=1
    python3 tools/rx_capture_report.py "$out/rx_capture.tsv" --ports $ports --out "$out/rx_capture.txt" || status=1
    ecppack --compress "$out/ssr_top.config" --bit "$out/ssr_top.bit" || status=1
    [ "$status" = 0 ] || { echo "pnr: $out failed, see $out/pnr.log" >&2; exit 1; }
    stage_done "$out/pnr.stamp"
    echo "pnr: $out"
    ;;

  *)
    echo "pnr.sh: mode must be pack or full" >&2
    exit 2
    ;;
esac
