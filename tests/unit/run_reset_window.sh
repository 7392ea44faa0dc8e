#!/usr/bin/env bash
# Runs the register file's reset window test, then checks that it fails on two broken copies
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/top/unit/reset_window}
mkdir -p "$out"

passed=0
failed=0

# Design as written
if "$root/tools/reset_window.sh" "$out/design" > "$out/design.log" 2>&1; then
  passed=$((passed + 1))
  echo "design: pass ($(grep 'output checks' "$out/design.log"))"
else
  failed=$((failed + 1))
  echo "design: FAIL, see $out/design.log"
fi

# Broken copies, each of which the test must reject
mutate() {
  local name=$1
  local file=$2
  local expression=$3
  mkdir -p "$out/$name/rtl"
  cp "$root"/rtl/cmd_regs.sv "$root"/rtl/cmd_status.sv "$out/$name/rtl/"
  perl -0pi -e "$expression" "$out/$name/$file"
  if cmp -s "$root/$file" "$out/$name/$file"; then
    failed=$((failed + 1))
    echo "$name: FAIL, the change did not apply"
  elif "$root/tools/reset_window.sh" "$out/$name/run" "$out/$name" > "$out/$name.log" 2>&1; then
    failed=$((failed + 1))
    echo "$name: FAIL, not detected"
  else
    passed=$((passed + 1))
    echo "$name: detected ($(grep -m1 '^FAIL at' "$out/$name/run/run.log"))"
  fi
}

# The settings load on the bus decision itself, as release 1.1 did
mutate settings_on_write_go rtl/cmd_regs.sv \
  "s/(mode_count_value <= 3'd6;\n    end else if \()write_respond\)/\$1write_go)/"
# The counters count the units' events without the input stages
mutate counters_unstaged rtl/cmd_status.sv "s/events_staged\[n\]/events[n]/g"

echo "reset window test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
