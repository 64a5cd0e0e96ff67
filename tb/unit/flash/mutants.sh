#!/bin/sh
# plants one bug at a time in a copy of the channel and expects the unit test to fail on each
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/flash/mutants
rm -rf "$out"
mkdir -p "$out"

# each planted bug builds and runs in its own copy, side by side
plant() {
  plant_one "$@" > "$out/$1.result" 2>&1 &
}

plant_one() {
  name=$1
  file=$2
  expression=$3
  copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl" "$copy/tb/unit/flash"
  cp -r "$root/rtl/common" "$root/rtl/bch" "$root/rtl/flash" "$copy/rtl/"
  cp "$root/tb/unit/flash/"*.sv "$root/tb/unit/flash/run.sh" "$copy/tb/unit/flash/"
  mkdir -p "$copy/tb/models"
  [ -f "$root/tb/models/onfi_die.sv" ] && cp "$root/tb/models/onfi_die.sv" "$copy/tb/models/"
  sed -i "$expression" "$copy/$file"
  if cmp -s "$copy/$file" "$root/$file"; then
    echo "$name: the expression changed nothing, missed"
    return
  fi
  mkdir -p "$copy/build"
  if FLASH_DIE_MODELS=developer sh "$copy/tb/unit/flash/run.sh" > "$out/$name.log" 2>&1; then
    echo "$name: not caught, missed"
  elif grep -q "build failed" "$out/$name.log"; then
    echo "$name: did not build, missed"
  else
    echo "$name: caught, $(grep -E 'FAIL|ERROR' "$out/$name.log" | head -1)"
  fi
}

# result of a cached page taken from FAIL instead of FAILC
plant failc rtl/flash/flash_sequencer_lane.sv 's/status_fail_cache ? STATUS_FAIL/status_fail ? STATUS_FAIL/; s/pass_fail(status_fail_cache)/pass_fail(status_fail)/'
# page map word 1 without the next die
plant map_next_die rtl/flash/flash_sequencer_lane.sv 's/4'"'"'d9: map_byte = parameters.next_die;/4'"'"'d9: map_byte = 8'"'"'d0;/'
# read data taken one cycle early
plant capture rtl/flash/flash_phy_lane.sv 's/assign capture = voted.capture\[3\];/assign capture = voted.capture[2];/'
# status read too soon after the command
plant twhr rtl/flash/flash_pkg.sv 's/GUARD_READ_AFTER_WRITE = 8;/GUARD_READ_AFTER_WRITE = 4;/'
# guard error ignored
plant guard rtl/flash/flash_sequencer_lane.sv 's/!(guard_error \&\& voted.retry/!(1'"'"'b0 \&\& voted.retry/'
# page buffer released when the program is taken
plant pb_free rtl/flash/flash_sequencer_lane.sv 's/op.code == OP_PROGRAM ? 1'"'"'b1 : program_release/op.code == OP_PROGRAM ? 1'"'"'b0 : program_release/'
# second byte of a data pair set up half a cycle late
plant data_setup rtl/flash/flash_phy_lane.sv 's/          next.we_n = 2'"'"'b01;/          next.we_n = 2'"'"'b11;/'
# check byte of a read word built from the wrong byte position
plant read_check rtl/flash/flash_channel.sv 's/check_part(byte_position_voted, check_byte)/check_part(byte_position_voted + 3'"'"'d1, check_byte)/'
# page-map check byte left out of the last map byte
plant map_check rtl/flash/flash_sequencer_lane.sv 's/map_word_last ? map_check : map_byte/map_word_last ? 8'"'"'h00 : map_byte/'
# last word of a read filled up with a nonzero byte
plant read_padding rtl/flash/flash_channel.sv 's/assign shift_byte = byte_zero_voted ? 8'"'"'h00/assign shift_byte = byte_zero_voted ? 8'"'"'h5A/'
# erase failures counted as program failures
plant counter_index rtl/flash/flash_channel.sv 's/COUNT_ERASE_FAILURES\] = events\[k\].erase_failure/COUNT_ERASE_FAILURES] = events[k].program_failure/'
# scrub corrections not counted
plant scrub_events rtl/flash/flash_channel.sv 's/COUNT_SCRUB_CORRECTED\] = scrub_single\[k\]/COUNT_SCRUB_CORRECTED] = 1'"'"'b0/'

# lane 0 forms micro-operations from one copy of the operation store instead of the vote
plant store_vote rtl/flash/flash_sequencer_lane.sv 's/assign all = operation_t'"'"'(`SSR_MAJ(store_operation\[0\], store_operation\[1\], store_operation\[2\]));/assign all = operation_t'"'"'(store_operation[1]);/'
# lane 0 forms page-map bytes from one copy of the page sequence and next die instead of the vote
plant map_vote rtl/flash/flash_sequencer_lane.sv 's/assign parameters = map_parameters_t'"'"'(`SSR_MAJ(store_map\[0\], store_map\[1\], store_map\[2\]));/assign parameters = store_map[1];/'
# every lane counts polls in the same copy instead of its own
plant poll_vote rtl/flash/flash_sequencer_lane.sv 's/assign polls = poll_count\[LANE\];/assign polls = poll_count[2];/'
# lane 0 forms the micro-operations from its own state instead of the voted state
plant lane_vote rtl/flash/flash_sequencer_lane.sv 's/assign voted = sequencer_state_t'"'"'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));/assign voted = LANE == 0 ? state_own : sequencer_state_t'"'"'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));/'
# array page of a cache chain placed without the cache page behind it
plant ring_tail rtl/flash/flash_sequencer_lane.sv 's/ - {1'"'"'b0, upcoming.cache_valid};/;/'
# page register taken as loaded whatever page the next read names
plant page_register rtl/flash/flash_sequencer_lane.sv 's/last_page == {op.block, op.page});/1'"'"'b1);/g'

wait
cat "$out"/*.result
caught=$(cat "$out"/*.result | grep -c ": caught")
missed=$(cat "$out"/*.result | grep -c "missed$")
echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
