#!/bin/sh
# each mutant must make the manager testbench fail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/manager/mutants
mkdir -p "$out"

# one snapshot of the sources for every mutant
rm -rf "$out"
mkdir -p "$out/source"
cp "$root/rtl/manager/manager_pkg.sv" "$root/rtl/manager/manager.sv" "$root/rtl/router/playback_router.sv" "$out/source/"

# mutants run in parallel, each writes its verdict to a file
run_mutant() {
  name=$1 file=$2 from=$3 to=$4
  dir=$out/$name
  mkdir -p "$dir/rtl"
  cp "$out/source/"* "$dir/rtl/"
  target=$dir/rtl/$(basename "$file")
  python3 - "$target" "$from" "$to" <<'PY' || { echo "MISSING $name: pattern not found" > "$dir/verdict"; return; }
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$root/rtl/common" --top-module tb_manager \
    -Mdir "$dir/obj" -o tb_manager \
    "$root/rtl/common/secded_pkg.sv" "$root/rtl/common/ssr_pkg.sv" "$root/rtl/common/ram_secded.sv" \
    "$dir/rtl/manager_pkg.sv" "$dir/rtl/manager.sv" "$dir/rtl/playback_router.sv" \
    "$root/tb/unit/manager/flash_standin.sv" "$root/tb/unit/manager/tb_manager.sv" > "$dir/build.log" 2>&1
  "$dir/obj/tb_manager" > "$dir/run.log" 2>&1
  result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$dir/run.log" | tail -1)
  case $result in
    *" 0 failed") echo "MISSED $name: $result" > "$dir/verdict" ;;
    *) echo "CAUGHT $name: ${result:-no result line}" > "$dir/verdict" ;;
  esac
}

run_mutant chain_link manager.sv "next.program_next = {1'b1, candidate_die};" "next.program_next = {1'b1, candidate_die + 4'd1};" &
run_mutant fill_slot manager.sv "fill_slot = voted.fill_count[3:0];" "fill_slot = voted.fill_count[3:0] + 4'd1;" &
run_mutant chain_accept manager.sv "voted.parser.page_sequence == record_word + 32'd1" "voted.parser.page_sequence == record_word + 32'd2" &
run_mutant table_entry manager.sv "next.sector = {BLOCK_BAD, job.block[1:0]};" "next.sector = {BLOCK_GOOD, job.block[1:0]};" &
run_mutant tail_search manager.sv "job.page = job.probe[7:0] + 8'd1;" "job.page = job.probe[7:0];" &
run_mutant erase_skipped manager.sv "record.state = voted.found ? SLOT_FOUND : SLOT_EXHAUSTED;" "record.state = voted.found ? SLOT_ERASED : SLOT_EXHAUSTED;" &
run_mutant lost_count manager.sv "next.counter = 3'(COUNT_LOST);
          next.ret = E_FAIL_COUNT_RETIRED;" "next.counter = 3'(COUNT_PAGES);
          next.ret = E_FAIL_COUNT_RETIRED;" &
run_mutant router_last playback_router.sv "if (valid[d] && dest_ready[d] && last[d]) begin" "if (valid[d] && dest_ready[d]) begin" &
run_mutant die_reset manager.sv "            n_reset_needed = '1;" "" &
run_mutant flush_settle manager.sv "assign quiet = voted.settle == 4'(SETTLE_CYCLES);" "assign quiet = 1'b1;" &
run_mutant copy_b_slot manager.sv "if (!map_copy_b || !word_check.uncorrectable)" "if (!map_copy_b)" &
run_mutant copy_b_head manager.sv "take = !word_check.uncorrectable && (!map_copy_b || !got[map_slot[0]]);" "take = !word_check.uncorrectable && !map_copy_b;" &
run_mutant next_follow manager.sv "assign follow = voted.program_follow && voted.program_next[4] && die_alive[voted.program_next[3:0]];" "assign follow = 1'b0;" &
run_mutant stranded_page manager.sv "assign program_stranded = voted.program_pending && !die_alive[voted.program_die];" "assign program_stranded = 1'b0;" &
run_mutant stranded_drop manager.sv "          end else if (record_grant) begin
            // a dropped page" "          end else if (1'b0) begin
            // a dropped page" &
run_mutant table_probe manager.sv "if (table_page && voted.parser.page_sequence[31:30] == TABLE_HEADER) begin" "if (1'b0) begin" &

wait

caught=0
missed=0
for verdict in "$out"/*/verdict; do
  cat "$verdict"
  case $(cat "$verdict") in
    CAUGHT*) caught=$((caught + 1)) ;;
    *) missed=$((missed + 1)) ;;
  esac
done
echo "$caught passed, $missed failed"
[ $missed -eq 0 ] && [ $caught -eq 16 ]
