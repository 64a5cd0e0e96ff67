#!/bin/sh
# usage: flow/reports.sh [pnr_dir], the committed seed's run by default; RX_PORTS names the ports of a partial image
set -u
cd "$(dirname "$0")/.."
dir=${1:-build/flow/pnr/seed$(head -n 1 flow/seeds.txt)}

status=0
python3 tools/pnr_report.py --report "$dir/report.json" --log "$dir/pnr.log" --out "$dir/timing.txt" || status=1
python3 tools/cdc_report.py --report "$dir/report.json" --routed "$dir/routed.json" --out "$dir/cdc.txt" \
  --list "$dir/cdc.tsv" || status=1
python3 tools/rx_skew_report.py "$dir/rx_skew.tsv" --out "$dir/rx_skew.txt" || status=1
python3 tools/rx_capture_report.py "$dir/rx_capture.tsv" --ports ${RX_PORTS:-0 1 2 3 4 5 6 7} \
  --out "$dir/rx_capture.txt" || status=1
python3 tools/placement_png.py "$dir/routed.json" "$dir/placement.png" --legend "$dir/placement.txt" || status=1
python3 tools/placement_png.py "$dir/routed.json" "$dir/lanes.png" --colour lane || status=1
exit $status
