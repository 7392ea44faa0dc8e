#!/usr/bin/env bash
# Builds and runs the SRAM wrapper unit test on the behavioural models, then checks that it
# fails on a wrapper that samples the macro output in every cycle
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/top/unit_sram}
sources="rtl/cmd_sram_512x32.sv rtl/cmd_sram_256x32.sv"
models="$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"

run() {
  local name=$1
  local dir=$2
  rm -rf "$out/$name/obj"
  mkdir -p "$out/$name"
  mkdir -p "$out/$name"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module cmd_sram_tb \
    -Mdir "$out/$name/obj" "$root/tests/unit/cmd_sram_tb.sv" $(for f in $sources; do echo "$dir/$f"; done) $models \
    >"$out/$name/build.log" 2>&1 || return 2
  "$out/$name/obj/Vcmd_sram_tb" >"$out/$name/run.log" 2>&1
  grep -q '^PASS$' "$out/$name/run.log"
}

passed=0
failed=0

if run design "$root"; then
  passed=$((passed + 1))
  echo "design: pass ($(grep 'passed,' "$out/design/run.log"))"
else
  failed=$((failed + 1))
  echo "design: FAIL, see $out/design/run.log"
fi

mkdir -p "$out/no_hold/rtl"
for f in $sources; do cp "$root/$f" "$out/no_hold/rtl/"; done
perl -0pi -e 's/if \(read0_pending\) begin/if (1\x27b1) begin/' "$out/no_hold/rtl/cmd_sram_512x32.sv"
if cmp -s "$root/rtl/cmd_sram_512x32.sv" "$out/no_hold/rtl/cmd_sram_512x32.sv"; then
  failed=$((failed + 1))
  echo "no_hold: FAIL, the change did not apply"
elif run no_hold "$out/no_hold"; then
  failed=$((failed + 1))
  echo "no_hold: FAIL, not detected"
else
  passed=$((passed + 1))
  echo "no_hold: detected"
fi

echo "cmd_sram unit test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
