#!/usr/bin/env bash
# Builds and runs the ingest and projection unit tests, then checks that they fail on broken copies
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ingest/unit}
sources="rtl/cmd_tie_low.sv rtl/cmd_spare_buffer.sv rtl/cmd_ingest.sv rtl/cmd_project.sv"
# Ingest instantiates two kit cells, which come from the kit's functional models and Liberty.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
models="-DFUNCTIONAL -DUNIT_DELAY= -v $cells/verilog/primitives.v -v $cells/verilog/sky130_fd_sc_hd.v"
cases="burst spread faults wrap settings"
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
    for options in "" "+sweep_lag=0 +output_lag=0 +caught_gap=0" "+sweep_lag=500 +output_lag=900 +caught_gap=300" "+poke" "+poke +sweep_lag=0 +output_lag=0 +caught_gap=0"; do
      run design ingest $case $options || design_ok=0
    done
    for options in "" "+ready=1" "+ready=2" "+ready=3" "+ready=4 +gate" "+pass_lag=400" "+pass_lag=1500" "+pass_lag=1300 +ready=2 +gate" "+gate" "+sweep_lag=3000 +ready=1 +gate"; do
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

# Revision A1: the RTL with the patches of eco/ gives the saturated words, and each revision's
# RTL fails against the other's words
a1_dir="$out/a1_rtl"
rm -rf "$a1_dir"
mkdir -p "$a1_dir/rtl"
for f in $sources; do cp "$root/$f" "$a1_dir/rtl/"; done
a1_ok=1
for patch in eco/a1_saturation.patch eco/a1_tone_gap.patch; do
  patch -p1 --batch --forward --no-backup-if-mismatch -d "$a1_dir" <"$root/$patch" >"$out/a1_patch.log" 2>&1 || a1_ok=0
done
if [ "$a1_ok" -eq 1 ] && build a1 "$a1_dir"; then
  for case in burst wrap; do
    for options in "+a1" "+a1 +ready=3" "+a1 +ready=4"; do
      run a1 project $case $options || a1_ok=0
    done
  done
  run a1 project wrap >/dev/null && a1_ok=0
  run design project wrap +a1 >/dev/null && a1_ok=0
else
  a1_ok=0
  echo "  patches or build failed, see $out/a1_patch.log and $out/a1"
fi
if [ "$a1_ok" -eq 1 ]; then
  passed=$((passed + 1))
  echo "revision A1: pass"
else
  failed=$((failed + 1))
  echo "revision A1: FAIL"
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
mutate no_half_hold rtl/cmd_ingest.sv "s/\(open_after_s1 \| free_now\)/1'b1/" ingest faults
mutate ready_blind_to_close rtl/cmd_ingest.sv "s/ & !\(accept & in_last\)//" ingest burst
mutate late_capture rtl/cmd_ingest.sv "s/assign capture = s1_new & s1_start;/assign capture = s1_advance & s1_start;/" ingest settings +poke
mutate shift_from_set rtl/cmd_ingest.sv "s/if \(capture\) begin\n      s2_shift/if (1'b0) begin\n      s2_shift/" ingest settings
mutate combinational_ready rtl/cmd_ingest.sv "s/s_phase_tready <= /ready_register <= /g; s/(assign accept = s_phase_tvalid & s_phase_tready;)/logic ready_register;\n  assign s_phase_tready = ready_register & (s_phase_tdata[22:16] != 7'd64);\n  \1/" ingest burst
mutate duplicate_stored rtl/cmd_ingest.sv "s/assign s1_store = s1_in_frame & !s1_duplicate;/assign s1_store = s1_in_frame;/" ingest faults
mutate early_output rtl/cmd_project.sv "s/assign fit_late_drained = !p1_fit;/assign fit_late_drained = 1'b1;/" project burst
mutate output_not_awaited rtl/cmd_project.sv "s/ & \(outputs_done == fit_number\) & !out_active;/;/" project burst
mutate modes_not_awaited rtl/cmd_project.sv "s/assign caught_up_next = !closing & modes_ready & /assign caught_up_next = !closing & /" project burst +pass_lag=1500
mutate busy_without_caught_up rtl/cmd_project.sv "s/ \| \(caught_up_next != fit_caught_up\)//" project burst +gate
mutate mode_half_of_frame rtl/cmd_project.sv "s/fit_mode_half <= fit_number_ahead\[2\];/fit_mode_half <= fit_number_next[2];/" project burst
mutate pass_per_frame rtl/cmd_project.sv "s/assign mode_lead = .*;/assign mode_lead = passes_done - fit_number_next + 16'd1;/" project burst
mutate missing_not_zero rtl/cmd_project.sv "s/assign out_sample = p4_missing \? 16'd0 : frame_data;/assign out_sample = frame_data;/" project faults
mutate overwrite_full_entry rtl/cmd_project.sv "s/assign entry_free = write_select \? !entry_full1 : !entry_full0;/assign entry_free = 1'b1;/" project burst +ready=3
mutate registered_ready_pop rtl/cmd_project.sv "s/(assign transfer = m_clean_tvalid & )m_clean_tready;/logic ready_seen;\n  always_ff \@(posedge clk) ready_seen <= m_clean_tready;\n  \1ready_seen;/" project burst +ready=3
mutate read_in_write_order rtl/cmd_project.sv "s/read_select <= read_select \^ transfer;/read_select <= write_select ^ (entry_full0 | entry_full1);/" project burst +ready=4
mutate wrap_range rtl/cmd_project.sv "s/queue_value\[0\]\[25:15\] != \{11\{queue_value\[0\]\[15\]\}\}/queue_value[0][25:16] != {10{queue_value[0][16]}}/" project wrap

# Flops of a synthesized unit whose next state or enable the given inputs reach within the cycle,
# listed by the names of their outputs
FLOPS='t:$_DFF_PN0_ t:$_DFF_PN1_ t:$_DFF_P_ t:$_DFFE_PN0P_ t:$_DFFE_PN1P_ t:$_DFFE_PP_ t:$_SDFF_PP0_ t:$_SDFFCE_PN0P_ t:$_SDFFCE_PN1P_ %u %u %u %u %u %u %u %u'
STOP=':-$_DFF_PN0_:-$_DFF_PN1_:-$_DFF_P_:-$_DFFE_PN0P_:-$_DFFE_PN1P_:-$_DFFE_PP_:-$_SDFF_PP0_:-$_SDFFCE_PN0P_:-$_SDFFCE_PN1P_'

# s_phase_tready straight from a register: no output in the cone of the stream's inputs, one flop
# drives it, and the inputs reach only the input register, the tone wait count and that flop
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
select -set flops $FLOPS
select -write $check/reached.txt i:s_phase_tdata i:s_phase_tvalid %u %co*$STOP %co1 @flops %i %co1:+[Q] w:* %i
EOF
  yosys -q "$check/check.ys" >"$check/check.log" 2>&1 || return 2
  [ -s "$check/reached.txt" ] || return 2
  sed 's#.*/##' "$check/reached.txt" | sort -u >"$check/reached_names.txt"
  [ -f "$check/cone.txt" ] && [ ! -s "$check/cone.txt" ] && [ "$(wc -l <"$check/driver.txt")" -eq 1 ] \
    && ! grep -qvxE 's1_valid|s1_new|s1_start|s1_tone|s1_phase|wait_count|s_phase_tready' "$check/reached_names.txt"
}

# m_clean_tready reaches only the output buffer's full flags, its read selects and the frame-sent
# flag, never the enable or data input of a register that drives m_clean_tdata
output_structure() {
  local name=$1
  local dir=$2
  local check="$out/$name/output_structure"
  mkdir -p "$check"
  cat >"$check/check.ys" <<EOF
read_slang $dir/rtl/cmd_project.sv --top cmd_project
synth -top cmd_project -flatten
select -set flops $FLOPS
select -write $check/reached.txt i:m_clean_tready %co*$STOP %co1 @flops %i %co1:+[Q] w:* %i
EOF
  yosys -q "$check/check.ys" >"$check/check.log" 2>&1 || return 2
  [ -s "$check/reached.txt" ] || return 2
  sed 's#.*/##' "$check/reached.txt" | sort -u >"$check/reached_names.txt"
  ! grep -qvxE 'entry_full0|entry_full1|read_select|byte_select|frame_counted' "$check/reached_names.txt"
}

# Copies for the structure checks: the settings captured at the port, and an entry that may load
# in the cycle its word leaves, which is correct but puts m_clean_tready on the data enables
copy_only() {
  local name=$1
  local file=$2
  local expression=$3
  mkdir -p "$out/$name/rtl"
  for f in $sources; do cp "$root/$f" "$out/$name/rtl/"; done
  perl -0pi -e "$expression" "$out/$name/$file"
  ! cmp -s "$root/$file" "$out/$name/$file"
}

# Status 0 is a pass, 1 a refusal, anything else a check that did not run
judge() {
  local label=$1
  local status=$2
  local expect=$3
  if [ "$status" -eq "$expect" ]; then
    passed=$((passed + 1))
    if [ "$expect" -eq 0 ]; then echo "$label: pass"; else echo "$label: detected"; fi
  elif [ "$status" -gt 1 ]; then
    failed=$((failed + 1))
    echo "$label: FAIL, the check did not run"
  elif [ "$expect" -eq 0 ]; then
    failed=$((failed + 1))
    echo "$label: FAIL, see $out/$label"
  else
    failed=$((failed + 1))
    echo "$label: FAIL, not detected"
  fi
}

structure design "$root"; judge "ready register" $? 0
structure combinational_ready "$out/combinational_ready"; judge "ready register, combinational_ready" $? 1
if copy_only capture_at_port rtl/cmd_ingest.sv "s/assign capture = s1_new & s1_start;/assign capture = accept & in_start;/"; then
  structure capture_at_port "$out/capture_at_port"; judge "ready register, capture_at_port" $? 1
else
  judge "ready register, capture_at_port" 2 1
fi
output_structure design "$root"; judge "output buffer" $? 0
if copy_only entry_enable_on_ready rtl/cmd_project.sv "s/assign entry_free = write_select \\? !entry_full1 : !entry_full0;/assign entry_free = write_select ? (!entry_full1 | (transfer & read_select)) : (!entry_full0 | (transfer & !read_select));/"; then
  output_structure entry_enable_on_ready "$out/entry_enable_on_ready"; judge "output buffer, entry_enable_on_ready" $? 1
else
  judge "output buffer, entry_enable_on_ready" 2 1
fi

echo "ingest and projection unit tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
