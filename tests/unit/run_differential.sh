#!/bin/bash
# Differential bench against a base commit: run_differential.sh [BASE [bad_input]]
# Every case of tests/cases runs on the base's RTL and on this RTL, back to back, at the case's
# own pacing, with output back-pressure, from a random start state, and paused before every
# frame with the counters read once the core is idle. Every output word and register read must
# be equal. The schedule may differ by whole cycles, so reads taken while phases still arrive are
# logged but not compared.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
base=${1:-6f33c6e}
mode=${2:-}
out=$root/build/differential
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rm -rf "$out"
mkdir -p "$out/base" "$out/logs"
cd "$root" || exit 1

# Base RTL with its modules renamed
git archive "$base" rtl | tar -x -C "$out/base" || { echo "differential: FAIL, no base $base"; exit 1; }
for file in "$out"/base/rtl/*.sv; do
  sed -E -i 's/\b(akikiki_cmd|cmd_[a-z0-9_]+)\b/base_\1/g' "$file"
done
base_files=$(git show "$base:design.json" | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' | sed "s|rtl/|$out/base/rtl/|g")
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The bad input: Y rows of the south cluster taken from its first lane only
if [ "$mode" = bad_input ]; then
  mkdir -p "$out/bad"
  sed 's/y_word <= command_y_second ? lane_y\[191:96\] : lane_y\[95:0\];/y_word <= lane_y[95:0];/' rtl/cmd_cluster.sv > "$out/bad/cmd_cluster.sv"
  cmp -s rtl/cmd_cluster.sv "$out/bad/cmd_cluster.sv" && { echo "differential bad input: FAIL, the change did not apply"; exit 1; }
  files=$(echo "$files" | sed "s|rtl/cmd_cluster.sv|$out/bad/cmd_cluster.sv|")
fi

for build in obj obj_random; do
  options=""
  [ $build = obj_random ] && options="--x-assign unique --x-initial unique"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style $options -DFUNCTIONAL -DUNIT_DELAY= \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" --top-module tb_differential -Mdir "$out/$build" \
    $files $base_files tb/models/*.v tests/unit/tb_differential_unit.sv tests/unit/tb_differential.sv \
    > "$out/$build.log" 2>&1 || { echo "differential: FAIL, build (see $out/$build.log)"; exit 1; }
done

# One run: CASE PACING BACKPRESSURE PAUSE SEED (pacing -1 is the case's own, pause in cycles,
# seed 0 for a start state of zeros)
run() {
  local tag=$1_p$2_b$3_s$4_r$5
  local build=obj
  local random=""
  if [ "$5" != 0 ]; then
    build=obj_random
    random="+verilator+rand+reset+2 +verilator+seed+$5"
  fi
  "$out/$build/Vtb_differential" $random +case=tests/cases/$1 +pacing=$2 +backpressure=$3 +stepped=$4 \
    +base_log="$out/logs/$tag.base" +log="$out/logs/$tag.design" > "$out/logs/$tag.sim" 2>&1
  local status=$?
  if [ $status -ne 0 ] || grep -q 'TIMEOUT\|Assertion\|%Error' "$out/logs/$tag.sim"; then
    echo "$tag: FAIL ($(grep -m1 'TIMEOUT\|Assertion\|%Error' "$out/logs/$tag.sim"))"
    return 1
  fi
  local filter='^REG\|^OUT'
  # Reads after each frame's output in a running case come at moments that the schedule sets
  [ "$4" = 0 ] && filter='^REG end\|^OUT'
  if diff <(grep "$filter" "$out/logs/$tag.base") <(grep "$filter" "$out/logs/$tag.design") > "$out/logs/$tag.diff"; then
    echo "$tag: equal, $(grep -c '^OUT' "$out/logs/$tag.design") words and $(grep -c "$(echo "$filter" | sed 's/\\|^OUT//')" "$out/logs/$tag.design") reads, last word at cycle $(awk '/^WORDS/ {print $6}' "$out/logs/$tag.base") and $(awk '/^WORDS/ {print $6}' "$out/logs/$tag.design")"
  else
    echo "$tag: FAIL, $(grep -c '^[<>]' "$out/logs/$tag.diff") lines differ (see $out/logs/$tag.diff)"
    return 1
  fi
}
export -f run
export out

cases=$(cd tests/cases && ls -d */ | tr -d / | grep -v '^a1$')
seed=1
for name in $cases; do
  echo "$name 0 0 0 0"
  echo "$name -1 0 0 0"
  echo "$name -1 1 0 0"
  echo "$name -1 1 0 $seed"
  echo "$name -1 0 30000 0"
  seed=$((seed + 1))
done > "$out/runs.txt"
xargs -P 3 -L 1 bash -c 'run "$@"' _ < "$out/runs.txt" | sort > "$out/results.txt"
cat "$out/results.txt"
failed=$(grep -c FAIL "$out/results.txt")
total=$(wc -l < "$out/runs.txt")
if [ "$mode" = bad_input ]; then
  if [ "$failed" -gt 0 ]; then
    echo "differential bad input: detected in $failed of $total runs"
    exit 0
  fi
  echo "differential bad input: FAIL, not detected"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "differential: FAIL, $failed of $total runs"
  exit 1
fi
echo "differential: $total runs equal"
