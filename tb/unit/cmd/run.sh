#!/bin/sh
# SPW_RTL and CMD_OUT let the link test run against another copy of the codec
root=$(cd "$(dirname "$0")/../../.." && pwd)
spw=${SPW_RTL:-$root/rtl/spw}
out=${CMD_OUT:-$root/build/cmd3/unit}
mkdir -p "$out"
passed=0
failed=0
for top in tb_command_unit tb_platform_tx tb_platform_link; do
  codec=""
  [ $top = tb_platform_link ] && codec="$spw/spw_pkg.sv $spw/spw_reset_sync.sv $spw/spw_rx.sv $spw/spw_disconnect.sv
    $spw/spw_tx.sv $spw/spw_link.sv $spw/spw_codec.sv"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -I"$root/rtl/common" --top-module $top \
    -Mdir "$out/$top" -o $top \
    "$root/rtl/common/ssr_pkg.sv" "$root/rtl/common/secded_pkg.sv" "$root/rtl/cmd/cmd_pkg.sv" \
    "$root/rtl/common/ram_secded.sv" "$root/rtl/common/counter_bank.sv" "$root/rtl/cmd/platform_pkg.sv" "$root/rtl/cmd/command_unit.sv" \
    "$root/rtl/cmd/platform_tx.sv" $codec "$root/tb/unit/cmd/$top.sv" > "$out/$top.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$out/$top.log"
    echo "$top: build failed"
    failed=$((failed + 1))
    continue
  fi
  "$out/$top/$top" > "$out/$top.out" 2>&1
  grep "FAIL" "$out/$top.out"
  result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$top.out" | tail -1)
  if [ -z "$result" ]; then
    echo "$top: no result line"
    failed=$((failed + 1))
    continue
  fi
  echo "$top: $result"
  passed=$((passed + ${result%% passed*}))
  count=${result#*, }
  failed=$((failed + ${count%% failed}))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
