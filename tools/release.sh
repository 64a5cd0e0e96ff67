#!/bin/bash
# every full-size run of a release; each step records pass or fail in build/release/status,
# a step whose script is missing fails like any other
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release
status=build/release/status
: > "$status"

step() {
  name=$1
  shift
  start=$(date +%s)
  echo "== $name"
  if "$@" > "build/release/$name.log" 2>&1; then
    result=pass
  else
    result=fail
    tail -20 "build/release/$name.log"
  fi
  echo "$name $result $(( $(date +%s) - start ))" | tee -a "$status"
}

need() {
  [ -x "$1" ] || [ -f "$1" ] || { echo "missing: $1"; return 1; }
}

step ci make --no-print-directory ci
step model make --no-print-directory model
for test in rates playback program_fail reset scrub last_block_timeout; do
  step "sim_$test" tb/top/run.sh "$test"
done
step ooc bash -c 'for unit in $(awk "!/^#/ && NF {print \$1}" flow/units.txt); do flow/ooc.sh "$unit" || exit 1; done'
step seeds flow/seeds.sh
step crossings bash -c 'need() { [ -f "$1" ] || { echo "missing: $1"; exit 1; }; }; need flow/reports.sh; flow/reports.sh'
step coverage bash -c '[ -f tb/top/coverage.sh ] || { echo "missing: tb/top/coverage.sh"; exit 1; }; tb/top/coverage.sh'
step gate_smoke bash -c '[ -f tb/top/gate.sh ] || { echo "missing: tb/top/gate.sh"; exit 1; }; tb/top/gate.sh'
step four_state bash -c '[ -f tb/top/four_state.sh ] || { echo "missing: tb/top/four_state.sh"; exit 1; }; tb/top/four_state.sh'
step fault_campaign bash -c '[ -f tools/fault_campaign.py ] || { echo "missing: tools/fault_campaign.py"; exit 1; }; python3 tools/fault_campaign.py'

passed=$(grep -c " pass " "$status")
failed=$(grep -c " fail " "$status")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
