#!/bin/bash
# one line per stage, then the closing count; a failed or missing stage fails the run unless
# tests/known_misses.txt lists it with the failure its log shows, and a listed stage that passes fails the run so
# the list stays true
status_file=$1
logs=$(dirname "$status_file")
. "$(dirname "$0")/known_miss.sh"
expected="lint unit sim synth pack cone mutants"
passed=0
failed=0
known=0
for stage in $expected; do
  line=$(grep "^$stage " "$status_file" || true)
  result=$(echo "$line" | cut -d' ' -f2)
  if [ -z "$line" ]; then
    echo "$stage missing"
    failed=$((failed + 1))
  elif [ "$result" = pass ] && miss_listed "$stage"; then
    echo "$line, but listed as a known miss: remove it from $misses"
    failed=$((failed + 1))
  elif [ "$result" = pass ]; then
    echo "$line"
    passed=$((passed + 1))
  elif miss_listed "$stage" && miss_matches "$stage" "$logs/$stage.log"; then
    echo "$line, known miss: $(miss_reason "$stage")"
    known=$((known + 1))
  elif miss_listed "$stage"; then
    echo "$line, not the failure listed as its known miss (see $logs/$stage.log)"
    failed=$((failed + 1))
  else
    echo "$line"
    failed=$((failed + 1))
  fi
done
echo "$known known misses"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
