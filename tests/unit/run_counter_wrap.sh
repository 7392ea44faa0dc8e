#!/usr/bin/env bash
# Counter wrap runs of the whole block, and copies with one start condition quartered, which must fail.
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
  grep -q '^BENCH PASS$' "$out/$build/$name.log"
}

status=0
if [ "$part" != bad_input ]; then
if ! build design "$root"; then
  echo "build: FAIL, see $out/design/build.log"
  exit 1
fi

# From frame 0, with F, S, K and O past 2^16 at the ninth frame, and with P and C past 2^16
# after the second pass as well
for preset in "from_reset +frames=0 +passes=0" "frames_wrap +frames=65528 +passes=16382" \
    "all_wrap +frames=65528 +passes=65534" "all_wrap_stalled +frames=65528 +passes=65534 +ready=1"; do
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

# Copies with one start condition quartered, each of which must pass from reset and fail across the wrap
weakened() {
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
    if run "$name" frames_wrap +case="$root/tests/cases/workload" +frames=65528 +passes=16382; then
      echo "$name, frames_wrap: FAIL, not detected"
      status=1
    else
      echo "$name, frames_wrap: detected ($(grep -m1 -E 'ERROR|Error' "$out/$name/frames_wrap.log"))"
    fi
  fi
}

# The projection's hold as P - floor((m + 3) / 4) + 1 >= 0, and the wait of pair j for
# normalize floor(j / 4) - 1 as P - floor(j / 4) >= 0
weakened quartered cmd_project.sv "s/^  assign mode_lead = .*;/  assign mode_lead = passes_done - ((fit_number_next + 16'd3) >> 2) + 16'd1;/"
weakened quartered_pair cmd_sequencer.sv "s/^  assign passes_ahead = .*;/  assign passes_ahead = passes_done - (pairs_done >> 2);/"
exit $status
