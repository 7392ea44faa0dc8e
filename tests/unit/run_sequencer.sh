#!/bin/sh
# Covariance engine unit test (sequencer and both lane clusters): vectors, build, and runs with and
# without port traffic
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/lanes
mkdir -p "$out"

sources="$root/rtl/cmd_sequencer.sv $root/rtl/cmd_cluster.sv $root/rtl/cmd_lane.sv $root/rtl/cmd_reduce.sv $root/rtl/cmd_mult.sv \
  $root/rtl/cmd_update.sv $root/rtl/cmd_fetch.sv $root/rtl/cmd_variance.sv \
  $root/rtl/cmd_sram_512x32.sv $root/rtl/cmd_sram_256x32.sv \
  $root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $root/tests/unit/tb_cmd_sequencer.sv"

python3 "$root/tests/unit/sequencer_vectors.py" --out "$out/random" --seed 1 --frames 8
python3 "$root/tests/unit/sequencer_vectors.py" --out "$out/structured" --seed 2 --frames 8 --structured 1
python3 "$root/tests/unit/sequencer_vectors.py" --out "$out/exponent" --seed 3 --frames 4 --exponent 31 --grow 1

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_cmd_sequencer \
  -Mdir "$out/obj" -o tb_cmd_sequencer $sources > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module tb_cmd_sequencer -Mdir "$out/obj_random" -o tb_cmd_sequencer $sources > "$out/build_random.log" 2>&1 \
  || { cat "$out/build_random.log"; exit 1; }

status=0
run() {
  name=$1
  build=$2
  shift 2
  if "$out/$build/tb_cmd_sequencer" "$@" > "$out/$name.log" 2>&1 && grep -q '^PASS' "$out/$name.log"; then
    echo "$name: $(grep '^PASS' "$out/$name.log")"
    grep '^frame' "$out/$name.log" | head -1
    grep 'released' "$out/$name.log" || true
  else
    echo "$name: FAIL (see $out/$name.log)"
    status=1
  fi
}

run full_rate obj +vectors="$out/random"
run ungated obj +vectors="$out/random" +gating=0
run denied obj +vectors="$out/random" +deny=30 +seed=2
run bursts obj +vectors="$out/random" +deny=5 +burst=400 +seed=3
run structured obj +vectors="$out/structured" +deny=10 +seed=4
run exponent obj +vectors="$out/exponent" +deny=10 +seed=5
run random_state obj_random +vectors="$out/random" +verilator+rand+reset+2 +verilator+seed+7 +deny=10 +seed=6

# Broken copies, each of which the full-rate run must reject
mutate() {
  name=$1
  expression=$2
  copy="$out/$name"
  mkdir -p "$copy"
  sed "$expression" "$root/rtl/cmd_sequencer.sv" > "$copy/cmd_sequencer.sv"
  if cmp -s "$root/rtl/cmd_sequencer.sv" "$copy/cmd_sequencer.sv"; then
    echo "$name: FAIL, the change did not apply"
    status=1
  elif ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_cmd_sequencer \
      -Mdir "$copy/obj" -o tb_cmd_sequencer $(echo $sources | sed "s|$root/rtl/cmd_sequencer.sv|$copy/cmd_sequencer.sv|") \
      > "$copy/build.log" 2>&1; then
    echo "$name: FAIL, the copy did not build (see $copy/build.log)"
    status=1
  elif "$copy/obj/tb_cmd_sequencer" +vectors="$out/random" > "$copy/run.log" 2>&1 && grep -q '^PASS' "$copy/run.log"; then
    echo "$name: FAIL, not detected"
    status=1
  else
    echo "$name: detected ($(grep -m1 -E 'Y write|reads|mismatch|expected|FAIL' "$copy/run.log"))"
  fi
}

mutate y_write_not_held 's/assign write_allowed = outputs_ahead >= 16.sd0;/assign write_allowed = 1\x27b1;/'
mutate sweep_before_pair 's/ \&\& pairs_ahead >= 16.sd0;/;/'
mutate pair_before_normalize 's/ \&\& passes_ahead >= 16.sd0;/;/'

# Bad clock gates of the clusters, each of which one check of the cluster clock must reject:
# the sequencer's own edges, and the right edges with one in every 1,000 dropped
gate() {
  name=$1
  gating=$2
  message=$3
  if "$out/obj/tb_cmd_sequencer" +vectors="$out/random" +gating=$gating +verilator+error+limit+100000 > "$out/$name.log" 2>&1 \
      && grep -q '^PASS' "$out/$name.log"; then
    echo "$name: FAIL, not detected"
    status=1
  elif grep -q "$message" "$out/$name.log"; then
    echo "$name: detected ($(grep -m1 "$message" "$out/$name.log"))"
  else
    echo "$name: FAIL, rejected without the message '$message' (see $out/$name.log)"
    status=1
  fi
}

gate clusters_early 2 "covariance request .* while the clusters' clock stops"
gate clusters_dropped 3 "on the word while the clusters' clock stops"
exit $status
