#!/bin/sh
# usage: flow/seeds.sh [-j netlist.json] [-o out_dir]
# nextpnr places and routes on one core, so the seeds run side by side; PNR replaces flow/pnr.sh, for the lint case
# of this gate only
set -u
cd "$(dirname "$0")/.."
json=build/flow/synth/ssr_top.json
root=build/flow/pnr
while [ $# -gt 0 ]; do
  case $1 in
    -j) json=$2; shift 2 ;;
    -o) root=$2; shift 2 ;;
    *) echo "seeds.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$root"

runs=""
for seed in $(cat flow/seeds.txt); do
  ${PNR:-flow/pnr.sh} full -j "$json" -o "$root/seed$seed" -s "$seed" > "$root/seed$seed.out" 2>&1 &
  runs="$runs $seed:$!"
done

# a run that failed (a missed clock, the floorplan check, the receive reports or the bitstream) fails its seed
failed=""
for run in $runs; do
  wait "${run#*:}" || failed="$failed ${run%%:*} "
done

# the committed seed must meet every clock, and at least one of the others
committed=$(head -n 1 flow/seeds.txt)
others=0
status=0
for seed in $(cat flow/seeds.txt); do
  dir=$root/seed$seed
  if python3 tools/pnr_report.py --report "$dir/report.json" --log "$dir/pnr.log" --out "$dir/timing.txt" \
     > /dev/null; then
    timing=met
  else
    timing="not met"
  fi
  case $failed in
    *" $seed "*) run=failed ;;
    *) run=passed ;;
  esac
  if [ "$timing" = met ] && [ "$run" = passed ]; then
    echo "seed $seed: met"
    [ "$seed" != "$committed" ] && others=$((others + 1))
  else
    echo "seed $seed: not met, timing $timing, run $run (see $root/seed$seed.out)"
    [ "$seed" = "$committed" ] && status=1
  fi
done
[ "$others" -ge 1 ] || status=1
echo "seeds: $([ $status = 0 ] && echo PASS || echo FAIL)"
exit $status
