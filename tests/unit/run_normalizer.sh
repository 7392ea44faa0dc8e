#!/bin/sh
# Normalizer unit test: vectors, build, and runs with and without port 0 traffic
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/normalizer
mkdir -p "$out"

python3 "$root/tests/unit/normalizer_vectors.py" --out "$out/vectors" --seed 1
python3 "$root/tests/unit/normalizer_vectors.py" --out "$out/timing" --seed 7 --passes 1300

sources="rtl/cmd_split_multiplier.sv rtl/cmd_scale_multiplier.sv rtl/cmd_square_root.sv rtl/cmd_reciprocal.sv rtl/cmd_normalizer.sv"

build() {
  name=$1
  dir=$2
  shift 2
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal "$@" --top-module tb_cmd_normalizer \
    -Mdir "$out/$name" -o tb_cmd_normalizer $(for f in $sources; do echo "$dir/$f"; done) \
    "$root/tests/unit/tb_cmd_normalizer.sv" > "$out/$name.build.log" 2>&1
}

build obj "$root" -Wall || { cat "$out/obj.build.log"; exit 1; }
build obj_random "$root" -Wno-lint -Wno-style --x-assign unique --x-initial unique || { cat "$out/obj_random.build.log"; exit 1; }

status=0
run() {
  name=$1
  build=$2
  shift 2
  if "$out/$build/tb_cmd_normalizer" "$@" > "$out/$name.log" 2>&1 && grep -q '^PASS' "$out/$name.log"; then
    echo "$name: $(grep "^PASS" "$out/$name.log"), $(grep "^pass cycles" "$out/$name.log")"
  else
    echo "$name: FAIL (see $out/$name.log)"
    status=1
  fi
}

vectors="+vectors=$out/vectors"
run full_rate obj "$vectors"
run ungated obj "$vectors" +gating=0
run denied obj "$vectors" +deny=30 +seed=2
run bursts obj "$vectors" +deny=5 +burst=300 +seed=3
run reset_mid_pass obj "$vectors" +abort_pass=1 +abort_delay=700 +deny=10 +seed=4
run reset_in_gap obj "$vectors" +abort_pass=2 +abort_delay=150 +seed=5
run random_state obj_random "$vectors" +verilator+rand+reset+2 +verilator+seed+7 +deny=10 +seed=6

# Sweep 4p + 4 ends, and set 1 changes, at every cycle of pass p in turn, and a later sweep takes
# frame 4p + 7's floor soon after, while the pass still runs.
timing="+vectors=$out/timing"
run floor_each_cycle obj "$timing" +odd_offset=0 +odd_step=1 +even_offset=3
run floor_each_cycle_denied obj "$timing" +deny=30 +seed=8 +odd_offset=0 +odd_step=2 +even_offset=40

# A copy whose column tests read the pending floor instead of the pass's own copy must fail.
mkdir -p "$out/live_floor/rtl"
for f in $sources; do cp "$root/$f" "$out/live_floor/rtl/"; done
sed -i "s/residual >= 49'(floor_active)/residual >= 49'(floor_pending)/" "$out/live_floor/rtl/cmd_normalizer.sv"
if cmp -s "$root/rtl/cmd_normalizer.sv" "$out/live_floor/rtl/cmd_normalizer.sv"; then
  echo "live_floor: FAIL, the change did not apply"
  status=1
elif ! build obj_live_floor "$out/live_floor" -Wno-lint -Wno-style; then
  echo "live_floor: FAIL, the copy did not build (see $out/obj_live_floor.build.log)"
  status=1
elif "$out/obj_live_floor/tb_cmd_normalizer" "$timing" +odd_offset=0 +odd_step=1 +even_offset=3 > "$out/live_floor.log" 2>&1 \
    && grep -q '^PASS' "$out/live_floor.log"; then
  echo "live_floor: FAIL, not detected"
  status=1
else
  echo "live_floor: detected ($(grep -c '^ERROR' "$out/live_floor.log") errors)"
fi
exit $status
