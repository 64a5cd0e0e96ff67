#!/bin/sh
# each mutant plants one known bug in a copy of rtl/spw; the unit tests must fail on every one of them
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
base=${SPW_MUTANTS:-$root/build/spw/mutants}
rm -rf "$base"
mkdir -p "$base"

mutate() {
  name=$1 file=$2 old=$3 new=$4
  dir=$base/$name
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/spw/*.sv "$dir/rtl/"
  python3 - "$dir/rtl/$file" "$old" "$new" <<'PY' || { echo "MUTANT $name: pattern not found"; return 1; }
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(old, new))
PY
}

mutate late_disconnect spw_codec.sv "DISCONNECT_CYCLES = 18" "DISCONNECT_CYCLES = 30"
mutate null_as_fct spw_tx.sv "if (!voted.sending) code = voted.second ? 2'b00 : 2'b11;" "if (!voted.sending) code = voted.second ? 2'b00 : 2'b00;"
mutate fct_in_started spw_link.sv "assign fct_due = (link_state == CONNECTING || link_state == RUN) && reload.fct_room;" "assign fct_due = (link_state == STARTED || link_state == CONNECTING || link_state == RUN) && reload.fct_room;"
mutate no_parity_check spw_rx.sv "if ((pair[0] ^ pair[1] ^ voted.decode.parity) != 1'b1) begin" "if (1'b0) begin"
mutate credit_beyond_room spw_link.sv "ROOM_FOR_FCT = sum_within(RX_BUFFER_DEPTH - 1 - 8);" "ROOM_FOR_FCT = sum_within(RX_BUFFER_DEPTH - 1);"
mutate small_buffer spw_pkg.sv "RX_BUFFER_DEPTH = 32;" "RX_BUFFER_DEPTH = 16;"
mutate no_eep_insert spw_link.sv "assign insert_eep = reload.eep_owed && !resetting;" "assign insert_eep = 1'b0;"
mutate counter_wraps spw_link.sv "assign counter_sum = counter_wide[COUNTER_BITS] ? '1 : counter_wide[COUNTER_BITS-1:0];" "assign counter_sum = counter_wide[COUNTER_BITS-1:0];"
mutate tx_output_unreset spw_tx.sv "      state_own <= '0;
      d <= '0;
      s <= '0;" "      state_own <= '0;"
mutate no_escape_error spw_rx.sv "            if (pair != 2'b00) begin" "            if (1'b0) begin"
mutate no_fct_overflow spw_link.sv "((got_fct && credit_full) ||" "((got_fct && 1'b0) ||"
mutate stale_credit spw_link.sv "assign tx_credit = (link_state == ERROR_RESET) ? '0 : voted.tx_credit;" "assign tx_credit = voted.tx_credit;"
mutate short_error_reset spw_link.sv "RESET_CYCLES = CORE_MHZ * 64 / 10," "RESET_CYCLES = CORE_MHZ * 63 / 10,"
mutate port_reset_ignored spw_link.sv "next.reset_pulse = port_reset;" "next.reset_pulse = 1'b0;"
mutate eep_after_short_reset spw_link.sv "next.eep_owed = leaving_run && packet_open && !resetting;" "next.eep_owed = leaving_run && packet_open;"

# the mutants build and run side by side
for dir in "$base"/*/; do
  ( if SPW_RTL="$dir/rtl" SPW_OUT="$dir/out" sh "$root/tb/unit/spw/run.sh" > "$dir/result.log" 2>&1; then
      echo pass > "$dir/verdict"
    else
      echo fail > "$dir/verdict"
    fi ) &
done
wait

caught=0
missed=0
for dir in "$base"/*/; do
  name=$(basename "$dir")
  if [ "$(cat "$dir/verdict" 2>/dev/null)" = fail ]; then
    echo "CAUGHT $name: $(tail -1 "$dir/result.log"), first $(grep -m1 '^FAIL' "$dir/out/run.log" 2>/dev/null)"
    caught=$((caught + 1))
  else
    echo "MISSED $name: $(tail -1 "$dir/result.log")"
    missed=$((missed + 1))
  fi
done
echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -eq 15 ]
