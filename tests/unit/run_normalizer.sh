#!/bin/sh
# Normalizer unit test: vectors, build, and runs with and without port 0 traffic
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/normalizer
mkdir -p "$out"

python3 "$root/tests/unit/normalizer_vectors.py" --out "$out/vectors" --seed 1

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wall -Wno-fatal --top-module tb_cmd_normalizer \
  -Mdir "$out/obj" -o tb_cmd_normalizer \
  "$root/rtl/cmd_split_multiplier.sv" "$root/rtl/cmd_scale_multiplier.sv" \
  "$root/rtl/cmd_square_root.sv" "$root/rtl/cmd_reciprocal.sv" "$root/rtl/cmd_normalizer.sv" \
  "$root/tests/unit/tb_cmd_normalizer.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module tb_cmd_normalizer -Mdir "$out/obj_random" -o tb_cmd_normalizer \
  "$root/rtl/cmd_split_multiplier.sv" "$root/rtl/cmd_scale_multiplier.sv" \
  "$root/rtl/cmd_square_root.sv" "$root/rtl/cmd_reciprocal.sv" "$root/rtl/cmd_normalizer.sv" \
  "$root/tests/unit/tb_cmd_normalizer.sv" > "$out/build_random.log" 2>&1 || { cat "$out/build_random.log"; exit 1; }

status=0
run() {
  name=$1
  build=$2
  shift 2
  if "$out/$build/tb_cmd_normalizer" +vectors="$out/vectors" "$@" > "$out/$name.log" 2>&1 \
      && grep -q '^PASS' "$out/$name.log"; then
    echo "$name: $(grep '^PASS' "$out/$name.log")"
  else
    echo "$name: FAIL (see $out/$name.log)"
    status=1
  fi
}

run full_rate obj
run ungated obj +gating=0
run denied obj +deny=30 +seed=2
run bursts obj +deny=5 +burst=300 +seed=3
run reset_mid_pass obj +abort_pass=1 +abort_delay=700 +deny=10 +seed=4
run reset_in_gap obj +abort_pass=2 +abort_delay=150 +seed=5
run random_state obj_random +verilator+rand+reset+2 +verilator+seed+7 +deny=10 +seed=6
exit $status
