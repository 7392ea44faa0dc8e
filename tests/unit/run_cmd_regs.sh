#!/usr/bin/env bash
# Builds and runs the register-file unit test, then checks that it fails on three broken copies
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/top/unit}
sources="rtl/cmd_regs.sv rtl/cmd_status.sv rtl/cmd_reset_sync.sv"
mkdir -p "$out"

# Verilator 5.046 drops a fork's sync variable when it splits the test's long coroutine over
# several C++ functions, so we keep functions whole.
run() {
  local name=$1
  local dir=$2
  rm -rf "$out/$name/obj"
  mkdir -p "$out/$name"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --output-split-cfuncs 0 --top-module cmd_regs_tb \
    -Mdir "$out/$name/obj" "$root/tests/unit/cmd_regs_tb.sv" $(for f in $sources; do echo "$dir/$f"; done) \
    >"$out/$name/build.log" 2>&1 || return 2
  "$out/$name/obj/Vcmd_regs_tb" >"$out/$name/run.log" 2>&1
  grep -q '^PASS$' "$out/$name/run.log"
}

passed=0
failed=0

# Design as written
mkdir -p "$out/design"
if run design "$root"; then
  passed=$((passed + 1))
  echo "design: pass ($(grep 'passed,' "$out/design/run.log"))"
else
  failed=$((failed + 1))
  echo "design: FAIL, see $out/design/run.log"
fi

# Broken copies, each of which the test must reject
mutate() {
  local name=$1
  local file=$2
  local expression=$3
  mkdir -p "$out/$name/rtl"
  for f in $sources; do cp "$root/$f" "$out/$name/rtl/"; done
  perl -0pi -e "$expression" "$out/$name/$file"
  if cmp -s "$root/$file" "$out/$name/$file"; then
    failed=$((failed + 1))
    echo "$name: FAIL, the change did not apply"
  elif run "$name" "$out/$name"; then
    failed=$((failed + 1))
    echo "$name: FAIL, not detected"
  else
    passed=$((passed + 1))
    echo "$name: detected"
  fi
}

mutate clear_loses_event rtl/cmd_status.sv "s/counters\[n\] <= \{31'd0, events_staged\[n\]\};/counters[n] <= '0;/"
mutate pulse_too_long rtl/cmd_status.sv "s/end else begin\n      clear_pulse <= '0;\n    end/end/"
mutate read_not_held rtl/cmd_regs.sv "s/\(core_ready \|\| !read_core\)/(1'b1 || !read_core)/"

echo "cmd_regs unit test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
