#!/usr/bin/env bash
# Register file with each reset inside an edge's capture window, in Poppy:
# reset_window.sh OUT_DIR [RTL_ROOT]
# Yosys maps cmd_regs to generic flip-flops, which take the window models of
# tests/unit/reset_window_tb.sv. RTL_ROOT holds a copy of rtl/ to be run in place of the project's.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-}
source_root=${2:-$root}

fail() {
  echo "RESET WINDOW FAIL: $*"
  exit 1
}

[ -n "$out" ] || fail "usage: reset_window.sh OUT_DIR [RTL_ROOT]"
command -v yosys > /dev/null || fail "no yosys"
command -v poppy > /dev/null || fail "no poppy"
mkdir -p "$out"
for file in "$source_root/rtl/cmd_regs.sv" "$source_root/rtl/cmd_status.sv" "$root/tests/unit/window_flops.v" \
    "$root/tests/unit/reset_window_tb.sv"; do
  [ -f "$file" ] || fail "missing input $file"
done

# Netlist of window flops
TMPDIR=/tmp yosys -q -l "$out/netlist.log" -p "
  read_slang $source_root/rtl/cmd_status.sv $source_root/rtl/cmd_regs.sv --top cmd_regs
  proc
  flatten
  opt_dff -nodffe -nosdff
  opt_clean
  techmap
  dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01
  techmap -map $root/tests/unit/window_flops.v
  opt_clean
  stat
  write_verilog -noattr $out/cmd_regs_window.v
" > /dev/null 2>&1 || fail "yosys failed, see $out/netlist.log"
grep -q 'window_flop' "$out/cmd_regs_window.v" || fail "no window flops in $out/cmd_regs_window.v"
if grep -qE '\$_(S?DFF|DFFE|SDFF|ALDFF|DLATCH)' "$out/cmd_regs_window.v"; then
  fail "flip-flops left unmapped in $out/cmd_regs_window.v"
fi
echo "reset window: $(grep -c 'window_flop' "$out/cmd_regs_window.v") window flops"

start=$(date +%s)
poppy sim "$root/tests/unit/reset_window_tb.sv" "$out/cmd_regs_window.v" --top reset_window_tb \
  --timescale 1ns/1ps --seed 1 > "$out/run.log" 2>&1
status=$?
echo "reset window: poppy, $(($(date +%s) - start)) s"
grep -E '^(reset window:|FAIL)' "$out/run.log" | head -n 24
[ $status -eq 0 ] || fail "poppy exited with $status, see $out/run.log"
grep -q '^PASS$' "$out/run.log" || fail "no pass line, see $out/run.log"
echo "RESET WINDOW PASS"
