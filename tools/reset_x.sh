#!/usr/bin/env bash
# Four-state reset check of the RTL in Poppy: reset_x.sh OUT_DIR [RTL_ROOT]
# RTL_ROOT holds a copy of rtl/ to be checked in place of the project's own.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-}
source_root=${2:-$root}

fail() {
  echo "X FAIL: $*"
  exit 1
}

[ -n "$out" ] || fail "usage: reset_x.sh OUT_DIR [RTL_ROOT]"
command -v poppy > /dev/null || fail "no poppy"
command -v python3 > /dev/null || fail "no python3"
mkdir -p "$out"

# File list from the design description
python3 - "$root/design.json" "$source_root" "$root" > "$out/files.f" <<'PYTHON' || fail "cannot read design.json"
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(f"{sys.argv[2]}/{name}")
for macro in design["macros"]:
    print(f"{sys.argv[3]}/tb/models/{macro}.v")
print(f"{sys.argv[3]}/tests/reset/reset_x_tb.sv")
PYTHON
while read -r file; do
  [ -f "$file" ] || fail "missing input $file"
done < "$out/files.f"

start=$(date +%s)
# The clock gate wrapper instantiates a kit cell, which comes from the kit's functional models.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "missing input $file"
done
poppy sim -D FUNCTIONAL -D UNIT_DELAY= -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" -f "$out/files.f" \
  --top reset_x_tb --timescale 1ns/1ps --seed 1 > "$out/run.log" 2>&1
status=$?
echo "reset X check: poppy, $(($(date +%s) - start)) s"
grep -E '^X (PASS|FAIL)' "$out/run.log"
[ $status -eq 0 ] || fail "poppy exited with $status, see $out/run.log"
grep -q '^X PASS' "$out/run.log" || fail "no pass line, see $out/run.log"
! grep -q '^X FAIL' "$out/run.log" || fail "see $out/run.log"
