#!/bin/bash
# every unit testbench under tb/unit, four at a time, each prints its own count; a failure listed in
# tests/known_misses.txt as unit/<name>, with the failure its log shows, is reported and does not fail the stage
. tools/known_miss.sh
mkdir -p build/unit
run_one() {
  unit=$(basename "$(dirname "$1")")
  if bash "$1" > "build/unit/$unit.log" 2>&1; then echo pass > "build/unit/$unit.result"
  else echo fail > "build/unit/$unit.result"; fi
}
export -f run_one
rm -f build/unit/*.result
ls tb/unit/*/run.sh | xargs -P 4 -I{} bash -c 'run_one {}'

passed=0
failed=0
known=0
for script in tb/unit/*/run.sh; do
  unit=$(basename "$(dirname "$script")")
  log=build/unit/$unit.log
  result=$(cat "build/unit/$unit.result" 2>/dev/null || echo fail)
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
  if miss_listed "unit/$unit"; then
    if [ "$result" = pass ]; then
      echo "FAIL $unit: passes but is listed as a known miss ($summary)"
      failed=$((failed + 1))
    elif miss_matches "unit/$unit" "$log"; then
      echo "KNOWN MISS $unit: ${summary:-no count} ($(miss_reason "unit/$unit"))"
      known=$((known + 1))
    else
      echo "FAIL $unit: ${summary:-no closing count}, not the failure listed as its known miss"
      tail -15 "$log"
      failed=$((failed + 1))
    fi
  elif [ "$result" = pass ] && [ -n "$summary" ]; then
    echo "PASS $unit: $summary"
    passed=$((passed + 1))
  else
    echo "FAIL $unit: ${summary:-no closing count}"
    tail -15 "$log"
    failed=$((failed + 1))
  fi
done
echo "$known known misses"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
