#!/usr/bin/env bash
# Scan shift simulation of a layout netlist: scan_shift.sh NETLIST CHAIN_REPORT OUT_DIR
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
chains=${2:-}
out=${3:-}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ -n "$out" ] || fail "usage: scan_shift.sh NETLIST CHAIN_REPORT OUT_DIR"
for input in "$netlist" "$chains" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"; do
  [ -f "$input" ] || fail "missing input $input"
done
command -v verilator > /dev/null || fail "no verilator"
mkdir -p "$out"

# Chain lengths
lengths=$(awk '/^chain [0-9]+ / { printf "+length%d=%d ", $2, $4; n++ } END { if (n != 16) exit 1 }' "$chains") ||
  fail "$chains does not list 16 chains"

# Build
# The kit's functional models without delays; UNIT_DELAY empty takes out their unit delays.
# The C++ is compiled without optimization: at this size -Os had not finished after nine
# minutes, where -O0 takes under one, and the shift run lasts seconds either way.
start=$(date +%s)
rm -rf "$out/obj"
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module scan_shift_tb -Mdir "$out/obj" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$netlist" "$root/tests/scan/scan_shift_tb.sv" > "$out/build.log" 2>&1 ||
  { tail -n 20 "$out/build.log"; fail "build failed, see $out/build.log"; }
built=$(date +%s)

# Shift from a random start state
"$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 $lengths > "$out/run.log" 2>&1
status=$?
finished=$(date +%s)
cat "$out/run.log"
echo "scan shift: build $((built - start)) s, run $((finished - built)) s"
[ $status -eq 0 ] || fail "simulation exited with $status"
grep -q '^SCAN PASS' "$out/run.log" || fail "see $out/run.log"
! grep -q 'SCAN FAIL' "$out/run.log" || fail "see $out/run.log"
