#!/usr/bin/env bash
# Counter wrap runs of the whole block, and copies with one start condition halved, which must fail.
# The argument picks the design runs (design), the copies (bad_input) or both (all, the default).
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

[ "$part" = design ] && exit $status

# Copies with one start condition halved, each of which must pass from reset and fail across the wrap
halved() {
  local name=$1
  local file=$2
  local expression=$3
  mkdir -p "$out/$name/rtl"
  cp "$root"/rtl/*.sv "$out/$name/rtl/"
  sed -i "$expression" "$out/$name/rtl/$file"
  if cmp -s "$root/rtl/$file" "$out/$name/rtl/$file"; then
    echo "$name: FAIL, the change did not apply"
    status=1
  elif ! build "$name" "$out/$name"; then
    echo "$name: FAIL, the copy did not build (see $out/$name/build.log)"
    status=1
  else
    if run "$name" from_reset +case="$root/tests/cases/workload" +frames=0 +passes=0; then
      echo "$name, from_reset: pass"
    else
      echo "$name, from_reset: FAIL, the copy must pass away from the wrap"
      status=1
    fi
    if run "$name" frames_wrap +case="$root/tests/cases/workload" +frames=65526 +passes=32763; then
      echo "$name, frames_wrap: FAIL, not detected"
      status=1
    else
      echo "$name, frames_wrap: detected ($(grep -m1 -E 'ERROR|Error' "$out/$name/frames_wrap.log"))"
    fi
  fi
}

# The projection's hold as P - floor((m + 1) / 2) + 1 >= 0, and sweep m's wait as Pr - floor((m + 1) / 2) >= 0
halved halved cmd_project.sv "s/^  assign mode_lead = .*;/  assign mode_lead = passes_done - ((fit_number_next + 16'd1) >> 1) + 16'd1;/"
halved halved_sweep cmd_sequencer.sv "s/^  assign products_ahead = .*;/  assign products_ahead = products_done - ((sweeps_done + 16'd1) >> 1);/"
exit $status
