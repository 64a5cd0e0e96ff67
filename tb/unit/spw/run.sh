#!/bin/sh
# SPW_RTL and SPW_OUT let the mutant check build the same tests against a changed copy of the RTL
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${SPW_RTL:-$root/rtl/spw}
out=${SPW_OUT:-$root/build/spw/unit}
mkdir -p "$out"
rm -f "$out/run.log" "$out/run_x.log"
files="$root/rtl/common/ssr_pkg.sv
  $rtl/spw_pkg.sv $rtl/spw_reset_sync.sv $rtl/spw_rx.sv $rtl/spw_disconnect.sv $rtl/spw_tx.sv
  $rtl/spw_link.sv $rtl/spw_codec.sv"

# two codecs linked together, in Verilator
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$root/rtl/common" --top-module tb_spw \
  -Mdir "$out/obj" -o tb_spw $files "$root/tb/unit/spw/tb_spw.sv" > "$out/build.log" 2>&1 \
  && "$out/obj/tb_spw" > "$out/run.log" 2>&1
grep -v 'never sent' "$out/run.log" 2>/dev/null | grep -v '^- ' | tail -30

# one codec looped back, four-state in Icarus
iverilog -g2012 -I"$root/rtl/common" -o "$out/tb_spw_x" $files "$root/tb/unit/spw/tb_spw_x.sv" \
  > "$out/build_x.log" 2>&1 && vvp -n "$out/tb_spw_x" > "$out/run_x.log" 2>&1
grep '^FAIL' "$out/run_x.log" 2>/dev/null

# a test that did not build or did not finish counts as one failure
passed=0
failed=0
for log in "$out/run.log" "$out/run_x.log"; do
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL: no summary in $log"
    failed=$((failed + 1))
  else
    passed=$((passed + ${summary%% *}))
    rest=${summary#*, }
    failed=$((failed + ${rest%% *}))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
