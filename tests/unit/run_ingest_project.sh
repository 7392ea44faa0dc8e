#!/usr/bin/env bash
# Builds and runs the ingest and projection unit tests, then checks that they fail on broken copies
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ingest/unit}
sources="rtl/cmd_tie_low.sv rtl/cmd_spare_buffer.sv rtl/cmd_ingest.sv rtl/cmd_project.sv"
# Ingest instantiates two kit cells, which come from the kit's functional models and Liberty.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
models="-DFUNCTIONAL -DUNIT_DELAY= -v $cells/verilog/primitives.v -v $cells/verilog/sky130_fd_sc_hd.v"
cases="burst spread faults wrap"
mkdir -p "$out"

python3 "$root/tests/unit/ingest_project_golden.py" "$out/cases" >"$out/golden.log" || { echo "golden cases: FAIL"; exit 1; }

build() {
  local name=$1
  local dir=$2
  mkdir -p "$out/$name"
  local ingest="$dir/rtl/cmd_tie_low.sv $dir/rtl/cmd_spare_buffer.sv $dir/rtl/cmd_ingest.sv"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_cmd_ingest \
    -Mdir "$out/$name/ingest" $models $ingest "$root/tests/unit/tb_cmd_ingest.sv" \
    >"$out/$name/build_ingest.log" 2>&1 || return 2
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_cmd_project \
    -Mdir "$out/$name/project" $models $ingest "$dir/rtl/cmd_project.sv" "$root/tests/unit/tb_cmd_project.sv" \
    >"$out/$name/build_project.log" 2>&1 || return 2
}

# One run of a bench: name, bench, case, options
run() {
  local name=$1
  local bench=$2
  local case=$3
  shift 3
  local log="$out/$name/$bench.$case.$(echo "$*" | tr -c 'a-z0-9' '_').log"
  "$out/$name/$bench/Vtb_cmd_$bench" +case="$out/cases/$case" "$@" >"$log" 2>&1
  grep -q '^PASS$' "$log" || { echo "  $bench $case $*: FAIL, see $log"; return 1; }
  grep '^RESULT' "$log" | sed 's/^/  /'
}

passed=0
failed=0

# Design as written
if build design "$root"; then
  design_ok=1
  for case in $cases; do
    for options in "" "+sweep_lag=0 +output_lag=0 +caught_gap=0" "+sweep_lag=500 +output_lag=900 +caught_gap=300"; do
      run design ingest $case $options || design_ok=0
    done
    for options in "" "+ready=1" "+ready=2" "+pass_lag=400" "+pass_lag=1500" "+pass_lag=1300 +ready=2 +gate" "+gate" "+sweep_lag=3000 +ready=1 +gate"; do
      run design project $case $options || design_ok=0
    done
  done
else
  design_ok=0
  echo "  build failed, see $out/design"
fi
if [ "$design_ok" -eq 1 ]; then
  passed=$((passed + 1))
  echo "design: pass"
else
  failed=$((failed + 1))
  echo "design: FAIL"
fi

# Broken copies, each of which one run must reject
mutate() {
  local name=$1
  local file=$2
  local expression=$3
  local bench=$4
  local case=$5
  shift 5
  mkdir -p "$out/$name/rtl"
  for f in $sources; do cp "$root/$f" "$out/$name/rtl/"; done
  perl -0pi -e "$expression" "$out/$name/$file"
  if cmp -s "$root/$file" "$out/$name/$file"; then
    failed=$((failed + 1))
    echo "$name: FAIL, the change did not apply"
  elif build "$name" "$out/$name" && run "$name" "$bench" "$case" "$@" >/dev/null; then
    failed=$((failed + 1))
    echo "$name: FAIL, not detected"
  else
    passed=$((passed + 1))
    echo "$name: detected"
  fi
}

mutate no_tone_wait rtl/cmd_ingest.sv "s/wait_count <= in_frame \? wait_start : 3'd0;/wait_count <= 3'd0;/" ingest faults
mutate no_close_hold rtl/cmd_ingest.sv "s/assign close_ready_next = fit_caught_up & /assign close_ready_next = /" ingest faults
mutate no_flight_hold rtl/cmd_ingest.sv "s/ & !close_in_flight & / & /" ingest faults
mutate no_half_hold rtl/cmd_ingest.sv "s/\(frame_open_next \| half_free_next\)/1'b1/" ingest faults
mutate combinational_ready rtl/cmd_ingest.sv "s/s_phase_tready <= /ready_register <= /g; s/(assign accept = s_phase_tvalid & s_phase_tready;)/logic ready_register;\n  assign s_phase_tready = ready_register & (s_phase_tdata[22:16] != 7'd64);\n  \1/" ingest burst
mutate duplicate_stored rtl/cmd_ingest.sv "s/assign s1_store = s1_in_frame & !s1_duplicate;/assign s1_store = s1_in_frame;/" ingest faults
mutate early_output rtl/cmd_project.sv "s/assign fit_late_drained = !p1_fit;/assign fit_late_drained = 1'b1;/" project burst
mutate output_not_awaited rtl/cmd_project.sv "s/ & \(outputs_done == fit_number\) & !out_active;/;/" project burst
mutate modes_not_awaited rtl/cmd_project.sv "s/assign caught_up_next = !closing & modes_ready & /assign caught_up_next = !closing & /" project burst +pass_lag=1500
mutate busy_without_caught_up rtl/cmd_project.sv "s/ \| \(caught_up_next != fit_caught_up\)//" project burst +gate
mutate eight_lane_mode_half rtl/cmd_project.sv "s/fit_mode_half <= fit_number_ahead\[2\];/fit_mode_half <= fit_number_next[1] ^ fit_number_next[0];/" project burst
mutate pass_per_frame rtl/cmd_project.sv "s/assign mode_lead = .*;/assign mode_lead = passes_done - fit_number_next + 16'd1;/" project burst
mutate missing_not_zero rtl/cmd_project.sv "s/assign out_sample = p4_missing \? 16'd0 : frame_data;/assign out_sample = frame_data;/" project faults
mutate wrap_range rtl/cmd_project.sv "s/queue_value\[0\]\[25:15\] != \{11\{queue_value\[0\]\[15\]\}\}/queue_value[0][25:16] != {10{queue_value[0][16]}}/" project wrap

# s_phase_tready straight from a register: no output in the cone of the stream's inputs, and one flop drives it
structure() {
  local name=$1
  local dir=$2
  local check="$out/$name/structure"
  mkdir -p "$check"
  cat >"$check/check.ys" <<EOF
read_liberty -lib $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_slang $dir/rtl/cmd_tie_low.sv $dir/rtl/cmd_spare_buffer.sv $dir/rtl/cmd_ingest.sv --top cmd_ingest
synth -top cmd_ingest -flatten
select -write $check/cone.txt i:s_phase_tdata i:s_phase_tvalid %u %co*:-\$_DFF_PN0_:-\$_DFF_P_:-\$_DFFE_PN0P_:-\$_DFFE_PN1P_:-\$_DFFE_PP_ o:* %i
select -write $check/driver.txt o:s_phase_tready %ci1:+[Q,Y] %ci1 t:\$_DFF_PN0_ %i
EOF
  yosys -q "$check/check.ys" >"$check/check.log" 2>&1 || return 2
  [ -f "$check/cone.txt" ] && [ ! -s "$check/cone.txt" ] && [ "$(wc -l <"$check/driver.txt")" -eq 1 ]
}

if structure design "$root"; then
  passed=$((passed + 1))
  echo "ready register: pass"
else
  failed=$((failed + 1))
  echo "ready register: FAIL, see $out/design/structure"
fi
structure combinational_ready "$out/combinational_ready"
case $? in
  1) passed=$((passed + 1)); echo "ready register, combinational_ready: detected" ;;
  0) failed=$((failed + 1)); echo "ready register, combinational_ready: FAIL, not detected" ;;
  *) failed=$((failed + 1)); echo "ready register, combinational_ready: FAIL, the check did not run" ;;
esac

echo "ingest and projection unit tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
