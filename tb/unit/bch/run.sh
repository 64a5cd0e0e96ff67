#!/bin/sh
# usage: tb/unit/bch/run.sh [--quick]   (from any directory)
cd "$(dirname "$0")/../../.." || exit 1
out=${BCH_UNIT_OUT:-build/bch/unit}
mkdir -p "$out"
passed=0
failed=0

result() {
  if [ "$1" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  echo "$1: $2"
}

trials=170
beyond=100
if [ "$1" = "--quick" ]; then trials=34; beyond=10; fi

if python3 model/bch/bch_model.py --selftest --trials $trials --beyond-trials $beyond > "$out/model.log" 2>&1; then
  result pass "model self-test ($(grep '^17 errors' "$out/model.log"))"
else
  result fail "model self-test, see $out/model.log"
fi

rm -rf "$out/vectors" && mkdir -p "$out/vectors/tests/cases/bch" "$out/vectors/rtl/bch" "$out/vectors/model/bch"
cp model/bch/bch_model.py "$out/vectors/model/bch/"
if python3 "$out/vectors/model/bch/bch_model.py" --write-vectors --write-rtl > /dev/null 2>&1 \
   && diff -r "$out/vectors/tests/cases/bch" tests/cases/bch > /dev/null \
   && diff "$out/vectors/rtl/bch/bch_constants.svh" rtl/bch/bch_constants.svh > /dev/null; then
  result pass "committed vectors and constants match the model"
else
  result fail "committed vectors or constants differ from the model"
fi

common="rtl/common/secded_pkg.sv rtl/bch/bch_pkg.sv rtl/common/ram_secded.sv rtl/common/counter_bank.sv rtl/bch/bch_syndrome.sv
        rtl/bch/bch_encoder.sv rtl/bch/bch_decoder.sv rtl/bch/playback_decoder.sv"

if verilator --lint-only -Wall -Irtl/common -Irtl/bch flow/lint.vlt rtl/bch/bch_lint.vlt $common \
     --top-module playback_decoder > "$out/lint.log" 2>&1 \
   && verilator --lint-only -Wall -Irtl/common -Irtl/bch flow/lint.vlt rtl/bch/bch_lint.vlt $common \
     --top-module bch_encoder >> "$out/lint.log" 2>&1; then
  result pass "verilator lint"
else
  result fail "verilator lint, see $out/lint.log"
fi

for bench in tb_bch_encoder tb_bch_decoder tb_playback_decoder; do
  rm -rf "$out/$bench"
  if ! verilator --binary --timing -Wno-fatal -Irtl/common -Irtl/bch rtl/bch/bch_lint.vlt $common \
         tb/unit/bch/$bench.sv --top-module $bench -Mdir "$out/$bench" -o sim > "$out/$bench.build.log" 2>&1; then
    result fail "$bench does not build, see $out/$bench.build.log"
    continue
  fi
  "$out/$bench/sim" > "$out/$bench.log" 2>&1
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$bench.log" | tail -1)
  if [ -n "$summary" ] && [ "${summary#* passed, }" = "0 failed" ]; then
    result pass "$bench ($summary)"
  else
    result fail "$bench (${summary:-no summary line}), see $out/$bench.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
