#!/bin/sh
# each planted bug must make its unit test fail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/cmd3/planted
rm -rf "$out"
mkdir -p "$out"
status=0
n=0
while IFS='#' read -r file test before after; do
  [ -z "$file" ] && continue
  n=$((n + 1))
  dir=$out/$n
  mkdir -p "$dir"
  cp "$root"/rtl/cmd/*.sv "$dir/"
  if ! grep -qF "$before" "$dir/$file"; then
    echo "planted $n: text not found in $file"
    status=1
    continue
  fi
  python3 -c "import sys; p=sys.argv[1]; s=open(p).read(); open(p,'w').write(s.replace(sys.argv[2], sys.argv[3], 1))" \
    "$dir/$file" "$before" "$after"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -I"$root/rtl/common" --top-module "$test" \
    -Mdir "$dir/obj" -o "$test" \
    "$root/rtl/common/ssr_pkg.sv" "$root/rtl/common/secded_pkg.sv" "$dir/cmd_pkg.sv" "$root/rtl/common/ram_secded.sv" "$root/rtl/common/counter_bank.sv" \
    "$dir/platform_pkg.sv" "$dir/command_unit.sv" "$dir/platform_tx.sv" "$root/tb/unit/cmd/$test.sv" \
    > "$dir/build.log" 2>&1 || { echo "planted $n: build failed"; status=1; continue; }
  result=$("$dir/obj/$test" 2>&1 | grep "passed," | tail -1)
  case $result in
    *", 0 failed"|"") echo "planted $n ($file): not caught ($result)"; status=1 ;;
    *) echo "planted $n ($file): caught ($result)" ;;
  esac
done <<'LIST'
cmd_pkg.sv#tb_command_unit#8'hE0#8'hE1
command_unit.sv#tb_command_unit#assign port = (ready_port == 2'b11) ? voted.older#assign port = (ready_port == 2'b11) ? !voted.older
command_unit.sv#tb_command_unit#next_receiver.length_ok = data != 8'd0#next_receiver.length_ok = data != 8'd1
platform_tx.sv#tb_platform_tx#(voted.syndrome == column[#(voted.syndrome == ~column[
platform_tx.sv#tb_platform_tx#4'd5: want = 11'd1031;#4'd5: want = 11'd1028;
platform_tx.sv#tb_platform_tx#if (voted.load_bad || (voted.load_index == 8'd0 && in_bad)) begin#if (1'b0) begin
command_unit.sv#tb_command_unit#port_events[p][COUNTER_DROPPED + p] = start;#port_events[p][COUNTER_DROPPED] = start;
command_unit.sv#tb_command_unit#executor.bank_read ? read_value : 16'h0#executor.bank_read ? 16'(read_index) : 16'h0
platform_tx.sv#tb_platform_tx#rb_addr == REGISTER_STATUS;#rb_addr == REGISTER_CLEAR;
LIST
echo "$n planted, status $status"
exit $status
