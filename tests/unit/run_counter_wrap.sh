#!/usr/bin/env bash
# Counter wrap runs of the whole block, and a copy whose projection halves a counter, which must fail.
# The argument picks the design runs (design), the copy (bad_input) or both (all, the default).
set -u
part=${1:-all}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/unit/counter_wrap}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
models="-DFUNCTIONAL -DUNIT_DELAY= -v $cells/verilog/primitives.v -v $cells/verilog/sky130_fd_sc_hd.v"
sram="$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
sources=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
mkdir -p "$out"

build() {
  local name=$1
  local dir=$2
  mkdir -p "$out/$name"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_counter_wrap \
    -Mdir "$out/$name/obj" $models $sram $(for f in $sources; do echo "$dir/$f"; done) \
    "$root/tests/unit/tb_counter_wrap.sv" > "$out/$name/build.log" 2>&1
}

# One run: build, log name, options
run() {
  local build=$1
  local name=$2
  shift 2
  "$out/$build/obj/Vtb_counter_wrap" "$@" > "$out/$build/$name.log" 2>&1
  grep -q '^PASS$' "$out/$build/$name.log"
}

status=0
if [ "$part" != bad_input ]; then
if ! build design "$root"; then
  echo "build: FAIL, see $out/design/build.log"
  exit 1
fi

# From frame 0, with F past 2^16 at the tenth frame, and with Pr, P and C past 2^16 as well
for preset in "from_reset +frames=0 +passes=0" "frames_wrap +frames=65526 +passes=32763" \
    "all_wrap +frames=65526 +passes=65531" "all_wrap_stalled +frames=65526 +passes=65531 +ready=1"; do
  set -- $preset
  name=$1
  shift
  if run design "$name" +case="$root/tests/cases/workload" "$@"; then
    echo "$name: pass ($(grep '^RESULT' "$out/design/$name.log" | sed 's/.*frames=/frames=/'))"
  else
    echo "$name: FAIL, see $out/design/$name.log"
    status=1
  fi
done
fi

# The projection's hold with passes halved against frames, P - floor((m + 1) / 2) + 1 >= 0 in 16 bits
[ "$part" = design ] && exit $status
mkdir -p "$out/halved/rtl"
cp "$root"/rtl/*.sv "$out/halved/rtl/"
sed -i "s/^  assign mode_lead = .*;/  assign mode_lead = passes_done - ((fit_number_next + 16'd1) >> 1) + 16'd1;/" "$out/halved/rtl/cmd_project.sv"
if cmp -s "$root/rtl/cmd_project.sv" "$out/halved/rtl/cmd_project.sv"; then
  echo "halved: FAIL, the change did not apply"
  status=1
elif ! build halved "$out/halved"; then
  echo "halved: FAIL, the copy did not build (see $out/halved/build.log)"
  status=1
else
  if run halved from_reset +case="$root/tests/cases/workload" +frames=0 +passes=0; then
    echo "halved, from_reset: pass"
  else
    echo "halved, from_reset: FAIL, the copy must pass away from the wrap"
    status=1
  fi
  if run halved frames_wrap +case="$root/tests/cases/workload" +frames=65526 +passes=32763; then
    echo "halved, frames_wrap: FAIL, not detected"
    status=1
  else
    echo "halved, frames_wrap: detected ($(grep -m1 -E 'ERROR|Error' "$out/halved/frames_wrap.log"))"
  fi
fi
exit $status
