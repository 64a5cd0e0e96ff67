#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/common
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$root/rtl/common" --top-module tb_common \
  -Mdir "$out/obj" -o tb_common \
  "$root/rtl/common/secded_pkg.sv" "$root/rtl/common/ssr_pkg.sv" "$root/rtl/common/sync_tmr.sv" \
  "$root/rtl/common/ram_secded.sv" "$root/rtl/common/async_fifo_tmr.sv" "$root/tb/unit/common/tb_common.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/tb_common" | tee "$out/common.log"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$root/rtl/common" --top-module tb_common -GLATENCY=2 \
  -Mdir "$out/obj2" -o tb_common \
  "$root/rtl/common/secded_pkg.sv" "$root/rtl/common/ssr_pkg.sv" "$root/rtl/common/sync_tmr.sv" \
  "$root/rtl/common/ram_secded.sv" "$root/rtl/common/async_fifo_tmr.sv" "$root/tb/unit/common/tb_common.sv" > "$out/build2.log" 2>&1 \
  || { tail -20 "$out/build2.log"; exit 1; }
"$out/obj2/tb_common" | tee "$out/common2.log"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$root/rtl/common" --top-module tb_counter_bank \
  -Mdir "$out/bank" -o tb_counter_bank \
  "$root/rtl/common/ssr_pkg.sv" "$root/rtl/common/counter_bank.sv" "$root/tb/unit/common/tb_counter_bank.sv" > "$out/bank.log" 2>&1 \
  || { tail -20 "$out/bank.log"; exit 1; }
"$out/bank/tb_counter_bank" | tee "$out/counter_bank.log"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$root/rtl/common" --top-module tb_structure \
  -Mdir "$out/structure" -o tb_structure \
  "$root/rtl/common/secded_pkg.sv" "$root/rtl/common/ssr_pkg.sv" "$root/rtl/common/sync_tmr.sv" "$root/rtl/common/ram_secded.sv" \
  "$root/rtl/common/async_fifo_tmr.sv" "$root/rtl/common/counter_bank.sv" "$root/tb/unit/common/tb_structure.sv" \
  > "$out/structure_build.log" 2>&1 || { tail -20 "$out/structure_build.log"; exit 1; }
"$out/structure/tb_structure" | tee "$out/structure.log"
logs="$out/common.log $out/common2.log $out/counter_bank.log $out/structure.log"
passed=$(( $(grep -h "passed," $logs | awk '{s += $1} END {print s}') ))
failed=$(( $(grep -h "passed," $logs | awk '{s += $3} END {print s}') ))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
